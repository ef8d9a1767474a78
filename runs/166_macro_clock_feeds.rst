Run 166: the slice's macro clock feeds within the clock-path limit
==================================================================

The SDC of each mode and stepping of the slice holds every pin on a clock
path to 60 ps (``set_max_transition -clock_path 60``). The slice of run 156
broke it at four pins, the inputs of the buffers that drive the macros'
clock pins, in every mode and corner of both steppings. The sign-off's
electrical check does not apply that limit: run alone on the rebuilt layout
of run 156 it passed all 13 items against the 120 ps design limit. This run
mends the feeds, adds an own check of the stage reports that does apply it,
and lays out and signs off both steppings of the slice again. The RTL and
the top are unchanged, and the top was not laid out again (see the last
section).

All layouts of this run were made at eight threads on the files of commit
`337cb38` (``make gds-slice views-slice final-slice eco-slice gds-eco-slice
views-eco-slice``); commit `fe607bd` holds the same flow, and `337cb38`
adds only the count line of the stage report and its check.

Cause
-----

The slice of commit `b91a4ab`, built again here, is run 156's layout: its
final report gives the same setup +33.8 ps and hold +7.3 ps. Its final
stage report lists four violators, all on clock paths::

  max slew
  Pin                                    Limit    Slew   Slack
  macro_clock9954/A                      60.00   72.82  -12.82 (VIOLATED)
  macro_clock9950/A                      60.00   71.60  -11.60 (VIOLATED)
  macro_clock9931/A                      60.00   64.11   -4.11 (VIOLATED)
  macro_clock9930/A                      60.00   64.07   -4.07 (VIOLATED)

On the sign-off's own parasitics at SS (``scripts/clock_slew.tcl``) they
read 74.06, 72.77, 65.22 and 65.17 ps, and the macro clock pin
``u_staging.u_sb_ram3.u_macro/rclk`` 59.23 ps. Each macro clock pin has its
own buffer in the top row under it, fed from a tree net whose arrival suits
the macro's early target. Those nets are mid-tree nets that also drive
clock gates and further tree buffers, and the four buffers hung on them
with 75 to 90 um of wire from the net's driver. The clock tree step added
a repeater only where a buffer input broke 90 ps at placement; these read
69 to 76 ps there.

Attempts
--------

Each was judged at the clock tree stage on placement parasitics, with the
analysis of every macro buffer's input and its feed:

1. A repeater for every feed whose buffers break 55 ps, a third of the way
   from the feed's driver: the repeater then drove up to eight buffers
   spread along the macro row, and their inputs reached 88.7 ps.
2. One repeater a macro, halfway along the feed: each repeated buffer input fell to
   33 ps or less, but four halfway stubs loaded one tree net, whose
   repeater inputs reached 96.7 ps, and that part of the tree slowed.
3. A trunk repeater (BUFx16f, SLVT) a fifth of the way from the feed's
   driver, so that the tree net carries only a short stub, and below it one
   repeater (BUFx12f, SLVT) a macro, halfway from the trunk to the macro's
   buffers: every macro buffer input 50.4 ps or less at placement. Routed,
   no buffer input broke the limit, but the clock pin of
   ``u_staging.u_sb_ram3`` read 58.7 ps: the pin stands 28 um above the top
   row, and its routed wire up the pin channel is 47 um long, against 29 to
   37 um for the other pins.

The buffer that drives a macro clock pin was then sized on the routed slice
of attempt 3, with the same parasitics (worst macro clock pin at SS):

.. table:: Macro clock buffer, what-if on the routed slice

   ===================== ========
   buffer                worst pin
   ===================== ========
   BUFx12f, LVT (stock)  58.7 ps
   BUFx16f, LVT          55.9 ps
   BUFx24, LVT           54.1 ps
   BUFx12f, SLVT         56.5 ps
   BUFx16f, SLVT         54.1 ps
   BUFx24, SLVT          52.6 ps
   ===================== ========

The layout keeps attempt 3 with BUFx24 in SLVT (``flow/amo_slice/cts_post.tcl``).
All 16 macro buffers now stand behind repeaters, on four feeds. The
macros stay clocked ahead of the registers: 17.7 to 57.2 ps before the
register mean at SS in the final report (32.8 to 84.0 ps in run 156).

Own check
---------

The stage report (``flow/amo_slice/report_stage.tcl``) prints the timer's
count of slew, capacitance and fanout violations over every corner, with
the SDC's clock-path limit, and ``scripts/stage_limits.py`` fails a report
whose counts are not zero, whose tables list a violator, or that lacks the
line. ``make final-slice`` and ``make eco-slice`` run it, and so does CI
(step slice-final). It fails on the final reports of commit `b91a4ab`'s
slice::

  stage limits .../final_func.rpt: func: 4 slew, 0 capacitance, 0 fanout, 4 violator rows: FAIL
    max slew: macro_clock9954/A 72.82 against 60.00

