Run 130: hold-buffer and transition trials on the routed top
=============================================================

Two faults remain in the routed top of run 128: hold buffers take 5.50% of
the cell area against the specification's 4% budget, and about 4,600 pins
exceed the 120 ps transition limit, nearly all on the bus repeater chains.
Four trials ran from placement to extracted parasitics on commit ffe7c13
with six threads, each with one change. None was adopted, and the flow of
ffe7c13 stands.

Hold buffers
------------

The hold buffers of run 128 are BUFx2 and BUFx4. The HB delay cells give
about twice the hold delay of a BUFx2 for their area at FF (HB4xp67 34 ps
for 0.102 um2, BUFx2 13 ps for 0.073 um2). Global routing's repair added
4,000 hold buffers on estimates that put the clock about 50 ps later than
extraction did. The trials freed the HB cells for the tree stage's hold
repair alone and lowered the hold margin of global routing's repair.

.. table:: Hold trials, figures on extracted parasitics

   ============================== ========== ========== =========== ==============
   trial                          hold       setup SS   hold FF     transition
                                  buffers                           pins over
   ============================== ========== ========== =========== ==============
   run 128                        5.50%      +23.6 ps   +7.9 ps     4,619
   HB cells, margin -10 ps        1.90%      +12.1 ps   -5.4 ps     4,704
   HB cells, margin 0             4.13%      +24.9 ps   +7.9 ps     4,724
   HB cells, margin -5 ps         1.91%      -48.8 ps   +3.0 ps     4,714
   ============================== ========== ========== =========== ==============

With a negative margin the share falls under 2%, but one trial leaves a hold
miss at FF and the other a setup miss of 48.8 ps on the fabric inputs'
slice-select decode, whose capture clock came 75 ps under the mean. The
margin of 0 meets both and misses the budget by 0.13 points. These are the
third and later attempts on the hold budget, after runs 126 and 128, and the
budget stays open with 4.13% as its best figure.

Transitions
-----------

Of the 5,559 repeater-to-repeater nets longer than 100 um in run 128, 24%
are routed more than 1.3 times their Manhattan length, the worst 2.4 times.
One traced net from a channel repeater of slice 1 to the south band runs
east into the column channel on M5 and back, 6.0 kOhm and 53 fF against
about 2 kOhm for its straight 165 um on M7. Over column c0 the memory
buses of two slices fill about 72% of the M7 tracks, and global routing
bends a quarter of the crossings around local peaks. A straight crossing
of one slice on M7 gives about 100 ps.

The fourth trial put every repeater at the channel edge that faces its next
crossing, with the south band right under row r0, so that no segment
crosses more than one slice (15,894 repeaters). Transition misses fell only
from 4,619 to 4,034 pins (worst 377 ps), global routing left 552 tracks
over, and setup fell to -98.6 ps on the memory ports of slices 2 and 5.
The detours, not the segment lengths, set the transitions. Straight
crossings need either fewer wires over column c0 or a second vertical
layer above the slices, and the plan keeps signals to M7.
