Run 104: the slice's own outline and pin order
==============================================

Runs 100 to 103 used a slice view made from the port list, 117.072 x 112.86
um with evenly spread pins. This run takes an abstract of the slice's own
placed layout instead, 117.072 x 144.72 um, with its fabric and east pins
below the macro band and its memory pins on M3. The Liberty view is still
the hand-made one (330 ps clock-to-output, -120 ps setup), so slack is an
estimate. The floorplan script gave a die of 435.024 x 529.2 um: the notch
rule makes every micron of slice height cost 3.3 um of die height.

After setup repair the north row's memory outputs failed by up to 124 ps,
and the repair log said that it had stopped for area::

  Room was not short (48431 um^2 free, 359.4 % of the cells): further steps
  gained less than they cost

The top's cells fill about a fifth of its free area, so repair may spend more
area per picosecond here than in a slice. Setup repair after placement now
runs with a higher price on the period (a hook among the tool files). The
north row's memory outputs still fail by up to 55 ps: they leave the slice
330 ps after the clock and have about 320 um to the south edge::

  mem0_wr_data[76] (output)             731.00  786.34  -55.34 (VIOLATED)

.. table:: Placed timing at SS, ideal clocks

   ===================== =========== ========== ==========
   figure                run 102     run 104,   run 104
                                     stock      higher
                                     repair     price
   ===================== =========== ========== ==========
   slice outline (um)    117 x 113   117 x 145  117 x 145
   WNS (ps)              0.0         -123.9     -55.3
   TNS (ps)              0.0         -3797.9    -3654.9
   worst hold (ps)       8.3                    7.1
   cells                 99,761                 106,045
   cell area (um2)       12,591                 12,709
   hold buffer area      0.31%                  0.40%
   SLVT cells            9.1%                   16.6%
   ===================== =========== ========== ==========

The WNS is within 5% of the period (59 ps). The floorplan check passes on
this layout, and the early sign-off run passes every item but the derate of
the slices, which it reads as views with a typical corner only; the slice's
own timing views are still to come. FF and the shift mode were not timed
here.
