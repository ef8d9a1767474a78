Run 103: first global route of the placed top
=============================================

The placement of run 102 was routed globally on M2 to M7, before the clock
tree, to read the congestion map that the next stage will meet. It overflowed
on 236,496 tracks::

  Layer         Resource        Demand        Usage (%)    Total Congestion
  M3             2056118        843255           41.01%     24471
  M5             4022673       1233937           30.67%     22060
  M6             2763195       1304043           47.19%    108894
  M7             2803759        964744           34.41%     31630

Summed by region, the listed overflow lies mostly in the hub (42,320 tracks
north-south and 17,270 east-west), in the south margin (19,533 east-west) and
in the channel between rows r0 and r1 (15,519 east-west).

Three causes were found. The hub's own cut between rows r0 and r1 carries
1,994 nets, against 1,160 in the plan, because the merge has no first stage
per row: every slice's 279-bit response register runs to both ports'
arbiters. The south slice of each column compresses its 629 memory wires
into a third of the column's width inside the 10.8 um margin, and the
middle slice's bus shifts east in the r0 to r1 channel. Finally the router
keeps a quarter of M6 and M7 in reserve everywhere, although over the slices
these layers have no pins to reach.

A second global route with a 5% reserve on M6 and M7 showed the share of the
last cause. It was a trial only, and the flow still uses the stock reserve.

.. table:: Overflow by layer (tracks)

   ======= =============== ================
   layer   25% reserve     5% on M6 and M7
   ======= =============== ================
   M2      26,132          19,476
   M3      24,471          20,989
   M4      23,309          17,898
   M5      22,060          18,492
   M6      108,894         19,478
   M7      31,630          10,068
   total   236,496         106,401
   ======= =============== ================

What remains needs a first merge stage per row and port in the RTL, which
brings the hub's cut to about 1,200 wires, and a lower reserve on M6 and M7
over the slices alone in the routing stage. Neither was tried here. The slice
was a placeholder view whose south pins sit on M3 at an even pitch, so the
margin figures will move with the hardened slice's pin order.
