Integration notes
=================

hibbing-amo is delivered as one hardened block, hibbing_amo, which holds
eight placed copies of the hardened slice amo_slice. The chip places one
hibbing_amo for each HBM3E stack. Its fabric ports face the accelerator's
fabric on the west edge, its eight memory ports face the stack's memory
controller on the south edge in queue order, and its register port faces the
register network on the north edge of the west leg. Two steppings are
delivered: the first (base) and the second (eco), whose hold and transition
ECO changes no port, pin, outline or clock tree.

Neither stepping is signed off at the top level. The open items stand in the
README's status table and in the pending list of the sign-off configuration.

Views
-----

``make handoff`` builds every level of both steppings from a clean checkout
and writes one folder for each stepping and level under ``build/handoff/``
(``base/amo_slice``, ``base/hibbing_amo``, ``eco/amo_slice`` and
``eco/hibbing_amo``). The top's views place hibbing_amo as a block. The
slice's views describe its eight instances and are needed only for flat
timing or for a check of the top's contents.

.. table:: Files of one folder (NAME is amo_slice or hibbing_amo)

   ========================= ==============================================================
   file                      contents
   ========================= ==============================================================
   NAME.gds                  final layout, the slices and cells merged in
   NAME.lef                  abstract: outline, pins, supply pins and obstructions
   NAME_slow.lib             timing model at SS (0.63 V, 100 C)
   NAME_typical.lib          timing model at TT (0.7 V, 25 C)
   NAME_fast.lib             timing model at FF (0.77 V, 0 C)
   NAME.v                    final netlist, without fill and tap cells
   NAME_slow.spef, ...       parasitics of the final layout, one file a corner
   NAME_func.sdc             functional mode constraints of the stepping
   NAME_shift.sdc            scan shift mode constraints of the stepping
   check_views.txt           result of the view check below
   ========================= ==============================================================

Each Liberty file is written in a session that loads only its own corner,
from the stepping's functional SDC without its set_driving_cell line, so
that no corner takes another's clock-to-output and the port's driver is not
counted into every arc. The top's models are timed with the slices' models of
the same stepping and corner. The kit has one set of extraction rules, so the
three SPEF files of a folder, each extracted in a session of its own, are
identical, as sign-off's are.

The SDC files set port delays against the mean clock arrival at the
registers, through the procedure ``at_mean_arrival`` of the sign-off
installation (``/opt/signoff/sdc.tcl``), which the SDC sources. An
integration flow without it must set the same delays on ``core_clk`` or
``reg_clk`` and add the block's mean register latency, which at SS in the
first stepping is 543 ps for core_clk and 123 ps for reg_clk (run 133).

View check
~~~~~~~~~~

``scripts/check_views.py`` compares every folder with the final DEF of its
layout and fails on any difference in:

* the pin names and directions of LEF, Liberty (all corners), netlist and SPEF;
* the LEF pin shapes and layers against the DEF pins, and the LEF size
  against the die;
* the LEF obstructions and the GDS shapes against the die outline, so that
  the notch of the L stays empty;
* the GDS top cell and extent.

Given the timing folder of a sign-off run (``--signoff-timing``), it also
compares the setup slack that the slow Liberty model implies at every
output port, and at every input port whose path is the worst at some
register, with the slack that sign-off reports there
(``make check-views-timing``).

The first stepping's slow model of the top agrees with sign-off within 12 ps
at the fabric outputs, but implies up to 100 ps more setup slack at the
memory outputs and up to 103 ps more at the register port's outputs
(run 133). Its clock-to-output arcs carry no on-chip variation derate, and
the worst ports lie on the bus repeater chains whose transitions sign-off
still fails. Until those close, the chip's timing of these ports should
derate the block's clock-to-output arcs by at least 10%, or be checked flat
with the netlists and SPEF of both levels.

Placement and outline
---------------------

The block is placed unrotated and unmirrored (R0), because the pin edges
face fixed neighbours. The die is an L of 505.872 x 542.160 um whose
north-east notch, from (354.240, 326.160) to the die's corner, is left for
the stack's sideband and thermal controller.

The LEF gives the bounding box as its size, and its obstructions cover the
L only. The kit's technology LEF defines no OVERLAP layer, so the outline
itself is not in the LEF. The placer must be told that the notch is free,
for example by a placement blockage that the neighbour block may overlap.
The GDS draws the die-area marker (layer 235/0) as the bounding box. No other
shape of the GDS lies in the notch.

