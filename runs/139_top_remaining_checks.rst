Run 139: the top's remaining sign-off checks on the layout of run 136
======================================================================

The whole sign-off of run 137 was stopped before power, ir and the timing
audits had ended. They were run on the same layout (commit `38b25f0`, whose
layout equals that of `109ae92`) as two partial runs, each with its own
output folder::

  signoff run signoff/hibbing_amo.toml --only power,ir -j 4
  signoff run signoff/hibbing_amo.toml --only clocks,sdc,constrained,exceptions,goals -j 6

Results::

  PASS  power        4 of 4 items passed, 1660 s
  OPEN  ir           0 of 2 items passed, 4563 s
        fail drop/VDD: 12.334 % (at most 2), 86.3 mV at u_slice4 (287.232, 104.355)
        fail drop/VSS: 88.784 % (at most 2), 621 mV at output6269 (479.331, 0.27)
        note: static, with ideal supplies: VDD over its 23 pin shapes on M9; VSS over its 24 pin shapes on M9
  PASS  exceptions   3 of 3 items passed, 11349 s
  PASS  clocks       16 of 16 items passed, 11349 s
  PASS  constrained  19 of 19 items passed, 11350 s
  PASS  sdc          23 of 23 items passed, 11357 s

The top draws 574.3 mW at TT on the bench's workload, of which the eight
slices take 63.4 mW each from their own run. The goals check of a partial
run has no measured figures (die area and the bench's accept rate come from
other checks), so its failure there is no verdict. The goals' figures
themselves are met (die area 274,263 um2, run 136; 2.000 atomics per cycle
in the top bench), but the check has not judged them on this layout.

With run 137, every check of the top's sign-off but routing, goals, levels
and record has now been run on this layout; routing's rerun of the router's checker, tile by tile,
had not ended when run 137 was stopped. All pass but electrical (2,288 pins over 120 ps), ir (above), and
equiv and rtl (the [[inserted]] entry on the slices' inner scan pins); the
record check follows them. The timing audits alone take 3 h 9 min on one
core each, which sets the length of the top's whole sign-off.

The static drop is that of run 129. The VSS figure sits on the rail of the
lowest row along the south edge (run 134). For VDD, the drop is largest in
the middle of the slices (u_slice4 here, u_slice3 in run 129), and the
slice's own drop is 0.78%, so about 80 mV lies in the top's straps and vias
between the M9 feed and the slices' M5 supply pins. The fix is in run 141.
