Specification
=============

hibbing-amo is the atomic-operation unit of an HBM3E memory controller. It
is built in ASAP7 at 850 MHz as one L-shaped top level, hibbing_amo, that
places eight copies of one hardened slice, amo_slice. The ports, registers
and ordering rules that a user sees are given in the Interface document. This
page gives the structure behind them, the pipeline, the floorplan and the
clocking, and derives the main sizes and margins.

The RTL was frozen at commit 6b9723a, once both testbenches passed with
coverage above 90% at both levels. A later change to the RTL names the report,
review or failing test that calls for it.

Levels and clocks
-----------------

.. table:: Levels

   ============ ======================= ============== ============== =====================
   level        placed                  signal layers  supply layers  macros
   ============ ======================= ============== ============== =====================
   amo_slice    8 times, u_slice0 to 7  M1 to M5       M1 to M5       8 fakeregfile_64x64
   hibbing_amo  once                    M1 to M7       up to M9       8 amo_slice
   ============ ======================= ============== ============== =====================

.. table:: Clocks and modes

   ========= =================== ===================== =========== ==========================
   clock     mode func           relation              mode shift  registers
   ========= =================== ===================== =========== ==========================
   core_clk  1176 ps (850 MHz)                         10 ns       slices, hub, core side of
                                                                   the crossings
   reg_clk   5.0 ns (200 MHz)    asynchronous to       10 ns       register block, register
                                 core_clk                          side of the crossings
   ========= =================== ===================== =========== ==========================

In shift mode scan_en and test_mode are held at 1 and both clocks run at
100 MHz. No chain mixes the two clocks. Setup and hold are timed and repaired
at SS (0.63 V, 100 C) and FF with 5% derates early and late, 35 ps of setup
and 5 ps of hold uncertainty. Power and IR drop use TT.

Slice
-----

The slice takes one request per cycle into its input register. req_ready is
a register, backed by a one-entry skid buffer behind the input register,
because the match cannot reach the port within its budget. A request accepted
while the one ahead of it stalls in match carries that stall in its latency. The pipeline,
counted from the cycle in which the request is accepted at the slice port,
is shown below.

.. table:: Slice pipeline

   ===== ========= =============================================================
   cycle stage     work
   ===== ========= =============================================================
   0     accept    req_valid and req_ready high; the request enters the input
                   register
   1     match     the request is checked, compared with every valid table
                   entry and linked behind its sector's tail on a hit, or
                   given a new entry and a queued read on a miss; its operand
                   is written into the operand queue
   2     schedule  one operation is chosen; the operand queue is read, and if
                   the entry has no merge register one is assigned and the
                   staging slot is read
   3     read      macro data arrives; a newly assigned merge register is
                   loaded, and the operand is aligned to the lanes
   4     execute   the ALU reads the entry's merge register and writes the new
                   sector and byte mask back at the end of the cycle
   5     respond   the old value is written into the response queue
   6     out       the response is presented at the slice port
   ===== ========= =============================================================

The table is updated at the end of the match cycle, so a request in the next
cycle sees the previous one. An illegal request is not entered in the table
and goes straight to the response queue.

.. table:: Slice units

   =================== ===================================================================
   module              function
   =================== ===================================================================
   amo_ingress         input register, legality check, sector address and offset
   amo_conflict_table  TABLE_DEPTH entries with state, sector address, local
                       pseudo-channel, head and tail of the operation list, byte
                       mask and age
   amo_operand_queue   64 operands in four 64x64 macros, with each operand's
                       operation, size, width, offset, tag and next pointer in
                       flip-flops, and a free list
   amo_mem_read        read requests under per-pool read credits, read return into
                       the staging buffer
   amo_staging_buffer  64 sectors in four 64x64 macros, indexed by rd_id, with the
                       arbitration of its one read and one write port
   amo_scheduler       one operation per cycle among entries whose data is staged
   amo_merge_regs      MERGE_SLOTS sector registers in flip-flops, the spill register
   amo_alu             eight 32-bit lanes, paired for 64-bit elements
   amo_writeback       one write per closed entry under per-pool write credits
   amo_response        response queue with the old value
   =================== ===================================================================

.. table:: Slice parameters

   ============ ======= =========================================================
   parameter    value   reason
   ============ ======= =========================================================
   TABLE_DEPTH  24      one entry per sector in flight; the smallest accepted
                        depth (24 to 48), chosen at the trial synthesis because
                        it gives the fewest cells (run 009)
   MERGE_SLOTS  8       more merging sectors than the ALU's pipeline depth can
                        serve in turn
   RD_CREDITS   8       per pool, the controller's read queue depth
   WR_CREDITS   8       per pool, the controller's write queue depth
   OPEN_LIMIT   256     cycles after which an open entry is sealed
   ============ ======= =========================================================

Conflict table
~~~~~~~~~~~~~~

Each entry is in one of these states.

.. table:: Entry states

   =========== ===================================================================
   state       meaning
   =========== ===================================================================
   FREE        not in use
   READING     read sent or waiting for a read credit; operations are linked
               but none can run
   STAGED      data in the staging slot or in a merge register; operations
               run in list order
   CLOSED      list empty and no operation in the pipeline; waits for a write
               credit, reopened by a new hit
   WRITING     write committed; a hit stalls until wr_valid has been sent, and
               the entry is then FREE
   =========== ===================================================================