and on five bad inputs in ``tests/cases/stage_limits``; on this run it
passes for both modes of both steppings::

  stage limits .../base/final_func.rpt: func: 0 slew, 0 capacitance, 0 fanout, 0 violator rows: PASS
  stage limits .../eco/final_shift.rpt: shift: 0 slew, 0 capacitance, 0 fanout, 0 violator rows: PASS

Clock network on the sign-off's parasitics
------------------------------------------

``make clock-slew-slice`` after both sign-offs below, in both modes
(11,286 pins on 928 clock nets; limit 60 ps):

.. table:: Worst clock-network pin, run 166

   ========= ======== ======== ======== =====================================
   stepping  SS       TT       FF       pin
   ========= ======== ======== ======== =====================================
   base      52.42 ps 49.77 ps 48.45 ps u_staging.u_sb_ram3.u_macro/rclk
   second    52.41 ps 49.77 ps 48.45 ps u_staging.u_sb_ram3.u_macro/rclk
   ========= ======== ======== ======== =====================================

The worst buffer input is ``clkbuf_0__11009_/A``, 47.63 ps at SS. The
func and shift SDCs give the same figures.

Sign-off
--------

``signoff run signoff/amo_slice.toml -j 8 --record`` (1,127 s)::

  PASS  electrical   13 of 13 items passed, 342 s
  PASS  slack        36 of 36 items passed, 344 s
  PASS  routing      6 of 6 items passed, 514 s
  PASS  drc          3 of 3 items passed, 579 s
  PASS  ir           2 of 2 items passed, 733 s
  PASS  clocks       10 of 10 items passed, 1122 s
  OPEN  goals        1 of 3 items passed, 0 s
  SIGNOFF OPEN amo_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/amo_slice_eco.toml -j 8 --record`` (1,229 s)::

  PASS  frozen       8 of 8 items passed, 174 s
          note: placement: frozen.except allows 2 changes
  PASS  electrical   13 of 13 items passed, 205 s
  PASS  slack        36 of 36 items passed, 211 s
  PASS  drc          3 of 3 items passed, 788 s
  OPEN  goals        1 of 3 items passed, 0 s
  SIGNOFF OPEN amo_slice_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Both are open only on the two listed goals (0.959 accepts per cycle and
27 cycles, the same bench and figures as run 156). The second stepping's
ECO added 1,079 cells, resized 312 and moved 2 base cells, which its
[frozen] except list now names; no clock net was touched. The figures are
in ``runs/signoff.csv``.

.. table:: Slice figures, run 156 and this run

   ================================ ============== =======================
   figure                           run 156        run 166
   ================================ ============== =======================
   setup slack at SS, sign-off      +50.8 ps       +66.5 ps
   hold slack at FF, sign-off       +6.6 ps        +7.1 ps
   second stepping setup at SS      +51.0 ps (a)   +67.2 ps
   second stepping hold at FF       +4.6 ps (a)    +7.2 ps
   worst clock-path pin at SS       74.06 ps (b)   52.42 ps
   hold buffers, share of area      2.25%          2.64%
   second stepping hold buffers     3.00% (a)      3.37%
   SLVT share of cells              8.9%           9.7%
   cell area                        7,216 um2      7,272 um2
   static IR drop                   0.78%          0.78%
   clock skew at sign-off           not recorded   25 ps
   global-route overflow            5 edges        4 edges, one track each
   router violations                0              0
   ================================ ============== =======================

(a) run 158, the second stepping on run 156's layout; (b) on the layout of
commit `b91a4ab` built again here, which equals run 156's, with the
sign-off's parasitics of an electrical check run alone.

The routed slice (``doc/images/amo_slice_routed.png``):

.. image:: ../doc/images/amo_slice_routed.png

The top
-------

The top was not laid out or signed off again. Its figures (run 165) are of
the slice as built before this run. The slice's abstract (LEF) built here
is byte for byte the one that commit `b91a4ab` builds, but its timing views
move, since everything after the clock tree was placed, repaired and routed
again. Compared at the first entry of each table of the slow view, the
clock-to-output arcs move by -43.3 to +49.5 ps, the inputs' setup
constraints by -99.4 to +66.7 ps and their hold constraints by -48.0 to
+44.1 ps, and the shortest clock path, to a macro, grows by 21.7 to
25.6 ps (fast view: -18.6 to +22.2, -45.8 to +30.1 and -23.6 to +16.4 ps).
The top's slack, skew and hold figures of run 165 therefore do not carry
over to this slice. The top's own stage
reports are not held to the stage limits check, and the top's clock-path
transitions were not measured in this run. Not run: ``make signoff``, the
hand-off views (``make handoff``).
