# hibbing-amo

hibbing-amo is the atomic-operation unit of an HBM3E memory controller. Two
32-byte fabric ports deliver atomics (add, min and max, and, or, xor, swap and
compare-and-swap); the top distributes them by address interleave to eight
identical slices, and each slice reads the target sector from its four
pseudo-channel queues, applies every atomic queued on that sector in arrival
order, writes the sector back once under a byte mask and returns the old
value. It is built in ASAP7 at 850 MHz as one L-shaped top, `hibbing_amo`,
that places eight copies of one hardened slice, `amo_slice`.

![The routed top, run 167's base on run 166's slice: eight slices in three columns, the hub along the west edge](doc/images/hibbing_amo_routed.png)

## Status

The design is not signed off. The RTL's sixth change since the freeze keeps
the per-port response order of the fifth (no in-order stage shared by the two
fabric ports' responses) in far less storage: each slice has three response
slots in the hub, one for each port and one shared, and each port one arbiter
over the slices. The top then synthesizes to 34,482 cells outside the slices (34,484 on run 166's slice's views, run 167),
within the limit of 42,000. The last top that was signed off is run 165,
on the slice as built before run 166: run 162's
placement and routing, whose response buses run on into the hub in repeater
chains to the response slots of their bit, followed by a transition repair
of the routed database at the first stepping's limits. Its second stepping
is run 165's ECO on that base, steered by OpenRCX parasitics, with every
cell on a clock net fixed in place. Both repairs size the chain repeaters,
put a repeater at each corner of a crossing that the router took round a
channel, widen crossings that sizing cannot mend and split the slowest that
remain (`runs/165_routed_transition_repair.rst`).
The delivered slice is run 166 (`runs/166_macro_clock_feeds.rst`): run
156's RTL and floorplan, with the macros' clock pins fed through a trunk
repeater and a repeater a macro, and driven by BUFx24 buffers in SLVT, so
that every pin on its clock network stays under the SDC's 60 ps clock-path
limit. The top's layouts and sign-offs (runs 129 to 165) were made on the
slice as built before run 166; the top laid out on run 166's slice (run
167's base, below) has not been signed off. Figures of run 167 come from commit `dde3c33`'s
RTL, constraints and flow, with each trial's clock tree options and the
routed repair's last step as its record states; those of run 166 from commit
`337cb38`'s RTL, constraints, flow and sign-off configuration, those of run 165 from commit
`ac10c3d`'s RTL, constraints, flow and sign-off configuration, those of run
164 from commit `9c8d525`'s, those of run 162 from commit `79722eb`'s RTL,
constraints and flow, those of run 160 from commit `7dcfb0f`'s, the
testbench runs that catch the response path's mutants from commit
`d3a59ba`, and those of runs 156 and 158 from commit `41e0d21`'s.

The slice's whole sign-off is OPEN (run 166): every check passes but goals
(27 pass; run 156 likewise).
Its testbench measures the staged latency beside a backlog and the accept
rate over a window that holds a hot sector's seal, and both goals miss there
(27 cycles against 7, 0.959 against 1.0); they stand in signoff/pending under
their goal keys. The slice's second stepping passes every check of its whole
sign-off but the same goals (run 166: 28 pass, frozen among them; run 158
likewise). The slice's hand-off views pass their structural check on run
156's layout; they were not checked again on run 166's.

The SDC of each mode and stepping holds every pin on a clock path to 60 ps.
The sign-off's electrical check does not apply that limit: run alone on run
156's layout, built again, it passed while four macro clock buffer inputs
read 65.2 to 74.1 ps on its own parasitics. The project's stage limits
check (`scripts/stage_limits.py`, run by `make final-slice`, `make
eco-slice` and CI) stands in for it at the slice: it fails on a stage
report that counts any slew, capacitance or fanout violation, the
clock-path limit included, and it fails on run 156's layout. Run 166
passes it in both modes of both steppings, and its worst clock-network pin
is 52.4 ps at SS, 49.8 ps at TT and 48.5 ps at FF on the sign-off's
parasitics (`make clock-slew-slice`), in both steppings.

At the top the stage report tables every clock-network pin at SS, TT and
FF, and `scripts/clock_path_limits.py`, run by `make final-top`, `make
eco-top` and on its bad inputs in CI, holds the final tables of both modes
to the SDC's limit. Built again on run 166's slice with run 165's flow
(run 167), the top fails it: 51 pins over 60 ps at SS, worst 80.7 ps
(73.1 ps at TT, 71.6 ps at FF), all on the trees behind 20 clock gates of
the hub's response slots, whose registers span the 200 um of the west
strip; the same layout reads setup -4.9 ps at SS on OpenRCX at the end of
its routed repair (+13.9 ps on the flow's own extraction). Of fourteen
routed clock tree trials, trial F reads 60.6 ps with 4.57% of hold
buffers against the specification's 4%, and trial X8 (tree edges of 50 um
at most, on BUFx8 and larger) meets the limit at 56.1 ps but ends at
4.16%, most of its hold buffers added by the flow's repair after global
routing, which times the clock on an estimate 19 to 60 ps above the
routed wires. Trial X9, X8's tree without that repair, is the flow's now
(commit `194c1b2`): the base's final stage report reads 56.1 ps at SS,
50.3 ps at TT and 48.8 ps at FF in both modes, setup +22.2 ps at SS and
hold +11.4 ps at FF on the flow's extraction (+7.6 ps and +11.4 ps on
OpenRCX), 2.95% of hold buffers and 62.8 ps of skew
(`runs/167_top_clock_paths.rst`). That base is the top's current layout;
it has not been signed off, and its second stepping has not been built.
Run alone on it, the sign-off's slack check passes (setup +7.4 ps at SS,
hold +11.4 ps at FF) and its electrical check is open on 144 pins over
120 ps at SS, worst 166.4 ps (146 and 169 ps in run 165); on that run's
parasitics its worst clock-network pin is 54.95 ps at SS, 50.01 ps at TT
and 48.67 ps at FF (functional SDC).
The check was not run on run 165's layout, whose build is gone.