In the match cycle the request's sector address is compared with every entry
that is not FREE. A hit on READING, STAGED or CLOSED (not sealed) links the
operation behind the entry's tail; CLOSED becomes STAGED again. A hit on
WRITING or on a sealed entry holds the request in the input register, with
req_ready low, until that entry is FREE. A miss takes the lowest FREE entry,
queues a read for it and links the operation as the list's only member. The
table is full when no entry is FREE, and a miss then waits.

Each entry has a two-bit age, stepped by a tick every 128 cycles while the
entry is not FREE. At age 3 (256 to 384 cycles after allocation) the entry is
sealed: it takes no new operation, runs its list to the end, closes and is
written as usual. This bounds the time from any atomic to its write to memory
even under a steady stream of hits.

Operand queue and memory read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The operand queue holds 64 operands, more than the table's 24 entries, so
that sectors with a backlog do not block others. Each operand's metadata and
next pointer are in flip-flops, so list updates need no macro access. The
ingress stalls when no operand slot is free.

A read is sent for a new entry when a credit of its pool is in hand. Reads
waiting for a credit leave in allocation order per pool, and the pools with a
waiting read and a credit take turns. rd_id names the staging slot, which is
the table entry's index, so ret_id writes the data into its slot and marks the
entry staged. rd_id[5] is therefore always 0, and staging rows 24 to 63 are
unused. The first operation of a newly staged entry takes the sector straight
from the macro's read data, and the merge register is written only by the
ALU. A read return always takes the staging
write port, because the memory port has no backpressure.

Scheduler
~~~~~~~~~

The scheduler picks one operation per cycle among the heads of staged entries,
taking the list order of each sector. An entry whose head is its sector's only
pending operation goes first, so an atomic on a staged sector with nothing
ahead reaches execute in cycle 4. Entries with a backlog share the other
cycles round-robin. Each entry has a wait counter of 5 bits, for every
TABLE_DEPTH from 24 to 48, which counts the cycles in which its head is
pending and stops at 31. An entry whose head has waited 31 cycles is picked
ahead of every other class. The classes, in order, are: a head that has waited
31 cycles, a head that lost the previous cycle, the first operation linked
onto the empty list of a staged entry, a lone pending operation, and a
backlog. Each class is served round-robin.

The override and the priority of lone atomics conflict when atomics on staged
sectors arrive in every cycle while a backlog waits. Each time a backlog head
reaches its 31-cycle bound it takes one issue cycle from the lone atomics, and
their lag grows by one cycle at each override for as long as the stream has no
gap. The conditions under which the 7-cycle latency and the accept rate of one
request per cycle hold, and the cases outside them, are given in the Interface
document (Throughput and latency). The scheduler issues no operation when the
response queue could not take every operation already in the pipeline plus
this one.

Merge registers and spill
~~~~~~~~~~~~~~~~~~~~~~~~~

Every operation of a sector reads the value that the previous one wrote into
the merge register, however far apart they are, and hits use no staging
port. An entry is given a merge register when its first operation is
scheduled, loaded from the staging slot in the read cycle. The staging buffer
is read once per activation or spilled write-back and written once per read
return or spill.

When an operation needs a merge register and none is free, a victim is taken
among the merge registers whose entry has no operation between schedule and
execute, preferring a CLOSED entry. The victim's sector and byte mask move to
the spill register in one cycle, which frees the merge register at once, and
the spill register is written to the victim's staging slot in the next cycle
in which no read return holds the write port. A victim is never a WRITING entry or
the entry being committed in that cycle, and no victim is taken while the
spill register is full, so the activation waits. A victim with data still in
the spill register is not reactivated until the spill is written. An
activation and the commit of a spilled entry both need the staging read port,
and the activation goes first. A run of read returns can delay one
activation at most by the length of that run.

ALU
~~~

The ALU has eight 32-bit lanes. For 64-bit elements, lanes 2i and 2i+1 form
one element, with the carry and the comparison passed from the lower to the
upper lane. Each lane computes every operation on its element and the result
is selected by the operation. The byte mask is the addressed bytes, or none
for a CAS that fails. The ALU writes the new sector and ORs the byte mask into
the merge register at the end of execute, so a merged atomic in the next cycle
reads the previous result.

Write-back and response
~~~~~~~~~~~~~~~~~~~~~~~

An entry closes when no operation is linked or in the pipeline. The
write-back unit commits a CLOSED entry when a write credit of its pool is in
hand: the entry becomes WRITING, wr_data comes from its merge register (or
from its staging slot if it was spilled), and the entry is FREE once wr_valid
has been sent. An entry with an empty byte mask is freed without a write.

The protocol models settled the cycle-level rules of the commit:

* an entry closes at the end of its last operation's execute cycle and can be
  committed from the next cycle;
* when a hit on a CLOSED entry and the commit of that entry fall in one
  cycle, the hit wins, and nothing is committed or freed in that cycle;
