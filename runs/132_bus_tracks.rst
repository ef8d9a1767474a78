Run 132: bus crossings on planned tracks
========================================

The top's whole sign-off of run 129 failed transition on 5,063 pins, all on
the bus repeater chains, worst 447 ps. Run 130 traced the misses to chains
that global routing bent around crowded M7 over column c0. This run found
why M7 was crowded and planned the buses so that each crossing runs
straight. Every trial was judged at global route of the top, on the same
slice views, with the chain segments measured by bus_report.tcl (global
route length against the half perimeter of the net's pins) and the
transition misses estimated from the global routes at SS.

Cause
-----

Stacked slices have the same south pin pattern, and the slice's memory pins
crowd the east end of its edge (14 pins per um from 105 to 115 um, against
7 to 9 per um in the middle). With every repeater at its pin's x, the buses
of rows r1 and r2 asked for 28 M7 tracks per um over the east end of the
slice of row r0, where M7 has about 14. The fabric buses of columns c1 and
c2 likewise shared one linear stretch of the pins over column c0. A
crossing that lost its straight path ran up to 2.6 times its length.

Fix
---

Each bus now takes evenly spaced tracks over the slice that it crosses, in
the order of its pins, and every repeater of the chain stands on the track
(flow/hibbing_amo/bus_repeaters.tcl). Both directions get a repeater in the
channel next to the slice pin, so that the jog to the track stays on the
short net there. The two buses over one slice interleave, and the memory
bus with the east span sends its 160 eastmost bits down the column channel.

Spreading the memory buses moved the crowding into the south margin, where
each column's three buses shift into their port spans. Counted across
vertical cuts under column c0, the worst cut carried 948 wires. The slice of
row r0 now takes its column's middle span (the east one in column c2), since
its own pins lie east and its bus drops straight into the margin, and the
worst cut carries 834 with the interleaved tracks (572 with halves; column
c2: 778 to 481). The memory port order on the south edge is unchanged.

.. table:: Trials at global route (SS, estimated)

   ======================================= ========= ======== ========== ========== ============
   trial                                   overflow  setup    segments   worst      transition
                                           (tracks)  (ps)     over 1.1x  ratio      misses
   ======================================= ========= ======== ========== ========== ============
   run 128 chains, repeaters at pin x      254       -26.7    56.8%      2.62       5,509
   memory tracks, band middle              209       -38.1    40.6%      2.43       not read
   and fabric tracks, BUFx16f room kept    1,571     -322.4   27.2%      2.18       3,256
   room dropped, channel repeater both     520       -76.1    26.9%      2.56       1,739
   directions, band at its top
   band in its middle                      1,430     not read not read   not read   not read
   memory halves instead of interleave     1,697     -110.9   not read   not read   not read
   row r0 on the middle span, halves       5         -29.8    35.0%      2.43       2,972
   row r0 on the middle span, interleave   0         -74.2    28.8%      2.47       1,936
   and 160 bits down the column channel    0         +20.3    27.6%      2.45       2,038
   (adopted)
   and hub repeaters 18 um inside the hub  4         -24.6    not read   not read   2,615
   ======================================= ========= ======== ========== ========== ============

Keeping the room of a BUFx16f beside every repeater, for the second
stepping, spread the south band over most of the margin's rows, and its
chains and the port buffers of the row r0 slices then overflowed. It was
dropped. Moving the hub's repeaters 18 um into the hub, away from the fabric pins of
column c0, did not help. The misses that remain are chains that global routing still bends,
mostly the fabric buses of columns c1 and c2 where they leave the hub's
east edge beside the fabric pins of column c0 (up to 2.35 times their
length), and the memory buses of row r1 over the slice of row r0.

Driver size against crossing length
-----------------------------------

On the adopted trial's global routes every repeater was swapped in turn
for each size, and the transition at the end of its net read at SS. Only
segments routed within 1.05 times their half perimeter are counted.

.. table:: Segments at or under 80 ps, and the worst, by length

   ============ ======== ============ ============ ============ ============
   length (um)  segments BUFx8        BUFx12f      BUFx16f      BUFx24
   ============ ======== ============ ============ ============ ============
   50 to 100    1,088    100%, 73 ps  100%, 64 ps  100%, 62 ps  100%, 61 ps
   100 to 125   215      35%, 106 ps  78%, 99 ps   92%, 95 ps   96%, 94 ps
   125 to 140   2,109    49%, 123 ps  66%, 116 ps  78%, 114 ps  82%, 112 ps
   140 to 150   705      3%, 215 ps   7%, 226 ps   12%, 223 ps  17%, 221 ps
   150 to 160   2,450    15%, 204 ps  19%, 214 ps  31%, 211 ps  37%, 209 ps
   ============ ======== ============ ============ ============ ============

A sized-up driver carries 80 ps up to about 100 um, and most crossings of
125 to 140 um. Crossings of a whole slice height (140 um and more) do not
reach 80 ps by sizing, so the second stepping lists them.

Not checked
-----------

The estimates come from the global routes with the flow's layer RC, not
from extraction; on the run 128 layout they read 5,509 misses where
sign-off read 5,063. The trials with "not read" were stopped at the
global-route report. Detailed routing and sign-off of the adopted plan are
in the next records.
