Run 149: memory buses down the column channels, and a track comb
================================================================

Run 147 found that four fifths of a crossing net's load is coupling to the
next bus wires, and that 1,696 of the 2,576 pins over 120 ps on the layout
of run 148 follow a crossing of a slice of row r0, where two slices' memory
buses share M7. The classes of run 148's pins over the limit (the
sign-off's parasitics at SS, ``scripts/slew_whatif.tcl``) make the point
sharper: in column c2, where one memory bus (slice 6's) crosses the slice
of row r0, 11 of its repeater inputs are over the limit; in columns c0 and
c1, where two buses share that slice, 481 of slice 0's and 437 of slice
3's are.

Each trial below starts from the floorplan of run 148 (same netlist, slice
views and grid), was built with four threads and judged at global route,
and the ones that were routed were judged on the sign-off's own
parasitics: ``signoff run signoff/hibbing_amo.toml --only parasitics``
extracted the routed layout, and ``scripts/slew_whatif.tcl`` timed it at SS
in the func mode with the sign-off's libraries and the func constraints
(the script gives the sign-off's own count on the layouts of runs 146 and
148).

The trials:

- b, a track comb: before global routing, one M7 track in every two is
  closed by a thin routing obstruction (16 nm wide, on the track's centre)
  over the slices that one memory bus crosses (slices 7, 0 and 3), and one
  M6 track in two over the slices that one fabric bus crosses (slices 2, 4
  and 3), so that no crossing wire has a neighbour at minimum spacing. The
  obstructions are taken out after detailed routing.
- a, the east bus of columns c0 and c1 (slices 2 and 5, row r2) takes 480
  of its 629 bits down the column channel east of its column (160 before),
  with a repeater in each row channel it passes and one beside the middle
  of each slice, so that no channel segment runs much over 75 um; with the
  comb of b, and one M7 track in three closed over the slices of row r0 in
  columns c0 and c1 as well.
- c, the channel plan of a without the comb.
- d, c with BUFx12f in place of BUFx8 for the channel chains, and only
  data bits (ret_data, wr_data, wr_mask) in the channel: the valid,
  identifier, credit and address bits keep the straight crossing.

.. table:: Trials from the floorplan of run 148 (GR: global route, flow:
   the flow's own extraction, sign-off: pins over 120 ps at SS on the
   sign-off's parasitics)

   ========= ======== ========= =========== ========= ========= =========== ===========
   trial     GR       setup at  bus         setup at  hold at   pins over   pins over
             overflow SS, GR    segments    SS, flow  FF, flow  120 ps,     120 ps,
             (tracks)           over 1.1x                       flow        sign-off
   ========= ======== ========= =========== ========= ========= =========== ===========
   run 148   77       -8.5 ps   27.9%       +15.2 ps  +7.7 ps   1,771       2,576
   b         145      +6.1 ps   37.8%       +28.2 ps  +7.6 ps   1,959       2,820
   a         2,049    -124.0 ps 45.5%       -         -         -           -
   c         4        -106.2 ps 31.7%       -10.2 ps  +5.7 ps   996         1,164
   d         154      -9.7 ps   32.3%       +20.6 ps  +0.1 ps   1,178       1,308
   ========= ======== ========= =========== ========= ========= =========== ===========

What the trials show:

- The comb (b) makes the crossings worse, not better. In b's parasitics
  the return bit 34 of slice 6 (the net after the south band's repeater)
  has 3,675 ohm, 15.8 fF to ground and 18.7 fF of coupling, against 2,084
  ohm, 10.3 fF and 7.5 fF on run 148's layout: with half the tracks closed
  the router bends the net off its straight track into the crowded row
  channel and south band, where it runs longer and beside more wires.
  Slice 6's repeater inputs over the limit rose from 11 to 199.
- The channel plan with the comb (a) overflowed global route by 2,049
  tracks, most of them in the vertical direction over the south part of the
  slices of row r0 in columns c0 and c1 and at the channels' south ends.
- The channel plan alone (c) routes with 4 tracks of overflow and halves
  the sign-off count: 1,164 pins over 120 ps, worst 299 ps on
  bus_u_slice7_rsp_data_255__r2/A. Its memory classes fall from 481 to
  198 pins (slice 0), 437 to 89 (slice 3), 506 to 33 (slice 2) and 365 to
  31 (slice 5); the fabric chains keep theirs (about 760, most after the
  crossing of column c0, where two fabric buses share M6). It costs setup:
  the channel chains have five stages where the crossing had three, and
  42 endpoints missed at global route (worst -106.2 ps, slice 2's
  ret_valid, whose path inside the slice takes 130 ps of setup);
  after detailed routing one endpoint missed, by 10.2 ps. Its hold
  buffers rose to 7.25% of cell area (6.00% in run 148).
- Trial d keeps the gain and mends setup: global route misses by 9.7 ps
  (run 148: 8.5 ps), and the routed layout, with no router violation after
  three calls, meets setup by 20.6 ps and hold by 0.1 ps at FF (on
  u_csr.csr_rdata[29]/SI, a scan path of reg_clk in the north strip) in
  the flow's extraction. On the sign-off's parasitics 1,308 pins are over
  120 ps, worst 311 ps on bus_u_slice3_req_data_66__r1/A: 452 memory chain
  inputs (slice 0 186, slice 3 95, slice 2 69, slice 5 65, slice 6 37),
  760 fabric chain inputs (slices 6 and 7 514, slices 3 and 4 246), 76
  wr_data pins of slices 2 and 5 (the slice's own output driving the jog to
  the first BUFx12f of its channel chain; 25 such pins in c) and 20 others.
  Its hold buffers are 7.38% of cell area.

The sign-off's timing of trial d's layout (``signoff run
signoff/hibbing_amo.toml --only slack,electrical -j 3``, 3,463 s, 10.3 GB
at most, beside the whole sign-off of run 150)::

  OPEN  electrical   7 of 13 items passed, 3461 s
        fail slew/func/SS: 1308 pins over; worst bus_u_slice3_req_data_66__r1/A 0.3114 ns (at most 0.12), ...
        fail slew/func/TT: 848 pins over; ...
        fail slew/func/FF: 737 pins over; ...
  FAIL  slack        34 of 36 items passed, 3463 s
        fail hold/func/FF: -0.003197 ns (at least 0), scan_in[8] to u_csr.csr_rdata[29]$_DFF_P_/SI; 1 of 35132 endpoints miss, by 0.003197 ns in all
        fail hold/shift/FF: -0.003197 ns (at least 0), scan_in[8] to u_csr.csr_rdata[29]$_DFF_P_/SI; 1 of 35124 endpoints miss, by 0.003197 ns in all
  figures: period_ns=1.176 setup_slack_ns=0.010448 hold_slack_ns=-0.003197

The transitions over the limit at SS fall from 2,576 to 1,308 and the
worst from 361 to 311 ps; setup passes (+10.4 ps). One hold path misses by
3.2 ps at FF: scan_in[8] through the one buffer that the flow put after
the port to the SI pin of the first flop of chain 8, where the flow's own
extraction read +0.1 ps. Because the layout of run 148 passes slack and
this one does not, trial d is not yet the top's flow: main keeps run 148's
flow, and trial d's change is kept as ``runs/149_channel_plan.patch``
until that hold path has a margin of its own. What remains over the limit
in trial d is mostly the fabric: two fabric buses share M6 over each slice
of column c0 in rows r0 and r1, as two memory buses shared M7 over row r0
before; and the memory bus of row r1 over the slice of row r0 in column c0.

Trial d's routed top (``doc/images/hibbing_amo_routed_run149d.png``):

.. image:: ../doc/images/hibbing_amo_routed_run149d.png

Not run: a whole sign-off of any trial; equiv, rtl and routing of trial d; the sign-off's parasitics of a; a
BUFx8 first repeater next to the slice's output pins in d.

The comb of b and a is not in the repository. It was a pre-route hook that
created, for each listed slice and layer, an odb obstruction 16 nm wide on
the centre of every second (or third) track over the slice's box, skipping
tracks within a width and a spacing of a supply strap, and a post-route
hook that destroyed every obstruction 16 nm wide or narrower; b listed M7
over slices 7, 0 and 3 and M6 over slices 2, 4 and 3 (one in two), and a
added M7 over slices 1 and 4 (one in three). Trials a and c are trial d's
script with BUFx8 for the channel chains, the eastmost 480 bits of any
kind in the channel, and the channel repeaters beside the slices within
35 um of the slice's middle and 5 um clear of the channel's east side.