* wr_data is taken at the commit, wr_valid leaves in the next cycle, and the
  entry is FREE at the end of that cycle, so a new read of the sector leaves
  at least two cycles after the write;
* no entry is committed while its data is still in the spill register;
* a read and a write sent in one cycle never carry the same sector.

A credit pulse is registered before it is counted into its pool, which sets
the delay from a pulse to the read or write that waits for it (Interface,
Memory port).

The response queue has six places and holds the old value of every operation
between execute and the port. An operation is counted against it from its
read stage, an issue needs two free places and an illegal request one, so the
scheduler never stops an operation that it has issued. The six places are
shared, and each fabric port (rsp_tag[10]) keeps a list of its places in
queue order, so there is no order between the two ports. The queue presents
one response at a time from registers and moves it when rsp_ready has that
response's port bit high. A response that is not taken may give way to the
other port's next response in the following cycle.

slice_idle and err_event are registers. slice_idle is low during reset and
rises one cycle after its conditions hold. err_event pulses in the cycle after
the ILLEGAL response is queued.

Hub
---

.. table:: Hub units

   ===================== ===================================================================
   module                function
   ===================== ===================================================================
   amo_fabric_ingress    one per port: input register and skid buffer, slice and local
                         pseudo-channel from the interleave setting
   amo_distribute        per slice a two-entry queue that takes up to two requests a cycle
                         in arrival order; a request waits while the other port holds an
                         older one for the same slice
   amo_merge             per slice three response slots, one for each fabric port and
                         one shared, and per fabric port a round-robin arbiter over the
                         slices and the DISABLED responses in front of an output buffer
   amo_response_buffer   two-entry buffer (front and skid entry) whose ready comes
                         from a flip-flop, the output buffer of each fabric port
   amo_csr               register block in the reg_clk domain
   amo_cdc               request and acknowledge handshake for the settings, synchronized
                         error flags and their clear
   ===================== ===================================================================

The hub answers a request for a disabled slice itself, with DISABLED, through
the merge's response path of that fabric port.

Each slice has three response slots in the merge, one for each fabric port
and one shared by both. A response enters the slot of its port (rsp_tag[10])
when that slot is empty or is emptied in the same cycle, and the shared slot
otherwise. A flag per slice records whether the shared slot holds the older
of its port's two responses, so the responses of one slice keep their order
on each fabric port. The data flip-flops of a slot load the slice's response
bus directly, behind a clock gate.

Both bits of a slice's rsp_ready are flip-flops, computed one cycle ahead.
Bit p is high when port p's own slot or the shared slot will be empty in the
next cycle, or will be emptied by that cycle's select. A slice can therefore
send one response of one port in every cycle, into the two slots in turn.
While a stalled port fills its own slot and the shared slot, the other port
still moves at least one response every two cycles through its own slot. No
in-order stage of the slice or the hub is shared by the two ports'
responses.

Each fabric port has one round-robin arbiter over the eight slices and the
hub's DISABLED responses. Its select is a register with one bit for each slot
and one for DISABLED. It is chosen one cycle ahead from the slots' valid
flip-flops, leaving out the slots that the present select empties, so no
path runs from a slice's rsp_valid into the arbiter. The selected slot passes
through an AND-OR into the port's output buffer, which drives rsp_valid and
the response. A response with nothing ahead of it reaches rsp_valid three
cycles after the slice hands it over.

A fabric port's ingress takes no request while 8 or more of that port's
responses wait in the slots. The count leaves out the slots of the present
and the next select, and is registered. At two requests per cycle each port
returns exactly as many responses as it takes, so a backlog left by a
response stall would otherwise stay and spill into the slices' shared
response places.

The distribution decodes each slice's queue from registered per-port target
bits, with one copy of the order count for each row of slices. Row r0 holds
slices 1, 4 and 7, row r1 slices 0, 3 and 6, and row r2 slices 2 and 5.

Only bit 0 of a slice's rsp_status enters the merge, because a slice never
returns DISABLED, and the top drives memk_rd_id[5] low, because the slice's
24 entries never reach that bit.

An update of the settings starts on the register side, which raises a request
with the new values held stable. The core side stops accepting fabric
requests, waits until its queues are empty, every slice has shown slice_idle
for 8 consecutive cycles and the idle signals' pipeline has been flushed,
samples the values and acknowledges. After a core reset the core side has no
valid settings, and asks the register side for an update before it accepts a
request. After a register reset the register side starts an update with its
reset values. Until the first update after a core reset the core side holds
SHIFT 0 with every slice disabled, and accepts no request.

The core side applies an update after 10 consecutive quiet cycles: 8 with
every slice idle, plus the two idle registers between the slices and the
counter. STATUS.BUSY stays 1 until the handshake has fully returned to rest,
a few reg_clk cycles after the values are applied. The register block
acknowledges an access one reg_clk cycle after it sees csr_req. A write of
CONTROL with DRAIN at 0 is acknowledged normally and changes nothing. The
ERROR flags are held on the register side, so a core reset leaves them set
and a register reset clears them. Each fabric port's DISABLED responses are one
requester of that port's final arbiter.

