Run 159: the top without fences for the slices' last reset stages
=================================================================

Run 157's skew of 120.2 ps came from the eight last slice reset stages,
which the flow fenced beside each slice's rst_n pin. The tree builder gave
each fence a branch of its own and balanced it with about 13 single-fanout
BUFx4, so these registers were clocked at up to 591.5 ps while the hub's
others ended at 538 ps. The fences were taken out (commit `786e99c`), and the
top was placed, clocked and routed again at four threads from run 157's
netlist and floorplan, on the same slice (run 156).

.. table:: Top figures, run 157 and this run

   =================================== ============== ==============
   figure                              run 157        run 159
   =================================== ============== ==============
   top registers' clock arrival, SS    497.9-591.5 ps 471.6-531.2 ps
   skew across the hierarchy at SS     120.2 ps       83.7 ps
   setup at SS, flow's final report    -24.7 ps       +31.4 ps
   hold at FF, flow's final report     +8.4 ps        +8.7 ps
   global-route overflow               478 tracks     402 tracks
   router violations                   0              0
   hold buffers, share of cell area    3.74%          3.70%
   cells of the top's layout           120,216        118,888
   flat timing, setup at SS            -5.0 ps        +33.8 ps
   flat timing, hold at FF             +7.3 ps        +7.3 ps
   =================================== ============== ==============

The reset stages now stand where the placer puts them, and the slices'
rst_n paths meet timing in the flow and in flat timing. The floorplan check
passes (0 misses, 19,484 chained flops), and the scan shift simulation
passes through all 17 chains (102,228 flops). Flat timing
(``make flat-timing-top``)::

  flat func slow: setup wns 33.8 tns 0.0, hold wns 13.9 tns 0.0
  flat func fast: setup wns 298.7 tns 0.0, hold wns 7.3 tns 0.0
  flat timing: PASS, mode func
  flat shift slow: setup wns 191.1 tns 0.0, hold wns 13.9 tns 0.0
  flat timing: PASS, mode shift

The build ran in a worktree of its own on a copy of run 157's synthesis and
slice, from the placement stage on; its files equal commit `786e99c`'s but
for a comment.

The routed top (``doc/images/hibbing_amo_routed_run159.png``):

.. image:: ../doc/images/hibbing_amo_routed_run159.png
