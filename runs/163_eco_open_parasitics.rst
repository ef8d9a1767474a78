Run 163: the second stepping of the top steered by OpenRCX parasitics
=====================================================================

The second stepping of run 162 passed the sign-off's slack (setup +12.3 ps
at SS, hold +9.8 ps at FF) but left 4,176 pins over its 80 ps transition
limit at SS, more than the 3,640 of run 154 on the earlier RTL's layout.
The ECO of run 162 had seen far fewer: the flow's final report counted
2,040 pins over 80 ps on the router's own parasitics.

Cause
-----

On the second stepping of run 162 (one DEF, the same constraints), the
counts of pins over 80 ps at SS were:

.. table:: Pins over 80 ps at SS, second stepping of run 162

   ============================= ======================== ==================
   timer                         router's own extraction  OpenRCX
   ============================= ======================== ==================
   router's timer                2,039                    4,247
   OpenROAD's timer              1,957                    4,176
   sign-off                                               4,176
   ============================= ======================== ==================

The gap lies in the extraction, not in the timer. On a sampled bus net the
Elmore delay of OpenRCX's network was 36.7 ps against 30.3 ps from the
router's, with nearly the same total resistance and capacitance; setting the
via resistances or a maximum segment resistance in the router's extraction
changed neither count. The ECO repaired what its own parasitics showed, and
left the rest unseen.

Trials
------

Each trial ran the ECO script on run 162's base in a scratch folder at four
threads. Its result was judged on an OpenRCX extraction of the trial's DEF,
timed by OpenROAD's timer with the second stepping's constraints; that
count read 4,176 on run 162's second stepping, the sign-off's own figure.
The setup figure of that estimate is not calibrated (it read about -440 ps
on run 162's second stepping, which passes sign-off's slack) and was not
used; setup and hold below are the flow's timer on OpenRCX parasitics.

.. table:: Trials on run 162's base

   ====== =================================================== ============ ================== =====================
   trial  change                                              pins > 80 ps setup, hold (flow) cells moved
   ====== =================================================== ============ ================== =====================
   a      chains sized from 60 ps, slew margin 25 ps                       not reached        3.21%, over the 3%
   b      chains sized from 64 ps                                          -47 ps
   c      repair steered by OpenRCX after each round          3,864        +19.8 ps, +9.8 ps  1.32%
   d      c, and double-width M6 and M7 on all 3,297          3,740        -99 ps
          violating nets up to 130 ps, slice-driven included
   e      c, and double-width M6 and M7 only on nets driven   3,514        +13.8 ps, +9.8 ps
          by a BUFx24 chain repeater with the far pin up to
          110 ps; 1,343 of 2,259 nets back to the default
          rule after a detour of more than 10%
   ====== =================================================== ============ ================== =====================

Trial c added 452 cells and resized 1,685. Its remaining pins over 80 ps
were nearly all crossings already driven by a BUFx24 (2,788), hub-edge
repeater inputs fed from slice pins (501) and slice pins (488): sizing can
do no more on them. In trial d the wide rule sent many nets round detours
(a request bus segment from row r0 to r1 reached 390 ps), so setup missed.
Trial e keeps the wide rule only where the detour stays within 10% and only
on the nets whose driver cannot grow further.

Commit `e76c002` takes trial e into the flow: the ECO reads OpenRCX
parasitics of the base (``base_open.spef``, made by
``flow/hibbing_amo/extract_open.tcl``), extracts its own metal again after
each round and after the wide wires, and gives the crossing nets the
double-width rule on M6 and M7 after its second round. The rest of the flow
keeps the router's extraction.

Layout
------

