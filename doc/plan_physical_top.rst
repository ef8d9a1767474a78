Top-level floorplan
-------------------

The top is an L-shaped die that holds the eight slices as hard macros in
three columns and three rows, the hub in a strip along the west edge and the
register block in a strip north of the slices. Every size below follows from
the slice's LEF outline, now 117.072 x 145.53 um, by the floorplan script,
which snaps slice origins to 0.432 um in x and 2.16 um in y so that the slice
pins lie on the top's M4 and M5 tracks. The figures were taken with a slice
view that has the slice's port list and outline but no layout behind it, so
timing and routing figures are estimates until the hardened slice's own
views are used.

Die and notch
~~~~~~~~~~~~~

The width is the hub, three slices, two column channels and the east
margin. The height is set by the notch, whose 40% must clear row r1 by at
least 6 um, and the strip north of row r2 takes what is left.

.. table:: Outline

   ========================= ============ ======================================
   size                      value (um)   derivation
   ========================= ============ ======================================
   hub strip                 50.112       50 um, snapped up
   column channel            11.664       12 um, snapped down
   row channel               9.990        12 um, snapped down
   south margin              10.800       10 um, snapped up
   east margin               10.368       die width less column c2
   die width                 435.024      50.112 + 3 x 117.072 + 2 x 11.664 + 10.368
   die height                531.360      (311.85 + 6) / 0.6, snapped up
   notch                     130.464 x    30.0% of the width by 39.8% of the height,
                             211.680      from (304.56, 319.68)
   notch clearance           8.64, 7.83   east of r2c1, north of r1c2
   north strip               63.990       die height less the top of row r2
   ========================= ============ ======================================

Slice grid
~~~~~~~~~~

Each column's memory pins lie below it, one span per slice in queue order,
and the slices of a column are numbered from south to north. The north
slice's bus runs furthest, so it takes the east span, beside the channel
east of its column, where its repeaters stand. Repeaters that the repair
drops over a slice are moved to the nearest rows, and for a west span these
are the hub's, which puts the bus into the hub's own cut. Every slice is unmirrored,
so that its fabric pins face west, its memory pins south and its other pins
east, into the hub, a channel, the notch gap or the east margin.

.. table:: Slice placement (origin of the R0 outline)

   ========= ====== ===== ========= =========
   instance  column row   x (um)    y (um)
   ========= ====== ===== ========= =========
   u_slice0  c0     r0    50.112    10.800
   u_slice1  c0     r1    50.112    166.320
   u_slice2  c0     r2    50.112    321.840
   u_slice3  c1     r0    178.848   10.800
   u_slice4  c1     r1    178.848   166.320
   u_slice5  c1     r2    178.848   321.840
   u_slice6  c2     r0    307.584   10.800
   u_slice7  c2     r1    307.584   166.320
   ========= ====== ===== ========= =========

Rows are cut 1.08 um around every slice, so no cell stands in front of a
slice pin.

Hub, north strip and margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hub has a section for each row, a fence 20 um wide against column c0
over the height of that row. A section holds the distribution queues
(u_distribute.g_slice[k]) and response registers (u_merge.g_slice[k]) of the
slices in its row: slices 0, 3 and 6 in r0, 1, 4 and 7 in r1, 2 and 5 in r2.
The west 29 um of the hub are left to the two fabric ingress units beside
their pins, the per-port arbiters and output registers, and the port buffers.
Each slice's last reset stage stands in a fence of 6 x 8.1 um in the channel
beside the slice's rst_n pin, because the slice's own reset distribution
leaves only about 590 ps of the cycle to the top.

The north strip is a fence of 304.56 x 63.99 um that holds u_csr, u_cdc and
both reset synchronizers. What they leave of it is for decap. The south and
east margins hold the port buffers and the wiring that brings each memory
bus into queue order.

Pins
~~~~

.. table:: Pins by edge

   ====== ====================================== ====== ========== =============================
   edge   ports                                  pins   layers     place
   ====== ====================================== ====== ========== =============================
   south  mem0\_ to mem7\_                       5,032  M5 and M7  each column's ports below it,
                                                                   mem0 west to mem7 east
   west   fab0\_                                 581    M4 and M6  beside row r0
   west   fab1\_                                 581    M4 and M6  beside row r1
   west   core_clk, core_rst_n                   2      M6         in the r0 to r1 channel
   north  scan_in, scan_en, test_mode,           12     M5         above the hub
          scan_out[8]
   north  csr\_, reg_clk, reg_rst_n              78     M5         from 60 um to 163 um
   north  scan_out[0] to scan_out[2]             3      M5         above the east side of c0
   north  scan_out[3] to scan_out[7]             5      M5         at the notch corner
   ====== ====================================== ====== ========== =============================

Inside a memory port the pins follow the slice's own south pins from west to
east. The densest stretch is column c0, 1,887 pins over 122.9 um or 15.4 pins
per um, against 18.2 pins per um that M5 and M7 give with every pin two
tracks from the next on its layer. A scan_out sits above its slice's column
because the path from the slice's last scan flop has only the port budget.

Routing demand
~~~~~~~~~~~~~~

