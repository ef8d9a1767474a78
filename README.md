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

The design is not signed off. The slice passes its whole sign-off, and so
does its second-stepping ECO but for the record of its figures. The top now
routes clean: detailed routing leaves no violation, setup and hold are met
at every corner, and sign-off finds no DRC marker, short or open. Its whole
sign-off still fails on transitions along the bus repeater chains, on the
static drop and on three configuration items. Slice figures come from
commit `3884358` (run 016), top figures from commit `ffe7c13` (runs 128 and
129). Each figure names the run record in `runs/` that made it.

| target | specification | slice | top |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS | **PASS**, 29 checks (run 016) | not passed: 17 checks pass, 7 pass all items but their old pending rows, 6 open (run 129) |
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | WNS >= 0 | +38.0 ps (run 016) | +21.4 ps (run 129) |
| hold at SS and FF, 5 ps uncertainty | WNS >= 0 | +8.4 ps (run 016) | +7.6 ps at FF (run 129) |
| global-route overflow | none | 6 edges of one track (run 012) | 254 tracks, 90 after repair (run 128) |
| router DRC markers and sign-off DRC | none | 0 (run 016) | 0 and 0 of 258 rules (run 129) |
| LVS | clean | clean (run 016) | clean (run 129) |
| transition at SS | 120 ps | met (run 016) | 5,063 pins over, worst 447 ps (run 129) |
| static IR drop | 1.0% slice, 2.0% top | 0.78% (run 016) | 12.3% VDD, 78.8% VSS, not traced (run 129) |
| skew within core_clk across the hierarchy | 100 ps or less | inside the slice, passes sign-off (run 016) | 69.0 ps at SS (run 128) |
| SLVT share of cells | 28% or less | 3.0% (run 016) | 0.6% (run 128) |
| hold buffers, share of cell area | 4% budget of the specification | 2.61% (run 016) | 5.50% (run 128), best trial 4.13% (run 130) |
| cells (synthesized) | about 26,000 a slice, 14,000 top | 32,987 (run 016) | 41,488 without the slices (run 120) |
| fabric_atomics_per_cycle | 2.0 or more | | 2.000 (top bench, workload run) |
| slice_accepts_per_cycle | 1.0 or more | 1.000 (run 016) | |
| staged_latency_cycles | 7 or less | 7 (run 016) | |
| coverage, lines and branches | 90% | 100% and 100% (run 016) | passes in sign-off (run 129) |
| mutants caught | 85%, control 70% | 96.7%, 90% (run 016) | passes in sign-off (run 129) |
| gate-level simulation | passes | passes (run 016) | 20 of 20 (run 129) |
| second stepping (hold uncertainty 10 ps, 80 ps transition) | setup and hold met, under 8% hold buffers, 3% moved | whole sign-off passes but record (run 129) | ECO routed, sign-off not ended (run 129) |

The macro's timing, power and IR figures rest on the typical-only model of
fakeregfile_64x64 and are estimates.

Closed: the specification and interface, both Murphi models, the RTL of both
levels (frozen at commit `6b9723a`; three changes since, each with its reason),
both testbenches, the slice from RTL to GDS with a whole sign-off that
passes, the slice's ECO, and the top's routing, timing, DRC and LVS. Open:
the top's transitions on the bus repeater chains, which global routing bends
around crowded M7 over column c0; its static drop; an [[inserted]] entry
that matches no port; the top's hold-buffer share; the top ECO's sign-off
and the end of `make signoff` (run 129 had not finished when these figures
were written); and the listed mutant survivors and bench weaknesses.
`signoff/pending` lists each open item with its figure and run.

The locked cell counts of the sign-off limits (52,000 for the slice, 28,000
for the top) are twice the customer's first estimates. Both levels synthesize
within them. The floorplan check in CI holds the hub to the specification's
100 um.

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
| `scripts/` | own checks: floorplan, Vt share, hold-buffer share, scan shift, four-state reset check, CI |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `runs/` | table of runs (`runs.csv`), a record of each run that decided something, and the sign-off record |
| `tests/cases/` | inputs that the project writes: stimulus files and bad inputs of its own checks |

## Building and testing

The project needs the machine's EDA installation: the sign-off command
`signoff`, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys,
KLayout, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. `make model` also needs Debian's `rumur`.

The test command is `make ci`, which `.ci/run` calls. It runs the function groups of the sign-off
(lock, design, bench and mutants) at both levels, the project's own checks
against their bad inputs, the slice's flow through global placement with an
equivalence proof of its netlist, the top placed on the slice's views with the
floorplan check, and the early sign-off of both levels. It ends with a line
of passed and failed steps. A failing step that signoff/pending lists under
its own key (`ci_` and the step's name) is printed as a listed miss and not
counted as failed. A clean run takes about 25 minutes on 4 threads.

| target | does |
|---|---|
| `make bench` | both testbenches, every run, in both simulators |
| `make model` | both Murphi models (outside CI, about 7 minutes) |
| `make place-slice`, `make final-slice`, `make gds-slice` | the slice to placement, to its final database, to GDS |
| `make place-top` | the top to placement |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `signoff run signoff/amo_slice.toml` | whole sign-off of the slice (about 17 minutes on 8 cores) |
| `make gds-top`, `make final-top` | the top to GDS, and its shares and skew |
| `make eco-slice`, `make eco-top` | the second stepping's ECO of each level, with `gds-eco-*` |
| `make scan-shift-top` | the scan shift simulation through all nine chains of the top |
| `make signoff` | every level and ECO to GDS, the whole sign-off of each, and the own checks, with time and memory |
| `make handoff` | the views of both steppings of both levels in `build/handoff/` (GDS, LEF, Liberty and SPEF at each corner, netlist, SDC of each mode), each checked against its layout |