On the delivered base (run 165) the whole sign-off with `--record` ran to
its end (3 h 9 min at `-j 8`): 26 checks pass, among them equivalence,
bench, coverage, mutants, gate-level simulation, crossings, placement,
grid, macros, DRC, LVS, power, parasitics, corners, slack (setup +25.1 ps
at SS, hold +11.3 ps at FF), routing and the timing audits (exceptions,
clocks, constraints, SDC), and it is open on three listed items:
electrical, with 146 pins over 120 ps at SS and a worst of 169 ps (401 and
276 ps in run 162, 319 and 263 ps in run 161), all bus repeater inputs and
slice pins after a crossing of a slice; IR drop on VSS, 2.27% against 2.0%
at a clock leaf buffer by the west edge (VDD 1.67%); and levels, OPEN on
the slice's goals. Its record check failed only because signoff/pending
still held the row for the record that this run then wrote; the row is
removed. Its figures are in `runs/signoff.csv`. Global routing's
congestion passes end with no overflow, and its repair passes leave 1 track
on 1 gcell edge, which detailed routing clears; the scan shift simulation
passes through all 17 chains.

The second stepping of run 165 moves, resizes and rewires nothing of the
clock tree: the ECO fixed the 14,866 placed cells on clock nets in place and
rewired no clock net (run 164 had moved `clkbuf_2_0_0_core_clk` and
rewired two clock nets), and its frozen check passes with an except list of
1,244 moved base cells (1.27%) that names no cell on a clock net
(`scripts/eco_except.py` refuses one). Its sign-off's electrical and slack
checks, run alone, give setup +19.7 ps at SS and hold +9.8 ps at FF with
the 10 ps hold uncertainty, and 3,416 pins over the second stepping's
80 ps limit at SS, worst 177 ps (3,558 and 343 ps in run 164; 3,640 in run
154, 200.5 ps in run 161); nearly all are bus repeater inputs and slice
pins after a crossing of a slice, and they are listed.
Run alone, its equivalence, placement and LVS checks pass, and IR drop is
open on VSS with 2.28% at the base's spot (VDD 1.68%), listed; its DRC and
routing checks were started but stopped before they ended, so that this
state could land.
Its whole sign-off has not been run on this layout: one whole sign-off of
the top takes over three hours, only one fits in memory, and the base's ran
first. Flat timing across the hierarchy passes in both steppings (base
+33.5 ps at SS and +7.3 ps at FF, second stepping +26.3 ps and +4.6 ps).
The ECO added 382 cells and resized 1,615; hold buffers are 3.28% of the
cell area and skew 88.3 ps.

