Run 111: global route of the top, before and after the row merge stage
=====================================================================

The clock tree database of run 110 was routed globally on M2 to M7, and
then the RTL with a first merge stage per row and fabric port (run 113,
u_merge.g_row[r], fenced into its row's hub section with that row's
distribution queues) was taken from synthesis through the same stages. The
router ended both with congestion, and the flow stops there::

  Total         15905997       6750419           42.44%            57 / 23 / 419024    (run 111)
  Total         15881469       6848254           43.12%            58 / 29 / 413549    (run 113)
  [WARNING GRT-1285] 8470 nets must cross the edge of the area from (0.0, 145.3) to (50.2, 291.8) um,
  but at these settings the router counts 7006 tracks across it

The row stage took about 10% off the hub's own cut between rows r1 and r2
and left the cut between rows r0 and r1 nearly as it was. Demand is counted
as in the floorplan plan, as placed nets whose pins lie on both sides of a
cut, with repeaters counted as they split a net.

.. table:: Demand per cut after the clock tree (nets)

   =============================== ========== ========== ========
   cut                             run 110    run 113    plan
   =============================== ========== ========== ========
   rows r0 and r1, in the hub      2,112      2,034      1,160
   rows r1 and r2, in the hub      2,114      1,749
   rows r0 and r1, full width      6,334      5,682      3,150
   rows r1 and r2, full width      3,830      3,512
   columns c0 and c1               3,933      3,728      2,900
   =============================== ========== ========== ========

The congestion report, summed over its gcells by region, puts four fifths
of the overflow in the hub. Its vertical overflow lies in the west 25 um,
between the fabric pins beside rows r0 and r1 and the row sections, and its
horizontal overflow at x = 25 to 35 um, where the buses of the ingress
units and of the per-port stage enter the sections. The rest lies where the
memory buses of a column are brought into queue order, in the south margin
and in the channel between rows r0 and r1.

.. table:: Listed overflow by region (tracks)

   ============================= ========== ==========
   region and direction          run 111    run 113
   ============================= ========== ==========
   hub, vertical                 101,009    92,317
   hub, horizontal               61,754     102,117
   channel r0 to r1, horizontal  28,461     17,416
   south margin, horizontal      20,926     15,308
   channel r1 to r2, horizontal  232        5,945
   over the slices               2,449      896
   ============================= ========== ==========

The hub's cut stays far above the plan's 1,200 wires because every row
section still takes both ports' request buses, and the repair buffers these
long buses into many short nets. The hub's 50 um give about 7,000 tracks
across the r0 to r2 stretch against about 8,500 nets. Overflow of this size
cannot be closed by the router's settings, so no detailed route was started.

What limits the hub
-------------------

In run 118, the best layout so far (326,092 tracks over, 91% of the listed
overflow in the hub), the hub's cells fill 74% of the rows of the sections
beside rows r0 and r1 and 52% of the 29 um west of them. The hub cannot
be made much wider, because the notch takes 30% of the die width and moves
west by 0.7 um for every micron of hub. From a hub of 56 um on, the notch's
west edge cuts into the reset stage fence of slice 5, which stands 1.08 to
7.08 um east of column c1, and a hub of 55 um adds only 10% to its tracks.
A 70 um hub stopped in legalization for that reason. A trial with the
widest hub that the notch allows, 55 um, and run 118's settings cut the
overflow by a quarter, all of it from the hub's vertical overflow, and left
the horizontal overflow where the buses enter the sections as it was:

.. table:: Hub width at global route, run 118's settings (tracks)

   ============================= ========== ===========
   figure                        50 um      55 um trial
   ============================= ========== ===========
   overflow                      326,092    240,789
   hub, vertical                 86,505     61,388
   hub, horizontal               108,096    103,168
   south margin, horizontal      11,298     12,093
   setup WNS after the tree (ps) -12.6      -7.8
   ============================= ========== ===========

The flow keeps the plan's 50 um hub. Closing the hub needs fewer wires through it
(for example, each section taking one request bus instead of both ports'),
or room taken from elsewhere in the L, which is outside what the layout can
decide.
