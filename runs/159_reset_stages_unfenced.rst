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

Sign-off
--------

``signoff run signoff/hibbing_amo.toml --only slack,electrical,crossings,ir
-j 4 --out build/so_t159``, with setup and hold read from its timing
tables at SS and FF::

  PASS  crossings    5 of 5 items passed, 369 s
  OPEN  electrical   7 of 13 items passed, 3050 s
          fail slew/func/SS: 436 pins over; worst csr_rdata[25] 0.2183 ns (at most 0.12), csr_rdata[27] 0.2166 ns (at most 0.12)
  FAIL  slack        36 of 37 items passed, 3052 s
          fail pending/setup/func/SS: nothing fails under the pending row hibbing_amo:slack:setup/func/SS: remove the row

Every timing item passes: setup +30.5 ps at SS (fab0_req_addr[12] into the
ingress), hold +8.2 ps at FF. The only failure is the pending row that run
157's setup miss had needed, which was then removed. The slew items stay
listed: 436 pins over 120 ps at SS against 519 in run 157, the worst now at
the register port outputs on the north edge. A second run, ``--only lvs,drc,routing,placement,grid,macros,power -j 4
--out build/so_t159_layout``, passed placement (4 of 4), grid (7 of 7) and
macros (7 of 7). Its other checks could not run, and so failed, for reasons
of this run's setup, not of the layout::

  routing  error: openroad exited with -9 (killed while memory was short, with two sign-off runs and an ECO side by side)
  power    error: macro.report: there is no file build/signoff/amo_slice/report.json
  drc      error: files.gds: there is no file .../base/6_final.gds
  lvs      error: files.gds: there is no file .../base/6_final.gds

The ir item of the first run failed the same way as power: the top's
configuration reads the slice's sign-off report from the default output
folder, and run 156 had written it elsewhere. The slice's report was then
put in that folder, the top's GDS was written (``make gds-top``), and ir and
lvs were started again, each in a run of its own. LVS passes (1,174 s)::

  PASS  lvs          7 of 7 items passed, 1174 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

The ir run had not ended at commit time, and DRC, the routing audit and
power were not run again on this layout.

The top's views, written from this layout, differ from sign-off by -53.6 to
+31.7 ps at the outputs with the derates (-17.8 to +170.6 ps without) and by
up to +52.3 ps at the inputs, so they stay open.

The second stepping's ECO on this base (``make eco-top``) misses setup by
839.3 ps in the flow's extraction, on csr_rdata[25], with 3.79% hold buffers
and 1.37% of cells moved; see run 158. It was not signed off.

The build ran in a worktree of its own on a copy of run 157's synthesis and
slice, from the placement stage on; its files equal commit `786e99c`'s but
for a comment.

The routed top (``doc/images/hibbing_amo_routed_run159.png``):

.. image:: ../doc/images/hibbing_amo_routed_run159.png
