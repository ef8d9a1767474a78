Run 162: the response buses chained on into the hub
====================================================

The second stepping of run 161 missed sign-off setup by 17.7 ps on seven
endpoints, all data inputs of response slots (``u_slice4/rsp_data[121]`` to
``u_merge.g_slot[4].g_port[1].reserved_data[121]``). A slot's data
flip-flops take a slice's response bus straight from its pins, so the whole
crossing from the slice's output to the slot is what the slice's output path
leaves of the cycle (the slice's view gives 0.85 ns of clock to output on
that pin at SS). Placement gathers each bit's slots of all eight slices
between the two fabric ports' output registers: the slots of bit 121 stood
at (49, 364) um, next to port 1's output register, while slice 4's bus
enters the hub at (98, 113) um, some 300 um away. The base's repair drove
that wire with a BUFx3, and the second stepping's 80 ps transition repair
cut it into five BUFx2 to BUFx4 stages of about 37 um and 50 ps each.

Commit `dd1665a` chains every slice output whose loads all stand in the
hub on from the hub's east edge (or from the pin, in column c0) to the
middle of its loads, with a BUFx12f at least every 60 um, and takes out the
buffers that timing-driven placement had put on such a net first. Commit
`568eda6` ends each round of the top's ECO with a setup repair at a 20 ps
margin. The layout ran from placement on at eight threads (``make
final-top``, ``make gds-top``, ``make eco-top``, ``make gds-eco-top``), with
run 160's netlist and the slice of run 156.

Trials
------

Three layouts were judged at global route or after it:

- Fence: an exclusive fence for each row's slots at x 63 to 87 um, beside
  the hub's east band, for global placement only. The 6,400 slot outputs
  then ran west to the ports' output registers: global routing's first
  routes overflowed by 396,399 tracks, 10.9% of the die was over capacity,
  the repair at global route added 24,914 buffers and resized 22,725 cells,
  and setup read -576.3 ps at SS. The run was stopped there.
- 162a: the hub chains, with a column c0 output's first repeater placed one
  step (up to 60 um) from its pin. Flow setup +13.4 ps at SS after
  extraction, but 407 pins over 120 ps, 232 of them slice pins and first
  repeater inputs of column c0, whose slice drivers carried that wire.
- 162b, this run: the first repeater of a column c0 chain right beside its
  pin.

From the bus repeater step of placement::

  [INFO FLW-0053] bus repeaters: 6875 slice pins, 23711 repeaters (6739 in the hub, for which 11367 placement buffers were taken out), 13 pins left without

.. table:: Top figures, run 161 and this run, flow's own extraction

   ==================================== ============== ==============
   figure                               run 161        run 162
   ==================================== ============== ==============
   setup at SS, flow's final report     +11.4 ps       +18.9 ps
   hold at FF, flow's final report      +5.3 ps        +5.2 ps
   pins over 120 ps at SS, flow         174            204
   global-route overflow, end of stage  9 tracks       1 track
   router violations                    0              0
   skew across the hierarchy at SS      88.6 ps        88.7 ps
   hold buffers, share of cell area     3.57%          3.26%
   cells of the top's layout            98,727         97,679
   cell area                            16,502.5 um2   17,478.4 um2
   flat timing, setup at SS             +32.3 ps       +33.8 ps
   flat timing, hold at FF              +1.6 ps        +1.7 ps
   ==================================== ============== ==============

Global routing's congestion passes end with no overflow; its repair passes
leave 1 track on 1 gcell edge (run 161: 63 tracks after the congestion
passes and 9 at the end). The slot inputs are no longer among the 20 worst
setup endpoints of the base, whose worst is now an ingress target decode
(``g_ingress[1].u_ingress.head_target[2]``, +18.9 ps).

Flat timing (``make flat-timing-top``)::

  flat func slow: setup wns 33.8 tns 0.0, hold wns 13.9 tns 0.0
  flat func fast: setup wns 302.0 tns 0.0, hold wns 1.7 tns 0.0
  flat timing: PASS, mode func
  flat shift slow: setup wns 348.9 tns 0.0, hold wns 13.9 tns 0.0
  flat shift fast: setup wns 773.5 tns 0.0, hold wns 1.7 tns 0.0
  flat timing: PASS, mode shift

