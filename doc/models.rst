Protocol models
===============

The ordering protocol of the slice is model-checked in Murphi before the
conflict table is written in RTL. Two models are kept in model/. The pipeline
model follows the slice cycle by cycle with all of its tables. The message
model follows the requests, responses, reads, returns, writes and credits
between a fabric master, two slices and the memory controller, with a core
reset and a settings update. Both run with ``make model`` (Debian package
rumur, verifier compiled with -O2 -mcx16, 4 threads), which also writes
build/model/pipeline.status.

Both models check data against a sequential model of arrival order. Each
atomic takes its expected old value from the sequential model when it is
accepted, and the model asserts that value when the atomic executes. Memory
must equal the sequential model whenever the design is idle. The operations
are adds of 1 on a small counter (modulo 2 in the pipeline model, modulo 4 in
the message model), so a lost, repeated or reordered update shows as a wrong
old value or a wrong memory value.

Pipeline model
--------------

The model (amo_pipeline.m) is one rule that computes a whole core_clk cycle
from the registered state. The environment chooses, in every cycle, whether a
request is offered and for which sector and operation, whether the controller
serves the head of its queue, and whether the age tick occurs. The scheduler's
choice among ready entries is also left free, so the checks hold for any
arbitration, the specification's included.

It contains the input register, the conflict table with the states FREE,
READING, STAGED, CLOSED and WRITING, the operation lists with head, tail and
next pointers in the operand slots, the read wait queue and read credits, the
read and execute stages, the merge registers, the spill register, the staging
slots, the write-back register and write credits, and the controller's queue.
The stage timing is that of the slice pipeline table: match in cycle 1,
schedule in cycle 2, merge register load in cycle 3, execute in cycle 4.
Stalls are only those stated: a hit on a WRITING or sealed entry, a full
table, a full operand queue, and a read waiting for a credit. A read return
takes the staging write port, and a spill waits for a cycle without one.

.. table:: Pipeline model sizes

   ==================== ============ ============ =========================
   constant             pair size    triple size  slice
   ==================== ============ ============ =========================
   sectors              2            3            any
   TABLE_DEPTH          2            3            24
   MERGE_SLOTS          1            1            8
   operand slots        3            4            64
   RD_CREDITS           1            1            8 per pool
   WR_CREDITS           1            1            8 per pool
   pools                1            1            4
   operations           add, CAS     add          all
   requests             unbounded    5 per burst  unbounded
   sealing              1 tick       1 tick       3 ticks of 128 cycles
   ==================== ============ ============ =========================

The triple size is made from the same file by substituting constants. Between
bursts of 5 requests the slice must return to idle. The CAS compares with 1
and swaps in 0, so it fails on a fresh sector and leaves an empty byte mask.
With sealing cut to one tick, an entry can be sealed in any cycle after its
allocation.

The checks are these:

* the old value of every atomic equals the sequential model (data and order)
* memory equals the sequential model when the slice is idle (no lost write)
* no two entries hold the same sector (ownership)
* every read and write credit is either in its pool, in the controller's
  queue or held by the write-back register
* a return finds its entry READING, and an operation in execute finds its
  entry's merge register
* no staging slot is read after its data has moved to a merge register,
  unless a spill has written it again
* with no new request and the controller serving, the slice is idle within
  DRAIN_LIMIT cycles (24 at the pair size, 40 at the triple size), which
  covers deadlock and livelock

Message model
-------------

The model (amo_messages.m) has two slices with one table entry, one
pseudo-channel queue, one read credit and two write credits each, three
sectors, a master that issues 6 adds, one core reset and two settings
updates. Slice k
owns sector s when (s + interleave) modulo 2 is k, and the update flips the
interleave. The controller serves each queue in order, so a read returns the
data written by every earlier write in its queue, and it returns a read
credit or write credit when a request leaves the queue.

A core reset empties the slices, the hub, the controller's queues and every
return and credit pulse in flight, and drops the atomics in flight without a
response. The sequential model then restarts from memory. An update stops new
requests and is applied only when every slice is idle, with its input queue
empty, its entry written back and both credit pools full. A reset during an
update applies the new setting, because the core side takes the register
values after release.

Every message that its receiver does not expect is an error: a return for a
read that is not outstanding, a credit pulse into a full pool, a response
without a request, or a request to a sector that another slice holds. The
model also checks that memory equals the sequential model when everything is
quiet, and that from every state all requests can be answered (liveness).

Results
-------

.. table:: Runs of make model

   ==================== ============ ============ =========================
   model                states       rules fired  time (4 threads)
   ==================== ============ ============ =========================
   pipeline, pair       5,223,572    46,732,920   146 s
   pipeline, triple     7,373,336    34,781,008   130 s
   messages             6,218,160    31,260,058   107 s
   ==================== ============ ============ =========================

