Run 167: the top on the delivered slice, and its clock paths against 60 ps
=========================================================================

The top of run 165 was laid out and signed off on the slice as built before
run 166, and its clock network had never been measured against the SDC's
clock-path limit (``set_max_transition -clock_path 60 [all_clocks]`` in
each mode and stepping), which the sign-off's electrical check does not
apply. This run adds the own check of that limit at the top, builds the top
again on run 166's slice with the flow as it stood, and tries to bring the
top's clock network under the limit. The RTL, the constraints and the
slice are unchanged. The last trial, X9, is taken into the flow (commit
`194c1b2`), and its base is the top's current layout; it has not been
signed off, and its second stepping has not been built. The last top that
was signed off is still run 165's, on the slice as built before run 166.

Every layout of this run was built from commit `dde3c33`'s files, with the
clock tree options and the routed repair's last step of each trial as
stated below. Synthesis, floorplan and placement ran at eight threads and
again at four: the placed DEF is the same (sha256 ``dac0882c...``), so
placement does not depend on the thread count. Everything from the clock
tree on ran at four threads, except the first rebuild (eight).

The own check
-------------

Commit `dde3c33`. The top's stage report now writes every pin and port that
the timer places on a clock network (the pin property ``clocks``), with its
slew at SS, TT and FF, to ``<stage>_<mode>_clock_path.tsv``, and prints the
worst pin of each corner. ``scripts/clock_path_limits.py`` reads the limit
from the mode's SDC and fails on a pin over it, a missing corner or pin, an
unparsed row, a missing table, or an SDC without exactly one such line.
``make final-top`` and ``make eco-top`` run it on both modes' final tables;
``check-scripts`` (CI) runs it on one good and nine bad inputs in
``tests/cases/clock_path_limits``. On the slice's run 166 layout the same
table reads 52.52 ps at SS, against the 52.42 ps of the sign-off's
parasitics. ``make clock-slew-top`` (commit `6eb50aa`) lists the worst
clock-network pins of both steppings on the parasitics of their last
whole sign-off runs; it was not run, since no whole sign-off of a top of
this run ran, and ``scripts/clock_slew.tcl`` was run by hand on the
parasitics of the electrical and slack checks below instead.

The check was not run on run 165's own layout, whose build is gone from
this machine. It fails on the top built again on run 166's slice with run
165's flow, below.

The top on run 166's slice, run 165's flow
------------------------------------------

``make place-top`` and ``make route-top final-top`` at eight threads.
Synthesis gives 34,484 cells outside the slices (34,482 in run 160; the
synthesis reads the slice's slow view). Global routing ends as in run 162:
no overflow after its congestion passes, 1 track on 1 gcell edge after its
repair passes. The flow's final report (its own extraction)::

  corner func slow: setup wns 13.9 tns 0.0, hold wns 29.2 tns 0.0
  corner func fast: setup wns 273.7 tns 0.0, hold wns 13.0 tns 0.0
  skew slow: 71.4 ps
  hold share: 6574 buffers, 537.9 of 17485.0 um2 (3.08%) against 4.00%
  clock-path limits .../final_func_clock_path.tsv slow: 15762 pins, 51 over 60 ps, worst 80.74 ps at clkbuf_leaf_0__16425_/A: FAIL
  clock-path limits .../final_func_clock_path.tsv typical: 15762 pins, 20 over 60 ps, worst 73.10 ps at clkbuf_leaf_0__16425_/A: FAIL
  clock-path limits .../final_func_clock_path.tsv fast: 15762 pins, 14 over 60 ps, worst 71.62 ps at clkbuf_leaf_0__16417_/A: FAIL

and the shift mode's tables the same. On OpenRCX parasitics the routed
repair ended at setup -4.9 ps at SS (``eco setup slow: setup wns -4.9 tns
-8.6``), hold +11.9 ps at FF. So on the delivered slice the top as laid out
by run 165's flow misses the clock-path limit, and very likely setup at
sign-off too, whose parasitics read as OpenRCX's in runs 163 to 165.

Cause
-----

All 51 pins over 60 ps at SS are inputs (and one output) of clock tree
buffers behind 20 clock gates of the hub's response slots (``u_merge``:
13 gates of reserved slots and 7 of shared ones). Each gate clocks registers along the whole west strip, about
200 um tall, and the tree builder hung five or six buffers on one net over
100 to 225 um of wire there, 60 to 91 um from the driver, on BUFx6f to
BUFx12f drivers. On the routed wires (OpenRCX, before the routed repair)
these inputs read up to 81.4 ps; the tree builder's own estimate, at the
clock tree stage, had put the worst clock pin at 54.5 ps. The routed wire
of those nets was 1.1 to 1.6 times their pins' half perimeter.