Earlier figures of the top (runs 129 to 164) come from layouts of earlier
RTL or flow; `runs/149_channel_plan.patch` applies to commit `6c49968`, where
it ran, and `runs/164_wide_probe.patch`, now part of the ECO script, to
commit `9c8d525`. Each figure names the run record in `runs/` that made it.

The top's column gives run 165's figures, on the slice as built before run
166, unless a row names run 167.

| target | specification | slice | top |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS | OPEN on the two goals, 27 checks pass (run 166) | ran to its end: 26 checks pass; OPEN on the listed transitions, IR drop on VSS and levels (the slice's goals); its record check failed only on the pending row that this run's record made stale, since removed (run 165); second stepping: whole sign-off not run on run 165 (run 164's was OPEN on listed items, 27 pass) |
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | WNS >= 0 | +66.5 ps (run 166) | +25.1 ps (run 165); run 167's base on run 166's slice: +7.4 ps (sign-off's slack check alone; +22.2 ps on the flow's extraction), not signed off as a whole |
| hold at SS and FF, 5 ps uncertainty | WNS >= 0 | +7.1 ps (run 166) | +11.3 ps (run 165); run 167's base: +11.4 ps at FF (sign-off's slack check alone), not signed off as a whole |
| global-route overflow | none | 4 tracks on 4 edges (run 166) | **1 track** on 1 edge, left by the stage's repair passes (run 162's global route, which run 165 keeps; 63 in run 161); run 167's base: 1 track on 1 edge after the congestion passes, detailed routing with no violation |
| router DRC markers | none | 0 (run 166, both steppings) | 0 (run 165, both steppings) |
| sign-off DRC and LVS | clean | clean (run 166, both steppings) | DRC and LVS pass (run 165); second stepping: LVS passes, DRC not ended on run 165 (passed in run 164) |
| transition at SS | 120 ps | met, worst 109.1 ps (run 166) | **146 pins over**, worst 169 ps (run 165; 401 and 276 ps in run 162, 319 and 263 ps in run 161); run 167's base: **144 pins over**, worst 166.4 ps (electrical check alone) |
| clock-path transition at every corner | 60 ps (SDC) | 52.4 ps at SS, 49.8 ps at TT, 48.5 ps at FF, both steppings (run 166; 74.1 ps on run 156's layout) | not measured on run 165; run 167's base: 54.95 ps at SS, 50.0 ps at TT, 48.7 ps at FF on the sign-off's parasitics, 56.1 ps at SS on the flow's extraction (80.7 ps with run 165's tree options); second stepping not built |
| static IR drop | 1.0% slice, 2.0% top | 0.78% (run 166) | **2.27% on VSS**, 1.67% on VDD (run 165) |
| skew within core_clk across the hierarchy | 100 ps or less | inside the slice 25 ps, passes sign-off (run 166) | 88.2 ps at SS (run 165); second stepping 88.3 ps; run 167's base 62.8 ps (flow's extraction) |
| SLVT share of cells | 28% or less | 9.7% (run 166) | 0.7% (run 165); run 167's base 1.4% |
| hold buffers, share of cell area | 4% budget of the specification | 2.64% (run 166) | 3.30% (run 165); run 167's base 2.95% (4.16% and 4.57% in trials X8 and F) |
| die area (bounding box) | 15,900 um2 slice, 274,300 um2 top | 15,868 um2 (run 166) | 274,263 um2 (505.872 x 542.160 um) |
| cells (synthesized) | locked limits 52,000 slice, 42,000 top | 33,233 (run 166) | 34,482 outside the slices (run 160) |
| fabric_atomics_per_cycle | 2.0 in every 1,000-cycle window | | 2.000 in every rate run of the top testbench (commit `d3a59ba`) |
| slice_accepts_per_cycle | 1.0 or more | **0.959** over a window with a seal (run 166) | |
| staged_latency_cycles | 7 or less | **27** beside a backlog (run 166) | |
| coverage, lines and branches | 90% | 100% and 100% (run 166) | passes in sign-off (run 165) |
| mutants caught | 85%, control 70% | 100%, 90% (run 166) | passes: 29 of 30 and 19 of 20 (run 165); survivors listed |
| gate-level simulation | passes | 24 of 24 (run 166) | 24 of 24 (run 165) |
| flat timing across the hierarchy | pass | | passes: setup +33.5 ps at SS, hold +7.3 ps at FF (run 165); second stepping +26.3 ps and +4.6 ps (run 165) |
| scan shift through every chain | pass | | passes, 17 chains, 96,920 flops (run 165) |
| second stepping (hold uncertainty 10 ps, 80 ps transition) | setup and hold met, under 8% hold buffers, 3% moved | passes but the goals; setup +67.2 ps, hold +7.2 ps, 0 pins over 80 ps, hold buffers 3.37%, 2 cells moved (run 166) | setup +19.7 ps and hold +9.8 ps at sign-off, **3,416 pins over 80 ps**, worst 177 ps, hold buffers 3.28%, 1.27% moved, clock tree unchanged (run 165; electrical, slack and frozen checks alone) |
| hand-off views against sign-off | within 30 ps | structure passes (run 156's layout, not checked on run 166's); timing within 30 ps on run 137's (run 133) | structure passes; **-47.7 to +9.2 ps** at the outputs, up to +41.2 ps at the inputs (run 162; not built again on run 165) |

The macro's timing, power and IR figures rest on the typical-only model of
fakeregfile_64x64 and are estimates.

Closed: the specification and interface, both Murphi models, the RTL of both
levels (frozen at commit `6b9723a`; six changes since, each with its
reason, the last the hub's response slots), both testbenches, the slice from
RTL to GDS with a whole sign-off in which every check but the two listed goals
passes (run 166), the slice's second stepping likewise (run 166), the SDC's
60 ps clock-path transition limit at every corner in both modes and
steppings of the slice, held by the project's stage limits check (run 166),
the top's synthesized cell count (run 167 on run 166's slice: 34,484), the
own check of the top's clock-path transitions (run 167), the scan entry,
the second stepping's limits, which
the sign-off command judges from `signoff/*_eco.limits.toml` (generated
from the locked limits by `scripts/eco_limits.py`), and the fabric rate of
2.0 per cycle from 1,000 cycles after a response stall on either port, with
slower memory returns and with each port held on one slice (top
testbench).
Open, each listed in `signoff/pending` with its figure and run: the top's
transitions in both steppings (146 pins over 120 ps and 3,416 over 80 ps,
under the figures listed before run 162's change), static IR drop on VSS in both steppings (2.27% in run 165's base), and global-route
overflow; the top's levels check, OPEN on the slice's goals; the second
stepping's whole sign-off, which has not been run on run 165 (its frozen,
equivalence, placement, LVS, IR drop, electrical and slack checks were run
alone; DRC and routing did not end); the
slice's global-route overflow; the slice's two goals; the top's hand-off
views, not built again on run 165; the end of `make signoff`; and the
listed mutant survivors.
Open and not in `signoff/pending`, because no check of the sign-off fails
on it (see Known issues): the top has not been signed off on run 166's
slice, so its setup, hold, skew, flat timing, scan shift, DRC, LVS, power,
routing and timing audit figures above, which run 165 passed, are of the
slice as built before run 166 and are not closed for the delivered slice;
run 167's base, laid out on it, has not had its sign-off, and its second
stepping has not been built; and the top's clock-path transitions, which
that base holds (56.1 ps at SS on the flow's extraction, 54.95 ps on the
sign-off's parasitics) but whose second stepping has not been built.

## Known issues

- The sign-off's electrical check does not apply the SDC's clock-path
  transition limit (`set_max_transition -clock_path 60`) in any mode or
  corner: on run 156's layout, built again, it passed all 13 items while
  four macro clock buffer inputs of the slice read 65.2 to 74.1 ps on its
  own parasitics. The project's stage limits check stands in at the slice
  (both steppings, run 166: passes), and `scripts/clock_path_limits.py`
  at the top (`make final-top`, `make eco-top`). Run 165's top was not
  measured; the top built on run 166's slice by run 165's flow fails it
  (run 167: 51 pins over 60 ps at SS, worst 80.7 ps). The flow's tree of
  commit `194c1b2` passes it on the base's final stage report (56.1 ps at
  SS, run 167), and the base reads 54.95 ps at SS on the sign-off's
  parasitics (functional SDC); the second stepping was not built on it.
