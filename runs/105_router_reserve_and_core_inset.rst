Run 105: router reserve on M6 and M7, core inset
================================================

Run 104's first global route overflowed on 353,986 tracks, most of them on
M6 and M7 and in the column channels, where the memory buses went once the
quarter of M7 kept in reserve over the slices was full. No cell pin reaches
M6 or M7 at the top, so the reserve on those two layers was cut to 5%.
Keeping the quarter outside the slices and 5% only over them did worse,
because the hub and the channels also carry these layers.

.. table:: Overflow of the first global route (tracks)

   ================================ ===================== =========
   placement and reserve            M6 and M7 overflow    total
   ================================ ===================== =========
   run 104, 25% everywhere          190,150               353,986
   run 104, 5% over the slices only 122,598               275,512
   run 104, 5% on M6 and M7         48,486                177,976
   run 105, 5% on M6 and M7         59,755                258,423
   ================================ ===================== =========

The layout also had supply rails and M9 straps reaching half a width past
the die edge, since the core filled the die. The core now stands one row
(0.27 um) inside the die.

Run 105 also took newer RTL with 9,836 flops, and its placement came out
worse for the north row's memory outputs::

  mem0_wr_data[245] (output)            731.00  862.44 -131.44 (VIOLATED)

The same inputs with the stock reserve gave -181.3 ps, so the reserve did not
cause the loss. Repair reported the target out of reach after its first
steps, and about 350 ps of every failing path is the hand-made slice view's
clock-to-output with ideal clocks. Once the top's tree is built the port
budgets count from the mean arrival at the top's registers, which the tree
balances against the slice's own insertion delay, so these paths are
expected to gain most of that delay back. That was not checked here.

.. table:: Placed timing at SS, ideal clocks

   ===================== ========== ==========
   figure                run 104    run 105
   ===================== ========== ==========
   WNS (ps)              -55.3      -131.4
   TNS (ps)              -3654.9    -17359.8
   worst hold (ps)       7.1        8.8
   cells                 106,045    115,128
   cell area (um2)       12,709     13,889
   hold buffer area      0.40%      0.33%
   SLVT cells            16.6%      14.2%
   ===================== ========== ==========

The floorplan check passes on run 105. The early sign-off run fails only the
slices' derate, as in run 104.
