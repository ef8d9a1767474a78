Run 165: transition repair of the routed base, and a clock tree that the ECO leaves alone
=========================================================================================

Run 162 chained the response buses on into the hub and met the second
stepping's setup, but three things around that change were wrong. The
base's transitions had grown to 401 pins over 120 ps at SS, worst 276 ps
(319 and 263 ps in run 161); the second stepping's worst pin had grown to
343 ps (run 164; 200.5 ps in run 161); and the second stepping's ECO had
moved the base's clock-tree buffer ``clkbuf_2_0_0_core_clk`` and rewired
two clock nets, which its frozen check did not see because the except list
named that buffer.

Causes
------

Over a slice only M6 runs across and M7 along (the slice's obstructions
cover M1 to M5). Where those tracks are taken, global routing sends a
chain segment out to a channel and back: the worst pin of the base,
``bus_u_slice7_rsp_data_252__r2/A``, is fed by a 139 um crossing of column
c0 at y 93 um that global routing already drew up the slice on M7 to the
row channel at y 172 um, west along it on M6 and down again, 298 um in all
(2.1 times its half perimeter; 166 chain nets over 100 um ran over 1.1
times their length in the base's global route). Its BUFx24 driver cannot
mend such a wire. The other base pins over the limit are straight
crossings of 120 to 160 um whose narrow M6 or M7 wire leaves the far pin
at 120 to 170 ps.

In the second stepping the worst pins were crossings whose wide wires took
a detour, went back to the default rule and were routed again (run 164).
With the wide-wire probe of trial g they were memory crossings of slice 1
along column c0's east edge: 147 um on M7 in the base, but once the wide
nets had taken the M7 tracks there, routed again down the channel beside
the slice on M3 and M5, 160 to 200 um, at 215 to 268 ps.

The clock buffer moved in the ECO's second round: ``set_dont_touch`` keeps
a cell's master but not its place, and the round's repair and legalization
moved it one row (from (226.692, 182.520) FS to (226.692, 182.790) N).

Changes
-------

Commit `b2d34bb` and the commit of this record:

- The base's routed database goes through the second stepping's repair
  script at the first stepping's limits, as a stage of its own
  (``5_3_fillcell.odb`` to ``5_route.odb``, with OpenRCX parasitics of the
  routed metal, ``5_3_open.spef``): chain repeaters sized up one step while
  their far pin misses, the flow's transition, hold and setup repairs,
  corner repeaters, double-width M6 and M7 on crossings up to 170 ps after a
  probe, split repeaters on segments still over 170 ps within 15 um of a
  site, and a last setup repair on the router's own extraction.
- Corner repeaters: a segment whose far pin misses, whose pins lie 60 um or
  more apart and whose wire runs over 1.5 times that, out to one side and
  back, gets a repeater at each corner of its detour, 1 um inside the
  wire's far edge (BUFx24 for the run along the channel, BUFx12f for the
  way back).
- Split repeaters: a buffer-driven segment still over the limit after the
  wide wires gets a BUFx16f at its pins' midpoint, moved to 1 um beyond the
  slice's nearest edge where the midpoint lies over a slice (130 ps and
  25 um in the second stepping, 170 ps and 15 um in the base).
- The wide-wire probe of trial g of run 164 (``runs/164_wide_probe.patch``)
  is applied.
- The ECO fixes every cell on a clock net in place (14,866 cells) for its
  whole run and restores their status at its end; it stops if a clock cell
  changed or a clock net was rewired.
- ``scripts/eco_except.py`` reads the base DEF, refuses a moved cell on a
  clock net (it fails on run 164's change table, which names
  ``clkbuf_2_0_0_core_clk``, and on its bad inputs
  ``tests/cases/eco_except/clock_moved.tsv`` and ``sink_moved.tsv``), and
  writes the [frozen] reason with the list's own count and share.

Base
----

