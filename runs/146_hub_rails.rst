Run 146: M5 straps every 5.4 um under the hub
=============================================

With the grid of run 141 the static drop of the top stood at 2.36% on VDD
and 2.49% on VSS, both under the hub's clock buffers near the west edge.
The hub's cells draw their current along the M1 and M2 rails (0.018 um) to
the next M5 strap, which stood every 10.8 um, so a cell could lie 5.4 um of
rail away from a via stack. The M5 straps of the top's own grid now stand
every 5.4 um. The slices keep their own grid, so the change reaches the
hub, the channels and the margins only.

The top was rebuilt from the floorplan with four threads on the netlist of
run 144 (the flow of this commit). Partial sign-off runs on its layout::

  signoff run signoff/hibbing_amo.toml --only grid,ir --out build/so_ir
  PASS  grid         7 of 7 items passed, 1712 s
  FAIL  ir           2 of 3 items passed, 4100 s
        fail pending/*: nothing fails under the pending row hibbing_amo:ir: remove the row

  signoff run signoff/hibbing_amo.toml --only equiv,rtl -j 2 --out build/so_eq
  PASS  equiv        6 of 6 items passed, 187 s
  PASS  rtl          6 of 6 items passed, 199 s

Both drop items pass; the check failed only on the pending row, which this
commit removes. From the run's voltage files the worst points are 11.7 mV
(1.68%) on VDD in slice 6 at (416.0, 251.2) and 13.8 mV (1.98%) on VSS at
clkbuf_leaf_3__017432_ (4.3, 231.4), 0.17 mV inside the limit. The drop map
(doc/images/hibbing_amo_drop.png, made by scripts/drop_map.py from this
run's voltage files) shows no pin over 2.0% on either net::

  VDD: worst 11.7 mV (1.68%) at u_slice6 (416.0, 251.2), 0 of 3378530 pins over 2.0%
  VSS: worst 13.8 mV (1.98%) at clkbuf_leaf_3__017432_ (4.3, 231.4), 0 of 3378530 pins over 2.0%

.. table:: Figures of the top

   ======================================= ============= =============
   figure                                  run 144       this run
   ======================================= ============= =============
   M5 strap pitch outside the slices       10.8 um       5.4 um
   static drop, VDD                        1.95%         1.68%
                                           (run 145)
   static drop, VSS                        2.43%         1.98%
                                           (run 145)
   global-route overflow (tracks)          39            58
   M5 capacity at global route             3,625,783     3,450,365
   setup at SS, global route               -29.6 ps      -5.3 ps
   router violations                       0             0
   setup at SS, flow's extraction          +3.5 ps       +26.8 ps
   hold at FF, flow's extraction           +7.9 ps       +5.3 ps
   pins over 120 ps, flow's count          1,749         1,746
   hold buffers, share of cell area        8.10%         5.99%
   cells after routing                     110,879       105,739
   ======================================= ============= =============

The extra straps take 4.8% of the M5 capacity at global route, and the
overflow rises by 19 tracks, 32 of the 58 in the south margin under the
west end of column c0. Setup and the hold share improve, but the layout
moved as a whole, so that gain is not traced to the grid. The hold buffers
fall mostly in the class of other paths (2,116 against 8,039).

Timing and transitions were then judged on the same layout, alone on the
machine (``signoff run signoff/hibbing_amo.toml --only slack,electrical -j 4
--out build/so_slack``, 3,370 s)::

  OPEN  electrical   6 of 13 items passed, 3368 s
        fail slew/func/SS: 2526 pins over; worst bus_u_slice3_ret_data_6__r1/A 0.3192 ns (at most 0.12), ...
        fail slew/func/FF: 1685 pins over; worst bus_u_slice3_ret_data_6__r1/A 0.3026 ns (at most 0.12), ...
        fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_rst_n
  PASS  slack        36 of 36 items passed, 3370 s
  figures: period_ns=1.176 setup_slack_ns=0.022564 hold_slack_ns=0.0058

Setup (+22.6 ps at SS) and hold (+5.8 ps) pass in sign-off. The transition
misses at SS rise from 2,288 (run 137, layout of run 136) to 2,526, and the
worst falls from 375 to 319 ps, again on the repeaters of the memory return
buses of slice 3. The port_buffers item fails because reg_rst_n reaches its
synchronizer with no buffer: the flow's port buffering leaves out inputs
under case analysis. The same item failed in run 129 and was hidden under
the electrical row of the pending list; it is now named there. Its fix is an
explicit buffer on reg_rst_n in the flow, which needs a new layout.

Second stepping on the base of run 144
--------------------------------------

The top's ECO (make eco-top) ran on the layout of run 144 before this
change::

  eco start: 5126 slew, 0 capacitance, 0 fanout violations
  eco round2 transition: 4851 slew, 0 capacitance, 0 fanout violations
  eco cells: 2570 added, 1454 resized, 20 moved (0.02% of 110887), 0 removed
  corner func slow: setup wns -1.4 tns -1.5, hold wns 31.1 tns 0.0
  corner func fast: setup wns 273.3 tns 0.0, hold wns 9.2 tns 0.0
  hold share: 17506 buffers, 1418.4 of 15465.3 um2 (9.17%) against 8.00%

It routed with no violation (19 in run 138), but 4,851 pins stay over 80
ps, setup misses by 1.4 ps and the hold share is over its 8%. It was not
run on the layout of this run.

Not checked: the whole sign-off of this layout, in particular drc, lvs,
routing, corners and the timing audits; a build with eight threads (runs 140 and 144
gave the same databases at four and eight threads).