- The top (run 165) was laid out and signed off on the slice as built
  before run 166. Run 166's slice has the same abstract, byte for byte, but
  its timing views differ: at SS its clock-to-output arcs by -43.3 to
  +49.5 ps and its input setup constraints by -99.4 to +66.7 ps (first
  entry of each table). The top's slack, skew, hold and flat timing figures
  of run 165 do not carry over until the top is laid out and signed off on
  it again. Laid out on run 166's slice by run 165's flow (run 167), the
  top reads setup -4.9 ps at SS on OpenRCX parasitics at the end of its
  routed repair (+13.9 ps on the flow's own extraction) and hold +11.9 ps
  at FF; no sign-off was run on it.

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
| `scripts/` | own checks: floorplan, Vt share, hold-buffer share, stage limits, the top's clock-path limits, scan shift, four-state reset check, CI; `slew_whatif.tcl`, a what-if of transitions and driver sizes on the sign-off's parasitics for judging layout ideas (run 147) |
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
equivalence proof of its netlist, the slice to its final database with the
stage limits check, the top placed on the slice's views with the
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
| `signoff run signoff/amo_slice.toml` | whole sign-off of the slice (19 minutes at -j 8 in run 166) |
| `make clock-slew-slice` | the worst clock-network pins of both steppings of the slice at each corner, on the parasitics of their last sign-off runs |
| `make clock-slew-top` | the same for both steppings of the top, on the parasitics of their last sign-off runs (not run yet: no top on run 166's slice has been signed off) |
| `make gds-top`, `make final-top` | the top to GDS, and its shares, skew and clock-path limits |
| `make eco-slice`, `make eco-top` | the second stepping's ECO of each level, with `gds-eco-*` |
| `make scan-shift-top` | the scan shift simulation through all 17 chains of the top |
| `make signoff` | every level and ECO to GDS, the whole sign-off of each, and the own checks, with time and memory |
| `make equiv-top` | the synthesized top proved equal to its RTL, with the slices as black boxes |
| `make rc-top` | the global-route estimate against extraction on the top's final database |
| `make handoff` | the views of both steppings of both levels in `build/handoff/` (GDS, LEF, Liberty and SPEF at each corner, netlist, SDC of each mode), each checked against its layout |