``make gds-top final-top`` at eight threads from the routed database of
run 162, rebuilt from commit `4c09dc0` in run 163 (the floorplan to
detailed routing are unchanged). From the stage's log (OpenRCX parasitics,
the flow's constraints)::

  eco start slow: setup wns 21.9 tns 0.0, hold wns 23.1 tns 0.0
  eco start fast: setup wns 286.0 tns 0.0, hold wns 7.0 tns 0.0
  eco start: 460 slew, 0 capacitance, 0 fanout violations
  eco: 692 clock nets and 15564 cells on them held, 14866 of them fixed in place
  eco round1: 123 bus repeater sizes stepped up
  eco round2_extracted: 400 slew, 0 capacitance, 0 fanout violations
  eco corners: 40 detoured chain segments, 80 corner repeaters
  eco corners: corner repeaters legalized up to 8.9 um from their corners
  eco corners: 357 slew, 0 capacitance, 0 fanout violations
  eco wide probe: 60 nets detoured when every candidate was wide, 167 left
  eco wide: 167 nets given the double-width rule on M6 and M7, 14 of them back to the default rule after a detour
  eco wide: 207 slew, 0 capacitance, 0 fanout violations
  eco split: split repeaters legalized up to 10.0 um from their places
  eco split: 204 slew, 0 capacitance, 0 fanout violations
  eco setup slow: setup wns 24.5 tns 0.0, hold wns 28.8 tns 0.0
  eco setup fast: setup wns 285.5 tns 0.0, hold wns 11.3 tns 0.0
  eco setup: 204 slew, 0 capacitance, 0 fanout violations
  eco cells: 241 added, 131 resized, 67 moved (0.07% of 97687), 0 removed; 847 nets rewired, 0 of them clock nets

The split step put 3 repeaters in; its log line printed twice the count
(6), from a working copy whose only difference from commit `b2d34bb` is
that line.

The stage's report of the final database (router's own extraction)::

  corner func slow: setup wns 23.8 tns 0.0, hold wns 26.8 tns 0.0
  corner func fast: setup wns 288.9 tns 0.0, hold wns 11.4 tns 0.0
  transition: 144 pins over the limit, 0 capacitance, 0 fanout violations
  placement: 97920 cells, 3171630 taps and fillers

Flat timing (``make flat-timing-top``)::

  flat func slow: setup wns 33.5 tns 0.0, hold wns 13.9 tns 0.0
  flat func fast: setup wns 302.1 tns 0.0, hold wns 7.3 tns 0.0
  flat timing: PASS, mode func
  flat shift slow: setup wns 349.6 tns 0.0, hold wns 13.9 tns 0.0
  flat shift fast: setup wns 773.9 tns 0.0, hold wns 7.3 tns 0.0
  flat timing: PASS, mode shift

``make scan-shift-top`` passes through all 17 chains (96,920 flops). The
slice's whole sign-off on this build, ``signoff run signoff/amo_slice.toml
-j 4``, ends ``SIGNOFF OPEN amo_slice (not signed off): 28 passed; open:
goals``.