.. table:: Pins of hibbing_amo

   ====== ================================================ ========== ========================================
   edge   ports                                            layers     place
   ====== ================================================ ========== ========================================
   west   fab0\_                                           M4, M6     beside slice row r0
   west   fab1\_                                           M4, M6     beside slice row r1
   west   core_clk, core_rst_n                             M6         in the channel between rows r0 and r1
   south  mem0\_ to mem7\_                                 M5, M7     below each port's slice column, mem0\_
                                                                      at the west end
   north  scan_en, test_mode, scan_in[8] to scan_in[16],   M5         above the hub
          scan_out[8]
   north  csr\_, reg_clk, reg_rst_n                        M5         110 um to 213 um from the west edge
   north  scan_in[k], scan_out[k] and scan_out[9 + k]      M5         above the east side of column c0
          for k from 0 to 2
   north  scan_in[k], scan_out[k] and scan_out[9 + k]      M5         at the corner of the notch
          for k from 3 to 7
   ====== ================================================ ========== ========================================

Pins stand on the layers' tracks, at least two tracks apart on their own
layer. The exact positions are those of the LEF.

Supply
------

The block has one supply, VDD at 0.7 V nominal, and its ground, VSS. Both
are pins on the M9 straps of the top's grid, which run north over the whole
L in pairs of a VDD and a VSS strap, each 1.6 um wide, one pair every
10.8 um. The grid reaches the cell rows through M8, M7, M6 and M5 straps,
and the slices through their own M5 straps. The chip's grid must connect to
the M9 straps from above.

The top's static IR drop is taken with each net fed over the whole length
of its M9 pins, because the sign-off configuration names no feed points and
the analysis then feeds a net at the block pins on their highest layer. The
drop that the chip's own bumps and M9 mesh add comes on top of the figures
below. Each slice counts with the power of its own run, drawn from the
middle of each of its M5 supply pins, and each SRAM macro with 1.5 mW. The
specification shares the drop as 1.0% of the supply inside a slice and 2.0%
in the top.

.. table:: Static IR drop at TT

   ====================== =============== ========= ======================================
   level                  limit           result    run
   ====================== =============== ========= ======================================
   amo_slice              1.0%            0.78%     run 166
   hibbing_amo, VDD       2.0%            1.67%     run 165, at u_slice6 (416.0, 251.4)
   hibbing_amo, VSS       2.0%            **2.27%** run 165, in the hub at (3.6, 234.1)
   ====================== =============== ========= ======================================

VSS misses its limit by 1.9 mV. The worst VSS point lies under a clock leaf
buffer of the hub 3.6 um from the west edge, near the core_clk port, and
was not analysed further. The drop
along the M9 mesh between the chip's bumps is in neither figure and must be
added by chip integration (see the feed assumption above).

Clocks and resets
-----------------

.. table:: Clocks

   ========= ========== ========= =============================================
   clock     functional shift     source
   ========= ========== ========= =============================================
   core_clk  850 MHz    100 MHz   the stack's controller clock, west edge
   reg_clk   200 MHz    100 MHz   the register network's clock, asynchronous
                                  to core_clk, north edge
   ========= ========== ========= =============================================

Functional operation is specified at core_clk 850 MHz and reg_clk 200 MHz,
asynchronous at any phase. Other frequencies are for shift mode.

The Liberty models carry the insertion delay of each clock tree in their
clock arcs, so the chip's tree can balance core_clk at the block's pin
against the registers that face the block's ports.

Both resets are asynchronous active-low inputs. Each enters a two-stage
synchronizer, and the core reset reaches the slices through two more stages,
so the hub's registers take the core reset at the third rising edge of
core_clk after core_rst_n falls and the slices' at the fifth.

.. table:: Resets

   ============ ==================== =========================================
   reset        minimum low time     clocks that must run during it
   ============ ==================== =========================================
   core_rst_n   16 core_clk cycles   core_clk and reg_clk
   reg_rst_n    8 reg_clk cycles     reg_clk and core_clk
   ============ ==================== =========================================

The memory controller's pseudo-channel queues must reset with core_rst_n, so
that no read return or credit for a request sent before a core reset arrives
after it. What each reset does at the ports is given in the Interface
document's section on resets.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers.
Each input is driven by a BUFx4_ASAP7_75t_L and each output loads 5 fF.
Minimum delays outside the block are 0 in every mode.

.. table:: Delays outside the block, functional mode

   ============================================ ========= ============ =============
   ports                                        clock     input (ps)   output (ps)
   ============================================ ========= ============ =============
   fab0\_, fab1\_                               core_clk  530          530
   mem0\_ to mem7\_                             core_clk  410          410
   csr\_                                        reg_clk   2,500        2,500
   scan_in and scan_out except bit 8,           core_clk  353          353
   scan_en, test_mode
   scan_in[8], scan_out[8]                      reg_clk   1,500        1,500
   ============================================ ========= ============ =============

