# hibbing-amo

hibbing-amo is the atomic-operation unit of an HBM3E memory controller. Two
32-byte fabric ports deliver atomics (add, min and max, and, or, xor, swap and
compare-and-swap); the top distributes them by address interleave to eight
identical slices, and each slice reads the target sector from its four
pseudo-channel queues, applies every atomic queued on that sector in arrival
order, writes the sector back once under a byte mask and returns the old
value. It is built in ASAP7 at 850 MHz as one L-shaped top, `hibbing_amo`,
that places eight copies of one hardened slice, `amo_slice`.

![The placed top: eight slices in three columns, the hub along the west edge](doc/images/hibbing_amo_placed.png)

## Status

The design is not signed off. The slice passes its whole sign-off; the top
stops at global route. Figures come from commit `6b9723a` (the RTL freeze)
for the top and from commit `95f166a` for the slice, whose sign-off ran on the
same slice RTL. Each figure names the run record in `runs/` that made it.

| target | specification | slice | top |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS | **PASS**, 28 checks (run 014) | not run: no routed database (run 118) |
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | WNS >= 0 | +40.2 ps (run 014) | -12.6 ps after the clock tree, estimated (run 118) |
| hold at SS and FF, 5 ps uncertainty | WNS >= 0 | +6.2 ps (run 014) | +6.3 ps after the clock tree, estimated (run 118) |
| global-route overflow | none | 6 edges of one track (run 012) | 326,092 tracks, 91% in the hub (run 118) |
| router DRC markers | none | 0 (run 014) | not routed |
| static IR drop | 1.0% slice, 2.0% top | 0.78% (run 014) | not run |
| skew within core_clk across the hierarchy | 100 ps or less | 37.6 ps in the slice (run 014) | 59.4 ps after the clock tree (run 118) |
| SLVT share of cells | 28% or less | 3.9% (run 013) | 0.8% (run 118) |
| hold buffers, share of cell area | 4% budget of the specification | 2.34% (run 013) | 3.19% after the clock tree (run 118) |
| cells (synthesized) | about 26,000 a slice, 14,000 top | 33,086 (run 014) | 41,479 without the slices |
| fabric_atomics_per_cycle | 2.0 or more | | 2.000 (top bench, workload run) |
| slice_accepts_per_cycle | 1.0 or more | 1.000 (run 014) | |
| staged_latency_cycles | 7 or less | 7 (run 014) | |
| coverage, lines and branches | 90% | 100% and 100% (run 014) | 100% and 99.7% (CI at commit `bcfb965`) |
| mutants caught | 85%, control 70% | 86.7%, 85% (run 014) | 90%, 95% in the hub's draw (bench at commit `c9484d7`) |

The macro's timing, power and IR figures rest on the typical-only model of
fakeregfile_64x64 and are estimates.

Closed: the specification and interface, both Murphi models, the RTL of both
levels (frozen at commit `6b9723a`), both testbenches, and the slice from RTL
to GDS with a whole sign-off that passes. Open: the top's routing, whose hub
cut overflows and needs fewer request and response wires through the hub, so
an RTL change after the freeze; the top's sign-off; the top's mutant draw;
the second stepping's ECO at both levels; the CI equivalence proof of the
placed slice, which ends undecided at TABLE_DEPTH 24 and runs as a listed
miss (run 015), while sign-off's own rtl check proves the slice's final
netlist. `signoff/pending` lists each open item with its figure and run.

The locked cell counts of the sign-off limits (52,000 for the slice, 28,000
for the top) are twice the customer's first estimates. Both levels synthesize
within them.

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
| `signoff run signoff/amo_slice.toml` | whole sign-off of the slice (about 21 minutes) |
