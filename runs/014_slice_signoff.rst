Run 014: whole sign-off of the routed slice
===========================================

The slice of run 013 (RTL at TABLE_DEPTH = 24, SLVT tree) went through one
whole sign-off run with its final netlist, DEF and GDS. A first partial run
of the structure check had failed on three ports, which the RTL leaves
constant or unread by design::

  fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": rd_id[5], rsp_status[1]
  fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode

rsp_status[1] would only carry DISABLED, which the hub returns itself.
rd_id names a table entry, and 24 entries never reach bit 5 of the six-bit
port. test_mode is carried for the top's port list, since the slice gets its
reset synchronized and has no bypass. Each is listed under [[allow]] with
that reason. The whole run then passed::

  PASS  slack        36 of 36 items passed, 344 s
  PASS  clocks       10 of 10 items passed, 1075 s
  PASS  routing      6 of 6 items passed, 522 s
  PASS  drc          3 of 3 items passed, 1130 s
  PASS  lvs          7 of 7 items passed, 118 s
  PASS  ir           2 of 2 items passed, 940 s
  SIGNOFF PASS amo_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures

   =============================== ===============
   figure                          value
   =============================== ===============
   setup slack, worst mode/corner  +40.2 ps
   hold slack, worst mode/corner   +6.2 ps
   clock latency at SS             212 ps
   clock skew                      37.6 ps
   clock pin slew at TT            34.4 ps
   skew at port registers          21.7 ps
   utilization                     77%
   static IR drop                  0.78% (5.5 mV)
   power at TT, workload           63.3 mW
   die                             117.072 x 135.270 um
   cell area                       7,194 um2
   wire length                     377,635 um
   =============================== ===============

The run took 21 minutes with four cores. Its figures went to the record
file, which had none for the slice before. DRC ran on 36 of the die's 168
windows, and 14,843 markers lie in the rules that stock blocks break too.
Paths into and out of the macros, and the macros' share of power and IR
drop, rest on the typical-only model of fakeregfile_64x64 and are
estimates.

The scan shift simulation of the final netlist is the project's own check,
because sign-off does not trace chains. It passed on all four chains. It
was seen to fail, run by hand with the simulator command of the make
files, on a hand-written netlist whose second chain is clocked through a
gate that never opens and whose fourth chain is cut::

  python3 scripts/scan_shift.py tests/cases/scan_shift_stopped_clock.v --top scan_case \
      --work build/backend_slice/scan_case --simulator "$(SIM_RUN)"

  scan shift chain 3: 2 flops traced, breaks after 2 flops
  scan shift chain 1: 3 flops, 65 bits wrong
  scan shift: FAIL (exit 1, chains [1, 3] not carried)

Two targets stay open. Global routing still leaves 6 gcell edges one track
over the adjusted capacity (run 012), although detailed routing ends with
no marker. The macro clock pins sit 38 to 72 ps ahead of the register mean
at SS, more than the 20 ps aimed at, because the routed wires to the macro
buffers came out faster than the placement estimate.
