Run 128: bus repeaters, a closed hub and a 36 um south margin
==============================================================

The top of run 126 left 8,574 tracks over at global route and 72,455
violations after detailed routing, most in the row channels. Its database
showed why. Repair had placed the buffers of the buses that cross the slices
at the nearest free rows, which for a point over a slice is the hub's edge
or a column channel, so the buses of the north slices ran down the channels.
The placer had also drawn the hub logic that talks to columns c1 and c2 out
of the hub: a census of the first trial below counted 8,285 logic cells in
the channels and about 20,000 repair and hold buffers around them.

Fix, at commit ffe7c13 (flow scripts of the top only):

- After global placement, every memory net of rows r1 and r2 and every
  fabric net of columns c1 and c2 gets a fixed chain of BUFx8 repeaters on
  its straight path: one beside the slice pin, one in each channel that it
  crosses, and one in the south band or at the hub's east edge. The chains
  are kept from repair, and the net from the last repeater on stays free.
  6,060 slice pins got 11,619 repeaters; 10 pins with constant or no loads
  got none.
- Fabric buses are spread over the full slice height where they cross
  column c0, because the fabric pins fill only the middle 64 um of the
  slice's west edge and M6 there has about 1,000 tracks for 1,170 wires.
- Soft blockages keep global placement out of the channels, the east margin
  and the south margin above its 6 um of port-buffer rows. Clock, repair
  and hold buffers may still stand there.
- The south margin grows from 24 to 36 um. Each column's three memory buses
  shift into queue order there, about 830 wires across the worst vertical
  line under column c0.
- The M6 to M7 grid vias get a cut pitch of 0.34 by 0.08 um, for the V6
  spacing markers of run 127.

Trials at global route, six threads, in the order they were run:

.. table:: Global route trials

   ================================= ============ ========= ==================================
   trial                             overflow     setup at  where
                                     (tracks)     SS (ps)
   ================================= ============ ========= ==================================
   repeaters alone, 24 um margin     123,303                M6 over column c0 and the row
                                                            channels, hub logic in the channels
   with soft blockages on channels   25,370       -200.9    south margin under column c0;
                                                            distribution queues placed there
   also blocking the 24 um margin    48,250                 south margin; repair ran away and
                                                            the run was stopped
   36 um margin (adopted)            254, 90                south margin, a few edges
                                     after repair
   ================================= ============ ========= ==================================

The adopted trial went on to GDS. Lines of its reports::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  [INFO RCX-0443] 110939 nets finished
  corner func slow: setup wns 23.6 tns 0.0, hold wns 23.0 tns 0.0
  corner func fast: setup wns 290.8 tns 0.0, hold wns 7.9 tns 0.0
  corner shift fast: setup wns 676.6 tns 0.0, hold wns 7.9 tns 0.0
  skew slow: 69.0 ps; top registers 497.4 to 545.5, slice pins 277.1 to 305.2
  hold share: 9859 buffers, 785.6 of 14294.8 um2 (5.50%) against 4.00%
  FLOORPLAN CHECK PASS: 0 misses, 8 slices, 6294 ports, 15210 chained flops

.. table:: Before and after

   ============================== ================== =====================
   figure                         run 126            run 128
   ============================== ================== =====================
   global route overflow          8,574 (16,014      254 (90 after repair)
                                  after repair)
   detailed routing violations    72,455             0
   setup at SS                    -298.5 ps (global  +23.6 ps (extracted)
                                  route)
   hold at FF                     +7.4 ps (global    +7.9 ps (extracted)
                                  route)
   skew across the hierarchy      55.0 ps (tree)     69.0 ps at SS
   hold buffers                   6.60%              5.50%
   cells without the slices       128,985            103,077
   cell area                      16,686.0 um2       14,294.8 um2
   die                            505.872 x 524.880  505.872 x 542.160
   ============================== ================== =====================

The hold buffers stay over the 4% budget. 9,859 of them stand in the hub:
3,650 on the fabric inputs, where each port bit feeds an ingress head and
second entry that both want about 25 ps, and about 4,300 on scan inputs of
the distribution and merge queues. Global routing's repair added 4,000 to
the 5,870 of the clock tree stage on estimates that the extracted layout
did not confirm. No whole sign-off ran on this database; run 129 is the
whole build and sign-off of this commit by make signoff. The run used six
threads, make signoff eight, so their figures can differ a little.