Resets, scan and clock gating
-----------------------------

Each raw reset enters only a two-stage synchronizer (amo_reset_sync, with a
test_mode bypass), so both assertion and release are synchronous, and every
functional register is a scan flip-flop with a synchronous reset. ASAP7 has no
scan flip-flop with an asynchronous reset. The top passes the synchronized
core reset through two more register stages to each slice's rst_n. The
synchronized reset is ORed into every clock-gate enable, so gated registers
see it. The bypass is an instantiated AO22 with an inverter on test_mode,
both kept by synthesis, so that test_mode = 0 blocks the raw reset at one
cell. Left to synthesis, the mux was merged with a redundant term of the raw
reset that case analysis cannot block.

Wide registers (operand and response data, merge registers, input registers)
are behind amo_clock_gate, whose test enable is scan_en. Memories are behind
amo_sram_64x64, and every signal crossing between the clocks passes amo_sync.

Cell counts
-----------

The first estimates were about 26,000 cells for the slice and 14,000 for the
top's own logic. Both levels synthesize larger, because their queues and
buffers hold whole requests and responses in flip-flops and every ASAP7
flip-flop has only an inverted output. The measured counts below replace the
estimates. They count standard cells, without the SRAM macros, the slices,
taps and fill.

.. table:: Cell counts

   ============ ================================ ========= =====
   level        netlist                          cells     run
   ============ ================================ ========= =====
   amo_slice    synthesized                      33,233    156
   hibbing_amo  synthesized, without the slices  34,482    160
   hibbing_amo  placed and routed                97,679    162
   ============ ================================ ========= =====

Synthesis reports 34,490 cells for the top, because it counts the eight slice
instances as cells. The routed top adds bus repeaters, the clock tree, port
buffers and the repair and hold buffers to the synthesized logic, 2.8 times
its cell count.

The top's cells are shared out below by instance name, from the synthesized
netlist of run 160 and the routed netlist of run 162, with
``python3 scripts/cell_breakdown.py NETLIST --cells N``. The flip-flops are
the same 14,176 in both netlists, scan flip-flops after the layout.

.. table:: Top cells by instance-name prefix

   ============================ ======================================= =========== ======== =========
   unit                         instance-name prefix                    synthesized flops    routed
                                                                        (run 160)            (run 162)
   ============================ ======================================= =========== ======== =========
   fabric ingress               g_ingress[*].u_ingress                  1,310       1,306    1,310
   distribution queues          u_distribute                            5,024       5,008    5,024
   response slots               u_merge.g_slot[*]                       6,472       6,448    6,472
   port merge                   u_merge, other                          1,172       1,168    1,172
   register block               u_csr                                   47          47       60
   settings crossing            u_cdc                                   162         162      162
   reset synchronizers          u_core_reset_sync, u_reg_reset_sync     8           4        8
   slice reset stages           slice_reset_stage                       16          16       16
   idle and error registers     slice_idle_held, slice_error_held,      17          17       17
                                quiet
   unnamed logic                _N_, generated by synthesis             20,254               20,067
   bus repeaters                bus_*_r*                                                     23,711
   clock tree buffers           clkbuf_*                                                     642
   hold buffers                 hold*                                                        6,834
   timing repair buffers        rebuffer*                                                    17,621
   slew repair buffers          load_slew*                                                   11,118
   wire length buffers          max_length*, wire*                                           50
   cells restructured by repair remap*                                                       197
   port buffers                 input*, output*, port_buf_*                                  3,198
   total                                                                34,482      14,176   97,679
   ============================ ======================================= =========== ======== =========

A unit's row holds its flip-flops and the cells that keep their names: the
clock gates, the reset bypass cells and, in the routed register block, 13 tie
cells on the scan inputs of constant read-data flops. Nearly all the
flip-flops hold request and response payload.

.. table:: Payload flip-flops of the top (run 160)

   ====================== ========== ============== ======
   unit                   buffers    entries        flops
   ====================== ========== ============== ======
   fabric ingress         2          2 x 312 bits   1,248
   distribution queues    8          2 x 312 bits   4,992
   response slots         8          3 x 267 bits   6,408
   port merge             2          2 x 268 bits   1,072
   ====================== ========== ============== ======

These 13,720 flip-flops are 97% of the top's 14,176.

The counts are by name prefix, and the names cannot separate everything.
Synthesis flattens the hub and numbers its combinational cells, so the
unnamed logic, 59% of the synthesized top, cannot be given to a unit. The
select logic of the queues and the merge arbiters lies there. The layout
names each buffer after the step that inserts it, not after the unit that it
serves, so the repair and hold buffers cannot be shared out among the units.
A bus repeater names its slice pin and can be counted by slice and bus. The
clock tree row includes the trees behind the clock gates. Repair resizes
cells without renaming them, so a resized cell stays in its row, and the
unnamed logic loses 187 cells between the two netlists to repair.

Slice floorplan
---------------

