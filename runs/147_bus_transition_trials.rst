Run 147: trials on the transitions of the bus repeater chains
=============================================================

On the layout of run 146 the sign-off's electrical check found 2,526 pins
over the 120 ps transition limit at SS, nearly all of them inputs of the
bus repeaters, and reg_rst_n with no port buffer. Each trial below was
built from the floorplan of run 146 (placement onward; the floorplan,
netlist and slice views are unchanged) and judged at global route, and
the ones that reached routing were judged on the sign-off's own
parasitics: ``signoff run signoff/hibbing_amo.toml --only parasitics``
extracted the routed layout, and ``scripts/slew_whatif.tcl`` timed it at SS
in the func mode with the sign-off's libraries and the func constraints,
and wrote the pins over their limit. On the layout of run 146 the script
gives the sign-off's own count, 2,526 pins.

Trial A is the base of the others: the flow of main with one change, a
buffer at every input port whose loads include logic (reg_rst_n alone).

.. table:: Trials, each from the floorplan of run 146 (GR: global route)

   ===== ================================== ======== ========= ========= ========= ===========
   trial change                             GR       setup     pins over pins over pins over
                                            overflow at SS,    120 ps,   120 ps,   120 ps at
                                            (tracks) GR        GR, flow  routed,   SS, sign-off
                                                               estimate  flow      parasitics
   ===== ================================== ======== ========= ========= ========= ===========
   A     port buffer on reg_rst_n           77       -8.5 ps   2,049     1,771     2,576, worst
                                                                                   361 ps
   B     A, chain nets kept to M4-M7        58       -8.1 ps   1,823     1,830     2,786, worst
                                                                                   290 ps
   C     B, repeaters sized up where the    -        -52.2 ps  1,725     -         -
         row has room on their right
         (1,785 of 14,544)
   D     B, repeaters moved and sized up    286      -270.8 ps 1,820     -         -
         to BUFx16f in their own boxes
         (14,471)
   E     A with the sizing of D             290      -235.6 ps 2,072     -         -
   G     E outside the south band           95       +3.4 ps   1,931     1,573     2,325, worst
         (11,331 sized up)                                                         343 ps
   H     G, twice the spacing on M4-M7 for  7,293    -         -         -         -
         the 2,424 chain nets that cross
         row r1 or column c1 only
   I     G, and the south band's            112      -300.8 ps 1,957     -         -
         repeaters that drive a net over
         60 um (14,367 sized up)
   G2    G with HOLD_SLACK_MARGIN 15        97       -         -         1,520     -
         instead of 5 ps
   ===== ================================== ======== ========= ========= ========= ===========

A dash marks a figure that the trial did not reach (C's overflow was not
read before it was stopped).

What the trials show:

- Layers (B). On the layout of A, 1,365 chain nets ran more than 20 um on
  M2 and M3, and 626 of the 2,513 repeater inputs over the limit were
  driven by such a net. Keeping the chain nets to M4-M7 (the layout tool's
  own per-net layer range) took their M2 and M3 wire from 104,207 um to
  1,319 um, but the count rose to 2,786: 2,734 of those pins are driven by
  nets with under 5 um on M2 and M3, with a median length of 156 um. Not
  adopted.
- Coupling. In the sign-off's parasitics of trial B the worst net,
  bus_u_slice3_ret_data_17__n1 (205 um: 122 um of M7, 26 of M6, 30 of M5
  and 27 of M4), has 3,735 ohm, 9.7 fF to ground and 36.6 fF of coupling:
  four fifths of its load is the next bus wires at minimum spacing.
  Twice the spacing (H), on the chain nets whose crossings lie over the
  less crowded slices of row r1 and column c1 only, overflowed global
  route by 7,293 tracks (3,185 on M7, 1,961 on M6) and was stopped before
  detailed routing.
- Sizing. On the sign-off's parasitics of run 146, sizing the driver of
  each of the 2,510 repeater inputs over the limit from BUFx8 to BUFx12f,
  BUFx16f and BUFx24 leaves 2,001, 1,788 and 1,627 over, and the worst pin
  goes from 319 ps to 308, 303 and 300 ps (``WHATIF_SIZES`` of the
  script): the wire, not the driver, sets most of the transition. Placed
  with the larger cells from the start, the chains found no room near
  (353.7, 329.4) in the row channel between rows r1 and r2 (stopped in
  placement). Sized up once every chain had its place (D, E), the chains
  of the south band filled the rows under the slices of row r0, and those
  slices' own memory paths to the south ports missed setup by 236 to 271
  ps at global route (u_slice1 to mem1_wr_data[213] and
  mem1_ret_data[113] to u_slice1). Kept to BUFx8 in the south band (G), the
  layout met setup at global route and routed with no violation; sized up
  there where the repeater drives a long net (I), it missed by 301 ps.
- Classes. Of the 2,576 pins over the limit in trial A, 1,696 are memory
  chain repeaters after a crossing of a slice of row r0, where two slices'
  memory buses share M7, 112 after a crossing of row r1, and 753 fabric
  chain repeaters, most after a crossing of column c0, where the fabric
  buses of columns c1 and c2 share M6.

Trial G is the only one that lowers the sign-off's count without a cost in
setup, but it fails hold. Its layout routed with no violation, and
``signoff run signoff/hibbing_amo.toml --only slack,electrical -j 3``
timed it (build of trial G)::

  func FF hold.rpt: -0.0037 slack (VIOLATED), 5 endpoints
  func SS max_slew.rpt: 2,326 pins over

The hold misses lie on u_merge.g_slice[1].u_buffer.skid_entry[*]/D, the
skid buffer of slice 1's outputs, which the flow's extraction also shows
(-8.3 ps at FF after routing, with +5 ps of margin at global route). With
HOLD_SLACK_MARGIN 15 instead of 5 (G2) the same endpoints still missed by
9.1 ps in the flow's extraction, the hold buffers rose from 5.51% to 6.74%
of cell area, and two clock buffers at the tree's fifth level
(clkbuf_5_0_0_core_clk and clkbuf_5_1_0_core_clk) came out with 121 ps of
input transition against the clock limit of 60 ps; its sign-off was not
run. Neither G nor G2 is taken on: main keeps trial A's flow (run 148).
Trial A's routed layout kept one cut-spacing violation on V6 of
bus_u_slice3_rsp_data_6__n1; A and G were routed to the end, B to the end
as well, and C, D, E, H and I were stopped at or before global route.

The second stepping's ECO (``make eco-top gds-eco-top``, eight threads)
was run on trial G's layout: 6,288 cells added, 1,321 resized, 257 moved
(0.24% of 106,889), 0 router violations; in the flow's extraction setup
-4.0 ps at SS, hold +7.1 ps at FF, 4,801 pins over 80 ps, hold buffers
7.87% of cell area against 8%, skew 98.9 ps at SS. Its sign-off was not
run.

Not run: a whole sign-off of any trial; the sign-off's parasitics of C, D,
E, H and I.
