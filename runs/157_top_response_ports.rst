Run 157: the top with per-port response buffers, laid out on the new slice
=========================================================================

The hub now keeps one two-entry response buffer per slice and fabric port,
drives the slices' two-bit rsp_ready from them, and holds a port's req_ready
low while 8 of its responses wait in those buffers (commit `98c89f4`). The
top was synthesized again on the views of run 156's slice and laid out from
its netlist at four threads (``make final-top``, ``make gds-top``) with the
files of commit `41e0d21`. A second build of the clock tree and routing from
the same placement gave the same DEF and netlist, byte for byte.

.. table:: Top figures, run 155 and this run

   =================================== ============== ==============
   figure                              run 155        run 157
   =================================== ============== ==============
   synthesized cells outside the slices                49,291
   registers (top, core_clk)           15,084 (a)     19,358
   setup at SS, flow's final report    +28.1 ps       -24.7 ps
   hold at FF, flow's final report     +9.1 ps        +8.4 ps
   global-route overflow               18 tracks      478 tracks
   router violations                   0              0
   hold buffers, share of cell area    2.74%          3.74%
   skew across the hierarchy at SS     59.0 ps        120.2 ps
   =================================== ============== ==============

(a) the same flow on the previous RTL, rebuilt on this machine.

The skew is set by the eight last slice reset stages, which the flow fences
beside each slice's rst_n pin. The tree builder reaches each of them through
a branch of its own and balances it with about 13 single-fanout BUFx4, so
they are clocked at up to 591.5 ps while the hub's other registers end at
538 ps. Global routing overflows in the hub, which holds 4,272 more
flip-flops than before; detailed routing still ends with no violation.

Sign-off
--------

``signoff run signoff/hibbing_amo.toml --only slack,electrical,crossings -j 6
--out build/so_top_timing`` (2,335 s)::

  PASS  crossings    5 of 5 items passed, 966 s
  OPEN  electrical   7 of 13 items passed, 2333 s
          fail slew/func/SS: 519 pins over; worst load_slew135152/A 0.2837 ns (at most 0.12), load_slew135151/Y 0.2373 ns (at most 0.12)
  FAIL  slack        35 of 36 items passed, 2335 s
          fail setup/func/SS: -0.044134 ns (at least 0), mem5_ret_data[147] to u_slice5/ret_data[147]; 6 of 43753 endpoints miss, by 0.1004 ns in all
  figures: period_ns=1.176 setup_slack_ns=-0.044134 hold_slack_ns=0.008642

The six failing endpoints are return-data inputs of slice 5. Their budget
counts from a reference register behind a distribution clock gate, clocked
at 561 ps, and about 210 ps of repair buffers stand between each port and
the first repeater of its bus chain. Hold passes at every corner (+8.6 ps
at FF) and the electrical row now names only the slew items, so the
capacitance and port-buffer items are judged and pass.

Flat timing across the hierarchy (``make flat-timing-top``)::

  flat func slow: setup wns -5.0 tns -9.4, hold wns 13.9 tns 0.0
  flat func fast: setup wns 286.2 tns 0.0, hold wns 7.3 tns 0.0
  flat shift slow: setup wns 303.0 tns 0.0, hold wns 13.9 tns 0.0
  flat shift fast: setup wns 673.9 tns 0.0, hold wns 7.3 tns 0.0

The scan shift simulation of the top's netlist (``make scan-shift-top``)
passes through all 17 chains (102,228 flops).

The whole sign-off of this layout (``signoff run signoff/hibbing_amo.toml
-j 8 --record --out build/so_top``) was stopped after 70 minutes, once run
159 had replaced the layout. The checks that had ended::

  PASS  lock         2 of 2 items passed, 0 s
  FAIL  size         1 of 2 items passed, 106 s
          fail cells: 49265 cells (at most 42000), buffers and ties aside; 28000 planned
  PASS  equiv        6 of 6 items passed, 316 s
  PASS  bench        16 of 16 items passed, 327 s
  PASS  coverage     3 of 3 items passed, 331 s
  PASS  rtl          7 of 7 items passed, 422 s
  PASS  crossings    5 of 5 items passed, 532 s
  PASS  placement    4 of 4 items passed, 566 s
  PASS  gatesim      24 of 24 items passed, 658 s
  PASS  mutants      3 of 3 items passed, 940 s
  PASS  grid         7 of 7 items passed, 1951 s

The size check fails because the hub's response buffers doubled; it is
listed as hibbing_amo:size:cells. Power, IR drop, DRC, LVS and the timing
audits did not end on this layout. The functional checks (bench, coverage,
mutants, gatesim, equiv, rtl) depend on the RTL and netlist, not on the
placement, and stand for run 159 as well.

Hand-off views
--------------

The views were written again (``make views-top``), now with the clock-to-
output arcs moved onto the derated arrivals by ``scripts/derate_view.py``.
Against the sign-off run above, the slow model's setup slack at the outputs
differs from sign-off's by -59.7 to +58.6 ps (mean -31.5 ps); written as
before, without derates, it would differ by -16.1 to +137.5 ps (mean
+23.6 ps). The inputs differ by up to +58.5 ps either way. The check's bar
is 30 ps, so the views stay open.

The routed top (``doc/images/hibbing_amo_routed_run157.png``):

.. image:: ../doc/images/hibbing_amo_routed_run157.png