The slice is a rectangular hard macro. Its eight SRAM macros form one row
under the north edge, and the logic fills the rows below them. The floorplan
script finds the macros and the cell area by query, so the outline follows the
netlist. The derivation below was made on the first netlist, at
TABLE_DEPTH = 32. At TABLE_DEPTH = 24 the same script gives a die of
117.072 x 135.270 um (run 014).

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
chain inverts. The macros are not on the chains. The lengths below are
those of the slice's layout of run 137.

.. table:: Chains

   ======= ========== ========================
   chain   flops      clock
   ======= ========== ========================
   0       2,574      core_clk, south band
   1       2,575      core_clk
   2       2,575      core_clk
   3       2,575      core_clk, north band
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

Top-level floorplan
-------------------

The top is an L-shaped die that holds the eight slices as hard macros in
three columns and three rows, the hub in a strip along the west edge and the
register block in a strip north of the slices. Every size below follows from
the slice's LEF outline, 117.072 x 135.270 um, by the floorplan script,
which snaps slice origins to 0.432 um in x and 2.16 um in y so that the slice
pins lie on the top's M4 and M5 tracks.

Die and notch
~~~~~~~~~~~~~

The width is the hub, three slices, two column channels and the east
margin. The notch takes 30% of the width and must start at least 8 um east
of column c1, so the east margin grows with the hub: a hub of 100 um needs a
die of at least (346.032 + 8) / 0.7 = 505.8 um. The height is set by the
notch, whose 40% must clear row r1 by at least 6 um, and the strip north of
row r2 takes what is left.

.. table:: Outline

   ========================= ============ ======================================
   size                      value (um)   derivation
   ========================= ============ ======================================
   hub strip                 100.224      100 um, snapped up
   column channel            11.664       12 um, snapped down
   row channel               11.610       12 um, snapped down
   south margin              36.720       36 um, snapped up
   east margin               31.104       die width less column c2
   die width                 505.872      (column c1's east edge + 8) / 0.7, snapped up
   die height                542.160      (r1 top + 6) / 0.6, snapped up
   notch                     151.632 x    30.0% of the width by 39.8% of the height,
                             216.000      from (354.24, 326.16)
   notch clearance           8.208, 7.290 east of r2c1, north of r1c2
   north strip               76.410       die height less the top of row r2
   die area                  241,511 um2
   ========================= ============ ======================================

The hub and the south margin were first planned at 50 um and 10 um. At
those sizes the global route of the top overflowed by 883,000 tracks, in
the hub where both ports' buses reach every row, and in the south margin
where each column's three memory buses shift sideways into queue order
(runs 120 to 125). A 100 um hub and a 24 um south margin, with the hub's
units left unfenced, brought the overflow to under 9,000 tracks in the row
channels (run 126). Once the buses crossing the slices had repeaters on
their straight paths and the hub's logic was kept in the hub, the south
margin alone overflowed, by 25,000 tracks at 24 um and 254 at 36 um
(run 128).

Slice grid
~~~~~~~~~~

Each column's memory pins lie below it, one span per slice in queue order
(mem0 at the west end to mem7 at the east end). The slice of row r0 takes
the middle span of its column, and the east span in column c2, because its
own south pins crowd the east end of its edge (up to 14 pins per um between
60 and 117 um) and its bus runs straight down into the south margin. The
buses that cross it then shift outwards to the outer spans. Every slice is
unmirrored, so that its fabric pins face west, its memory pins south and its
other pins east, into the hub, a channel, the notch gap or the east margin.

.. table:: Slice placement (origin of the R0 outline)

   ========= ====== ===== ========= =========
   instance  column row   x (um)    y (um)
   ========= ====== ===== ========= =========
   u_slice1  c0     r0    100.224   36.720
   u_slice0  c0     r1    100.224   183.600
   u_slice2  c0     r2    100.224   330.480
   u_slice4  c1     r0    228.960   36.720
   u_slice3  c1     r1    228.960   183.600
   u_slice5  c1     r2    228.960   330.480
   u_slice7  c2     r0    357.696   36.720
   u_slice6  c2     r1    357.696   183.600
   ========= ====== ===== ========= =========

The wiring into queue order is counted across vertical cuts through the
south margin under column c0, from the slice pins and the crossing buses'
tracks to the port spans. With the slices numbered from south to north the
worst cut carried 949 wires. With the middle span on row r0 it carries 834
with the interleaved tracks that the plan uses (572 if the two crossing
buses took a half of the column each).

Rows are cut 1.08 um around every slice, so no cell stands in front of a
slice pin.

Hub, north strip and margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hub's units (ingress, distribution queues, response buffers, the row
and port merge stages) are placed by the timing-driven placer anywhere in
the 100 um strip. Row sections fenced beside column c0 were tried first.
They kept each row's queues beside its slices, but packed the buses of the
ingress and the port merge into the sections' west edge, where most of the
remaining overflow then lay. Each slice's last reset stage stands in a
fence of 6 x 8.1 um in the channel beside the slice's rst_n pin, because the
slice's own reset distribution leaves only about 590 ps of the cycle to the
top.

Soft blockages cover the channels, the east margin and the south margin
above its lowest 6 um, so that global placement keeps the hub's logic in
the hub. Left free, it drew the queues and buffers of the slices in columns
c1 and c2 into the channels next to them, and with the channels closed into
the south margin, so that their buses crossed the slices twice. Clock,
repair and hold buffers may still be placed there.

