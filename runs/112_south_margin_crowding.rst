Run 112: port buffers crowded out of the south margin under column c0
=====================================================================

A first cut of the RTL with the row merge stage was taken through the clock
tree while its last changes were still under way. Setup at SS fell to
-265 ps, on the memory inputs of the north row::

  u_slice2/ret_data[25] (amo_slice)    1466.62 1731.63 -265.02 (VIOLATED)
  u_slice5/ret_data[167] (amo_slice)   1450.20 1619.23 -169.03 (VIOLATED)
  mem2_wr_data[109] (output)           1273.90 1424.57 -150.67 (VIOLATED)

The path from mem2_ret_data[25], whose pin lies under column c0, runs
through 18 buffers. Its input buffer and the repeaters after it stand
along the south edge as far as x = 374 um, go north in the east margin and
come back west in the channel between rows r1 and r2 to slice 2 at
x = 137 um, about 900 um of wire for a slice 300 um north of its pin::

  rebuffer118287 (153.5, 0.8)
  input1385      (374.1, 4.9)
  load_slew95886 (426.9, 161.7)
  load_slew98766 (299.8, 290.2)
  load_slew101520 (137.2, 299.7)

Column c0 brings three memory buses, 1,887 ports, into the 10.8 um margin
below it, each with its port buffer. The cells in the margin under c0 took
686 um2 in 6,543 cells, about half the free area of its rows, and 3,156
more spilled into the margin under the hub. Legalization then put the
buffers that found no room wherever the rows had some, and the later
repairs followed them.

With the RTL of run 113 the same path met within 40 ps (its worst memory
input is u_slice5/ret_data[52] at -53 ps), so the detour depends on the
placement of the margin's cells rather than on the RTL. Two trials on
wider layouts were stopped:

.. table:: Trials at global route (scratch, not in the flow)

   =============================================== ================= ===========================
   trial                                           overflow (tracks) result
   =============================================== ================= ===========================
   run 110 netlist, 10.8 um south margin           419,024           run 111
   run 110 netlist, 21.6 um south margin           383,288           -20.4 ps at SS after the tree
   run 113 netlist, 21.6 um south margin           about 2,000,000   stopped after 13 rounds;
                                                                     -742 ps at SS after the tree
   run 113 netlist, 70 um hub, 21.6 um margin      not routed        stopped in legalization
                                                                     (DPL-0036)
   =============================================== ================= ===========================

The wider margin took 8% off the overflow of the old netlist and did not
help the new one, whose cause was not found in the time available. The
wider hub moves the notch west, so that the reset stage fence beside
slice 5 falls into the notch and cannot be legalized. Neither change went
into the flow, which keeps the margin of the plan. The hold-buffer share of
run 112 after the tree was 4.25%, above the top's 4% budget, and fell to
3.89% in run 113.
