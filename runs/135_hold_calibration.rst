Run 135: hold repair against the global-route estimate
======================================================

Hold buffers took 5.50% of the routed top's cell area against the
specification's 4% budget (runs 128 and 129). The tree stage's hold repair
put in 5,870 of them and global routing's repair 3,989 more. Run 130 had
found the global-route estimate to put the clock about 50 ps later than
extraction, and this run first measured the estimate against extraction of
the same database, then changed the hold repair. The flow of commit 61718ec
was built again with three threads (`make THREADS=3 gds-slice views-slice`,
`make THREADS=3 final-top`) and gave the figures of run 128 exactly.

Estimate against extraction
---------------------------

`make rc-top` times the final database twice at SS and FF, once with the
global-route estimate and once with its extracted parasitics, and compares
the clock arrival at every register, tree buffer and slice clock pin and the
slack at every endpoint. On the database of commit 61718ec, estimate minus
extraction:

.. table:: Global-route estimate minus extraction, commit 61718ec

   ================================ ========================= ========================
   pins                             FF (ps)                   SS (ps)
   ================================ ========================= ========================
   clock at 15,084 registers        +53.4 (44.9 to 70.7)      +69.6 (56.8 to 86.2)
   clock at the 8 slice pins        +50.5                     +60.1
   hold at register D pins          +0.2, sd 9.0              -0.5, sd 10.4
   hold at 15,210 scan SI pins      -0.2, sd 2.4              -0.4, sd 2.9
   hold at 4,728 slice pins         +5.8, sd 16.6             +15.9, sd 21.4
   hold, 858 ends under 15 ps       +1.4, sd 2.5, worst +10.3
   setup at register D pins         -10.1                     -10.3
   setup at slice pins              -17.4                     -27.4
   ================================ ========================= ========================

`make THREADS=2 rc-top` on the database of commit b47b944 gave the same
picture: the clock at the registers +53.1 ps at FF and +68.8 at SS, hold at
scan SI pins -0.2 ps (sd 2.5) at FF. It took 24 minutes.

The late clock comes from the tree's nets. Over its 649 nets the estimate has
18% more capacitance and resistance than extraction. Global routing lays the
trunks on M4 and M5, where detailed routing takes them to M6 and M7 under the
tree's non-default rule: `clknet_1_0_0_core_clk` is 109 um of M4 in the
guides and 107 um of M6 routed, 27.7 fF estimated against 16.5 fF
extracted. A fit of extracted capacitance and resistance to routed length
per layer (`scripts/rc_fit.py`) gives the tree's nets 0.11 to 0.16 fF/um on
M3 to M7 against 0.15 to 0.20 for signal nets, and the signal nets 30 ohm/um
on M2 against the platform's 46.

The 53 ps is common to launch and capture, so the hold slacks agree on
average. The estimate's spread comes from the skew between branches. At the
ends that repair acts on it is small, and it is slightly optimistic rather
than pessimistic. The estimate therefore does not explain the extra buffers.

In place of the platform's, the fitted layer values brought the clock offset from
+53 to +40 ps at FF and +70 to +56 at SS on the same database, the spread at
register D pins from 9.0 to 7.3 ps and the setup bias from -10.1 to -4.5 ps,
but they did not change the hold error at the ends under 15 ps (+1.4, sd
2.6). No layer value moves the tree alone, because set_layer_rc also prices
the signal nets on M4 to M7.

Cause
-----

In the database of commit 61718ec, 3,883 of the 5,230 padded endpoints have
20 to 40 ps of extracted hold slack at FF, where the margin asks for 5, and
only 81 have less than 15. Both
estimates agree with extraction there (placement -0.6 ps, sd 1.8; global
route -2.8 ps, sd 5.9). The repair itself pads too far. Before global
routing's hold repair, its worst hold at FF was -2.3 ps with 148 endpoints
under the 5 ps margin, yet the repair added 3,768 buffers when run alone on
that database. With a margin of zero or more it also pads endpoints that
already meet hold. The smallest buffer allowed, BUFx2, adds about 13 ps at
FF, so each padded end overshoots as well.

Each trial below strips one stage's hold buffers from the database of commit
61718ec and runs that stage's hold repair alone.

.. table:: Hold repair trials on one database

   ============ =========== ========== ========== ============= ============
   stage        cells       margin     added      hold cells    hold at FF
                                       (buffers)  in all (um2)  (ps, est.)
   ============ =========== ========== ========== ============= ============
   tree         BUF         5          5,820      456.4         +6.6
   tree         BUF         0          5,650      451.4         +4.2
   tree         BUF and HB  5          3,557      257.7         +6.6
   tree         BUF and HB  0          3,629      258.5         +6.6
   tree         BUF and HB  -0.5       3,461      247.1         +6.0
   global route BUF         5          3,768      782.5         +7.1
   global route BUF and HB  5          3,194      649.6         +7.1
   global route BUF and HB  0          3,210      650.7         +7.1
   global route BUF         -0.1       1,063      563.8         +6.6
   global route BUF and HB  -0.1       824        525.0         +6.6
   ============ =========== ========== ========== ============= ============

