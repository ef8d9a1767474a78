Run 148: reg_rst_n port buffer and a closing route pass
=======================================================

Two changes to the top's flow, on the floorplan of run 146:

- After the setup repair of placement, every input port whose loads
  include a standard cell other than a buffer gets a BUFx2 at its pin,
  kept from later repair. The flow's own port buffering had left reg_rst_n
  feeding its synchronizer and the test bypass directly, and the
  sign-off's port_buffers item failed on it (runs 129 and 146). reg_rst_n
  is the one port that the step buffers (``FLW-0041``).
- When detailed routing ends with violations, it goes on once from its
  wires and then once more with the wires of the nets that its report
  names taken out. The first build of this flow (trial A of run 147) kept
  one cut-spacing violation on V6 of bus_u_slice3_rsp_data_6__n1 over
  slice 0 after the first call and after a second one; with that net's
  wires taken out, the third call ended with none.

The top was rebuilt from placement with eight threads (``make gds-top
final-top THREADS=8``; runs 144 gave identical databases at four and
eight threads). The bus repeater trials of run 147 started from the same
placement flow; none of them is taken on.

Flow figures (``make final-top``, the flow's extraction)::

  global route: 77 tracks of overflow, setup -8.5 ps at SS
  detailed route: 1 violation after the first call and after the second,
    0 after the third with the wires of bus_u_slice3_rsp_data_6__n1 cleared
  corner func slow: setup wns 15.2, hold wns 13.1
  corner func fast: setup wns 281.6, hold wns 7.7
  transition: 1771 pins over the limit
  hold share: 10871 buffers, 893.9 of 14909.0 um2 (6.00%) against 4.00%
  cells: 105,832

Timing and transitions in sign-off (``signoff run signoff/hibbing_amo.toml
--only slack,electrical -j 4``, 4,290 s, beside the second stepping's ECO
and the next run)::

  OPEN  electrical   7 of 13 items passed, 4288 s
        fail slew/func/SS: 2576 pins over; worst bus_u_slice3_ret_data_39__r1/A 0.3613 ns (at most 0.12), ...
        fail slew/func/FF: 1768 pins over; worst bus_u_slice3_ret_data_39__r1/A 0.3442 ns (at most 0.12), ...
        port_buffers: pass, 0 ports meet logic with no buffer or pad between
  PASS  slack        36 of 36 items passed, 4290 s
  figures: period_ns=1.176 setup_slack_ns=0.0151 hold_slack_ns=0.006508

Equivalence and routing (``--only equiv,rtl,routing,antenna -j 2``)::

  PASS  equiv        6 of 6 items passed, 265 s
  PASS  rtl          6 of 6 items passed, 283 s
  N/A   antenna      the kit has no antenna rules
  PASS  routing      6 of 6 items passed, 4476 s
        note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Setup (+15.1 ps) and hold (+6.5 ps) pass, and port_buffers passes. The
transitions stay where run 146 left them (2,526 pins, worst 319 ps): the
layout moved as a whole with the new buffer, and the worst pins are again
the memory return repeaters of slice 3 after the crossing of slice 4.

The second stepping's ECO on this base (``make eco-top THREADS=8``, the
flow's extraction, its own limits): 2,403 cells added, 1,022 resized, 3
moved (0.00% of 105,840), 0 router violations; setup -7.0 ps at SS, hold
+5.8 ps at FF, 4,909 pins over 80 ps, hold buffers 6.95% of cell area
against 8%, skew 46.9 ps at SS. Its GDS and sign-off were not run.

Pictures: doc/images/hibbing_amo_placed.png and hibbing_amo_routed.png are
of this layout.

Not run on this layout: the whole sign-off, and the sign-off's grid, ir,
drc, lvs and audit checks. The grid, the floorplan
and the netlist are those of run 146, so the static drop map of run 146
stands for the grid but was not remade.
