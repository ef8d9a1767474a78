Run 164: a last setup repair on the router's own extraction
===========================================================

Run 163's second stepping met setup on OpenRCX parasitics (+10.0 ps at SS,
the same figure as on the sign-off's own parasitics) but missed by 2.2 ps on
the router's own extraction, which the flow's final report and the flat
timing across the hierarchy read. Commit `9da192a` ends the ECO with one
more setup repair: the wide-wire layout is extracted by the router, setup
is repaired on that extraction with the 20 ps margin of the rounds, the
changed nets are routed again, and OpenRCX extracts the result for the
last report. The layout ran ``make eco-top gds-eco-top`` at eight threads
on run 162's base, rebuilt in run 163 from commit `4c09dc0`, in a second
checkout of these files whose build folder held a copy of run 163's base
and slice ECO. A later ``make`` in the first checkout ran the ECO again
while the sign-off below was running, after the sign-off had taken its own
copy of the DEF; its final DEF equals that copy line for line after the
header, and its cell counts are those below.

From the ECO's log (router's timer, OpenRCX parasitics unless marked
``own``)::

  eco wide slow: setup wns 10.0 tns 0.0, hold wns 30.8 tns 0.0
  eco wide: 3618 slew, 0 capacitance, 0 fanout violations
  eco wide_own slow: setup wns -2.2 tns -2.2, hold wns 29.8 tns 0.0
  eco setup own slow: setup wns 18.2 tns 0.0, hold wns 29.8 tns 0.0
  eco setup: 2222 nets rewired
  eco setup slow: setup wns 14.2 tns 0.0, hold wns 30.8 tns 0.0
  eco setup fast: setup wns 284.4 tns 0.0, hold wns 9.8 tns 0.0
  eco setup: 3623 slew, 0 capacitance, 0 fanout violations
  eco cells: 1290 added, 2006 resized, 1380 moved (1.41% of 97687), 0 removed; 8008 nets rewired, 2 of them clock nets

The same repair, run by hand from a scratch folder at four threads before
it was committed, gave the same figures.

.. table:: Second stepping, run 163 and this run

   ========================================== =============== ===============
   figure                                     run 163         run 164
   ========================================== =============== ===============
   setup at SS, OpenRCX, ECO's last report    +10.0 ps        +14.2 ps
   pins over 80 ps at SS, OpenRCX             3,618           3,623
   setup at SS, flow's final report           -2.2 ps         +21.2 ps
   hold at FF, flow's final report            +10.0 ps        +10.0 ps
   pins over 80 ps at SS, flow's final report 2,812           2,807
   flat timing, setup at SS                   -2.2 ps         +33.9 ps
   flat timing, hold at FF                    +3.2 ps         +1.6 ps
   cells added, resized, moved                452, 1,685,     1,290, 2,006,
                                              1,288 (1.32%)   1,380 (1.41%)
   cells of the top's layout                  98,131          98,969
   hold buffers, share of cell area           3.30%           3.28%
   skew across the hierarchy at SS            90.7 ps         90.8 ps
   ========================================== =============== ===============

Flat timing of the second stepping (``make flat-timing-eco-top``)::

  flat func slow: setup wns 33.9 tns 0.0, hold wns 25.3 tns 0.0
  flat func fast: setup wns 301.7 tns 0.0, hold wns 1.6 tns 0.0
  flat timing: PASS, mode func
  flat shift slow: setup wns 324.5 tns 0.0, hold wns 25.3 tns 0.0
  flat shift fast: setup wns 762.5 tns 0.0, hold wns 1.6 tns 0.0
  flat timing: PASS, mode shift

The frozen table's except list was generated again from this run's change
table (``scripts/eco_except.py``, 1,380 moved base cells).

Sign-off of the second stepping
-------------------------------

