Run 139: scan ports of their own for the hub's chains
=====================================================

The sign-off checks equiv and rtl of the top stopped on the [[inserted]]
entry, because the layout stitched the hub's segment of chain k in front of
slice k. The netlist then fed u_slice*/scan_in[0] from a hub flop where the
RTL feeds it from scan_in[k], and an inner pin cannot be listed as inserted.
The order with each slice first had cost 300 tracks of overflow and 260 ps of
setup in run 136 and was taken back.

The hub's eight core_clk bands now form chains 9 to 16 on new scan ports,
which the RTL leaves unread (scan_in) or ties low (scan_out), as it already
did for chain 8. Chains 0 to 7 run from scan_in[k] through the four chains
of slice k to scan_out[k], exactly as the RTL wires them. Each band keeps
its slice, its nearest-neighbour order from its scan_in pin above the hub
and the slice's two reset stages at its end. Its scan_out pin stands beside
the slice's own scan pins above the column, so that the new wire runs up
the column channel. The [[inserted]] entry lists scan_in and scan_out 8 to
16 and nothing else.

Sign-off on the routed top of this run (`signoff run signoff/hibbing_amo.toml
--only equiv,rtl,structure -j 4 --out build/so_ports`)::

  PASS  structure    7 of 7 items passed, 194 s
  FAIL  equiv        6 of 7 items passed, 256 s
        fail pending/*: nothing fails under the pending row hibbing_amo:equiv: remove the row
        note: compared only with scan_en = 0
  FAIL  rtl          6 of 7 items passed, 270 s
        fail pending/*: nothing fails under the pending row hibbing_amo:rtl: remove the row

Every item of equiv and rtl passes. Each fails only because its pending row
is still listed. The synthesized top was proved equal to its RTL by `make
equiv-top` (EQUIVALENT, exit 0), and gatesim passes 20 of 20 runs on both
netlists with the wider ports (`--only gatesim`, 610 s). design and bench
pass as well.

Layout
------

The top was rebuilt from synthesis to GDS (`make THREADS=4 gds-top` and
`make final-top`). The router ends with no violation, but global routing
and setup at SS are worse than in build A of run 136.

.. table:: This run against build A of run 136

   ========================================== ============ ============
   figure                                     build A      run 139
   ========================================== ============ ============
   synthesized cells                          41,670       41,710
   global-route overflow (tracks)             37           306
   setup at SS, global route (ps)             -1.3         -121.8
   pins over 120 ps, global route             not read     2,130
   router violations                          0            0
   setup at SS, flow's extraction (ps)        +19.6        -57.5
   hold at FF, flow's extraction (ps)         +6.1         +6.8
   pins over 120 ps, flow's extraction        1,585        1,654
   hold buffers, share of cell area           6.75%        6.46%
   cells after routing                        109,167      109,997
   ========================================== ============ ============

Only two endpoints miss setup after routing, u_slice5/ret_valid (-57.5 ps)
and u_slice0/ret_valid (-2.4 ps). On the first, the net from the port
mem5_ret_valid (x = 337 um) to its first bus repeater 30 um north of it runs
through slew buffers that repair placed 76 um to the west, in the south
margin, and back::

  rebuffer96527 (337.2, 0.5), load_slew77606 (314.8, 0.8),
  load_slew90146 (258.6, 11.9), bus_u_slice5_ret_valid_r0 (334.8, 29.2)

Build A had a detour on the same net too, one slew buffer in the column
channel at (347.8, 79.1). The overflow of this run lies in the south margin
under the west end of column c0 (x = 100 to 125 um, y = 0 to 50 um, 290 of
306 tracks, horizontal), where build A had 25 of its 37 tracks at x = 150 to
175 um. The net sets of the congested edges are memory buses of ports mem0
and mem1 and repair buffers. The port output buffers in that corner rose
from 113 to 190.

The hub's flops were not moved by the new stitching, which runs after global
placement, but by a new synthesis. The old RTL resynthesizes to a netlist
identical to build A's, while the RTL with the wider ports gives another
mapping (41,710 cells for 41,670, with other counts of 20 cell types).
Moving the scan ports to the end of the port list, or tying scan_out[16:9]
in a line of its own, gives the same cell counts as the new mapping. Global
placement of that netlist puts the flops a median 16 um and at the 90th
percentile 47 um away from build A. A second draw of the same RTL
(synthesis seed 1, run to global route in a scratch build) reached 169
tracks of overflow and -97.5 ps of setup at SS, so the result depends on the
draw by about 140 tracks and 24 ps, and build A is the best of the draws seen.
Which part of the loss the scan wires themselves cause was not separated:
no layout of the new netlist with the old chains could be built, since its
ports differ.

Own checks on this layout (`make check-floorplan-top`, `make
check-floorplan-cases`, `make scan-shift-top` and `make scan-shift-top-bad`)::

  FLOORPLAN CHECK PASS: 0 misses, 8 slices, 6310 ports, 15210 chained flops
  scan shift chain 0: 10299 flops, 10364 bits compared, pattern carried
  scan shift chain 9: 1882 flops, 18781 bits compared, pattern carried
  scan shift: PASS, 17 chains, 97602 flops, 16 s in the simulator

Every floorplan case fails on its own rule group and the good case passes.
Each bad input of the scan shift fails, the new one (the top with chain 16
left out) with "1883 flip-flops are on no chain".

Not checked: the whole sign-off of this layout, in particular slack, which
will miss setup at SS on u_slice5/ret_valid if the flow's extraction holds;
skew and flat timing across the hierarchy; the ECO of the top, whose
[[frozen]] start is the base layout and must be rebuilt on it.
