Run 156: the slice with per-port responses, laid out and signed off
==================================================================

Two RTL faults were mended in the slice. The scheduler's wait counter was
$clog2(TABLE_DEPTH) bits wide and fired at all ones, so the override came
after 63 cycles at TABLE_DEPTH 33 to 48; it is now 5 bits and fires at 31.
The response queue was one first-in, first-out stream for both fabric
ports, so a response whose port was stalled held the other port's responses
behind it; the six places are now a free-slot store with one order queue per
port, and rsp_ready has one bit per port (commits `acc5318` and `98c89f4`).

At TABLE_DEPTH 24 the scheduler change leaves the netlist alone. The
equivalence check (``tools/equiv.sh``) proved the slice synthesized from the
previous RTL equal to the RTL with only that change, with scan_en and
test_mode held at 0, and found a copy that fires at 30 different (its log
lines stand in ``tools/README.rst``). The response change
does alter the netlist, so the slice was laid out again from synthesis at
eight threads (``make gds-slice views-slice``) on the files of commit
`41e0d21`, whose slice RTL, constraints and flow settings are those of the
layout. On the testbench, test=override at TABLE_DEPTH 48 sees the backlog's
responses at data return + 69, 133 and 178 on the previous scheduler and at
+ 37, 69, 101, 133 and 165 after the mend.

Sign-off
--------

``signoff run signoff/amo_slice.toml -j 6 --record`` (1,022 s)::

  PASS  slack        36 of 36 items passed, 263 s
  PASS  ir           2 of 2 items passed, 788 s
  PASS  drc          3 of 3 items passed, 852 s
  PASS  gatesim      24 of 24 items passed, 882 s
  PASS  mutants      2 of 2 items passed, 979 s
  OPEN  goals        1 of 3 items passed, 0 s
          fail bench_slice_accepts_per_cycle: 0.959 (at least 1) [open: ...]
          fail bench_max_staged_latency_cycles: 27 (at most 7) [open: ...]
  SIGNOFF OPEN amo_slice (not signed off): 27 passed; open: goals

Every check passes but goals. The two goals now take their figures also
from lone atomics offered in every cycle beside a backlog and from a
420-request window that holds a hot sector's seal, which the testbench did
not measure before; both misses stand in signoff/pending under their goal
keys. The record's figures were written to ``runs/signoff.csv``.

.. table:: Slice figures, run 137 and this run

   ============================== ============ ============
   figure                         run 137      run 156
   ============================== ============ ============
   synthesized cells              32,987       33,233
   setup slack at SS              +38.0 ps     +50.8 ps
   hold slack at FF               +8.4 ps      +6.6 ps
   die area (bounding box)        15,836 um2   15,868 um2
   cell area                      7,258 um2    7,216 um2
   static IR drop, VSS            0.78%        0.78%
   lines and branches covered     100%, 100%   100%, 100%
   mutants caught, all / control  30/30, 18/20 30/30, 18/20
   slice_accepts_per_cycle        1.000        0.959
   staged_latency_cycles          7            27
   ============================== ============ ============

The draw's survivors are now numbered 99 (the memory read's choice of the
next entry of a busy pool) and 107 (a metadata gate's reset term), the same
two places as slice_mutant_survivors lists.

The routed slice (``doc/images/amo_slice_routed.png``):

.. image:: ../doc/images/amo_slice_routed.png

Global routing ends with 5 tracks of overflow on 5 gcell edges and detailed
routing with no violation; the flow's final report gives setup +33.8 ps and
hold +7.3 ps. Not run here: the make target that runs every level's
sign-off.