``signoff run signoff/hibbing_amo_eco.toml -j 8 --record``; the lines are
those it printed::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  size         2 of 2 items passed, 98 s
  PASS  structure    7 of 7 items passed, 104 s
  PASS  design       14 of 14 items passed, 119 s
  PASS  equiv        6 of 6 items passed, 221 s
  PASS  bench        16 of 16 items passed, 323 s
  PASS  coverage     3 of 3 items passed, 378 s
  PASS  rtl          7 of 7 items passed, 434 s
  PASS  crossings    5 of 5 items passed, 456 s
  PASS  frozen       8 of 8 items passed, 560 s
  PASS  gatesim      24 of 24 items passed, 619 s
  PASS  mutants      3 of 3 items passed, 726 s
  PASS  grid         7 of 7 items passed, 2598 s
  PASS  parasitics   3 of 3 items passed, 3089 s
  OPEN  electrical   7 of 13 items passed, 3090 s
  PASS  slack        36 of 36 items passed, 3094 s
  PASS  corners      11 of 11 items passed, 3097 s
  PASS  placement    4 of 4 items passed, 3097 s
  PASS  power        4 of 4 items passed, 5798 s
  PASS  lvs          7 of 7 items passed, 6184 s
  PASS  macros       7 of 7 items passed, 6382 s
  PASS  drc          3 of 3 items passed, 7262 s
  OPEN  ir           1 of 2 items passed, 7313 s
          fail drop/VSS: 2.283 % (at most 2), 16 mV at clkbuf_leaf_3__16398_ (3.618, 234.09)
  PASS  exceptions   3 of 3 items passed, 9805 s
  PASS  clocks       16 of 16 items passed, 9806 s
  PASS  constrained  19 of 19 items passed, 9806 s
  PASS  sdc          23 of 23 items passed, 9812 s
  PASS  routing      6 of 6 items passed, 11192 s
  OPEN  levels       0 of 1 items passed, 0 s
          fail amo_slice: build/signoff/amo_slice_eco/report.json says OPEN [open: listed at the block's level]
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_fabric_atomics_per_cycle=2 bench_cycles=3467 synth_cells=34482 die_area_um2=2.7426e+05 core_area_um2=2.737e+05 cell_area_um2=17868 wire_length_um=3.2101e+06 power_mw=575.58 period_ns=1.176 setup_slack_ns=0.014243 hold_slack_ns=0.009823 timed_endpoints=73126 exceptions=16 excepted_endpoints=930 max_delays_ns=1.176
  SIGNOFF OPEN hibbing_amo_eco (not signed off): 27 passed; open: ir, electrical, levels; not applicable: antenna, rebuilt, faults, record

Setup at SS is +14.2 ps (``timing/func/SS/sta.tsv`` of the run: worst max
0.014243 ns), the figure of the ECO's own last report on OpenRCX
parasitics, and hold at FF +9.8 ps under the 10 ps hold uncertainty. The
sign-off counts 3,558 pins over 80 ps at SS, under the 3,640 of run 154 and
4,176 of run 162, of them 3,001 bus repeater inputs, 541 slice pins, 5 clock
buffer inputs, 8 repair buffer inputs and 3 response slot flip-flops::

  fail slew/func/SS: 3558 pins over; worst bus_u_slice3_wr_data_19__r1/A 0.3434 ns (at most 0.08), bus_u_slice5_wr_addr_15__r2/A 0.3396 ns (at most 0.08)

Its worst pins are new. ``bus_u_slice3_wr_data_19__r1/A`` read 82 ps on the
base (OpenRCX) and 343 ps here, with no wide rule on its net and a routed
length 1.42 times the base's: the ECO gave the net the wide rule, the wide
net took a detour, and the net went back to the default rule and was routed
again, on a longer path than its first, because the tracks of that path
were taken by then. Over all 23,711 bus repeater inputs, on OpenRCX
parasitics of the base and of this layout (router's timer, SS):

.. table:: Bus repeater inputs, base against this run

   ============================================= =========
   count                                         pins
   ============================================= =========
   over 80 ps, base                              4,071
   over 80 ps, this run                          3,013
   more than 10 ps faster than the base          2,253
   more than 10 ps slower than the base          1,617
   slower, on a route over 10% longer            517
   of those, over 200 ps                         65
   over 200 ps, base / this run                  6 / 89
   ============================================= =========

Trial g, run by hand from a scratch folder at four threads with the change
in ``runs/164_wide_probe.patch`` (it applies to commit `9c8d525`), widens
every candidate once in a probe session of its own and keeps the nets that
detour there at the default width: 1,372 of the 2,259 candidates detoured
in the probe, 887 were widened, and 70 of those went back after a detour.
Its session was stopped by the memory guard beside the sign-off, after its
last setup repair had routed (31 nets) and written its DEF; that DEF was
then extracted by OpenRCX and timed by the router's timer at SS:

.. table:: Trial g against this run, OpenRCX parasitics, router's timer at SS

   ============================================= =========== ===========
   figure                                        run 164     trial g
   ============================================= =========== ===========
   pins over 80 ps                               3,623       3,597
   bus repeater inputs over 80 ps                3,013       3,040
   bus repeater inputs over 150 ps               214         49
   bus repeater inputs over 200 ps               89          16
   worst bus repeater input                      343.5 ps    276.5 ps
   slower than the base by 10 ps, route over 10% 517         82
   longer
   worst setup                                   +14.2 ps    +21.2 ps
   ============================================= =========== ===========

The base's worst bus repeater input reads 276.2 ps on the same parasitics.
Trial g was neither run by make nor signed off.

The whole run took 3 h 7 min at ``-j 8``. It ran to its end with no
check failed: electrical (the transitions above), IR drop on VSS (2.28% at
the base's spot) and levels (the slice ECO's listed goals) are open on
listed items, and the equivalence proof of the second stepping's netlist
against the RTL passes. Its figures are in ``runs/signoff.csv``.

.. image:: ../doc/images/hibbing_amo_eco_routed.png