The north strip is a fence that holds u_csr, u_cdc and both reset
synchronizers through global placement. It is then taken out, so that the
repair buffers of the register port nets are placed beside their paths
rather than below the strip. What they leave of it is for decap. The south margin holds
the port buffers and the wiring that brings each memory bus into queue
order, and the east margin holds port buffers of column c2 and otherwise
fill.

Pins
~~~~

.. table:: Pins by edge

   ====== ====================================== ====== ========== =============================
   edge   ports                                  pins   layers     place
   ====== ====================================== ====== ========== =============================
   south  mem0\_ to mem7\_                       5,032  M5 and M7  each column's ports below it,
                                                                   mem0 west to mem7 east
   west   fab0\_                                 581    M4 and M6  beside row r0
   west   fab1\_                                 581    M4 and M6  beside row r1
   west   core_clk, core_rst_n                   2      M6         in the r0 to r1 channel
   north  scan_en, test_mode, scan_in[8] to      12     M5         above the hub
          scan_in[16], scan_out[8]
   north  csr\_, reg_clk, reg_rst_n              78     M5         from 110 um to 213 um
   north  scan_in[k], scan_out[k] and            9      M5         above the east side of c0
          scan_out[9 + k], k from 0 to 2
   north  scan_in[k], scan_out[k] and            15     M5         at the notch corner
          scan_out[9 + k], k from 3 to 7
   ====== ====================================== ====== ========== =============================

Inside a memory port the pins follow the slice's own south pins from west to
east. The densest stretch is column c0, 1,887 pins over 122.9 um or 15.4 pins
per um, against 18.2 pins per um that M5 and M7 give with every pin two
tracks from the next on its layer. The scan pins of a slice's chain sit
above its column, because the paths between them and the slice's pins have
only the port budget. So does the scan_out of the hub chain that ends at the
slice's reset stages.

Routing demand
~~~~~~~~~~~~~~

