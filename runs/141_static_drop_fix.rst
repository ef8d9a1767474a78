Run 141: feeding the outer rails and the slice pins (trial)
============================================================

Run 139 read 12.3% on VDD in the middle of the slices and 88.8% on VSS on
the south rail. Two causes were fixed in the grid script.

The outermost VSS rails reach no M5 strap where the M5 bands of the south
and north pins keep the straps off them. Short M3 straps between the pins now join each such rail to the
via stack on the next rail of its net: on the floorplan of run 136 the
farthest rail point from a via stack falls from 407.8 um to 10.7 um, with 40
straps and no pin moved.

The static analysis draws each slice's current at its M5 supply pins, which
the top joined only from the M6 straps that cross them. M6 straps are now
centred on the slice pins, and M7 straps of 0.288 um now stand under the M9 straps at the same 10.8 um pitch
and at the mean x of the slice pins, so that the vias from M5 to M9 stack,
with narrow M8 straps beside them. An own PSM run on the floorplan with the
slices' power alone read 11.3 mV (1.61%) on VDD and 10.8 mV on VSS, against
86.2 mV before.

The top was routed with four threads and judged by a partial sign-off run::

  fail drop/VDD: 2.3474 % (at most 2), 16.4 mV at clkbuf_0__017444_ (60.318, 280.8)
  fail drop/VSS: 2.4623 % (at most 2), 17.2 mV at g_ingress[1].u_ingress.head_entry[130]$_DFF_P_ (7.047, 226.53)
  note: static, with ideal supplies: VDD over its 47 pin shapes on M9; VSS over its 46 pin shapes on M9

.. table:: Static drop at the top

   ======= ====================== =======================
   net     run 139 (run 136's)    this trial
   ======= ====================== =======================
   VDD     12.334%, u_slice4      2.347%, hub clock buffer
   VSS     88.784%, south rail    2.462%, hub flop
   ======= ====================== =======================

The worst points have moved from the slices and the south rail into the hub
along the west edge, 0.35 and 0.46 points over the limit. Detailed routing
of this trial ended with 88 violations, against none in run 136, so it is
not adopted as it stands. Not read: where the violations lie, the timing of
the trial layout, and the cause of the remaining drop in the hub.
