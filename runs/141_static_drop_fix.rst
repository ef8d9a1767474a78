Run 141: static drop of the top, VSS rails and the slice feed
=============================================================

The top's sign-off of build A (run 136), rerun with ``--only power,ir`` on
the layout of commit 38b25f0, read 12.33% (86.3 mV) on VDD at u_slice4 and
88.78% (621 mV) on VSS at output6269 (479.3, 0.27), against the
specification's 2.0%. Power was 574.3 mW, 507.4 mW of it in the eight
slices.

VSS at the south edge
---------------------

The VSS rail along the core's south edge had via stacks only under the hub,
as run 134 found, because the M5 band of the south pins keeps the M5 straps
off it. A script after the grid (flow/hibbing_amo/pdn_post.tcl) now joins
every rail that has no stack within 6 um to the next rail of its net, two
rows inward, by a short M3 strap beside that rail's stack. No pin moves
and the row stays. On the floorplan of run 136 the farthest rail point from
a stack fell from 407.8 um to 10.7 um. The same script feeds the north VSS
rail, whose stacks stood 16.2 um apart under the test pins.

The first version drew the strap on the stack's own track, where it met the
stack's wide M3 landing, and the router's final check then reported 88
Rect Only markers, two at each of its 44 straps (build 1). The strap now
stands on a track west of the stack with single vias at both ends, and a
rail whose track would leave the rail keeps its own stacks (40 straps,
build 2).

VDD and VSS at the slices
-------------------------

The analysis draws each slice's current from the middle of each of its 22
M5 supply pins of a net, so the whole 90 mA of a slice enters on one line.
In build A that line lay up to 4.5 um from the nearest M6 strap (rows r0
and r2), and 0.12 um of M5 is 3.9 ohm a micron. From the M6 strap the
current ran along M6 to the M7 straps every 21.6 um, through V6 arrays of 6
cuts (1.37 ohm), and along M7 to the M8 straps, which lay 0.7 to 13.7 um
away depending on the row. An own PSM run with the slices' power alone on
the floorplan reproduced the sign-off figure (86.2 mV) and took the line
apart::

  pin next to an M7 strap, u_slice3: V5 6.3 mA, M6 6.9 mA, V6 9.5 mA (13 mV),
  M7 8.0 mA over 3.2 um to M8 (about 19 mV)

.. table:: Grid trials, own PSM run, slices' power only, VDD

   ===== ========================================================= =========
   trial change (cumulative)                                       worst
   ===== ========================================================= =========
   A0    grid of run 136                                           86.2 mV
   a     M6 over the slices centred on the pins' middle            69.7 mV
   b     narrow M8 right above the M6 straps                       65.8 mV
   e     M7 under the M9 straps (21.6 um)                          41.6 mV
   f     M7 0.288 um every 10.8 um with bar-cut V6, M9 every 10.8  19.4 mV
   h     one more M6 and M8 pair beside the middle                 13.2 mV
   i     M7 and M9 at the mean x of the nearest slice pins         12.3 mV
   j     a second extra pair (adopted)                             11.3 mV
   ===== ========================================================= =========

The adopted grid gave 11.3 mV on VDD and 10.8 mV on VSS (1.61%, 1.55%) with
the slices alone. It costs M7 tracks: the global route of build 1 had
5,327,096 on M7 against 5,472,218 in build A (-2.7%), and 5,352,775 on M6
against 5,383,900 (-0.6%).

Sign-off
--------

``signoff run signoff/hibbing_amo.toml --only grid,ir -j 4 --out build/so_ir``
on build 1 (commit ee4bea7, 4,366 s)::

  PASS  grid         7 of 7 items passed, 1149 s
  OPEN  ir           0 of 2 items passed, 3217 s
        fail drop/VDD: 2.3474 % (at most 2), 16.4 mV at clkbuf_0__017444_ (60.318, 280.8)
        fail drop/VSS: 2.4623 % (at most 2), 17.2 mV at g_ingress[1].u_ingress.head_entry[130]$_DFF_P_ (7.047, 226.53)