Above the slices only M6 (east) and M7 (south) are free, so a cut through a
row of slices offers M7 over the slices and M3, M5 and M7 in the hub, the
channels and the margins. With their spacing counted, the straps block
about 6.2% of M6 and 8.3% of M7 over the slices (1,586 of a slice's 1,829 M7
tracks stay free after the router's reserve). The router keeps a quarter of M2 and M3 for cell pins and 5% of M4
to M7, which no cell pin uses.

Each column's three memory buses (1,887 nets under column c0) shift sideways
into their queue-order spans. Across the worst vertical line that is about
860 nets, which a 10 um south margin cannot carry with its 530 horizontal
tracks and a 24 um margin can. The hub carries both ports' request buses to
every row (624 wires a row) and each row's two response buses back (534),
about 3,500 wires along its height, and its units are left to the placer
over the full 100 um.

Repair puts a buffer that it wants over a slice at the nearest free rows,
which drew the crossing buses into the hub's edge and the column channels
(run 126). So every memory net of rows r1 and r2 and every fabric net of
columns c1 and c2 gets a fixed chain of BUFx8 repeaters after global
placement: one in the channel next to the slice pin, one in each channel
that it crosses, and one in the south band (8 um up to 6 um below row r0)
or at the hub's east edge.

Each chain runs on a planned track. A bus takes evenly spaced tracks over
the width (memory) or height (fabric) of the slices that it crosses, in the
order of its pins, and every repeater of the chain stands on the track, so
that each crossing runs straight from channel to channel and the jog from
the pin to the track stays on the short net in the channel next to the
slice. Where two buses cross one slice their tracks are spread with phases
of a quarter and three quarters of a step: the memory buses of rows r1 and
r2 over the slice of row r0, and the fabric buses of columns c1 and c2 over
column c0. With unequal steps this does not interleave them, and over the
slice of row r0 104 of the 777 gaps between planned memory tracks are
under the M7 pitch (design review B3 and D6). In columns c0 and c1 the memory bus with the east
span (slices 2 and 5, row r2) sends 480 of its data bits (ret_data, wr_data
and wr_mask, counted from the east end) down the column channel east of its
column, as the plan of the channels intends. Their chains are BUFx12f, with
a repeater in each row channel that they pass, one beside the middle of
each slice and one in the south band: five stages for an input and six
for an output (see below), where a crossing has three, so the cells are
larger to keep the path's delay. The longest such wire, from the westmost
channel bit of slice 2 or 5 to its port, is about 462 um, beyond the 320 um
of the memory port budget below; the sign-off's slack, timed with the
slice's views, passes on these paths (runs 151 and 152), and their own
slack is not reported (design review D2). The bus's valid,
identifier, credit and address bits, whose paths inside the slice are the
longest, and its 64 westmost data bits keep the straight crossing. M7 over
the slice of row r0 then carries 778 of the column's wires, about 49% of its
free tracks, where two whole buses less 160 bits (1,098, about 69%) shared
it before. In the sign-off's parasitics, where two buses shared a slice of
row r0, over 400 of each bus's repeater inputs missed the 120 ps limit,
against 11 for the one bus over row r0 in column c2 (run 149). A slice
output that takes the channel first drives a BUFx12f right below its pin,
since the slice's own driver did not carry the jog of up to 100 um along
the row channel to the column channel (76 output pins and 98 first channel
repeater inputs over the limit in run 151).

A slice output whose loads all stand in the hub goes on in a chain of
BUFx12f repeaters from the hub's east edge, or from its pin in column c0, to
the middle of its loads, with a repeater at least every 60 um, across the hub
first and then along it; a column c0 output drives the first of them right
beside its pin. These are mostly the response buses: the response slots'
data flip-flops take them in what the slice's output path leaves of the
cycle, and placement gathers each bit's slots between the two ports' output
registers, up to some 300 um from where the bus enters the hub. Left to
repair, such a net gets its smallest buffers, about 50 ps a 37 um step, and
the second stepping's transition repair adds more of them (run 161). The
buffers that timing-driven placement put on such a net are taken out before
its chain is built (run 162: 6,739 hub repeaters).

Planned tracks alone did not keep the crossings straight: global routing
sent 31.5% of the chain nets over 100 um more than 1.1 times their length,
and 59% to 94% of the fabric crossings of column c0, in staircases of M6
and M7 that climbed up to 50 um off the track and back (run 151). Before
global routing every net of the bus chains whose pins lie 50 um or more
apart gets a length bound of 1.05 times their half perimeter plus 2 um, so
that the router takes these nets first and gives way with others: 3.1% of
them then run over 1.1 times their length. With the jog repeaters above,
which the same run added, the transitions over 120 ps at SS in the
sign-off's parasitics fall from 1,321 to 611 (run 152); 174 of the 710
pins that went were jog pins, and the bounds' own share was not measured
apart.

.. table:: Crossing demand over one slice

   ======================= ======= ====== =========================
   crossing                wires   layer  share of the free tracks
   ======================= ======= ====== =========================
   memory, row r0, c0/c1   778     M7     about 49%
   memory, row r1, c0/c1   149     M7     about 9%
   memory, row r0, c2      629     M7     about 40%
   fabric, column c0       1,160   M6     about 61%
   fabric, column c1       580     M6     about 30%
   channel c0|c1 or c1|c2  480     M3-M7  about 77% of some 620, and up to
                                          103% with the fabric pin jogs
   ======================= ======= ====== =========================

The channel figures are computed from the channel's width, the straps and
the layer adjustments (design review D3). Run 132's driver table gives a
BUFx8 a worst transition of 123 ps on straight crossings of 125 to 140 um
and 215 ps at 140 to 150 um. With the crossings kept straight by the
length bounds, 545 chain inputs still miss 120 ps at SS (run 152), so a
crossing of a whole slice is bound by its wire as well as by its route.
Which crossing lengths a sized-up driver can carry at the second
stepping's 80 ps is given in run 132. The chains are kept from the
repair steps, which would buffer them over the slices, so the second
stepping's ECO sizes their repeaters itself, one step at a time up to
BUFx24, wherever a chain pin misses its limit (run 154).

Timing budgets
~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers.

.. table:: Port budgets

   ============================ ======================== ==============================
   ports                        outside                  left in the top at 1,176 ps
   ============================ ======================== ==============================
   fabric inputs and outputs    530 ps, core_clk         611 ps to or from the hub's
                                                         port registers
   memory inputs and outputs    410 ps, core_clk         731 ps for up to 320 um of
                                                         wire and the slice's own
                                                         clock-to-output or setup
   register port                2,500 ps, reg_clk        2,465 ps
   scan_in, scan_out,           353 ps (30%), core_clk   788 ps
   functional
   chain 8, functional          1,500 ps (30%), reg_clk  3,465 ps
   every port, shift            3,000 ps (30% of 10 ns)  6,965 ps
   resets                       set_max_delay 1,176 ps
   crossings                    set_max_delay 1,176 ps,
                                no hold check
   ============================ ======================== ==============================

Every port has a BUFx4_ASAP7_75t_L driver and a 5 fF load. The functional
mode holds scan_en and test_mode low and the shift mode holds them high. The
layout flow leaves both free, so that shift paths get hold repair, and does
not time them for setup at the functional period. Hub to slice
paths are one cycle from a section register to the slice's input register,
up to 260 um east for column c2 on M6 with repeaters in the channels.

Clock skew
~~~~~~~~~~

Skew across the hierarchy must stay at or below 100 ps at every corner. It
is shared as 40 ps inside a slice, 40 ps in the top between the hub's
registers and the slice clock pins (with each slice's insertion delay taken
from its timing view), and 20 ps for the difference between a slice's view
and its routed layout.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The static drop is shared as 1.0% of the supply inside a slice and 2.0% in
the top, 7 mV and 14 mV at TT (0.7 V), with 1.5 mW taken for each of the 64
SRAM macros. The slices' M5 straps are their supply pins and join the top's
M6 straps where these pass over them.

.. table:: Top grid

   ======= =========== ========== ========== ================================
   layer   direction   width (um) pitch (um) where
   ======= =========== ========== ========== ================================
   M1, M2  east        0.018      0.54       rails along the cell rows
   M5      north       0.120      5.4        cell areas
   M6      east        0.288      10.8       cell areas
   M7      north       0.288      10.8       everywhere, under the M9 straps
   M8      east        1.600      21.6       cell areas
   M9      north       1.600      10.8       everywhere, the top's supply pins
   ======= =========== ========== ========== ================================

Over each slice the grid has a band of its own. Its M6 straps (0.288 um
every 10.8 um) have one pair centred on the middle of the slice pins and two
more pairs of straps beside it, 0.768 um apart for each net, and M8 straps
of the same width lie right above them. Narrow M8 may stand 0.096 um from
the other net, so the vias from M5 to M9 stack at every M7 strap.

The analysis draws a slice's current from the middle of each of its M5
pins, and 0.12 um of M5 is 3.9 ohm a micron, so the M6 strap of each net
lies within 0.2 um of that point. From there the current runs along M6 to
the nearest M7 strap, at most 0.9 um for one pin in two and 4.5 to 5.4 um
for the other, drops through V6 as four bar cuts (32 cuts' worth) and
climbs to M9 in stacked vias.

The M7 and M9 straps of each net stand at the mean x of the nearest slice
pins of the three columns (VDD at 9.132 um modulo 10.8), the VSS strap
5.208 um east of the VDD strap. Over the slices the straps take 6.2% of the
M6 height and 5.3% of the M7 width, against 5.3% and 5.0% in the grid of
run 136. Counted with the spacing that a wire keeps from a strap, the M7
straps block about 8.3% of the M7 tracks there, against 6.5%.

The M5 straps stand every 5.4 um, so that a rail runs at most 2.7 um to a
via stack. Every 10.8 um the hub's densest cells, such as the clock root
and leaf buffers, drew their current along up to 5.4 um of 0.018 um rail,
and the top read 2.36% on VDD and 2.49% on VSS there (run 141).

Vias above M6 have set cut pitches (0.34 by 0.08 um for V6, 0.078 um for V7,
0.114 um for V8), because the default arrays break the cut spacing.

The supply is assumed to enter through bumps spread evenly over the M9 mesh.
Sign-off feeds each net at the top's supply pins on their highest layer, the
whole length of the M9 straps, and draws each slice's current from the middle
of each of its supply pins. The chip's bump pitch must keep the drop across
the M9 mesh itself small beside the top's share.

The south pins on M5 fill a 0.4 um band along the south edge, and the test
and register pins one along the north edge, which keeps the M5 straps off
the VSS rails at the core's south and north edges. Where a rail has no via
stack within 6 um, a short M3 strap on the nearest track joins it to the
stack on the next rail of its net, two rows inward, on a track west of
that stack and with single vias, because M3 takes rectangles only. On the
floorplan of run 136 that adds 37 straps to the south rail east of the hub
and 3 to the north rail, and every rail then has a stack within 10.7 um.

Hold buffers
~~~~~~~~~~~~

Hold buffers in the top must stay under 4% of the top's own cell area at the
first stepping, which leaves four points of the second stepping's 8% for its
10 ps of hold uncertainty. The top has no SRAM of its own, so its hold work
lies on the memory input ports, the scan paths and the slice inputs.

Scan chains
~~~~~~~~~~~

.. table:: Chains

   ========== ========= ================================================
   chain      clock     contents
   ========== ========= ================================================
   0 to 7     core_clk  the four chains of slice k in series
   8          reg_clk   the register block and the register side of the
                        crossings, 126 flops
   9 to 16    core_clk  1,882 to 1,906 hub flops, ending with the two
                        reset stages of slice k = chain - 9
   ========== ========= ================================================

Chain k (k up to 7) enters slice k straight from scan_in[k] and leaves it at
scan_out[k], as the RTL wires them, so the layout adds no hub flop to it and
the slice's scan pins match the RTL in the equivalence checks. The hub's
chains have ports of their own, which the RTL leaves unread or ties low. The
hub's core_clk flops are cut into eight bands from north to south, and each
band goes to a slice of the row beside it (chains 11 and 14 north, 9, 12 and
15 in the middle, 10, 13 and 16 south). Inside a band the chain always takes
the nearest flop next, starting at its scan_in pin above the hub, and it ends
with the slice's two reset stages, the last of which stands beside the slice.
From there the chain goes up the column channel to its scan_out pin beside
the slice's own scan pins. A flop whose output feeds one flop alone, such as
a synchronizer's first stage, stays right before that flop in its chain, so
no chain taps a synchronizer's first stage.

Once the clock tree is built, chains 8 to 16 are stitched again leaf by
leaf, before the tree step's hold repair: the leaves of a chain in nearest
order from its start, and the flops of a leaf, with such runs kept whole,
in nearest order within it. Each chain keeps its band, its length, its
first and last flops and its reset stages at the end. A hop between two
leaves carries their skew, and in run 153 such hops, 44% of the hub's, held
86% of the shift paths' buffers. Stitched by leaf, the scan paths take
0.24% of the top's cell area in hold buffers instead of 2.72% (run 155).
