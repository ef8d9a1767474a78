Slice floorplan
---------------

The slice is a rectangular hard macro. Its eight SRAM macros form one row
under the north edge, and the logic fills the rows below them. The floorplan
script finds the macros and the cell area by query, so the outline follows the
netlist. The sizes below follow the netlist of the RTL at TABLE_DEPTH = 32 and
MERGE_SLOTS = 8, and move with it.

.. table:: Outline

   ===================== ============= =============================================
   size                  value         derivation
   ===================== ============= =============================================
   macro                 8.36 x 28 um  fakeregfile_64x64
   macro pitch           14.364 um     core width / 8
   pin channel           6.004 um      macro pitch less the macro width
   core width            114.912 um    8 x (8.36 + 6), snapped to the 0.054 um site
   cell area             6,849.5 um2   netlist after the scan swap, taps excluded
   macro area            1,872.6 um2   8 x 8.36 x 28
   core height           143.370 um    (6,849.5 + 1,872.6) / 0.53 / 114.912,
                                       snapped up to the 0.27 um row
   core margin           1.08 um       4 rows, 20 sites
   die                   117.072 x     core plus the margin on each side
                         145.530 um
   ===================== ============= =============================================

Utilization counts cells and macros over the core, at 53% when the floorplan
is made. Rows under the macro row and its 2 um halo are removed, so the
logic rows start 30 um below the north edge of the core.

Macro row
~~~~~~~~~

The operand-queue macros (u_oq_ram0 to u_oq_ram3) take the west half of the
row and the staging-buffer macros (u_sb_ram0 to u_sb_ram3) the east half, in
index order from west to east. Every macro has its pins on one long edge on
M4, and each faces the middle of the slice: the operand-queue macros are
mirrored (MY), with their pins on the east edge, and the staging-buffer
macros are unmirrored (R0), with their pins on the west edge. The two halves
therefore meet at a 12 um gap in the middle, where the scheduler, ALU and
merge registers lie below.

A macro has 200 signal pins over 28 um. Leaving the pin edge on M4, they
turn south on M3 and M5 in the channel, which gives 166 M3 and 125 M5
tracks over 6 um, less the one or two supply straps that cross it. The 200
wires therefore use about 70% of the channel's vertical tracks, which is why
the channel is not narrower. The channels hold no rows, so no cell is placed
in them.

Pins
~~~~

.. table:: Pins by edge

   ====== ============================================ ====== ====== =======================
   edge   ports                                        pins   layer  span
   ====== ============================================ ====== ====== =======================
   west   req\_*, rsp\_*                               585    M4     below the macro row
   south  rd\_*, ret\_*, wr\_*                         629    M3     whole edge
   east   core_clk, rst_n, scan_en, test_mode,         14     M4     below the macro row
          scan_in, scan_out, slice_idle, err_event
   ====== ============================================ ====== ====== =======================

The south pins use M3 because the supply straps occupy M5.

Power grid
~~~~~~~~~~

.. table:: Slice grid

   ======= =========== ========== ========== =================================
   layer   direction   width (um) pitch (um) use
   ======= =========== ========== ========== =================================
   M1, M2  east        0.018      0.54       rails along the cell rows
   M5      north       0.120      5.4        straps, the slice's supply pins
   ======= =========== ========== ========== =================================

The straps cross the macro row and join each macro's M4 supply pins. The
top joins the straps from its M6 straps where these pass over the slice.
The slice's share of the static IR drop is 1.0% of the supply.

Scan
~~~~

Every flip-flop is swapped to the SDFH flop of the same drive and threshold
after the floorplan, with its scan enable on scan_en. After a first global
placement the flops are split by height into four bands of equal count, one
chain each, from south (chain 0) to north (chain 3). A chain runs through
its band in lanes about 6 um high, alternately west and east, in an even
number of lanes, so that both ends lie at the east edge where scan_in and
scan_out are. The SDFH flop has only an inverted output, so every stage of a
chain inverts. The macros are not on the chains.

.. table:: Chains

   ======= ========== ========================
   chain   flops      clock
   ======= ========== ========================
   0       2,786      core_clk, south band
   1       2,786      core_clk
   2       2,786      core_clk
   3       2,787      core_clk, north band
   ======= ========== ========================

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the slice's registers. The
outside share of each path covers the top's wiring, the register and logic at
the far end, and 60 ps of clock skew between the slice and the top (40 ps in
the top and 20 ps between the slice's view and its routed layout). Wires of
the top run over the slices with repeaters only in the channels. A BUFx4
driving a 130 um M6 hop, one slice pitch, takes about 55 ps at SS and the
wire about 15 ps, so the top's wiring is counted at 70 ps per hop.

.. table:: Outside share of a slice port path at SS

   ======================== ========================== ==========================
   item                     fabric side (ps)           memory side (ps)
   ======================== ========================== ==========================
   far end                  55 clock-to-output of the  410 controller budget at
                            hub section register       the top's pin
   top wiring               140 for 260 um (2 hops)    160 for 300 um, 20 for the
                                                       port buffer
   clock skew               60                         60
   derate (5%)              10                         10
   sum                      265                        660
   reserve                  205                        40
   budget                   470                        700
   ======================== ========================== ==========================

For slice outputs on the fabric side the far end is the hub's pop or merge
logic and its setup (about 100 ps), so the reserve there is about 160 ps.
The east-edge ports take the fabric figure, because rst_n comes from the
top's reset pipeline and slice_idle and err_event go to the hub. Every input
has a BUFx4_ASAP7_75t_L driver and every output a 5 fF load. Minimum delays
are 0.

.. table:: Slice port budgets (func, core_clk at 1,176 ps)

   ========================================= ============= ======================
   ports                                     outside (ps)  left in the slice (ps)
   ========================================= ============= ======================
   req\_*, rsp\_* (in and out)               470           671
   rd\_*, ret\_*, wr\_* (in and out)         700           441
   rst_n, scan_en, test_mode, scan_in,       470           671
   scan_out, slice_idle, err_event
   every port in shift mode (10 ns)          3,000         6,965
   ========================================= ============= ======================

Hold buffers
~~~~~~~~~~~~

Hold buffers in the slice must stay under 4% of its cell area at the first
stepping, as in the top, which leaves four points of the second stepping's
8%. One BUFx2 (0.073 um2) at each of the 1,136 macro inputs comes to 83 um2,
1.1% of the placed cell area of 7,555 um2, and the rest is left for the scan
paths and the memory inputs. This is why the macro clock pins hang on the
leaves of the register tree, slightly early, instead of on a macro tree of
their own.
