Run 008: scan enable as the flow's worst path
=============================================

After the RTL owners reworked the operand queue, conflict table and memory
read, the slice was rebuilt through placement. The flow's own constraints
leave scan_en and test_mode free, so that the shift paths get hold repair,
and with them the worst setup path at SS runs from the scan_en port through
its buffer tree to the SE pins of 11,145 scan flops::

  corner slow: setup wns 53.8 tns 0.0, hold wns 19.1 tns 0.0
  u_operand_queue.g_slot[63].tag[9]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  1097.88  1044.05  53.83 (MET)

Sign-off holds scan_en at 0 in func and times the shift mode at 10 ns, so
this path exists only in the flow. It meets timing with the port's 470 ps
budget, so the flow keeps scan_en free and no exception is added. Timed with
the functional constraints, the same database has its worst path from the
conflict table's pending slot to the operand-queue macros' read address::

  u_table.pend_slot[0]$_SDFF_PP0_/CLK                      0.0
  ... 25 cells, 9 of them buffers that placement added ...
  u_operand_queue.u_oq_ram3.u_macro/raddr_in[5]         1019.9   slack 71.1

The write-address path of run 007 no longer appears among the ten worst.

.. table:: Before and after

   ==================================== ============== ==============
   figure                               run 007        run 008
   ==================================== ============== ==============
   cells after synthesis                36,871         36,967
   setup WNS at SS, flow constraints    +48.0          +53.8
   setup WNS at SS, func constraints    not taken      +71.1
   hold WNS at FF (ps)                  -10.6          -10.9
   standard cells placed                45,269         45,348
   SLVT share                           6.6%           7.6%
   die height (um)                      144.990        145.530
   ==================================== ============== ==============

The placement check passed with every scan flop on the four chains, the
placed netlist proved equal to this RTL, and a global route preview left 2
gcell edges over their adjusted capacity, each with free tracks beside it. Clocks are still ideal, and the FF
hold misses on the macro data inputs wait for the clock tree.