The resets are bounded only by a maximum delay of 1,176 ps to their
synchronizers, with no hold check. In shift mode both clocks run at 10 ns, and every port has 3,000 ps outside
on its clock. The functional mode holds scan_en and test_mode at 0, and the
shift mode holds both at 1. The second stepping's SDC differs from the first
only in its hold uncertainty (10 ps for 5 ps) and its signal transition limit
(80 ps for 120 ps).

Test
----

The block has 17 scan chains with one scan_in and one scan_out pin each.

.. include:: scan_chains.rst

No chain mixes the clocks.

Every scan flop has only an inverted output, so every stage of a chain
inverts, and a chain of odd length delivers its pattern inverted at
scan_out. The lengths follow the layout and are written by
scripts/chain_table.py (make chain-table). The chains exist only in the
netlist after layout. In the RTL every scan_out is tied low and scan_in is
unread, so a scan simulation must use the final netlists.

In shift mode scan_en and test_mode are held at 1 and both clocks run at
100 MHz. The tester must hold both resets released while shifting,
because test_mode only bypasses the reset synchronizers.

Registers
---------

The register map (ID, INTERLEAVE, SLICE_EN, CONTROL, STATUS and ERROR, from
0x00 to 0x14) and the access protocol of the csr\_ port are given in the
Interface document's sections on the register port and on registers.

Memory controller
-----------------

The controller side of each memory port must behave as the Interface
document's section on the memory port states. These points are part of the
interface and are not checked inside the block:

* a read returns the data that holds after every write sent earlier to the
  same pseudo-channel queue;
* each queue holds RD_CREDITS = 8 reads and WR_CREDITS = 8 writes of one
  slice, and returns a credit by a one-cycle pulse when a request leaves it;
* the controller's address map and the INTERLEAVE register change together,
  and only through an update of the register block, which drains the block
  first.

Estimates
---------

The SRAM macro of the slices, fakeregfile_64x64, has a timing model at the
typical corner only. It is used at every corner with a derate of 10% each
way. The following therefore rest on that model and are estimates:

* the slow and fast slice models' arcs that start or end at a macro pin,
  which include every path through the operand queue and the staging buffer,
  and the top's models through them;
* the macros' power, and with it the power of each slice and of the top;
* the static IR drop figures above.

The top's own SDC derates the slices' arcs by 10% each way for the same
reason, and an integration flow should do the same with the slice models.

Second stepping
---------------

The ECO is a script on each routed first-stepping database, with the clock
trees, macros, pins, scan chains and outlines frozen. It adds and resizes
cells only; legalization may move a base cell beside them, within the
specification's 3% of cells moved, and the sign-off's frozen check lists
those cells by name. At the top every cell on a clock net is fixed in place
for the whole ECO, no clock net is rewired, and the frozen check's except
list names no such cell, so that check judges the whole clock tree. One
slice ECO serves all eight instances. At the top the ECO reads OpenRCX
parasitics, sizes the bus chain repeaters, which its transition repair
leaves alone, ends each round with a setup repair, puts a repeater at each
corner of a crossing that the router took round a channel, gives
double-width M6 and M7 to crossings that sizing cannot mend, splits the
slowest crossings that remain with a repeater beside the slice, and ends
with a setup repair on the router's own extraction. The top's base has
been through the same script at the first stepping's limits.

.. table:: Cells changed by the ECO

   ============ ============ ============== ================== ===========
   level        cells added  cells resized  base cells moved   run
   ============ ============ ============== ================== ===========
   amo_slice    1,078        342            11 (0.03%)         158
   hibbing_amo  382          1,615          1,244 of 97,928    165
                                            (1.27%)
   ============ ============ ============== ================== ===========

.. table:: Second stepping at sign-off (10 ps hold uncertainty, 80 ps transition)

   ====================================== ============== ==============
   figure                                 amo_slice      hibbing_amo
   ====================================== ============== ==============
   setup WNS at SS                        +51.0 ps       +19.7 ps
   hold WNS at FF                         +4.6 ps        +9.8 ps
   pins over 80 ps transition at SS       0              3,416
   worst transition at SS                                177 ps
   hold buffers, share of cell area       3.00%          3.28%
   skew across the hierarchy at SS                       88.3 ps
   run                                    158            165
   ====================================== ============== ==============

The hold buffers and the skew come from the project's scripts on the final
databases; the other figures are the sign-off's, from its electrical and slack
checks alone (the second stepping's whole sign-off has not been run on run
165). The top's pins
over 80 ps are nearly all bus repeater inputs and slice pins after a
crossing of a slice, which the floorplan limits; the chip's timing of these
nets should take the second stepping's transitions from the block's SPEF,
not from the limit.
