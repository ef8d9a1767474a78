Run 010: macro clock pins on the register tree
==============================================

The first clock tree of the slice took the 16 macro clock pins off the
tree before it was built, as planned, and afterwards connected each pin to
the ungated leaf net whose driver lay nearest. The macro row is 30 um above
the last logic row, and most leaves near it sit behind clock gates, so the
nearest ungated leaves were 56 to 85 um away and five macros shared one
leaf. Each pin loads 25 fF, and the leaf could not drive ten of them::

  clock slow: 11163 registers, latency mean 339.0, min 328.6, max 974.2, spread 645.6, macros +172.5 to +635.2
  clock pin slew, worst corner: 1404.9
  corner func slow: setup wns -379.1 tns -905898.0, hold wns -388.4 tns -51377.4
  hold share: 10029 buffers, 981.5 of 8869.3 um2 (11.07%) against 4.00%

The macros were clocked up to 635 ps late, so the paths out of the staging
buffer missed setup and every macro input missed hold.

Each macro clock pin now gets its own BUFx12f at the top logic row, under
the pin. The buffer is fed from the ungated tree net nearest to it whose
arrival lies 20 ps plus the buffer's delay ahead of the register mean. A
second pass measures the arrival at each pin and moves the feed to correct
it. With that, the macros are clocked early and the clock slew stays under
its limit::

  macro clock u_operand_queue.u_oq_ram0.u_macro/rclk: -16.5 ps against the register mean at slow
  corner func slow: setup wns 7.5 tns 0.0, hold wns 12.3 tns 0.0

.. table:: Before and after

   ================================ ==================== ====================
   figure                           nearest leaf         own buffer, fed early
   ================================ ==================== ====================
   macro clock against mean, SS     +172 to +635 ps      -59 to -24 ps
   worst clock pin slew             1,405 ps             64 ps
   setup WNS at SS                  -379.1 ps            +7.5 ps
   hold WNS at FF                   -376.5 ps            +5.9 ps
   hold buffers                     10,029 (11.1%)       9,607 (8.9%)
   ================================ ==================== ====================

Hold buffers stayed far over the budget. Run 011 finds their cause.
