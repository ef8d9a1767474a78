Run 101: scan and memory pins placed by column
==============================================

With the pins on their own edges, setup repair after placement left two
groups of failing ports::

  scan_out[7] (output)                  788.00  975.17 -187.17 (VIOLATED)
  scan_out[6] (output)                  788.00  970.13 -182.13 (VIOLATED)
  mem0_wr_data[92] (output)             731.00  848.31 -117.31 (VIOLATED)

scan_out[k] leaves slice k's east edge and has only the 30% port budget,
788 ps after the slice's clock-to-output. All scan pins stood above the hub,
so slice 7's chain crossed the whole die, about 750 um. The scan_out pins now
sit on the north edge above the east side of their slice's column, which
halves the longest of these wires.

The memory ports were spread evenly over the south edge, so mem0 (slice 0,
north row of c0) landed under the hub, 50 um west of its column, and its bus
turned west in the channels. Each column's ports now share the stretch of
the edge below that column. The slices of a column were renumbered so that
the north slice takes the west span, the south slice the middle and the
middle slice the east span, and no two buses of a column cross. Run 102 is
the result, from make place-top.

.. table:: Before and after, after setup repair at placement

   ======================= ========== ==========
   figure                  run 101    run 102
   ======================= ========== ==========
   WNS (ps)                -187.2     0.0
   TNS (ps)                -3444.5    0.0
   worst hold (ps)                    8.3
   cells                              99,761
   cell area (um2)                    12,591
   hold buffer area                   0.31%
   SLVT cells                         9.1%
   ======================= ========== ==========

Slack was taken with ideal clocks and placement parasitics at SS, against a
placeholder slice view (330 ps clock-to-output, -120 ps setup), so it is an
estimate. FF was not timed, and the early sign-off run judged the SDC only.
