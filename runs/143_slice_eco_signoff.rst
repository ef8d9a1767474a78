Run 143: whole sign-off of the slice's second stepping
=======================================================

The slice ECO of the routed slice (run 137's layout) was signed off with the
second stepping's limits, generated from the locked limits with 10 ps of
hold uncertainty and 80 ps of signal transition, and with the [frozen] table
against the base. The first whole run (with --record) passed every check but
record, which failed only because the pending row amo_slice_eco:record no
longer covered a miss::

  FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row amo_slice_eco:record: remove the row

The row was removed and the recorded figures committed (commit `4ca94c7`),
and the second whole run, on four cores, passed::

  PASS  frozen       7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS amo_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. table:: Slice figures, base (run 137) and second stepping

   ============================== ============ ============
   figure                         base         ECO
   ============================== ============ ============
   setup slack at SS              +38.0 ps     +37.9 ps
   hold slack (uncertainty)       +8.4 (5 ps)  +8.5 (10 ps)
   transition limit               120 ps       80 ps, met
   wire length                    383,443 um   384,142 um
   power                          63.4 mW      63.5 mW
   ============================== ============ ============

The draw's two survivors, 98 and 108, are those of slice_mutant_survivors.
