Runs 120 to 126: a top floorplan that routes
============================================

The slice of run 016 gave the top new views, and run 120 took the plan's
floorplan (50 um hub, 10 um south margin, row sections fenced 20 um wide
beside column c0) through the clock tree to global route again. It
overflowed by 882,965 tracks, more than run 118, and this time most of the
overflow lay outside the hub. The congestion report, summed over its gcells
by region, put 30% in the south margin and 29% in the row channels, all
horizontal, and 25% in the hub::

  Total         16260625       8324087           51.19%            105 / 42 / 882965
  [WARNING GRT-1285] 11346 nets must cross the edge of the area from (0.0, 0.0) to (50.2, 291.8) um,
  but at these settings the router counts 6919 tracks across it

Each column's three memory buses (1,887 nets under column c0) must shift
sideways in the south margin into their queue-order spans, about 860 nets
across the worst vertical line, where the 10 um margin offers some 530
horizontal tracks. The hub's cut was the fault of runs 111 to 119.

.. table:: Trials at global route (timing after the clock tree, placement estimates)

   ===== ================================================ ========== ========== ========= ========
   run   change                                           overflow   setup SS   hold FF   cells
   ===== ================================================ ========== ========== ========= ========
   120   plan floorplan                                   882,965    -155.5 ps  6.0 ps    138,745
   121   80 um hub, east margin set by the notch          307,309    -160.0 ps  5.6 ps    135,026
   122   121, signal wires estimated on M4 to M7          311,901    -127.8 ps  5.3 ps    127,596
   123   122, 24 um south margin                          149,520    +16.9 ps   6.8 ps    121,871
   124   123, 100 um hub                                  72,559     +16.5 ps   7.5 ps    122,254
   125   124 without the hub's row section fences         5,828      +13.1 ps   6.6 ps    102,843
   126   125, M4 and M5 reserve 5% (adopted)              8,574      +7.9 ps    5.7 ps    100,772
   ===== ================================================ ========== ========== ========= ========

Section fences 50 um wide at an 80 um hub gave 322,370 tracks and 24 um
wide ones at a 100 um hub 66,544, so the fences themselves were the fault:
run 124 put 65% of its listed overflow in one 10 um strip at the fences' west
edge, where the ingress and port merge buses enter the sections. The hub
can only grow with the east margin, because the notch keeps 30% of the die
width and must stay 8 um east of column c1, so the 100 um hub costs a die of
505.872 x 524.880 um (233,751 um2, about 15% more than run 118's).

Two trials did not help and were not kept on their own. Estimating signal
wires on M4 to M7 (run 122) took 7,400 cells out of repair and TNS from
-9,371 to -939 ps but left the overflow as it was. A trial of run 126 with
the platform's signal estimate read -275.7 ps at global route against run
126's -298.5 ps, with 5.66% hold buffers, so the estimate is kept. A hard
blockage over the row channels stopped in legalization on the taps under it,
and with the taps removed repair after placement had not ended after nine
minutes, so it was dropped. Inclusive row bands over the whole hub width
read -1.9 ns in repair after placement and were stopped.

What run 126 left
-----------------

Run 126 went on through detailed routing with the residual overflow
(global_route -allow_congestion). Repair on the global routes added 28,000
cells, mostly in the hub's ingress-to-queue paths, where a 312-bit head
register now feeds queues spread over the full hub height::

  u_distribute.g_slice[1].head_entry[65]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1748.95 2047.44 -298.49 (VIOLATED)
  corner func slow: setup wns -298.5 tns -144965.1, hold wns 22.8 tns 0.0
  hold share: 13167 buffers, 1100.7 of 16686.0 um2 (6.60%) against 4.00%

That path runs through 30 buffers, 1.3 ns of them. The overflow after repair
was about 16,000 tracks, and detailed routing rested after five rounds::

  [WARNING DRT-9910] 72455 violations are left after 5 rounds; this layout does not close.

Of the violations 33,319 are shorts and 18,108 end-of-line keep-outs, and
49,353 lie in the row channels, where the north slices' memory buses turn
from M7 into the slice pins on M3 among repeaters and hold buffers. The
flow's extraction refuses the shorts (RCX-0577, 10,308 faults), so the final
stage writes its database and GDS without parasitics, and the whole sign-off
of run 127 reads this dirty layout.

The fences made the hub route badly and time well, and their removal the
reverse. The next layout needs the queues kept near their rows without a
fence edge across the buses, the row channels kept free of repair cells
without stalling repair, and the hub's broadcast of each head register to
16 queue entries shortened, which is a question for the RTL.
