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

The figures below come from commit `5d50891` unless the table says otherwise.
Each names the run record in `runs/` that made it.

| target | specification | slice | top |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS | **PASS** (run 014) | not run (placed only, run 107) |
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | WNS >= 0 | +40.2 ps (run 014) | -124.5 ps placed, ideal clocks (run 107) |
| hold at SS and FF, 5 ps uncertainty | WNS >= 0 | +6.2 ps (run 014) | +21.9 ps placed (run 107) |
| static IR drop | slice 1.0%, top 2.0% | 0.78% (run 014) | not run |
| skew within core_clk across the hierarchy | 100 ps or less | 37.6 ps in the slice (run 014) | not run |
| SLVT share of cells | 28% or less | 3.9% (run 013) | 0% (run 107) |
| hold buffers, share of cell area | budget 4% (specification) | 2.34% (run 013) | not run |
| cells | about 26,000 a slice, 14,000 top | 33,086 synthesized (run 014) | about 36,000 synthesized (trial) |
| fabric_atomics_per_cycle | 2.0 or more | | 2.000 (top bench, workload run) |
| slice_accepts_per_cycle | 1.0 or more | 1.000 (run 014) | |
| staged_latency_cycles | 7 or less | 7 (run 014) | |
| coverage, lines and branches | 90% | 100% and 100% (run 014) | not run |
| mutants caught | 85%, control 70% | 86.7%, 85% (run 014) | not run |

Closed: the specification and interface, both Murphi models, the RTL of both
levels, both testbenches, and the slice from RTL to GDS with a whole sign-off
that passes. Open: the top's layout past placement and its sign-off, the
second stepping's ECO at both levels, RTL freeze, and the items listed in
`signoff/pending`.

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

The test command is `make ci`. It runs the function groups of the sign-off
(lock, design, bench and mutants) at both levels, the project's own checks
against their bad inputs, the slice's flow through global placement with an
equivalence proof of its netlist, the floorplan check, and the early sign-off
of both levels.

| target | does |
|---|---|
| `make bench` | both testbenches, every run, in both simulators |
| `make model` | both Murphi models (outside CI, about 7 minutes) |
| `make place-slice`, `make final-slice`, `make gds-slice` | the slice to placement, to its final database, to GDS |
| `make place-top` | the top to placement |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `signoff run signoff/amo_slice.toml` | whole sign-off of the slice (about 21 minutes) |
