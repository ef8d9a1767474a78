Run 016: padded entry reads, a chain restitch that moved logic, and a whole sign-off
===================================================================================

The slice was rebuilt from its sources after the RTL change of commit
a828dda, whose entry-array reads go through copies padded to 32 entries.
The reference reader then flagged none of its former 14 reads, and the
equivalence proof of the placed slice passed in 9 s where run 015 had ended
undecided::

  equivalence of amo_slice: exit 0

The first whole sign-off run of that rebuild failed in four checks::

  FAIL  equiv        fail macros: 1 of 1152 macro inputs differ from the synthesised netlist: u_staging.u_sb_ram3.u_macro/wdata_in[53]
  FAIL  rtl          fail macros: 1 of 1152 macro inputs differ from the RTL: u_staging.u_sb_ram3.u_macro/wdata_in[53]
  FAIL  gatesim      11 of 22 items passed
        fail final/test=ops,seed=1: ... data a7ec2341..., expected a7cc2341...
  FAIL  electrical   slew/func/SS: 4 pins over; worst macro_clock9859/A 0.129 ns (at most 0.12)

Netlists written from each saved database were proved against the RTL with
the project's equivalence job. The tree database before the chain restitch
passed, and the database after it failed on the same macro input. The
restitch walks back from each scan_out through buffers and inverters to the
old chain end and rewires the first stage it meets to the new end. In four
chains that stage also fed logic, so the logic was moved to the new chain
end. The walk now stops at the first net with a second load, and the
restitched netlist is proved equal to the RTL.

The four slew misses were macro clock buffers fed from a trunk net whose
driver stood about 70 um away. Feeds are now judged by their driver's
distance, and a feed whose wire still breaks 90 ps at SS gets one repeater
halfway (two feeds in this run). The worst input slew at those buffers fell
from 135 ps to 70 ps at placement estimates, and the operand queue macros
moved from 18 to 24 ps early to 8 to 19 ps early.

A trial with the layout tool's cone rebuilding turned off (SKIP_PIN_SWAP)
was made before the cause was found. It did not change the failure and was
not kept.

The whole sign-off of the rebuilt slice (commit 3884358) then passed in 17
minutes with eight cores::

  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
        note: survivor 19 (all): rtl/amo_scheduler.sv:101: u_scheduler.turn[4] stuck at 0
        note: survivor 98 (control): rtl/amo_mem_read.sv:121: 'alloc_pchan == 2'(p)' stuck at 1
        note: survivor 108 (control): rtl/amo_operand_queue.sv:108: '~rst_n' stuck at 0
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS amo_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. table:: Figures before and after

   =============================== =============== ===============
   figure                          run 014         run 016
   =============================== =============== ===============
   setup slack, SS                 +40.2 ps        +38.0 ps
   hold slack, FF                  +6.2 ps         +8.4 ps
   hold buffers                    2.34%           2.61%
   SLVT cells                      3.9%            3.0%
   synthesized cells               33,086          32,987
   placed cells                    43,736          44,079
   cell area                       7,194 um2       7,258 um2
   IR drop                         0.78%           0.78%
   mutants caught                  86.7%, 85%      96.7%, 90%
   =============================== =============== ===============

The scan shift simulation passed on all four chains of the final netlist.
Paths into and out of the macros, and the macros' share of power and IR
drop, rest on the typical-only model of fakeregfile_64x64 and are
estimates. DRC ran on 36 of the die's 168 windows.