Second stepping
---------------

Without the setup step (the ECO script of commit `dd1665a`, run by hand into
a scratch folder at four threads), the first round's transition repair took
the flow's setup from +19.1 ps to +3.8 ps and the extraction after it read
-4.9 ps, on a path from port 1's registered select
``u_merge.pop_reserved[1][7]`` through nine fanout buffers and the response
AND-OR into ``u_merge.g_port[1].u_buffer.out_entry[120]``. The slot inputs
were not among its 20 worst endpoints. With the setup step (``make
eco-top``)::

  eco start slow: setup wns 19.1 tns 0.0, hold wns 18.2 tns 0.0
  eco round1: 1405 bus repeater sizes stepped up
  eco round1 transition slow: setup wns 3.8 tns 0.0, hold wns 18.2 tns 0.0
  eco round1 setup slow: setup wns 20.1 tns 0.0, hold wns 31.2 tns 0.0
  eco extracted slow: setup wns 14.1 tns 0.0, hold wns 30.7 tns 0.0
  eco round2: 257 bus repeater sizes stepped up
  eco round2 setup slow: setup wns 20.2 tns 0.0, hold wns 30.7 tns 0.0
  eco cells: 498 added, 1260 resized, 816 moved (0.84% of 97687), 0 removed; 3272 nets rewired, 1 of them clock nets

The final report gives setup +19.8 ps at SS and hold +10.0 ps at FF, with
2,040 pins over 80 ps; hold buffers are 3.30% of the cell area against 8%,
and skew 88.5 ps. The rewired clock net is the clock pin's net of one slot
flip-flop that legalization moved (``u_merge.g_slot[7].shared_data[0]``).

Flat timing of the second stepping (``make flat-timing-eco-top``)::

  flat func slow: setup wns 22.4 tns 0.0, hold wns 27.9 tns 0.0
  flat func fast: setup wns 299.4 tns 0.0, hold wns 4.9 tns 0.0
  flat timing: PASS, mode func
  flat shift slow: setup wns 349.5 tns 0.0, hold wns 27.9 tns 0.0
  flat shift fast: setup wns 773.8 tns 0.0, hold wns 4.9 tns 0.0
  flat timing: PASS, mode shift

The same setup step on run 161's base (scratch folder, four threads) took
the second round's flow setup from +3.8 ps to +13.0 ps before its last
extraction; it was not signed off.

Sign-off of the second stepping
-------------------------------

``signoff run signoff/hibbing_amo_eco.toml --only slack,electrical -j 4``
(2,571 s)::

  FAIL  electrical   7 of 13 items passed, 2570 s
          fail slew/func/SS: 4176 pins over; worst bus_u_slice7_rsp_data_252__r2/A 0.2763 ns (at most 0.08), bus_u_slice7_rsp_data_7__r2/A 0.2462 ns (at most 0.08)
          fail slew/func/FF: 2430 pins over; worst bus_u_slice7_rsp_data_252__r2/A 0.27 ns (at most 0.08), bus_u_slice7_rsp_data_7__r2/A 0.2405 ns (at most 0.08)
  PASS  slack        36 of 36 items passed, 2571 s
  figures: period_ns=1.176 setup_slack_ns=0.012296 hold_slack_ns=0.009792

The second stepping's setup now passes at sign-off, +12.3 ps at SS, with
hold +9.8 ps at FF under the 10 ps hold uncertainty (run 161: -17.7 ps and
+7.7 ps). Of the 4,177 pins in its slew table at SS, 4,160 are bus repeater
inputs and slice pins of the crossings, in nearly the same classes and
numbers as run 161's 4,135 (the largest: 389 first repeater inputs of
column c1's response buses, 339 of its request buses and 314 hub-edge
repeater inputs of column c2's response buses, after their crossing of
column c0). The two worst nets, crossings of column c0 by slice 7's
response bits 252 and 7, are routed 2.1 and 2.6 times their half perimeter
(global route; 94 of the 1,792 response crossings over 100 um run over 1.1
times it, against 96 in run 161). The 17 other pins are 12 repair buffers
and 5 clock buffers. This is more than the 3,640 pins of run 154, on the
earlier RTL's layout, and is listed.

