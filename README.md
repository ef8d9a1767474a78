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

The design is not signed off. Two faults of the RTL were mended in its fifth
change since the freeze: the scheduler now picks a backlog head after 31
cycles at every TABLE_DEPTH from 24 to 48, and no in-order stage is shared by
the responses of the two fabric ports, in the slice or in the hub, with each
port holding its requests while 8 of its responses wait in the hub. Both
levels were then laid out again from synthesis: the slice in run 156, the top
in run 157 and, without the fences of the slices' last reset stages, in run
159, which is the delivered top. The second stepping ran as an ECO on each
level (run 158). Figures of runs 156 to 158 come from commit `41e0d21`'s RTL,
constraints and flow, those of run 159 from commit `786e99c`'s, and the top's
views from commit `be4acbd`'s view script.

The slice's whole sign-off is OPEN (run 156): every check passes but goals.
Its testbench now measures the staged latency beside a backlog and the
accept rate over a window that holds a hot sector's seal, and both goals
miss there (27 cycles against 7, 0.959 against 1.0); they stand in
signoff/pending under their goal keys. The slice's second stepping passes
every check of its whole sign-off but the same goals and a [frozen]
placement failure on 11 moved cells, which passes once they are listed
(run 158).

On the delivered top (run 159) the sign-off's slack passes (setup +30.5 ps
at SS, hold +8.2 ps at FF) and so do crossings, placement, grid and macros.
Flat timing across the hierarchy passes, skew is 83.7 ps and the scan shift
simulation passes through all 17 chains. Open at the top: 436 transitions
over 120 ps at SS (worst 218 ps), 402 tracks of global-route overflow, and
49,265 cells outside the slices against the limit of 42,000, the last two
because the hub holds twice the response buffers. LVS passes on this layout
(run 159); static IR drop had not ended at commit time, and DRC, the routing
audit and power were not run on it. The top's
second stepping misses setup by 839.3 ps, where its slew repair follows
register port wires that run back and forth across the congested north band,
and was not signed off. Earlier figures of the top (runs 129 to 155) come
from layouts of the previous RTL; `runs/149_channel_plan.patch` applies to
commit `6c49968`, where it ran. Each figure names the run record in `runs/`
that made it.

| target | specification | slice | top |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS | OPEN on the two goals, 27 checks pass (run 156) | not run on run 159's layout; its partial runs pass but slew (listed); size fails (run 157) |
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | WNS >= 0 | +50.8 ps (run 156) | **+30.5 ps**, slack passes (run 159) |
| hold at SS and FF, 5 ps uncertainty | WNS >= 0 | +6.6 ps (run 156) | +8.2 ps (run 159) |
| global-route overflow | none | 5 tracks on 5 edges (run 156) | **402 tracks** (run 159) |
| router DRC markers | none | 0 (run 156) | 0 (run 159) |
| sign-off DRC and LVS | clean | clean (run 156) | LVS passes (run 159); DRC not run on this layout, clean on run 148's (run 150) |
| transition at SS | 120 ps | met (run 156) | **436 pins over**, worst 218 ps (run 159) |
| static IR drop | 1.0% slice, 2.0% top | 0.78% (run 156) | not ended on run 159's layout at commit time; 1.98% on run 146's |
| skew within core_clk across the hierarchy | 100 ps or less | inside the slice, passes sign-off (run 156) | 83.7 ps at SS (run 159) |
| SLVT share of cells | 28% or less | 8.9% (run 156) | 0.7% (run 159) |
| hold buffers, share of cell area | 4% budget of the specification | 2.25% (run 156) | 3.70% (run 159) |
| die area (bounding box) | 15,900 um2 slice, 274,300 um2 top | 15,868 um2 (run 156) | 274,263 um2 (505.872 x 542.160 um) |
| cells (synthesized) | locked limits 52,000 slice, 42,000 top | 33,233 (run 156) | **49,265** outside the slices (run 157) |
| fabric_atomics_per_cycle | 2.0 in every 1,000-cycle window | | 2.000 in the workload, response-stall and latency runs (top testbench, commit `41e0d21`) |
| slice_accepts_per_cycle | 1.0 or more | **0.959** over a window with a seal (run 156) | |
| staged_latency_cycles | 7 or less | **27** beside a backlog (run 156) | |
| coverage, lines and branches | 90% | 100% and 100% (run 156) | passes in sign-off (run 157) |
| mutants caught | 85%, control 70% | 100%, 90% (run 156) | passes in sign-off (run 157); one survivor proved equivalent (run 142) |
| gate-level simulation | passes | 24 of 24 (run 156) | 24 of 24 (run 157) |
| flat timing across the hierarchy | pass | | passes: setup +33.8 ps at SS, hold +7.3 ps at FF (run 159) |
| scan shift through every chain | pass | | passes, 17 chains, 102,228 flops (run 159) |
| second stepping (hold uncertainty 10 ps, 80 ps transition) | setup and hold met, under 8% hold buffers, 3% moved | passes but the goals; setup +51.0 ps, hold +4.6 ps, 0 pins over 80 ps (run 158) | **setup -839.3 ps** in the flow; hold buffers 3.79%, 1.37% moved; sign-off not run (run 158) |
| hand-off views against sign-off | within 30 ps | not checked on run 156's slice; within 30 ps on run 137's (run 133) | -53.6 to +31.7 ps at the outputs with derates (run 159) |

The macro's timing, power and IR figures rest on the typical-only model of
fakeregfile_64x64 and are estimates.

Closed: the specification and interface, both Murphi models, the RTL of both
levels (frozen at commit `6b9723a`; five changes since, each with its
reason, the last the scheduler's 5-bit wait counter and the per-port
response paths), both testbenches, the slice from RTL to GDS with a whole
sign-off in which every check but the two listed goals passes (run 156), the
slice's second stepping likewise (run 158), the top's setup and hold at
sign-off, its reset crossing, LVS, skew, flat timing and scan shift (run 159), the
top's routing with no router violation (run 159), the scan entry, the second
stepping's limits, which the sign-off command judges from
`signoff/*_eco.limits.toml` (generated from the locked limits by
`scripts/eco_limits.py`), and the fabric rate of 2.0 per cycle after a
response stall and with slower memory returns (top testbench).
Open, each listed in `signoff/pending` with its figure and run: the top's
cell count, transitions and global-route overflow; the slice's two goals;
the top's second stepping; the top's hand-off views; the top's whole
sign-off on the delivered layout (static IR drop, DRC and power not yet
measured on it); the end of `make signoff`; and the listed mutant
survivors and bench weaknesses.

The locked cell counts of the sign-off limits (52,000 for the slice, 28,000
planned for the top, 42,000 at most) stand against the synthesized levels;
the slice is within them and the top is not (run 157). The floorplan check
in CI holds the hub to the specification's 100 um.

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