The base's whole sign-off, ``signoff run signoff/hibbing_amo.toml -j 8
--record``, ran to its end in 11,358 s; the lines are those it printed,
each check's detail shortened to its first line::

  PASS  size         2 of 2 items passed, 106 s
  PASS  structure    7 of 7 items passed, 111 s
  PASS  design       14 of 14 items passed, 123 s
  PASS  equiv        6 of 6 items passed, 333 s
  PASS  bench        16 of 16 items passed, 351 s
  PASS  coverage     3 of 3 items passed, 468 s
  PASS  rtl          7 of 7 items passed, 800 s
  PASS  gatesim      24 of 24 items passed, 821 s
  PASS  mutants      3 of 3 items passed, 967 s
  PASS  crossings    5 of 5 items passed, 2246 s
  PASS  placement    4 of 4 items passed, 2278 s
  PASS  parasitics   3 of 3 items passed, 3382 s
  OPEN  electrical   7 of 13 items passed, 3382 s
          fail slew/func/SS: 146 pins over; worst bus_u_slice3_wr_data_5__r1/A 0.169 ns (at most 0.12), bus_u_slice4_rsp_data_79__r0/A 0.1635 ns (at most 0.12)
  PASS  slack        36 of 36 items passed, 3383 s
  PASS  corners      11 of 11 items passed, 3383 s
  PASS  drc          3 of 3 items passed, 5401 s
  PASS  lvs          7 of 7 items passed, 6006 s
  PASS  exceptions   3 of 3 items passed, 8484 s
  PASS  clocks       16 of 16 items passed, 8484 s
  PASS  constrained  19 of 19 items passed, 8485 s
  PASS  sdc          23 of 23 items passed, 8489 s
  PASS  power        4 of 4 items passed, 9054 s
  PASS  grid         7 of 7 items passed, 9791 s
  OPEN  ir           1 of 2 items passed, 10303 s
          fail drop/VSS: 2.2724 % (at most 2), 15.9 mV at clkbuf_leaf_3__16398_ (3.618, 234.09)
  PASS  macros       7 of 7 items passed, 10376 s
  PASS  routing      6 of 6 items passed, 11358 s
  OPEN  levels       0 of 1 items passed, 0 s
          fail amo_slice: build/signoff/amo_slice/report.json says OPEN [open: listed at the block's level]
  PASS  goals        3 of 3 items passed, 0 s
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/run: nothing fails under the pending row hibbing_amo:record:run: remove the row
          note: 15 figures were written to runs/signoff.csv, not compared
  figures: bench_fabric_atomics_per_cycle=2 bench_cycles=3467 synth_cells=34482 die_area_um2=2.7426e+05 core_area_um2=2.737e+05 cell_area_um2=17528 wire_length_um=3.1774e+06 power_mw=574 period_ns=1.176 setup_slack_ns=0.025054 hold_slack_ns=0.011251 timed_endpoints=73126 exceptions=16 excepted_endpoints=930 max_delays_ns=1.176
  SIGNOFF FAIL hibbing_amo (not signed off): 26 passed; failed: record; open: ir, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

Every check of the base ran to its end. Electrical, IR drop on VSS (VDD
1.67%) and levels are open on their listed rows. The record check failed
only because signoff/pending still held the row ``hibbing_amo:record:run``,
which said that the base's layout figures had never been recorded; this
run wrote them, and the row is removed. The sign-off was not run again
after that, so the base's verdict without the stale row is inferred, not
printed. Pins over 120 ps at SS: 146, against 401 before and 319 in run
161; worst 169 ps, against 276 ps and 263 ps. Of the 146, 112 are bus
repeater inputs and 34 slice pins, after a crossing of a slice (the
project's list on the same OpenRCX parasitics gives the same 146).

Second stepping
---------------

``make eco-top gds-eco-top`` at four threads on the new base. The first
run with split repeaters within 15 um left four memory crossings of slice
1 at 215 to 267 ps (3,497 pins over 80 ps on OpenRCX): their pins lie 19 um
inside the slice from the channel that their routes took, so the reach is
25 um in the second stepping. That run's database was not written (the
disk was full); the run below is the delivered one::

  eco start: 3935 slew, 0 capacitance, 0 fanout violations
  eco: 692 clock nets and 15564 cells on them held, 14866 of them fixed in place
  eco corners: 24 detoured chain segments, 48 corner repeaters
  eco corners: corner repeaters legalized up to 40.8 um from their corners
  eco wide probe: 1502 nets detoured when every candidate was wide, 835 left
  eco wide: 835 nets given the double-width rule on M6 and M7, 59 of them back to the default rule after a detour
  eco wide: 3517 slew, 0 capacitance, 0 fanout violations
  eco split: 35 split repeaters on segments over 130 ps
  eco split: split repeaters legalized up to 21.0 um from their places
  eco setup slow: setup wns 19.4 tns 0.0, hold wns 31.5 tns 0.0
  eco setup fast: setup wns 285.2 tns 0.0, hold wns 9.8 tns 0.0
  eco setup: 3491 slew, 0 capacitance, 0 fanout violations
  eco cells: 382 added, 1615 resized, 1244 moved (1.27% of 97928), 0 removed; 4291 nets rewired, 0 of them clock nets

The except list of the [frozen] table was written again by
``scripts/eco_except.py`` from this run's change table: 1,244 moved base
cells, none on the 14,874 cells of the base's clock nets.

Sign-off of the second stepping: ``--only frozen,electrical,slack -j 3``
was stopped by the project's memory guard after its frozen check, when the
machine's free memory fell under 4 GB beside the base's whole sign-off::

  PASS  frozen       8 of 8 items passed, 501 s
          note: placement: frozen.except allows 1244 changes

and ``--only electrical,slack -j 2`` ran again to its end (2,313 s)::

  OPEN  electrical   7 of 13 items passed, 2312 s
          fail slew/func/SS: 3416 pins over; worst bus_u_slice7_rsp_data_204__r0/A 0.1769 ns (at most 0.08), u_slice7/rsp_data[204] 0.1758 ns (at most 0.08)
  PASS  slack        36 of 36 items passed, 2313 s
  figures: period_ns=1.176 setup_slack_ns=0.019696 hold_slack_ns=0.009821

The frozen check judges the whole clock tree: its except list names no cell
on a clock net, and its clock-tree item passes. Setup is +19.7 ps at SS and
hold +9.8 ps at FF with the 10 ps hold uncertainty (run 164: +14.2 ps and
+9.8 ps). Of the 3,421 pins over 80 ps in the project's own list on the
same OpenRCX parasitics, 2,913 are bus repeater inputs (corner and split
repeaters among them) and 498 slice pins, after a crossing of a slice, and
10 others (5 clock buffer inputs, 4 repair buffer inputs and one corner
repeater on a repair buffer's net). No pin is over 200 ps.

The ECO's stage report of the final database (router's own extraction)::

  corner func slow: setup wns 24.1 tns 0.0, hold wns 29.9 tns 0.0
  corner func fast: setup wns 288.9 tns 0.0, hold wns 10.0 tns 0.0
  placement: 98302 cells, 3161594 taps and fillers
  hold share: 7024 buffers, 584.5 of 17824.0 um2 (3.28%) against 8.00%
  skew slow: 88.3 ps; top registers 471.6 to 526.9, slice pins 240.2 to 258.9, slice registers 438.6 to 490.6

Flat timing of the second stepping (``make flat-timing-eco-top``)::

  flat func slow: setup wns 26.3 tns 0.0, hold wns 27.0 tns 0.0
  flat func fast: setup wns 300.9 tns 0.0, hold wns 4.6 tns 0.0
  flat timing: PASS, mode func
  flat shift slow: setup wns 298.2 tns 0.0, hold wns 27.0 tns 0.0
  flat shift fast: setup wns 749.4 tns 0.0, hold wns 4.6 tns 0.0
  flat timing: PASS, mode shift

``--only equiv,drc,lvs -j 3``, beside the base's sign-off, passed
equivalence (``PASS  equiv  6 of 6 items passed, 105 s``) and was then
stopped by the memory guard before its DRC and LVS ended. Once the base's
sign-off had ended, ``--only lvs,ir,routing,placement -j 4`` and ``--only
drc -j 2`` ran side by side::

  PASS  placement    4 of 4 items passed, 369 s
  PASS  lvs          7 of 7 items passed, 1438 s
  OPEN  ir           1 of 2 items passed, 3636 s
          fail drop/VSS: 2.2776 % (at most 2), 15.9 mV at clkbuf_leaf_3__16398_ (3.618, 234.09)

(VDD 1.68%). Their routing and DRC checks had not ended after 74 minutes
and were stopped, so that this state could land. The second stepping's
whole sign-off was not run: one whole sign-off of the top takes over three
hours (the base's: 3 h 9 min), only one fits in memory, and the base's ran
first. Of its checks, frozen, equivalence, placement, LVS, IR drop,
electrical and slack have run on this layout; lock, size, structure,
design, bench, coverage, rtl, crossings, gatesim, mutants, grid, macros,
parasitics (as a check of its own), corners, power, the timing audits,
levels, goals and record have not, and DRC and routing did not end.

.. table:: Top figures, run 162 and this run

   ============================================ ============== ==============
   figure                                       run 162        run 165
   ============================================ ============== ==============
   base: pins over 120 ps at SS, sign-off       401            146
   base: worst transition at SS, sign-off       276 ps         169 ps
   base: setup at SS, flow's final report       +18.9 ps       +23.8 ps
   base: hold at FF, flow's final report        +5.2 ps        +11.4 ps
   base: cells of the layout                    97,679         97,920
   base: hold buffers, share of cell area       3.26%          3.30%
   base: skew across the hierarchy at SS        88.7 ps        88.2 ps
   second stepping: pins over 80 ps at SS       3,558 (164)    3,416
   second stepping: worst transition at SS      343 ps (164)   177 ps
   second stepping: base cells moved            1,380, 1.41%   1,244, 1.27%
   second stepping: clock nets rewired          2              0
   ============================================ ============== ==============

Pins and worst transitions are the sign-off's; the second stepping's come
from its electrical check run alone. The base's setup and hold at sign-off
are +25.1 ps and +11.3 ps (run 162: +25.1 ps and +6.9 ps).

.. image:: ../doc/images/hibbing_amo_routed_run165.png