.. table:: Static drop at TT, sign-off

   ============================ ====================== =======================
   figure                       build A (run 136)      build 1
   ============================ ====================== =======================
   VDD worst                    86.3 mV (12.33%),      16.4 mV (2.35%), hub,
                                u_slice4               clkbuf_0__017444_
   VSS worst                    621 mV (88.78%),       17.2 mV (2.46%), hub,
                                south-east corner      (7.0, 226.5)
   VSS, row at y 0.27           621 mV                 2.4 mV
   slice pins, VDD and VSS      86.3 mV, 84.4 mV       11.7 mV, 11.3 mV
   hub, x under 80 um           16.6 mV VDD, 16.1 VSS  16.4 mV VDD, 17.2 VSS
   pins over 2.0%               not counted            197 VDD, 8,295 VSS
   ============================ ====================== =======================

The map (scripts/drop_map.py, since replaced by the map of run 146, 2 um a
pixel, VDD left and VSS right, white over the limit) shows the slices and
the south edge well inside the limit and the rest of the drop in the hub's
west half at the height of rows r1 and r2. The hub's drop was already 16 mV
in build A and did not change. It builds up in the M1 and M2 rails and the
M5 straps (10.8 um apart, 0.12 um wide) under the hub's dense cells, for
example the clock root buffers at (60, 281), and is the next cause to treat,
for instance with M5 straps every 5.4 um under the hub.

Build 2
-------

Build 2 (commit 2b26c64, make THREADS=4 gds-top, then make final-top)
routed with no violation in the router's final check. Every VSS rail has
a stack within 10.7 um, the south rail within 8.4 um (47 stacks, 667 cells
in that row, mostly port buffers) and the north rail within 7.8 um. The
final stage (the flow's own extraction)::

  corner func slow: setup wns 9.5 tns 0.0, hold wns 11.0 tns 0.0
  corner func fast: setup wns 275.7 tns 0.0, hold wns 7.5 tns 0.0
  transition: 1683 pins over the limit, 0 capacitance, 0 fanout violations
  hold share: 15288 buffers, 1247.6 of 15232.8 um2 (8.19%) against 4.00%

.. table:: Build 2 against build A

   ======================================= ============ ============
   figure                                  build A      build 2
   ======================================= ============ ============
   global-route congestion (tracks)        37           46
   global-route capacity, M6 / M7          5,383,900 /  5,352,775 /
                                           5,472,218    5,327,096
   router violations                       0            0
   setup at SS (flow's extraction)         +19.6 ps     +9.5 ps
   hold at FF (flow's extraction)          +6.1 ps      +7.5 ps
   pins over 120 ps at SS (flow's count)   1,585        1,683
   hold buffers, share of cell area        6.75%        8.19%
   cells                                   109,167      109,634
   ======================================= ============ ============

Setup at SS lost 10 ps and the hold share rose by 1.4 points. Neither was
traced to the grid change, which also moved every placement and route.

The first grid and ir run on build 2 (``--out build/so_ir2``) was ended by
a SIGTERM during the power step. It was run again (``signoff run
signoff/hibbing_amo.toml --only grid,ir --out build/so_ir3``, 4,748 s)::

  PASS  grid         7 of 7 items passed, 1965 s
  OPEN  ir           0 of 2 items passed, 4748 s
        fail drop/VDD: 2.3559 % (at most 2), 16.5 mV at clkbuf_0__017444_ (60.372, 280.26)
        fail drop/VSS: 2.492 % (at most 2), 17.4 mV at clkbuf_leaf_2__017432_ (4.482, 226.53)

Build 2 reads within 0.03 points of build 1, again in the hub.

Not checked
-----------

Neither build has a whole sign-off (the layout of run 144, with this
grid and the 17-bit scan ports, has one in run 145). The drop inside a slice (0.78%, run 137)
is not added to the top's figures. Over the slices the M7 straps block
about 8.3% of the M7 tracks once their spacing is counted, against 6.5%
before, which is more than the plan's 6% and needs agreement. The skew
across the hierarchy was not printed, because the final stage stops at the
hold share.
