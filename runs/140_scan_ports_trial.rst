Run 140: the hub's scan segments on ports of their own (trial)
===============================================================

The sign-off's equiv and rtl checks reject the [[inserted]] entry on
u_slice*/scan_in, because the layout stitches the hub's core_clk segment of
chain k in front of slice k's chains, while the RTL drives the slice from
scan_in[k]. The order with each slice's chains first had cost the layout
300 tracks of overflow and 260 ps of setup at global route (run 136).

This trial keeps the hub's bands and their nearest-neighbour order and gives
each band a chain of its own: scan_in and scan_out grow to 17 bits, chains 0
to 7 run from scan_in[k] through slice k alone, as the RTL wires them, chain
8 keeps the register block, and the eight hub bands become chains 9 to 16,
whose scan_out pins stand beside the slice's own scan pins above each column.
In the RTL the new outputs are tied low and the new inputs are unread, and
[[inserted]] names only top-level ports.

The top was built to GDS with four threads on a copy of run 136's build and
checked in partial sign-off runs::

  PASS  structure    (0 unlisted unread inputs or constant outputs)
  equiv: 3446 of 3446 outputs and 15210 of 15210 registers' next states proved equal
  rtl:   3446 of 3446 outputs and 15210 of 15210 registers proved equal to the RTL
        fail pending/*: nothing fails under the pending row hibbing_amo:equiv: remove the row
  PASS  bench        14 of 14 items passed
  PASS  gatesim      passes from seed1, seed2, seed3, ones

So both checks pass with this order; they fail only on their stale pending
rows. The own scan shift simulation passes through all 17 chains (97,602
flops), and the floorplan check passes with its chain rules held to the new
order.

.. table:: Layout against run 136

   ======================================== ============ ============
   figure                                   run 136      this trial
   ======================================== ============ ============
   global-route overflow (tracks)           37           306
   setup at SS, global route                -1.3 ps      -121.8 ps
   setup at SS, after routing (flow)        +19.6 ps     -57.5 ps
   hold at FF, after routing (flow)         +6.1 ps      +6.8 ps
   pins over 120 ps (flow count)            1,585        1,654
   router violations                        0            0
   hold buffers, share of cell area         6.75%        6.46%
   ======================================== ============ ============

The loss does not come from the stitching, which runs after global
placement. The wider ports give synthesis another mapping (41,710 cells
against 41,670; the old RTL maps to a netlist equal to run 136's), and the
hub's flops then land a median 16 um and at the 90th percentile 47 um away
from their places in run 136. Of the 306 tracks, 290 lie in the south
margin under the west end of column c0 among the buses of mem0 and mem1,
and after routing only u_slice5/ret_valid (-57.5 ps) and u_slice0/ret_valid
(-2.4 ps) miss setup; on the first, repair placed slew buffers 76 um west of
the port and back instead of along the 30 um path to the first bus
repeater. A second synthesis draw of the same RTL gave 169 tracks and
-97.5 ps at global route, so the south margin under column c0 swings by
about 140 tracks between draws, and run 136 is the best draw seen. The
scan change is held back until that margin is made robust (for example by
keeping repair off the net between each memory input port and its first
bus repeater) and a build at eight threads shows setup met.

Not run: the sign-off checks beyond those above, skew and flat timing on
this layout, and the top ECO from it. How much of the loss, if any, the new
scan wires cause was not separated.
