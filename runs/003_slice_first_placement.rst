Run 003: first placement of the slice RTL
=========================================

The slice RTL elaborated for the first time with every unit, and went from
synthesis through global and detailed placement with core_clk at 1,176 ps,
scan flops, clock gates, 5% derates and 35 ps of setup uncertainty in place.
The outline follows the netlist: the cells after the scan swap need a core of
114.912 x 140.670 um at 53%.

::

  slice floorplan: cells 6679.7 um2, macros 1872.6 um2, core 114.912 x 140.670 um
  scan swap: 10802 flops
  macro row: pitch 14.364 um, pin channel 6.004 um, bottom 113.670 um
  corner slow: setup wns 50.4 tns 0.0, hold wns 17.9 tns 0.0
  corner fast: setup wns 308.2 tns 0.0, hold wns -9.9 tns -1430.0
  vt share: 44226 cells (L 16576, R 24632, SL 3018), SLVT 6.8% against 28.0%

The worst setup path starts at a staging-buffer macro and ends at a merge
register, through the load of a newly assigned merge register::

  u_staging.u_sb_ram0.u_macro/rdata_out[58]    239.8  (macro, 10% derate)
  ... 21 cells, two of them slew buffers on a fan-out of 19 ...
  u_merge.g_slot[5].sector[10]$_DFF_P_/D      1055.6   slack 50.4

Synthesis had estimated the slice 71 ps short, on the path from the ingress
register through the conflict table's match to req_ready. Placement repair
closed it, and req_ready now has 50 ps to spare against its 470 ps output
budget. The hold misses at FF all lie on macro data inputs (50 ps hold time)
and are left to the clock tree stage, where the macro clock pins go on the
leaves of the register tree.

A global route of the placed slice on M2 to M5 found 8 gcell edges over their
adjusted capacity by one track each, all near x = 98 um, y = 75 to 80 um,
and free tracks beside every one. The picture shows no crowding at the
mouths of the pin channels.

.. table:: Before and after

   ================================ ===================== ====================
   figure                           synthesis estimate    placed
   ================================ ===================== ====================
   setup WNS at SS (ps)             -71                   +50.4
   setup TNS at SS (ps)             not given             0
   hold WNS at FF (ps)              not timed             -9.9
   standard cells                   36,014                44,226
   utilization                      53% (floorplan)       57%
   SLVT share                       0%                    6.8%
   ================================ ===================== ====================

Clocks are ideal at this stage, so skew, latency and the macro clock pins
are not judged yet. The RTL was still changing while this run was made, and
the figures will move with it.
