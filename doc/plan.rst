Specification
=============

hibbing-amo is the atomic-operation unit of an HBM3E memory controller. It
is built in ASAP7 at 850 MHz as one L-shaped top level, hibbing_amo, that
places eight copies of one hardened slice, amo_slice. The ports, registers
and ordering rules that a user sees are given in the Interface document. This
page gives the structure behind them, the pipeline, the floorplan and the
clocking, and derives the main sizes and margins.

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
                        depth, chosen at the trial synthesis because it comes
                        nearest the planned 26,000 cells (24 to 48 accepted)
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

The scheduler picks one operation per cycle among the heads of staged
entries, taking the list order of each sector. An entry whose head is its
sector's only pending operation goes first, so an atomic on a staged sector
with nothing ahead reaches execute in cycle 4. Entries with a backlog share
the other cycles round-robin, and an entry whose head has waited 31 cycles is
picked ahead of every other class, so no operation waits longer than that
while the pipeline can issue. The classes, in order, are: a head that has
waited 31 cycles, a head that lost the previous cycle, the first operation
linked onto the empty list of a staged entry, a lone pending operation, and a
backlog. Each class is served round-robin.

The two bounds conflict when atomics on staged sectors arrive in every cycle
while a backlog waits. Each time a backlog head reaches its 31-cycle bound it
takes one issue cycle, and every lone atomic behind it is one cycle late until
the stream leaves a gap. The 7-cycle latency therefore holds for an atomic on
a staged sector whose arrival is preceded, within its own latency, by at
least one cycle without a lone staged atomic, or when no backlog exists. The scheduler issues no
operation when the response queue could not take every operation already in
the pipeline plus this one.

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
and the activation goes first. The 7-cycle
latency holds while the spill register is free, and a run of read returns can
delay one activation at most by the length of that run.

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
* a read and a write sent in one cycle never carry the same sector;
* a credit pulse can be used in the cycle after it arrives.

The response queue has six places and holds the old value of every operation
between execute and the port. An operation is counted against it from its
read stage, an issue needs two free places and an illegal request one, so the
scheduler never stops an operation that it has issued.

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
   amo_merge             per slice a two-entry response buffer, per row and fabric
                         port a first merge stage (amo_merge_row), per fabric port a
                         final arbiter over the three rows and the DISABLED responses
   amo_merge_row         round-robin arbiter over one row's slices and a response
                         buffer, for each fabric port
   amo_response_buffer   two-entry buffer (front and skid entry) whose ready comes
                         from a flip-flop
   amo_csr               register block in the reg_clk domain
   amo_cdc               request and acknowledge handshake for the settings, synchronized
                         error flags and their clear
   ===================== ===================================================================

The hub answers a request for a disabled slice itself, with DISABLED, through
the merge's response path of that fabric port.

The response path is split by row, so that each row's buses stay in its
section of the hub. Row r0 holds slices 0, 3 and 6, row r1 slices 1, 4 and 7,
and row r2 slices 2 and 5. Each slice's response enters a two-entry buffer
whose ready is a flip-flop, so the slice's rsp_ready never waits for an
arbiter. Each row has, for each fabric port, a round-robin arbiter over its
slices and a buffer. The final arbiter of a port chooses among the three row
buffers and the hub's DISABLED responses with a grant that is registered one
cycle ahead from the valid bits that the rows will hold, so no path runs from
one row section to another. Every stage is first in, first out, so the
responses of one slice keep their order. The distribution decodes each
slice's queue from registered per-port target bits, one copy of the order
count per row.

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
see it.

Wide registers (operand and response data, merge registers, input registers)
are behind amo_clock_gate, whose test enable is scan_en. Memories are behind
amo_sram_64x64, and every signal crossing between the clocks passes amo_sync.