Every model passes. The broken variants below were run once each, by editing
a copy of the model in build/model. Each failed as shown, and each
counterexample was turned into a slice testbench case in tests/cases/ at the
slice's own sizes (pool 0 sectors, addresses that are multiples of 0x400).

.. list-table:: Broken variants
   :header-rows: 1
   :widths: 40 40 20

   * - variant
     - result
     - testbench case
   * - a hit on a CLOSED entry allocates a new entry instead of reopening it
     - wrong old value after 23 cycles, because the new read overtakes the write
     - closed_reread.stim
   * - the write-back commits an entry that the input register hits in the same cycle
     - the operation is linked into an entry that is freed, and is lost
     - reopen_at_commit.stim
   * - the entry is freed at the commit and the write waits for its credit
     - wrong old value, because a new read leaves before the waiting write
     - write_waits_for_credit.stim
   * - the entry is freed at the commit and the write leaves in the next cycle
     - passes
     - none
   * - a STAGED entry with an operation in read or execute is taken as victim
     - execute finds no merge register
     - victim_in_flight.stim
   * - a CLOSED entry is committed while its data is in the spill register
     - write-back reads a stale staging slot (triple size only)
     - commit_during_spill.stim
   * - a victim is reactivated while its data is in the spill register
     - not reached
     - none
   * - the controller's queues survive a core reset
     - return for a read that is not outstanding, after 8 steps
     - none (reset)
   * - an update is applied when the hub's queues are empty
     - a sector is held by two slices
     - none (top level)
   * - an update is applied when every entry is free but write credits are out
     - wrong old value, because the new slice reads before the old write is served
     - none (top level)

The reset and update cases need a core reset or a register write, which the
slice stimulus format cannot express, so they are left to the top-level
testbench. The reactivation rule needs a free merge register in the cycle
after a spill while a return holds the staging write port. It was not reached
at the triple size, nor with four entries, two merge registers and bursts of
four requests, so it is not checked by the models.

Decisions
---------

Where the specification leaves a case open, the models use these rules, and
the RTL must follow them.

1. When the input register hits a CLOSED entry in the cycle in which the
   write-back would commit it, the match wins. The entry becomes STAGED and
   is not committed (or, with an empty byte mask, not freed) in that cycle.
2. The write-back does not commit an entry whose data is in the spill
   register. It waits until the spill has been written to the staging slot.
3. A merge register victim is never a WRITING entry or the entry that the
   write-back commits in the same cycle. No victim is taken while the spill
   register is full, and the activation that needs it waits.
4. A spilled entry's commit and an activation both read the staging buffer.
   The activation goes first and the commit waits a cycle.
5. wr_data is taken at the commit, wr_valid is sent in the next cycle, and
   the entry is FREE at the end of that cycle. A request that stalled on it is
   matched again in the following cycle, so its read leaves at least two
   cycles after the write.
6. An entry closes at the end of the cycle in which its last operation leaves
   execute with nothing linked, and can be committed from the next cycle on.
7. An entry with an empty byte mask is freed without a write credit.
8. A staging slot holds no valid data once its entry has a merge register,
   until a spill writes it. The RTL need not preserve it.
9. A read and a write sent to one queue in the same cycle never carry the
   same sector. The model queues the write first.
10. In the model a credit pulse can be used in the cycle after it arrives.
    The RTL registers the pulse before it counts it into its pool, so a read
    or write that waits only for a credit leaves later than the model allows
    (the delay is given in the Interface document, Top level ports). A later
    use only holds the request back, so the other rules are not affected.

Findings
--------

* Freeing an entry at the commit, rather than after wr_valid, is safe only
  because the write always leaves in the next cycle. The specification's rule
  is kept, so that a later change to the write path cannot reorder a read
  ahead of the write.
* A commit during a pending spill reads a stale staging slot. The
  specification did not forbid it, and decision 2 now does.
* With one write credit per pool, a drain at the triple size takes more than
  24 cycles, because every entry waits for the previous write to leave the
  queue.

What the models leave out
-------------------------

The pipeline model has no response queue and holds rsp_ready high, so a
response stall is not covered. It has one credit pool and one operation
width. The byte mask is one bit per entry, and every write covers the whole
sector. Read data returns in the cycle in which the read leaves the
controller's queue. The scheduler's fairness bound and the 7-cycle latency
are not checked, because the scheduler's choice is left free. Illegal
requests, resets and the macros' own timing are left out.

The message model merges an entry's commit and its write into one step, so
the race between them is covered by the pipeline model only. It has one
entry per slice, one queue per slice, at most 6 requests, one reset and two
updates. The reset happens between two steps of the model, so the length of
the reset and the order of events inside it are not covered.