The frozen check first failed on the base cells that the ECO moved
(``--only frozen``, 540 s)::

  FAIL  frozen       6 of 7 items passed, 540 s
          fail placement: 816 changes: _39969_ (was 52.866 179.82 R180, is 52.758 179.82 R180), _55561_ (was 29.322 339.12 MX, is 29.322 339.66 MX), bus_u_slice0_rd_credit_0__r0 (was 139.158 29.7 MX, is 139.536 29.16 MX), ... and 811 more

774 of them are bus repeaters that the ECO sized up. Listed under the
[frozen] table's except by ``scripts/eco_except.py`` (commit `79722eb`),
within the specification's 3% moved, the check passes::

  PASS  frozen       8 of 8 items passed, 740 s
          note: placement: frozen.except allows 816 changes

The function and logic checks of the second stepping
(``--only lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure -j 2 --record``)::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  size         2 of 2 items passed, 92 s
  PASS  structure    7 of 7 items passed, 98 s
  PASS  design       14 of 14 items passed, 106 s
  PASS  equiv        6 of 6 items passed, 510 s
  PASS  rtl          7 of 7 items passed, 747 s
  PASS  bench        16 of 16 items passed, 784 s
  PASS  coverage     3 of 3 items passed, 818 s
  PASS  gatesim      24 of 24 items passed, 1107 s
  PASS  mutants      3 of 3 items passed, 1364 s

The equivalence proof of the second stepping's netlist against the
synthesized RTL passes.

The second stepping's whole sign-off, on the layout built again (below),
``signoff run signoff/hibbing_amo_eco.toml -j 8 --record``; the lines are
those it printed::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  size         2 of 2 items passed, 114 s
  PASS  structure    7 of 7 items passed, 120 s
  PASS  design       14 of 14 items passed, 133 s
  PASS  equiv        6 of 6 items passed, 159 s
  PASS  bench        16 of 16 items passed, 414 s
  PASS  coverage     3 of 3 items passed, 428 s
  PASS  rtl          7 of 7 items passed, 525 s
  PASS  crossings    5 of 5 items passed, 544 s
  PASS  frozen       8 of 8 items passed, 666 s
  PASS  gatesim      24 of 24 items passed, 808 s
  PASS  mutants      3 of 3 items passed, 934 s
  PASS  placement    4 of 4 items passed, 1037 s
  PASS  grid         7 of 7 items passed, 1334 s
  PASS  macros       7 of 7 items passed, 1998 s
  PASS  lvs          7 of 7 items passed, 4690 s
  PASS  parasitics   3 of 3 items passed, 5138 s
  OPEN  electrical   7 of 13 items passed, 5139 s
          fail slew/func/SS: 4176 pins over; worst bus_u_slice7_rsp_data_252__r2/A 0.2763 ns (at most 0.08), ...
  PASS  slack        36 of 36 items passed, 5141 s
  PASS  corners      11 of 11 items passed, 5142 s
  PASS  drc          3 of 3 items passed, 6854 s
  PASS  exceptions   3 of 3 items passed, 10632 s
  PASS  clocks       16 of 16 items passed, 10633 s
  PASS  constrained  19 of 19 items passed, 10634 s
  PASS  sdc          23 of 23 items passed, 10641 s
  PASS  power        4 of 4 items passed, 11096 s
  FAIL  ir           1 of 2 items passed, 12160 s
          fail drop/VSS: 2.278 % (at most 2), 15.9 mV at clkbuf_leaf_3__16398_ (3.618, 234.09)