Trials
------

Each was built from the same placement to detailed routing and read on
OpenRCX parasitics of the routed database, before the routed repair (which
leaves the clock tree as built). Worst clock-network pin at SS:

==== ============================================ ========== ==============================
trial clock tree options beside run 165's          worst      what limited it
==== ============================================ ========== ==============================
---  none (run 165's flow)                          81.4 ps    gated tree nets, 150-225 um
A    tree edges of 40 um at most                    60.3 ps    leaf nets on BUFx6f, 21 loads;
                                                               setup -59 ps at the tree stage
B    load ratio 0.4                                 --         the same tree at the clock tree
                                                               stage; not routed
C    edges of 60 um                                 72.9 ps    BUFx6f drivers
D    edges of 50 um                                 67.0 ps    BUFx6f driver, wire 2.3 times
                                                               its half perimeter
E    edges of 50 um, BUFx12f and larger only        69.2 ps    an ingress leaf net, 22 loads
F    edges of 60 um, BUFx12f and larger only        59.3 ps    tree and leaf nets at 57-59 ps
G    F with clusters of 20 sinks and 40 um          74.5 ps    the nets above the leaves
H    E with clusters as G                           59.7 ps    setup -45.7 ps before repair
I    F with a 40 ps aim at the registers            77.1 ps    tree nets
J    every clock net twice as wide and spaced       93.7 ps    wider wires, same drivers
     on M4 to M7
K    F and J                                        65.0 ps    a clock gate's output
Q    F, clock nets on M5 to M7 only                 72.5 ps    a leaf net of 37 loads
X2   edges of 80 um                                 87.0 ps    BUFx6f drivers, 75-80 um
X7   edges of 60 um, BUFx8 and larger only          61.6 ps    a BUFx8 driver, 54 um
X8   edges of 50 um, BUFx8 and larger only          55.7 ps    setup +6.6 ps before repair;
                                                               hold buffers 4.10% at global
                                                               route
X9   X8 without the flow's repair after global      --         taken to its end, below
     routing
==== ============================================ ========== ==============================

Also tried and left: a clock wire estimate scaled up for the tree builder
(it prices clock nets by their routing layers and ignores ``set_wire_rc
-clock``); copies of the clock gates (the tree builder made none); building
the gated trees again behind the gates alone (225 ps of skew, since they
were no longer balanced with the rest); and a buffer at the mean place of
each far group of a long net's loads after the tree (the new buffers'
inputs read 52 to 58 ps on the estimate, no better than before).

Trial F taken on
----------------

