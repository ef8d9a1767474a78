Run 129: make signoff from a clean checkout
============================================

make signoff ran on a clean clone of commit ffe7c13 with eight threads. Its
layouts equal those of run 128 figure for figure. Steps and times::

  === slice-layout: pass (181 s)
  === slice-final-checks: pass (4 s)
  === top-layout: pass (419 s)
  === top-final-checks: FAIL (47 s)      hold share: 9859 buffers, 785.6 of 14294.8 um2 (5.50%) against 4.00%
  === slice-eco: pass (58 s)
  === top-eco: pass (244 s)
  === signoff-slice: pass (1075 s)
  === signoff-top: FAIL (10743 s)
  === signoff-slice-eco: FAIL (873 s)

The top ECO's sign-off and the own checks after it (four-state reset
simulation, flat timing, skew, floorplan, scan shift) had not ended when
this record was written, so the run's total time and memory are not
recorded.

Lines of the top's sign-off report::

  PASS  placement, grid, macros, parasitics, corners, exceptions, constrained, sdc
  PASS  bench, coverage, gatesim (20 of 20), mutants, design, size
  FAIL  routing, drc, lvs, power, slack, clocks, structure
        each: nothing fails under the pending row hibbing_amo:...: remove the row
  OPEN  electrical   slew/func/SS: 5063 pins over; worst bus_u_slice1_wr_data_117__r1/A 0.4475 ns (at most 0.12)
  OPEN  ir           drop/VDD: 12.334 % (at most 2), 86.3 mV at u_slice3
                     drop/VSS: 78.773 % (at most 2), 551 mV at output6048 (503.199, 0.27)
  OPEN  crossings    core_rst_n reaches g_ingress[0].u_ingress.u_head_gate.u_cell.ENA, which is no flip-flop, ...
  OPEN  equiv, rtl   [[inserted]] ports: u_slice*/scan_in* matches no port of the final netlist
  SIGNOFF FAIL hibbing_amo (not signed off): 17 passed; failed: structure, routing, power, drc, lvs, slack, clocks;
        open: equiv, rtl, crossings, ir, electrical, record

The seven failed checks pass their own items: 0 router violations, 0
shorts and 0 opens, 0 DRC markers of 258 rules, LVS clean, setup +21.4 ps
at SS and hold +7.6 ps at FF in both modes, and port skew and clock slew
within their limits. They fail only because signoff/pending still listed them, and
those rows are now removed. The slice ECO's whole sign-off passes every
check but record.

The open items stand in signoff/pending: the transition misses on the bus
repeater chains (run 130 traces them to detours), the static drop, whose
78.8% on VSS at a port buffer in the die's south-east corner was not traced
in this session, the reset check's reading of clock-gate enables, and an
[[inserted]] entry that names slice ports the final netlist no longer has.
