Run 136: the routed top with the bus tracks, and the builds that were taken back
==============================================================================

The bus track plan of run 132 was built to GDS together with the changes
of runs 131 (reset bypass cells), 134 (the row along the south edge),
135 (HB delay cells in hold repair) and a new scan order that enters each
slice first and ends on the hub's segment, with the scan ports swapped to
match. All builds ran at eight threads from the same slice views.

.. table:: Builds of the top

   ===== ================================ ========= ========== =============== ==============================
   build contents                         overflow  setup SS   detailed route  result
                                          (tracks)  at global
                                                    route (ps)
   ===== ================================ ========= ========== =============== ==============================
   A     bus tracks and reset cells       37        -1.3       0 violations    adopted
         (commit 109ae92)
   B     A with the scan order, swapped   12        -86.6      about 1,300     stopped at iteration 14
         scan ports, HB delay cells and                        violations
         the south row removed
   C     B with the south row kept        328       -110.7     2,262 at        stopped at iteration 6
                                                               iteration 6
   D     C without the HB delay cells     344       -259.5     not started     stopped at global route
   ===== ================================ ========= ========== =============== ==============================

The violations of builds B and C lay in the south margin between x = 100
and 175 um, under the memory port spans of column c0, and the paths that
missed setup were memory return paths from those ports into the slices of
column c0, lengthened by chains of slew buffers that repair put between the
port and the first bus repeater. Build D shows that the scan order alone
moves global route from 37 to 344 tracks over and setup from -1.3 to
-259.5 ps. Its cause was not traced. The scan order, the swapped ports,
the HB delay cells and the row removal were taken back, and build A is the
layout of this commit.

Build A, final stage (the flow's own extraction)::

  corner func slow: setup wns 19.6 tns 0.0, hold wns 15.5 tns 0.0
  corner func fast: setup wns 288.5 tns 0.0, hold wns 6.1 tns 0.0
  transition: 1585 pins over the limit, 0 capacitance, 0 fanout violations
  vt share: 109167 cells (L 39925, R 68524, SL 718), SLVT 0.7% against 28.0%
  hold share: 12756 buffers, 1022.6 of 15144.9 um2 (6.75%) against 4.00%

.. table:: Build A against run 128

   ======================================= ============ ============
   figure                                  run 128      build A
   ======================================= ============ ============
   global-route overflow before repair     254          37
   router violations                       0            0
   setup at SS (flow's extraction)         +23.6 ps     +19.6 ps
   hold at FF (flow's extraction)          +7.9 ps      +6.1 ps
   pins over 120 ps at SS (flow's count)   not read     1,585
   hold buffers, share of cell area        5.50%        6.75%
   cells                                   103,077      109,167
   ======================================= ============ ============

The chains now have a repeater beside the slice pin in both directions,
about 2,900 more repeaters, which the cell count shows. The hold share rose
from 5.50% to 6.75%. It was not traced which endpoints took the extra
buffers.

Not checked: the top's whole sign-off of build A runs from this commit and
is recorded in the next record. Skew across the hierarchy was not printed,
because the final stage stopped at the hold share.
