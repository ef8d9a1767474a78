Run 137: whole sign-offs of commit 7dba5fe
==========================================

The slice's whole sign-off ran on the slice layout of this commit (the
slice's RTL and flow have not changed since run 016), with four cores and
with the machine shared by layout runs. It passed and wrote its figures to
runs/signoff.csv::

  PASS  slack        36 of 36 items passed, 1508 s
  PASS  electrical   13 of 13 items passed, 1504 s
  PASS  ir           2 of 2 items passed, 1730 s
  PASS  drc          3 of 3 items passed, 2294 s
  PASS  mutants      2 of 2 items passed, 2550 s
  PASS  sdc          22 of 22 items passed, 3263 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS amo_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Slice figures

   ============================== ==========
   figure                         value
   ============================== ==========
   setup slack at SS              +38.0 ps
   hold slack                     +8.4 ps
   static drop                    0.78%
   die area (goal 15,900 um2)     15,836 um2
   lines and branches covered     100%, 100%
   mutants caught, control        100%, 90%
   power                          63.4 mW
   ============================== ==========

The last checks to end were the timing audits (exceptions, clocks,
constrained, sdc), at 54 minutes, which run on one core each.

The top's whole sign-off of the layout of run 136 was started after the
slice's, with fourteen cores, at 04:59. When this record was written, after
3 h 26 min, it had not ended (power, ir and the timing audits were still
running). The checks that had ended::

  PASS  lvs          7 of 7 items passed, 3269 s
  PASS  crossings    5 of 5 items passed, 4401 s
  PASS  drc          3 of 3 items passed, 7025 s
  PASS  parasitics   3 of 3 items passed, 8566 s
  OPEN  electrical   6 of 13 items passed, 8568 s
        fail slew/func/SS: 2288 pins over; worst bus_u_slice7_req_addr_5__r1/A 0.3754 ns (at most 0.12)
  PASS  slack        36 of 36 items passed, 8572 s
  PASS  corners      11 of 11 items passed, 8573 s

Lock, size, structure, design, bench, coverage, gatesim, mutants,
placement, grid and macros passed as well, and equiv and rtl were open on
their pending rows (the [[inserted]] entry that names slice pins). Against
run 129 the transition misses at SS fell from 5,063 to 2,288 and the worst
from 447 to 375 ps; setup, hold, DRC, LVS and the reset crossing pass.