Freed for the whole tree stage, the HB cells were taken by slew and setup
repair too (1,977 of them in one trial), so they stay barred outside hold
repair.

Fix
---

- The tree stage repairs setup first, then frees the HB delay cells
  (HB1xp67 to HB4xp67, LVT and RVT) for hold repair alone and bars them again.
  Its margin stays at 5 ps.
- Global routing's hold repair aims at -0.1 ps, so that it pads only the
  endpoints that miss. Its cells stay BUFx2 and BUFx4, because the flow's
  global-route step runs slew, setup and hold repair under one dont-use
  list.
- `rc.tcl` keeps the platform's layer values. The final shares list the hold
  buffers by class (`scripts/hold_classes.py`).

A first full trial also took the fitted layer values. They change the
placement estimate too, so the placement and tree came out different: the
ingress head registers were clocked 89 ps under the mean, and setup missed by
8.2 ps at SS after routing (hold buffers 3.06%, hold +5.5 ps at FF). On that
database the fitted values had the clock 51 ps late at FF against 64 ps with
the platform's, and hold at the ends under 15 ps equal (+0.3, sd 2.6 against
2.8). The trial was not adopted.

Result
------

The fix is commit b47b944. Lines of its `make THREADS=3 final-top`::

  corner func slow: setup wns 11.4 tns 0.0, hold wns 17.2 tns 0.0
  corner func fast: setup wns 279.2 tns 0.0, hold wns 5.0 tns 0.0
  corner shift slow: setup wns 183.3 tns 0.0, hold wns 17.2 tns 0.0
  corner shift fast: setup wns 679.5 tns 0.0, hold wns 5.0 tns 0.0
  skew slow: 69.1 ps; top registers 497.6 to 545.5, slice pins 277.0 to 305.2
  hold share: 4852 buffers, 356.3 of 13811.4 um2 (2.58%) against 4.00%

Sign-off's own extraction and timing (`signoff run signoff/hibbing_amo.toml
--only parasitics,slack -j 3 --out build/so_slack`) misses setup at SS on two
memory return inputs into slice 5, so timing is not met on this database::

  PASS  parasitics   3 of 3 items passed, 4339 s
  FAIL  slack        35 of 36 items passed, 4341 s
          fail setup/func/SS: -0.008806 ns (at least 0), mem5_ret_data[24] to u_slice5/ret_data[24]; 2 of 35182 endpoints miss, by 0.01491 ns in all
  figures: period_ns=1.176 setup_slack_ns=-0.008806 hold_slack_ns=0.004681

The path runs from the port through six slew buffers that global routing's
repair put in, then the fixed repeater chain, and the last repeater drives
42 fF to the slice pin. The flow's own extraction gives the same database
+11.4 ps, where for commit ffe7c13 the two differed by 2.2 ps (runs 128 and
129).

.. table:: Before and after

   ============================== ===================== =====================
   figure                         commit 61718ec        commit b47b944
                                  (run 128)
   ============================== ===================== =====================
   hold buffers after the tree    5,870, 3.36%          3,584, 1.94%
   hold buffers, final            9,859, 785.6 um2,     4,852, 356.3 um2,
                                  5.50%                 2.58%
   fabric input class             1,647, 131.0 um2      1,091, 90.4 um2
   scan class                     4,937, 385.0 um2      2,757, 180.8 um2
   other class                    3,270, 269.2 um2      1,001, 84.9 um2
   setup at SS, global route      -26.7 ps              -52.3 ps
   setup at SS, extracted         +23.6 ps              +11.4 ps
   setup at SS, sign-off          +21.4 ps (run 129)    -8.8 ps
   hold at FF, extracted          +7.9 ps               +5.0 ps
   hold at FF, sign-off           +7.6 ps (run 129)     +4.7 ps
   skew across the hierarchy, SS  69.0 ps               69.1 ps
   cells without the slices       103,077               98,009
   detailed routing violations    0                     0
   ============================== ===================== =====================

No hold buffer sits on a memory input or a slice input pin in either
database. The memory buses reach the slices over fixed repeater chains, and
the slice pins have hold to spare.

Unchecked
---------

The hold budget is met, but timing is not, so the change is not yet fit to
merge as it stands. Global routing's setup at SS fell from -26.7 to -52.3 ps
on the memory return buses into slices 0 and 2, the flow's extracted setup
slack from +23.6 to +11.4 ps, and sign-off's to -8.8 ps. The change touches
no cell on these paths, so the loss comes from how global routing's slew and
setup repair ran from the new tree-stage netlist. This was not traced, and
neither was the 20 ps between the two extractions on the failing path. The estimate is pessimistic
at the slice pins against extraction (17 to 45 ps on average over both
databases and corners), which sets how far the stage's setup repair
reaches. Of sign-off, only the items parasitics and slack were run on this
database. Transitions, drop, power and the whole sign-off were not, so
the transition and drop rows of the open list stand as run 129 left them.
The placement estimate agreed with extraction to a spread of 1.2 ps at the ends
under 15 ps, but the clock offset of the global-route estimate remains.
