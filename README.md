# hibbing-amo

hibbing-amo is the atomic-operation unit of an HBM3E memory controller. Two
32-byte fabric ports deliver atomics (add, min and max, and, or, xor, swap and
compare-and-swap); the top distributes them by address interleave to eight
identical slices, and each slice reads the target sector from its four
pseudo-channel queues, applies every atomic queued on that sector in arrival
order, writes the sector back once under a byte mask and returns the old
value. It is built in ASAP7 at 850 MHz as one L-shaped top, `hibbing_amo`,
that places eight copies of one hardened slice, `amo_slice`.

![The routed top: eight slices in three columns, the hub along the west edge](doc/images/hibbing_amo_routed.png)

## Status

The design is not signed off. The RTL's sixth change since the freeze keeps
the per-port response order of the fifth (no in-order stage shared by the two
fabric ports' responses) in far less storage: each slice has three response
slots in the hub, one for each port and one shared, and each port one arbiter
over the slices. The top then synthesizes to 34,482 cells outside the slices,
within the limit of 42,000. The delivered top is run 162, whose response
buses run on into the hub in repeater chains to the response slots of their
bit. Its second stepping is run 164, an ECO on run 162's base that is
steered by OpenRCX parasitics, widens the crossings that sizing cannot mend
and ends with a setup repair on the router's own extraction.
The slice is unchanged since run 156. Figures of run 164 come from commit
`9c8d525`'s RTL, constraints, flow and sign-off configuration, those of run
163 from commit `dc8166e`'s, those of run 162 from commit
`79722eb`'s RTL, constraints and flow, those of run 160 from commit
`7dcfb0f`'s, the testbench runs that catch the response path's mutants from
commit `d3a59ba`, and those of runs 156 and 158 from commit `41e0d21`'s.

The slice's whole sign-off is OPEN (run 156): every check passes but goals.
Its testbench measures the staged latency beside a backlog and the accept
rate over a window that holds a hot sector's seal, and both goals miss there
(27 cycles against 7, 0.959 against 1.0); they stand in signoff/pending under
their goal keys. The slice's second stepping passes every check of its whole
sign-off but the same goals (run 158). The slice's hand-off views pass their
structural check on run 156's layout.

On the delivered top (run 162) the whole sign-off fails on static IR drop
and is open on the listed transitions; eight of its checks had not ended when
the run was cut off. Electrical fails on 401 transitions over 120 ps at SS
(worst 276 ps, at a hub-edge repeater after a crossing of column c0; 319 in
run 161), and IR drop on VSS with 2.27% against 2.0% at a clock leaf buffer
by the west edge (VDD 1.67%); both are listed. Lock, size, structure,
design, equivalence, bench, coverage, RTL, gate-level simulation, placement,
mutants, grid, macros, LVS, power, crossings, parasitics, slack (setup
+25.1 ps at SS, hold +6.9 ps at FF), corners and DRC pass. Both levels were
then built again from the files of commit `79722eb` at the same thread
counts, and every flow figure, cell count and ECO count came out the same;
on that build the slice's two sign-offs are again OPEN on the listed goals
alone, the top's size, bench and placement pass again, and its levels check
is OPEN on the slice's goals. Both levels were built once more from the
files of commit `4c09dc0` (run 163), again with the same base figures, and
the slice ECO's whole sign-off is OPEN on the listed goals alone (28 pass).
The top's routing, clocks, SDC, constraints,
exceptions, goals and record have not been run to their end on this layout,
so its record holds only its size and bench figures (run 161). Flat timing
across the hierarchy passes in both steppings, skew is 88.7 ps, and the scan
shift simulation passes through all 17 chains. Global routing's congestion
passes end with no overflow, and its repair passes leave 1 track on 1 gcell
edge, which detailed routing clears.

The top's second stepping (run 164) passes the sign-off's slack: setup
+14.2 ps at SS and hold +9.8 ps at FF with the 10 ps hold uncertainty (run
161 missed setup by 17.7 ps on response slot inputs). Electrical is open
with 3,558 pins over the second stepping's 80 ps limit at SS, under the
3,640 of run 154 on the earlier RTL's layout (4,176 in run 162), all but 16
of them bus repeater inputs and slice pins after a crossing of a slice; this
is listed. Its worst
pin reads 343 ps (276 ps in run 162): crossings whose wide wires took a
detour go back to the default rule and are routed again, and 517 such
repeater inputs came back on routes over 10% longer than the base's and
over 10 ps slower, 65 of them over 200 ps (89 bus repeater inputs in all
against 6 in the base). A probe that keeps such nets narrow
(`runs/164_wide_probe.patch`, which applies to commit `9c8d525`) left 16
over 200 ps and a worst of 276.5 ps in a trial on OpenRCX parasitics, but
was neither run by make nor signed off. The ECO added 1,290 cells,
resized 2,006 and moved 1,380 base cells (1.41%), which its frozen placement
lists; hold buffers are 3.28% of the cell area, and flat timing across the
hierarchy passes (setup +33.9 ps at SS, hold +1.6 ps at FF). Its whole
sign-off (``--record``) ran to its end with no check failed: 27 checks
pass, equivalence, frozen, DRC, LVS, slack, routing and the timing audits
among them, and it is open on electrical, on IR drop on VSS (2.28% at the
base's spot) and on levels (the slice's goals), each listed: ``SIGNOFF OPEN
hibbing_amo_eco (not signed off): 27 passed; open: ir, electrical,
levels``. Its figures
are in `runs/signoff.csv`. Earlier
figures of the top (runs 129 to 161, and the second steppings of runs 162
and 163) come from layouts of earlier RTL or flow; `runs/149_channel_plan.patch` applies to commit `6c49968`, where it
ran. Each figure names the run record in `runs/` that made it.

| target | specification | slice | top |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS | OPEN on the two goals, 28 checks pass (run 156's layout, signed off again with run 162) | FAIL on IR drop (listed); open on transitions; 20 checks pass, 8 did not end (run 162); second stepping: OPEN on listed transitions, IR drop on VSS and levels, 27 pass (run 164) |
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | WNS >= 0 | +50.8 ps (run 156) | +25.1 ps (run 162) |
| hold at SS and FF, 5 ps uncertainty | WNS >= 0 | +6.6 ps (run 156) | +6.9 ps (run 162) |
| global-route overflow | none | 5 tracks on 5 edges (run 156) | **1 track** on 1 edge, left by the stage's repair passes (run 162; 63 in run 161) |
| router DRC markers | none | 0 (run 156) | 0 (run 162) |
| sign-off DRC and LVS | clean | clean (run 156) | DRC and LVS pass (run 162) |
| transition at SS | 120 ps | met (run 156) | **401 pins over**, worst 276 ps (run 162; 319 in run 161) |
| static IR drop | 1.0% slice, 2.0% top | 0.78% (run 156) | **2.27% on VSS**, 1.67% on VDD (run 162) |
| skew within core_clk across the hierarchy | 100 ps or less | inside the slice, passes sign-off (run 156) | 88.7 ps at SS (run 162) |
| SLVT share of cells | 28% or less | 8.9% (run 156) | 0.7% (run 162) |
| hold buffers, share of cell area | 4% budget of the specification | 2.25% (run 156) | 3.26% (run 162) |
| die area (bounding box) | 15,900 um2 slice, 274,300 um2 top | 15,868 um2 (run 156) | 274,263 um2 (505.872 x 542.160 um) |
| cells (synthesized) | locked limits 52,000 slice, 42,000 top | 33,233 (run 156) | 34,482 outside the slices (run 160) |
| fabric_atomics_per_cycle | 2.0 in every 1,000-cycle window | | 2.000 in every rate run of the top testbench (commit `d3a59ba`) |
| slice_accepts_per_cycle | 1.0 or more | **0.959** over a window with a seal (run 156) | |
| staged_latency_cycles | 7 or less | **27** beside a backlog (run 156) | |
| coverage, lines and branches | 90% | 100% and 100% (run 156) | passes in sign-off (run 162) |
| mutants caught | 85%, control 70% | 100%, 90% (run 156) | passes: 29 of 30 and 19 of 20 (run 162); survivors listed |
| gate-level simulation | passes | 24 of 24 (run 156) | 24 of 24 (run 162) |
| flat timing across the hierarchy | pass | | passes: setup +33.8 ps at SS, hold +1.7 ps at FF (run 162); second stepping +33.9 ps and +1.6 ps (run 164) |
| scan shift through every chain | pass | | passes, 17 chains, 96,920 flops (run 162) |
| second stepping (hold uncertainty 10 ps, 80 ps transition) | setup and hold met, under 8% hold buffers, 3% moved | passes but the goals; setup +51.0 ps, hold +4.6 ps, 0 pins over 80 ps (run 158) | setup +14.2 ps and hold +9.8 ps at sign-off, **3,558 pins over 80 ps**, worst 343 ps, hold buffers 3.28%, 1.41% moved (run 164) |
| hand-off views against sign-off | within 30 ps | structure passes (run 156's layout); timing within 30 ps on run 137's (run 133) | structure passes; **-47.7 to +9.2 ps** at the outputs, up to +41.2 ps at the inputs (run 162) |

The macro's timing, power and IR figures rest on the typical-only model of
fakeregfile_64x64 and are estimates.

Closed: the specification and interface, both Murphi models, the RTL of both
levels (frozen at commit `6b9723a`; six changes since, each with its
reason, the last the hub's response slots), both testbenches, the slice from
RTL to GDS with a whole sign-off in which every check but the two listed goals
passes (run 156), the slice's second stepping likewise (run 158), the top's
cell count, setup and hold at sign-off in both steppings (runs 162 and
164), its reset crossing, DRC, LVS, power, skew and scan shift (run 162),
flat timing in both steppings (runs 162 and 164), the top's routing with no router violation (run 162), the
scan entry, the
second stepping's limits, which the sign-off command judges from `signoff/*_eco.limits.toml` (generated from the locked
limits by `scripts/eco_limits.py`), and the fabric rate of 2.0 per cycle
from 1,000 cycles after a response stall on either port, with slower memory returns and with
each port held on one slice (top testbench).
Open, each listed in `signoff/pending` with its figure and run: the top's
transitions, static IR drop on VSS and global-route overflow; the top's
sign-off checks that have not ended on run 162 (routing, clocks, SDC,
constraints, exceptions, goals) and its levels check, OPEN on the slice's
goals; the top's
sign-off record, which holds only its size and bench figures; the slice's
global-route overflow; the slice's two goals; the top's second stepping
(run 164), open on its listed transitions, IR drop on VSS and levels; the top's hand-off views;
the end of `make signoff`; and the listed mutant survivors.

The locked cell counts of the sign-off limits (52,000 for the slice, 28,000
planned for the top, 42,000 at most) stand against the synthesized levels;
both levels are within them (runs 156 and 160). The floorplan check in CI
holds the hub to the specification's 100 um.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, models, verification plan |
| `rtl/` | SystemVerilog, one module per file; `slice.f` and `top.f` list the sources |
| `tb/` | reference model, controller model and the two self-checking testbenches |
| `model/` | Murphi models of the ordering protocol (`make model`) |
| `constraints/` | SDC of each level by mode (func, shift) and the flow's own |
| `flow/` | floorplan, power grid, scan, clock tree and routing scripts of each level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `scripts/` | own checks: floorplan, Vt share, hold-buffer share, scan shift, four-state reset check, CI; `slew_whatif.tcl`, a what-if of transitions and driver sizes on the sign-off's parasitics for judging layout ideas (run 147) |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `runs/` | table of runs (`runs.csv`), a record of each run that decided something, and the sign-off record |
| `tests/cases/` | inputs that the project writes: stimulus files and bad inputs of its own checks |

## Building and testing

The project's sign-off is the machine's sign-off command `signoff`, and only
its SIGNOFF PASS counts as signed off. The project needs the machine's EDA
installation: that command, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys,
KLayout, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. `make model` also needs Debian's `rumur`.

The test command is `make ci`, which `.ci/run` calls. It runs the function groups of the sign-off
(lock, design, bench and mutants) at both levels, the slice testbench's run at
TABLE_DEPTH 48 in the event simulator, the project's own checks
against their bad inputs, the slice's flow through global placement with an
equivalence proof of its netlist, the top placed on the slice's views with the
floorplan check, and the early sign-off of both levels. It ends with a line
of passed and failed steps. A failing step that signoff/pending lists under
its own key (`ci_` and the step's name) is printed as a listed miss and not
counted as failed. A clean run takes about 25 minutes on 4 threads.

| target | does |
|---|---|
| `make bench` | both testbenches, every run, in both simulators, and the slice at TABLE_DEPTH 48 (the Verilator build of the top testbench takes about 35 minutes) |
| `make model` | both Murphi models (outside CI, about 7 minutes) |
| `make place-slice`, `make final-slice`, `make gds-slice` | the slice to placement, to its final database, to GDS |
| `make place-top` | the top to placement |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `signoff run signoff/amo_slice.toml` | whole sign-off of the slice (17 minutes at -j 6 in run 156) |
| `make gds-top`, `make final-top` | the top to GDS, and its shares and skew |
| `make eco-slice`, `make eco-top` | the second stepping's ECO of each level, with `gds-eco-*` |
| `make scan-shift-top` | the scan shift simulation through all 17 chains of the top |
| `make signoff` | every level and ECO to GDS, the whole sign-off of each, and the own checks, with time and memory |
| `make equiv-top` | the synthesized top proved equal to its RTL, with the slices as black boxes |
| `make rc-top` | the global-route estimate against extraction on the top's final database |
| `make handoff` | the views of both steppings of both levels in `build/handoff/` (GDS, LEF, Liberty and SPEF at each corner, netlist, SDC of each mode), each checked against its layout |