Both levels were built from the files of commit `4c09dc0` at the thread
counts of run 162 (the slice and the top at eight threads, the slice's ECO
at four): the slice's final report again gives setup +33.8 ps at SS, and
the top's base its figures of run 162 (+18.9 ps and +5.2 ps, 97,679 cells,
hold buffers 3.26%, skew 88.7 ps). The slice ECO's whole sign-off on this
build (``signoff run signoff/amo_slice_eco.toml -j 4 --record``) ends
``SIGNOFF OPEN amo_slice_eco (not signed off): 28 passed; open: goals``, on
the two listed goals alone. The second stepping of the top then ran
``make eco-top gds-eco-top`` at eight threads::

  eco start slow: setup wns 19.8 tns 0.0, hold wns 18.1 tns 0.0
  eco start: 4810 slew, 0 capacitance, 0 fanout violations
  eco round1: 2611 bus repeater sizes stepped up
  eco round1 setup slow: setup wns 19.8 tns 0.0, hold wns 31.1 tns 0.0
  eco extracted slow: setup wns 11.8 tns 0.0, hold wns 30.5 tns 0.0
  eco extracted: 4006 slew, 0 capacitance, 0 fanout violations
  eco round2: 431 bus repeater sizes stepped up
  eco round2 setup slow: setup wns 19.8 tns 0.0, hold wns 30.5 tns 0.0
  eco round2_extracted slow: setup wns 18.6 tns 0.0, hold wns 30.5 tns 0.0
  eco round2_extracted: 3934 slew, 0 capacitance, 0 fanout violations
  eco wide: 2259 nets given the double-width rule on M6 and M7, 1328 of them back to the default rule after a detour
  eco wide slow: setup wns 10.0 tns 0.0, hold wns 30.8 tns 0.0
  eco wide: 3618 slew, 0 capacitance, 0 fanout violations
  eco cells: 452 added, 1685 resized, 1288 moved (1.32% of 97687), 0 removed; 5835 nets rewired, 2 of them clock nets

The counts above are the router's timer on OpenRCX parasitics (the start
on the base's, the rest on each round's own metal). The flow's final
report, on the router's own extraction, gives hold +10.0 ps at FF, hold
buffers 3.30% of the cell area and skew 90.7 ps, but setup -2.2 ps at SS,
and the flat timing of the second stepping (``make flat-timing-eco-top``)
fails by the same path::

  flat func slow: setup wns -2.2 tns -2.2, hold wns 25.4 tns 0.0
  flat func fast: setup wns 300.7 tns 0.0, hold wns 3.2 tns 0.0
  flat timing: FAIL, negative slack in mode func

The path runs from port 1's registered select ``u_merge.pop_reserved[1][7]``
through nine fanout buffers, the response AND-OR and four transition repair
buffers into ``u_merge.g_port[1].u_buffer.out_entry[120]``. On an OpenRCX
extraction of the same final DEF that path has +18.0 ps and the worst
endpoint, a slot gate's enable, +10.0 ps (flat timing with the top on
OpenRCX parasitics: +18.0 ps). Stage by stage, the router's extraction gives
the path's short logic nets about 5% more capacitance, 0.3 to 0.6 fF each,
where on the long bus wires it gives less delay than OpenRCX.

Sign-off of the second stepping
-------------------------------

The whole sign-off (``signoff run signoff/hibbing_amo_eco.toml -j 8
--record``) was stopped after 2,900 s, when run 164 replaced this layout.
By then::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  size         2 of 2 items passed, 90 s
  PASS  structure    7 of 7 items passed, 96 s
  PASS  design       14 of 14 items passed, 101 s
  PASS  equiv        6 of 6 items passed, 213 s
  PASS  bench        16 of 16 items passed, 324 s
  PASS  coverage     3 of 3 items passed, 326 s
  PASS  rtl          7 of 7 items passed, 437 s
  PASS  crossings    5 of 5 items passed, 517 s
  PASS  frozen       8 of 8 items passed, 554 s
  PASS  gatesim      24 of 24 items passed, 594 s
  PASS  mutants      3 of 3 items passed, 728 s
  PASS  placement    4 of 4 items passed, 978 s
  PASS  power        4 of 4 items passed, 2899 s

Its slack and electrical checks had not ended. The parasitics that it had
written for SS (``parasitics/SS.spef`` of its output folder), read by the
router's timer with the second stepping's constraints, give the same
figures as the OpenRCX extraction above: +9.98 ps at the slot gate's
enable, +17.98 ps at ``out_entry[120]`` and 3,617 pins over 80 ps. The
sign-off's extraction and the ECO's therefore agree on this layout.

Run 164 keeps this layout's rounds and adds a setup repair on the router's
own extraction, so that the flow's final report and flat timing meet too.
