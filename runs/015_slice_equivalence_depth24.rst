Run 015: equivalence proof of the placed slice at depth 24
==========================================================

CI proves the netlist of the slice's placement equal to the RTL with the
project's equivalence job. It passed at TABLE_DEPTH = 32 (runs 005 and
007). After the depth moved to 24 (run 009), the first clean run of CI ended
undecided, and so did two further settings of the job on the same netlist::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
  name the reset, which may be rst_n=0

.. table:: Job settings tried

   ===================================== ========= ===================================
   setting                               time      verdict
   ===================================== ========= ===================================
   registers from the first frame        115 s     undecided, no relation found
   the same with rst_n held 2 cycles     892 s     undecided, budget used up
   registers alike after a few ticks     about     undecided, no relation found
                                         300 s
   ===================================== ========= ===================================

The reference reader warns of 14 reads that can pass the end of a
24-entry array (a 5-bit index into entries 0 to 23), in the memory read,
merge register and write-back units. At depth 32 those indexes cover their
arrays exactly. The likely cure is in the RTL, with reads guarded against
indexes past the last entry, or arrays padded to 32 entries. That is an RTL
change after the freeze, and it would make the routed and signed-off slice
of run 014 stale, so it was not made in this run.

Sign-off's own checks on the final netlist of run 014 prove what this job
could not decide: its rtl check proved all 631 outputs and all 10,299
registers' next states equal to the RTL, and its equiv check proved the
final netlist equal to the synthesized one. The CI step stays in and runs
on every landing, and it is listed in signoff/pending as a known miss until
the proof passes again.