Trial F was taken to its end (``make gds-top final-top``, four threads,
its options in place of the flow's), with the routed repair's new last
step (below). Its tree is deeper: latency
at SS 625 ps mean against 522 ps in the final reports, and skew 75.2 ps at
the tree stage against 49.9 ps. The routed repair began at
setup -31.5 ps on OpenRCX and its usual steps ended at -40.2 ps, at
``u_merge.slice_rsp_ready[7]`` behind slice 4's ``rsp_tag[10]``, and
-9.2 ps at ``u_slice7/scan_in[0]`` from the port ``scan_in[7]`` (19 buffers
down the channel at x 350 um and along the south edge). A first version
of the last step (below, without the bus repeaters and in one round) took
them to +10.1 and +2.1 ps on OpenRCX and left the enable of slot 7's shared
clock gate at -0.2 ps; the step as committed (commit `6b61d0d`) ends at
+1.9 ps at SS and +12.5 ps of hold at FF on OpenRCX::

  eco final1 sizing 1: u_slice7/scan_in[0] from -9.2 to 1.8 ps by its path's buffers
  eco final1 sizing 1: u_merge.g_slot[7].u_shared_gate.u_cell/ENA from 2.1 to 19.1 ps by its path's buffers
  eco final1 delays: u_merge.slice_rsp_ready[7]$_SDFF_PP1_/CLK later by 39.9 ps in 2 cells for u_merge.slice_rsp_ready[7]$_SDFF_PP1_/D
  eco final1 slow: setup wns 1.9 tns 0.0, hold wns 33.5 tns 0.0
  eco final2 delays: u_merge.slice_rsp_ready[7]$_SDFF_PP1_/CLK later by 18.8 ps in 1 cells for u_merge.slice_rsp_ready[7]$_SDFF_PP1_/D
  eco final2 slow: setup wns 1.9 tns 0.0, hold wns 33.5 tns 0.0
  eco final2 fast: setup wns 270.7 tns 0.0, hold wns 12.5 tns 0.0
  eco cells: 783 added, 145 resized, 73 moved (0.07% of 99993), 0 removed; 1614 nets rewired, 0 of them clock nets

The flow's final report (its own extraction)::

  clock-path func slow: 15948 pins, worst 60.61 ps at u_merge.g_slot[1].g_port[0].reserved_data[167]$_DFF_P_/CLK
  clock-path func typical: 15948 pins, worst 53.04 ps at clkbuf_leaf_0__16421_/A
  clock-path func fast: 15948 pins, worst 51.68 ps at clkbuf_leaf_0__16421_/A
  corner func slow: setup wns 13.4 tns 0.0, hold wns 33.5 tns 0.0
  corner func fast: setup wns 275.7 tns 0.0, hold wns 12.8 tns 0.0
  hold share: 9620 buffers, 811.9 of 17768.3 um2 (4.57%) against 4.00%
  hold share: FAIL

So trial F misses the clock-path limit by 0.6 ps at SS and the hold buffer
budget of the specification, which run 165's tree met (3.08%).

Trial X8 taken on
-----------------

Trial X8 (tree edges of 50 um at most, on BUFx8 and larger) was taken to
its end in the same way (``make final-top``, four threads, its options on
make's command line). Its routed repair ended at setup +11.2 ps at SS and
hold +11.7 ps at FF on OpenRCX (249 cells added, 293 resized, 130 moved,
0 clock nets rewired). The flow's final report::

  clock-path func slow: 16840 pins, worst 56.07 ps at clkbuf_0__16409_/A
  clock-path func typical: 16840 pins, worst 49.31 ps at clkbuf_4_0__f__16417_/A
  clock-path func fast: 16840 pins, worst 47.85 ps at clkbuf_4_0__f__16417_/A
  corner func slow: setup wns 24.0 tns 0.0, hold wns 31.6 tns 0.0
  corner func fast: setup wns 282.6 tns 0.0, hold wns 11.6 tns 0.0
  hold share: 8754 buffers, 739.3 of 17771.6 um2 (4.16%) against 4.00%
  hold share: FAIL

It meets the clock-path limit at every corner with 3.9 ps in hand and
setup and hold on the flow's parasitics, and misses the hold buffer budget
by 0.16% of the cell area. Its hold buffers grew from 2.34% after the
clock tree to 4.10% in the flow's repair after global routing, against
2.09% to 3.04% with run 165's tree. That repair times the clock on the
global route's estimate, which put each trial's worst clock pin 19 to
60 ps above the routed wires' (X8: 74.6 against 55.7 ps), and the
routed design ends with 11.6 ps of hold in hand at FF against the 5 ps
margin.

Trial X9 taken into the flow
----------------------------

Trial X9 is X8's tree with the flow's repair after global routing left
out (``SKIP_INCREMENTAL_REPAIR``), so that the routed repair mends
transitions, hold and setup on OpenRCX parasitics alone. From the same
placement, at four threads (``make final-top``, the options on make's
command line; commit `194c1b2` puts them in the flow's configuration,
which then gives the same clock tree command). The global route ends with
1 track of overflow on 1 gcell edge, and detailed routing with no
violation. The routed repair started at setup -60.3 ps at SS and hold
-5.7 ps at FF on OpenRCX and ended::

  eco final2 slow: setup wns 7.6 tns 0.0, hold wns 31.2 tns 0.0
  eco final2 fast: setup wns 269.6 tns 0.0, hold wns 11.4 tns 0.0
  eco cells: 1814 added, 1369 resized, 382 moved (0.41% of 92502), 0 removed; 5553 nets rewired, 0 of them clock nets

The flow's final report (its own extraction), and the own checks of
``make final-top``::

  transition: 76 pins over the limit, 0 capacitance, 0 fanout violations
  corner func slow: setup wns 22.2 tns 0.0, hold wns 31.2 tns 0.0
  corner func fast: setup wns 282.2 tns 0.0, hold wns 11.4 tns 0.0
  vt share: 94308 cells (L 42656, R 50374, SL 1278), SLVT 1.4% against 28.0%
  hold share: 6240 buffers, 514.0 of 17417.3 um2 (2.95%) against 4.00%
  skew slow: 62.8 ps; top registers 637.0 to 675.8, slice pins 413.4 to 430.4, slice registers 613.0 to 656.1
  skew: PASS, at most 100.0 ps at slow,typical,fast
  clock-path limits .../final_func_clock_path.tsv slow: 16838 pins, 0 over 60 ps, worst 56.05 ps at clkbuf_0__16409_/A: PASS
  clock-path limits .../final_func_clock_path.tsv typical: 16838 pins, 0 over 60 ps, worst 50.25 ps at clkbuf_4_0__f__16417_/A: PASS
  clock-path limits .../final_func_clock_path.tsv fast: 16838 pins, 0 over 60 ps, worst 48.79 ps at clkbuf_4_0__f__16417_/A: PASS

and the shift mode's tables the same. The transition count holds the
data pins over the first stepping's 120 ps as well (144 in run 165's final
report).

The sign-off's electrical and slack checks, run alone on this base
(``signoff run signoff/hibbing_amo.toml --only electrical,slack --out
build/so167_es -j 3``, 2,327 s)::

  OPEN  electrical   7 of 13 items passed, 2326 s
          fail slew/func/SS: 144 pins over; worst bus_u_slice2_rd_addr_19__r2/A 0.1664 ns (at most 0.12), bus_u_slice4_rsp_data_210__r0/A 0.1634 ns (at most 0.12)
          fail slew/func/TT: 54 pins over; worst bus_u_slice2_rd_addr_19__r2/A 0.1644 ns (at most 0.12), ...
          fail slew/func/FF: 43 pins over; worst bus_u_slice2_rd_addr_19__r2/A 0.1641 ns (at most 0.12), ...
  PASS  slack        36 of 36 items passed, 2327 s
  figures: period_ns=1.176 setup_slack_ns=0.007411 hold_slack_ns=0.011358

The shift mode's electrical items read the same. So at SS 144 pins are
over 120 ps, worst 166.4 ps (146 and 169 ps in run 165), and setup is
+7.4 ps and hold +11.4 ps at sign-off. On that run's parasitics the worst
clock-network pin (``scripts/clock_slew.tcl``, the functional SDC) is
54.95 ps at SS (``clkbuf_4_0__f__16417_/A``), 50.01 ps at TT and 48.67 ps
at FF; the shift mode was not listed.

The routed repair's last step
-----------------------------

``flow/hibbing_amo/eco.tcl`` ends with two rounds, each followed by the
usual legalization, rerouting and OpenRCX extraction, on the ends still
under 10 ps of setup slack at SS:

- Sizing: the buffers on such an end's worst path, bus chain repeaters
  among them, are stepped up from the end back to the start, each to the
  size, up to four steps larger, that gives the end the most slack without
  lowering the design's worst setup slack or making hold negative. The
  flow's setup repair keeps a size only where that cell alone gains, so a
  chain of small buffers on a long wire stays as it is. On trial F it took
  ``u_slice7/scan_in[0]`` from -9.2 to +1.8 ps (estimate) and the slot 7
  gate's enable from -0.2 to +12.7 ps (a BUFx8 bus repeater to BUFx12f).
- Clock delays (the base only; the second stepping keeps the clock tree):
  a register end still under the margin gets its clock later by BUFx2
  cells in front of its clock pin until it reaches the margin, where the
  paths that it launches and the hold check at the missing pin keep the
  margin after the delay; hold at its scan and enable pins is repaired
  after. On trial F: ``u_merge.slice_rsp_ready[7]`` later by 58.5 ps in
  three cells (its launched paths had 190 ps, its data hold 272 ps).

It ran on trial F's layouts only (commit `6b61d0d` holds it), not on a
layout of the flow's own clock tree, and not in the second stepping.

Not done
--------

The base of trial X9 was not signed off: no whole sign-off of the top ran
in this run, only its electrical and slack checks above, so its IR drop,
DRC, LVS, power, timing audits and the other checks are not known. Its
second stepping's ECO was started as this record was written and had not
ended. Flat timing, scan shift, the hand-off views of both levels and
steppings, and both whole sign-offs of the top were not run. The slice's hand-off
views were not built on run 166's layout either.

``make gds-top routed-image-top`` on that base wrote its GDS and
``doc/images/hibbing_amo_routed.png``; the second stepping's picture
(``hibbing_amo_eco_routed.png``) is still run 165's.