Electrical is OPEN on the listed transitions, with the same figures as the
partial run above. IR drop fails on VSS at the base's spot, 2.28%, and is
listed under the second stepping's own key. The run ended::

  PASS  routing      6 of 6 items passed, 13277 s
  OPEN  levels       0 of 1 items passed, 0 s
          fail amo_slice: build/signoff/amo_slice_eco/report.json says OPEN [open: listed at the block's level]
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_fabric_atomics_per_cycle=2 bench_cycles=3467 synth_cells=34482 die_area_um2=2.7426e+05 core_area_um2=2.737e+05 cell_area_um2=17652 wire_length_um=3.1784e+06 power_mw=575.19 period_ns=1.176 setup_slack_ns=0.012296 hold_slack_ns=0.009792 timed_endpoints=73126 exceptions=16 excepted_endpoints=930 max_delays_ns=1.176
  SIGNOFF FAIL hibbing_amo_eco (not signed off): 27 passed; failed: ir; open: electrical, levels; not applicable: antenna, rebuilt, faults, record

The whole run took 3 h 41 min at ``-j 8``, its four timing audits one after
another on one core each.

Whole sign-off of the base
--------------------------

``signoff run signoff/hibbing_amo.toml -j 8 --record`` was cut off before
its routing, clocks, SDC, constraints, exceptions, levels, goals and record
checks ended, together with the machine's build folder; its report is lost
with it, and the figures below are those that its console printed:

- pass: lock, size, structure, design, equiv, bench, coverage, rtl,
  gatesim, placement, mutants (29 of 30 and 19 of 20; survivors 1 and 102),
  grid, macros, lvs, power, crossings, parasitics, corners, drc (7,619 s),
  and slack: setup +25.1 ps at SS on a slot-gate enable, hold +6.9 ps at FF.
- fail electrical: 401 pins over 120 ps at SS, worst 276 ps at
  ``bus_u_slice7_rsp_data_252__r2/A``. The response crossings of column c0
  rose from 68 pins in run 161 to 151. The suspected cause, not analysed
  further: the first repeaters of column c0's hub chains stand in the hub's
  east band, where the repeaters after a crossing of column c0 used to go.
- fail ir: VSS 2.27% at ``clkbuf_leaf_3__16398_`` (3.6, 234.1) um, VDD
  1.67% at u_slice6 (416.0, 251.4) um.

Built again
-----------

The base sign-off above was cut off together with the machine and its
build folder. Both levels were built again on another machine from the
files of commit `79722eb`: the slice at eight threads (``make gds-slice
views-slice``) and its ECO at four (``make gds-eco-slice views-eco-slice``),
the top at eight (``make gds-top final-top``, ``make eco-top gds-eco-top``).
Every figure came out as before: the slice's final report gives setup
+33.8 ps at SS as in run 156; the top's synthesis 34,490 cells with the
slices; the top's bus repeater line, final report (+18.9 ps and +5.2 ps, 204
pins over 120 ps), 97,679 cells, skew 88.7 ps and hold buffers 3.26%; and
the ECO's rounds and its count (498 added, 1,260 resized, 816 moved).

On this build the slice's whole sign-off (``-j 3``) ends ``SIGNOFF OPEN
amo_slice (not signed off): 28 passed; open: goals`` and the slice ECO's
``SIGNOFF OPEN amo_slice_eco (not signed off): 29 passed; open: goals``,
with the figures of ``runs/signoff.csv`` (27 passed in run 156). Of the top's base checks that had not ended, ``--only
levels,goals`` gives::

  OPEN  levels       0 of 1 items passed, 94 s
          fail amo_slice: build/signoff/amo_slice/report.json says OPEN [open: listed at the block's level]
  ERROR goals        0 of 3 items passed, 0 s
          error bench_fabric_atomics_per_cycle: this run measured no figure bench_fabric_atomics_per_cycle; it has none

The goals need the bench and placement figures of the same run. ``--only
bench,size,placement,routing,goals`` passed size (128 s), bench (299 s) and
placement (454 s), and was stopped before its routing check ended, when the machine's
free memory fell under 4 GB beside the second stepping's whole sign-off,
whose own process held 20 GB: two sign-offs of the top do not fit in
48 GiB. The base's routing, clocks, SDC, constraints, exceptions, goals and
record have therefore not been run to their end on this layout.

The worst pin of both steppings, ``bus_u_slice7_rsp_data_252__r2/A``, is the
hub-edge repeater at (95.5, 102.9) um, fed by the repeater at (225.0,
92.9) um in the channel between columns c0 and c1: a crossing of column c0
of 130 um in a straight line, which global routing drew to 2.1 times its
half perimeter.

Views and scan
--------------

``make scan-shift-top`` passes through all 17 chains (96,920 flops). The
hand-off views pass their structural check; ``make check-views-timing``
fails: the slow model implies -47.7 to +9.2 ps of setup slack against
sign-off at the outputs (mean -25.6 ps over 3,447 ports) and up to +41.2 ps
at the inputs, against a bar of 30 ps.

.. image:: ../doc/images/hibbing_amo_routed_run162.png
