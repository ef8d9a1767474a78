Runs 116 to 118: clock slew limit, router reserve and an SLVT tree
==================================================================

Run 113 left three faults outside the hub that the layout can mend. The
tree's worst clock pin slew was 74.5 ps, because the constraints set no
limit on clock paths and the tree builder spent slew on latency. Hold
buffers were close to the top's 4% budget. And M4 and M5 kept a quarter of
their tracks in reserve, although no cell pin reaches them.

Run 116 added a 60 ps limit on clock paths to both modes' constraints and
cut the reserve on M4 and M5 to 15%, as in the slice. The slew fell to
49.2 ps at TT and the overflow by 9%, but the tree grew deeper to meet the
limit, from 485 to 564 ps of mean insertion at SS. Hold repair between its
branches then took 4.48% of the cell area, over the budget::

  clock slow: 15084 registers, latency mean 564.4, min 554.6, max 579.7, spread 25.1, slice pins 329.3 to 348.2
  hold share: 9235 buffers, 739.4 of 16507.4 um2 (4.48%) against 4.00%

Run 117 built the tree of SLVT buffers, as the slice's run 013 did, but
also let repair use them. Setup came to -27.7 ps, while repair put 23,269
SLVT cells into the data paths (17.3% of the cells) and the global route
demand grew by a fifth, mostly on M2 and M6. Its overflow doubled, to
780,121 tracks.

Run 118 keeps the SLVT buffers for the tree alone. The tree stage gets a
dont-use list without them, and the hook after the tree bars them again
before repair. A first attempt with one list for every stage stopped in
the tree builder, which refuses a dont-use buffer::

  [ERROR LPN-0130] -buf_list names no cell that may be used: BUFx4_ASAP7_75t_SL is dont_use.

.. table:: After the clock tree (timing) and at global route (overflow)

   ================================ ========== ========== ========== ==========
   figure                           run 113    run 116    run 117    run 118
   ================================ ========== ========== ========== ==========
   setup WNS, SS (ps)               -123.2     -129.6     -27.7      -12.6
   setup TNS, SS (ps)               -1,838.7   -1,489.8   -95.7      -25.9
   hold WNS, FF (ps)                5.0        5.7        6.7        6.3
   mean insertion, SS (ps)          485.0      564.4      492.1      489.7
   clock pin slew, TT (ps)          not read   49.2       51.7       52.0
   skew across the hierarchy (ps)   67.6       68.9       62.7       59.4
   hold buffers                     3.89%      4.48%      3.47%      3.19%
   SLVT cells                       0%         0%         17.3%      0.8%
   standard cells                   122,152    125,324    134,360    121,081
   overflow (tracks)                413,549    376,332    780,121    326,092
   hub share of listed overflow     83%        86%        33%        91%
   ================================ ========== ========== ========== ==========

Four ends of run 118 still fail at SS: the north row's memory outputs,
about 300 um from their pins, and one response buffer of the hub::

  mem2_wr_data[179] (output)           1204.24 1216.81  -12.57 (VIOLATED)
  u_merge.g_slice[6].u_buffer.out_entry[117]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1598.29 1607.38   -9.09 (VIOLATED)
  mem5_wr_data[186] (output)           1201.03 1205.17   -4.14 (VIOLATED)

Flat timing of run 118, with the top's placement estimates and every
slice's own netlist and extracted parasitics under its instance, comes to
-1.0 ps at SS, on one end, with hold met by 6.3 ps at FF. Its first reading
was -29.2 ps on the slices' own write-back registers, in all eight copies
alike, because the top's 10% derate for the slices' typical-only views also
reached every cell inside the slices. The flat script now sets 5% on all
cells and 10% on the memory macro alone::

  flat func slow: setup wns -1.0 tns -1.0, hold wns 13.2 tns 0.0
  flat func fast: setup wns 275.1 tns 0.0, hold wns 6.3 tns 0.0
  flat shift slow: setup wns 510.3 tns 0.0, hold wns 13.2 tns 0.0

Outside the hub, run 118 leaves 11,298 tracks of horizontal overflow in
the south margin and 7,172 in the channel between rows r0 and r1, where the
memory buses are brought into queue order. The hub's own cuts carry 2,038
and 1,981 nets, against about 7,000 tracks across the hub from row r0 to
row r2 for some 7,900 nets (GRT-1285), so the overflow there is not a
matter of settings. Timing is taken with placement estimates after the
tree, so it is an estimate, and detailed routing was not started.
