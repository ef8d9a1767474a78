Run 134: tracing the top's static drop
======================================

Run 129's sign-off read a static drop of 78.773% (551 mV) on VSS at
output6048 (503.199, 0.27), a port buffer in the lowest row at the die's
south-east corner, and 12.334% (86.3 mV) on VDD at u_slice3, against the
top's 2.0%. This run traced both on the top rebuilt from commit 61718ec
(make gds-top, three threads) and by pdngen alone on its floorplan.

VSS at the south-east corner
----------------------------

The VSS rail along the core's south edge (y = 0.27 um) had via stacks from
M2 to M5 only at the ten M5 straps of the hub, x = 0.57 to 97.77 um. East of
the hub every M5 strap of the south margin stopped at y = 0.787 um (VDD at
0.517 um), so the farthest point of that rail lay 407.8 um from a stack, and
the port buffers under column c2 were fed over 400 um of M1 and M2 rail.
The south pins on M5 fill a band 0.4 um high along the edge, and pdngen keeps
the straps out of it. With the M5 pins deleted in a scratch copy of the
floorplan the straps reached the rail and the gap closed; deleting the M7
pins changed nothing. Every other rail of both nets has a stack within 12 um
(the north VSS rail within 16.2 um).

The cause lies in the floorplan, so the fix is there: taps.tcl removes the
row along the south edge, and the lowest rail is now the VDD rail at 0.54 um,
which every strap reaches.

.. table:: Rail reach, counted from the special wires of each 6_final.def

   ===================== =================== ===================
   figure                before (61718ec)    after (93dedf4)
   ===================== =================== ===================
   VSS rails             3,036               3,035
   farthest point from   407.8 um (y 0.27)   16.2 um (y 541.89)
   a via stack
   global route overflow 254 tracks          62 tracks
   router violations     0                   0
   ===================== =================== ===================

VDD at the slices
-----------------

All eight slices are joined alike. Each net has over each slice 5 M7 and 12
M6 straps, 264 M5 to M6 crossings of 2 cuts on the slice pins, 60 M6 to M7
arrays of 6 cuts, 30 M7 to M8 arrays of 147 cuts and 30 M8 to M9 arrays of
196 cuts, so u_slice3 has nothing that the others lack. A hand estimate with
the check's own resistances (0.38 ohm a square on M6, 0.401 on M7 to M9,
11.8 and 8.2 ohm a cut on V5 and V6) and 90 mA a slice (63.4 mW at 0.7 V)
gives about 15 mV from M9 down to the slice pins: 6 mV along M7 between the
M8 straps, 5 mV along M6, and 2 mV each in V6 and V5. That is a sixth of the
86 mV reported, so the cause of the VDD figure is not yet known.

A trial with M8 every 5.4 um in place of 21.6 um feeds each M7 strap four
times as often. It routed with no violation, but the extra M7 to M8 vias took
5,431 tracks off M7 in the global route, whose overflow rose to 517 tracks
(110 on M7, against 10), so it was not adopted. Its drop was not measured.

Sign-off runs
-------------

``signoff run signoff/hibbing_amo.toml --only ir -j 3 --out build/so_ir``
stopped after 1,344 s::

  error run: macro.report: there is no file build/signoff/amo_slice/report.json

A partial slice run (``--only power``) then wrote that report
(power_mw = 63.424), but the check did not take the slice's power from a
partial report, so in the second run (build/so_ir1) every slice counted 0 mW.
That run was stopped after 50 minutes, in the VDD solve: the workload
simulation and the power step took 28 minutes and check_power_grid on VDD
alone 11.
No voltage file was written, so this record has no drop map.

Not checked
-----------

Neither net's drop has been measured since the fix. The drop at the slices
needs the slice's whole sign-off report, as make signoff writes it, and about
an hour of --only ir. Routing, grid and DRC were not rerun on the fixed top.
The VDD cause at u_slice3 is still open, and so is the entry in the pending
list.