Above the slices only M6 (east) and M7 (south) are free, so a cut through a
row of slices offers M7 over the slices and M3, M5 and M7 in the hub, the
channels and the margins. Straps take 5% of M7 and 5% of M6 over the
slices. Demand is the number of placed nets whose pins lie on both sides of
the cut, repeaters counted as they split a net.

.. table:: Demand per cut at placement

   ========================== ======== ======== ========================= ======
   cut                        demand   plan     free tracks               use
   ========================== ======== ======== ========================= ======
   rows r0 and r1, full width 6,099    3,150    10,483 through row r0     58%
   rows r0 and r1, in the hub 2,172    1,160    3,149 in 50 um            69%
   rows r1 and r2, in the hub 2,210             3,149 in 50 um            70%
   columns c0 and c1          3,567    2,900    12,467 through column c1  29%
   ========================== ======== ======== ========================= ======

The tracks through row r0 are 5,211 on M7 over the slices, 3,149 in the hub,
1,469 in the column channels and 653 in the east margin. The tracks through
column c1 are 6,458 on M6 over the slices, 1,267 in the row channels, 685 in
the south margin and 4,057 in the north strip. The router keeps a quarter of
M2 to M5 in reserve for cell pins, and 5% of M6 and M7, which no cell pin
uses. That leaves 2,489 tracks in the hub, so its own cut is 87% full at the
r0 to r1 boundary and 89% at the r1 to r2 boundary.

The hub carries more than the plan's per-port buses because the merge has no
first stage per row. Each slice's 279-bit response register feeds both ports'
8-to-1 arbiters, so the response buses of every row run the length of the
hub. A first merge stage per row and port brings the hub's own cut to about
1,200 wires.

Timing budgets
~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers.

.. table:: Port budgets

   ============================ ======================== ==============================
   ports                        outside                  left in the top at 1,176 ps
   ============================ ======================== ==============================
   fabric inputs and outputs    530 ps, core_clk         611 ps to or from the hub's
                                                         port registers
   memory inputs and outputs    410 ps, core_clk         731 ps for up to 320 um of
                                                         wire and the slice's own
                                                         clock-to-output or setup
   register port                2,500 ps, reg_clk        2,465 ps
   scan_in, scan_out,           353 ps (30%), core_clk   788 ps
   functional
   chain 8, functional          1,500 ps (30%), reg_clk  3,465 ps
   every port, shift            3,000 ps (30% of 10 ns)  6,965 ps
   resets                       set_max_delay 1,176 ps
   crossings                    set_max_delay 1,176 ps,
                                no hold check
   ============================ ======================== ==============================

Every port has a BUFx4_ASAP7_75t_L driver and a 5 fF load. The functional
mode holds scan_en and test_mode low and the shift mode holds them high. The
layout flow leaves both free, so that shift paths get hold repair, and does
not time them for setup at the functional period. Hub to slice
paths are one cycle from a section register to the slice's input register,
up to 260 um east for column c2 on M6 with repeaters in the channels.

Clock skew
~~~~~~~~~~

Skew across the hierarchy must stay at or below 100 ps at every corner. It
is shared as 40 ps inside a slice, 40 ps in the top between the hub's
registers and the slice clock pins (with each slice's insertion delay taken
from its timing view), and 20 ps for the difference between a slice's view
and its routed layout.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The static drop is shared as 1.0% of the supply inside a slice and 2.0% in
the top, 7 mV and 14 mV at TT (0.7 V), with 1.5 mW taken for each of the 64
SRAM macros. The slices' M5 straps are their supply pins and join the top's
M6 straps where these pass over them.

.. table:: Top grid

   ======= =========== ========== ========== ================================
   layer   direction   width (um) pitch (um) where
   ======= =========== ========== ========== ================================
   M1, M2  east        0.018      0.54       rails along the cell rows
   M5      north       0.120      10.8       cell areas
   M6      east        0.288      10.8       everywhere, over the slices too
   M7      north       0.544      21.6       everywhere
   M8      east        1.600      21.6       mesh
   M9      north       1.600      21.6       mesh, the bump feed points
   ======= =========== ========== ========== ================================

Vias above M6 have set cut pitches (0.078 um for V6 and V7, 0.114 um for V8),
because the default arrays break the cut spacing.

Hold buffers
~~~~~~~~~~~~

Hold buffers in the top must stay under 4% of the top's own cell area at the
first stepping, which leaves four points of the second stepping's 8% for its
10 ps of hold uncertainty. The top has no SRAM of its own, so its hold work
lies on the memory input ports, the scan paths and the slice inputs.

Scan chains
~~~~~~~~~~~

.. table:: Chains

   ========== ========= ================================================
   chain      clock     contents
   ========== ========= ================================================
   0 to 7     core_clk  about 1,200 hub flops, then the four chains of
                        slice k in series
   8          reg_clk   the register block and the register side of the
                        crossings, 126 flops
   ========== ========= ================================================

The hub's core_clk flops are cut into eight bands from north to south, and
each band goes to a slice of the row beside it (chains 2 and 5 north, 1, 4
and 7 in the middle, 0, 3 and 6 south). Inside a band the chain always takes
the nearest flop next, starting at its scan_in pin, and it ends with the
slice's two reset stages, the last of which stands beside the slice. A flop
whose output feeds one flop alone, such as a synchronizer's first stage,
stays right before that flop in its chain, so no chain taps a synchronizer's
first stage.
