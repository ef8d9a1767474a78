Verification
============

Both levels are verified by self-checking testbenches written from the
Interface and Specification documents. A reference model predicts every
response and the final memory content, and a model of the memory controller
serves each slice's memory port. The slice testbench (amo_slice_tb) drives one
amo_slice with its default parameters, and the top testbench (hibbing_amo_tb)
drives hibbing_amo with one controller model on each of the eight memory ports
and a register driver on reg_clk.

Reference model
---------------

The reference model (package amo_ref_pkg) holds a golden copy of every sector
that the run touches. A sector that was never written holds a fixed pattern
derived from its address, which the controller model uses as well, so both
start from the same content without a preload.

Each request is evaluated when its port accepts it, in arrival order (port 0
ahead of port 1 in one cycle). The model applies the operation to the golden
sector, records the expected status and old value under the request's port and
tag, and gives the request its position among the atomics of its sector on
that port. A response must carry the expected status and data, and an OKAY
response must be the next one due for its sector and port. ILLEGAL and
DISABLED responses may come in any order. The testbench never reuses a tag
while it is in flight.

Every write seen on a memory port must have a non-empty byte mask, and the
mask may only cover bytes that some executed atomic on that sector addressed.
At the end of every run the testbench waits until nothing is in flight, then
compares the controller's memory with the golden copy byte by byte. Any
sector that no atomic changed must still hold its initial pattern.

A core reset drops every atomic in flight without a response. At the end of
the reset the golden copy is reloaded from the controller's memory, so later
checks start from what actually reached memory.

Memory controller model
-----------------------

The model (amo_mem_model) serves one memory port. It keeps, for each of the
four local pseudo-channels, a read queue and a write queue of RD_CREDITS = 8
and WR_CREDITS = 8 places, and returns a credit as a one-cycle pulse when a
request leaves its queue. Requests of one kind leave their queue in order,
after a random latency between two limits that each run sets. A read does
not leave before every earlier write of its own sector in the same
pseudo-channel, and it takes its data from memory as it leaves, so it sees
every earlier write. Read data is returned one per cycle after a further random
delay, in any order across and within queues.

The model resets with the core reset (rst_n at the slice, core_rst_n at the
top) and drops everything queued. In the reset runs it drives random values on
ret_valid, ret_id, ret_data and both credit buses while the reset is asserted,
which the slice must ignore. At the top this starts at the 7th core_clk edge of
the reset, once the reset has passed the synchronizer and the pipeline to the
slices (see the reset windows below). The testbench can hold the returns, the
reads or the writes of any pseudo-channel, which is how credits are held at
zero and slices are stalled.

The model fails the run when a read or write arrives without a credit of its
pool, when rd_id names a read that is still outstanding, when a write has an
empty mask, or when it would itself return an id that is not outstanding.

Stimulus replay
---------------

The slice run ``+test=cases`` replays every file named in
tests/cases/slice_cases.list (one name per line, ``#`` starts a comment, names
without a folder are taken from tests/cases). A file holds one event per line,
with cycles counted from the release of the reset that starts each file::

   <cycle> req <op> <size> <wide> <addr_hex> <data_hex>
   <cycle> hold_wr_credits <0|1>
   <cycle> hold_returns <0|1>

Numbers are decimal, the address and data are hexadecimal with or without
``0x``. While hold_wr_credits is 1 the controller keeps every write in its
queues, so no write credit comes back, and while hold_returns is 1 it returns
no read data. The local pseudo-channel is taken from sector bits 1 and 0, as with
SHIFT 0. A request waits behind earlier ones if the slice does not accept it
in its cycle. After the last event both holds are released, and the file ends
with the memory comparison. A line that cannot be read, an unknown event, a
file that cannot be opened or holds no event, and an empty list each fail the
run. The list tests/cases/bad_cases.list names a malformed file and a missing
one, and ``+test=cases +cases=tests/cases/bad_cases.list`` fails with four
errors, one for each fault.

Slice testbench runs
--------------------

.. table:: Runs of amo_slice_tb

   ================== =================================================================
   run                what it covers
   ================== =================================================================
   test=ops           every operation, size, element width and aligned offset; CAS
                      with a matching and a failing compare at every size and offset;
                      every kind of illegal request; err_event counted against the
                      illegal requests
   test=pairs         same-sector pairs 1, 2, 3 and 4 cycles apart on a sector whose
                      read is pending, that was just staged, and that is closed
                      without a write credit, each with and without a stream of read
                      returns over the same cycles, where a reopened closed entry
                      must be written exactly once; bursts of 16 and 64 atomics on one
                      sector; 80 atomics on six sectors while read returns are held,
                      so that every operand slot is taken
   test=workload      3,000 requests over hot and cold sectors with 2% illegal ones,
                      then round-robin over 4 and over 8 staged sectors while read
                      returns of other sectors arrive; prints
                      slice_accepts_per_cycle
   test=hotspot       a backlog of 24 to 36 atomics on one sector while single
                      atomics run on four staged sectors; prints
                      staged_latency_cycles; then a backlog of 20 that must be
                      answered at least twice while six staged sectors take one
                      atomic each cycle
   test=credits       write credits held at zero around a closed entry, with a
                      request at each offset from 3 cycles before to 8 cycles after
                      a single credit is returned; read credits held at zero on one
                      pool while atomics on the other three pools must all be
                      answered, then on all four pools
   test=reset         rst_n alone in traffic five times, with writes or returns held
                      in some rounds, random values on the controller outputs during
                      reset, and two requests offered in the first cycle after release
   test=backpressure  rsp_ready low at random and for stretches of 100 cycles;
                      60 requests, mostly illegal, against a full response queue;
                      slice_idle must stay low while executed atomics wait at the
                      response port
   test=seal          a sector hit every cycle for 900 requests, and one hit on every
                      third request among others; its first write must follow its
                      first atomic within 484 cycles
   test=cases         replay of the stimulus files in tests/cases/slice_cases.list
   test=random        random mix with random holds, latencies and backpressure
                      (seeds 2 and 3)
   ================== =================================================================

Top testbench runs
------------------

.. table:: Runs of hibbing_amo_tb

   ================== =================================================================
   run                what it covers
   ================== =================================================================
   test=workload      3,200 requests on each port, the two ports offering every cycle
                      to neighbouring slices, half of them to 12 hot sectors per
                      slice; prints fabric_atomics_per_cycle
   test=stress        all eight slices at once: read credits of one pool held at
                      zero while the other pools must be answered; full tables
                      with a backlog of 20 on one sector while returns are held;
                      then four slices at a time: write credits used up, twelve
                      sectors closed without a credit, ten more activations than
                      merge registers allow, and a hit on each of the twelve, each
                      of which must then be written exactly once; one sector per
                      slice hit every cycle from its own port, which must be
                      written within 484 cycles
   test=disable       slices 2 and 5 disabled, then all but slice 0: DISABLED
                      responses, no memory access by a disabled slice, ERROR bits
                      and their partial and full clear
   test=remap         eight updates in traffic (INTERLEAVE, SLICE_EN and
                      CONTROL.DRAIN); STATUS.BUSY right after the write; every
                      atomic accepted before the write answered when BUSY falls
   test=order         a slice stalled behind held returns while one port holds a
                      request for it and the other port sends one to the same
                      sector, 16 rounds over every slice and both ports as the
                      older one; both ports on one sector in one cycle
   test=backpressure  rsp_ready of both ports low at random and for stretches
   test=core_reset    core_rst_n alone in traffic three times (one reset long enough
                      to read STATUS.READY as 0 during it), requests offered in the
                      first cycle after release, INTERLEAVE kept
   test=reg_reset     reg_rst_n alone in traffic three times with a non-default
                      setting, a register read in the first reg_clk cycle after
                      release, reset values applied by an update
   test=reset_min     core reset, register reset and both together at their minimum
                      lengths, each landing in every core_clk cycle from 0 to 44
                      cycles after a write to INTERLEAVE is raised, which spans the
                      access and the update's crossing; then both together in
                      traffic
   test=registers     reset values, access rights, unused bits, unmapped and unaligned
                      addresses, writes while BUSY, ERROR set and clear
   ================== =================================================================

Every top run starts with both resets asserted together for exactly their
minimum lengths (16 core_clk and 8 reg_clk cycles).

Checks in every run
-------------------

Beyond the reference model, each run checks the port rules that the Interface
document states.

.. table:: Port checks

   ============================== ==============================================
   rule                           check
   ============================== ==============================================
   valid held until ready         rsp_valid may not fall and its payload may
                                  not change while rsp_ready is low
   slice reset                    req_ready, rsp_valid, rd_valid and wr_valid
                                  are low at every edge after one with rst_n
                                  low, up to and including the first edge with
                                  rst_n high
   core reset at the top          fabric req_ready and rsp_valid are low from
                                  the 5th core_clk edge after core_rst_n falls,
                                  memory rd_valid and wr_valid from the 7th,
                                  until the 5th edge after it rises
   register reset                 csr_ack is low from the 4th reg_clk edge after
                                  reg_rst_n falls until it rises
   register port                  csr_ack comes 1 to 4 reg_clk cycles after
                                  csr_req and never without it; csr_rdata is
                                  zero for writes and with csr_error
   address map                    every read and write of a memory port belongs
                                  to that slice under the applied SHIFT, never
                                  to a disabled slice, and no sector is served
                                  by two slices under one setting
   update applied after a drain   at the first request accepted after an update,
                                  memory equals the golden copy
   slice_idle                     with slice_idle high for 4 cycles and nothing
                                  accepted for 16, no response is due and the
                                  controller holds nothing
   unknown values                 no control output is unknown once the reset
                                  has acted
   ============================== ==============================================

The reset windows leave two cycles for each two-stage synchronizer and the
two pipeline stages to the slices, plus one cycle of margin, because the
outputs cannot react to an asynchronous input before they are synchronized.

A settings update is taken as applied at the first request that either port
accepts after the write, or after a register reset, once nothing has been in
flight for four cycles. The hub cannot take a request between stopping and
applying the update, and the runs that change settings keep traffic in flight
across the write, so no request of the old setting is accepted in such a quiet
spell.

Figures
-------

.. table:: Figures printed by the runs

   ============================= ============ ==========================================
   figure                        run          measurement
   ============================= ============ ==========================================
   slice_accepts_per_cycle       slice        requests accepted divided by the cycles
                                 workload     from the first to the last acceptance of a
                                              round-robin phase, the lower of the 4 and
                                              8 sector phases
   staged_latency_cycles         slice        largest count from the accepting cycle to
                                 hotspot      the first cycle with rsp_valid, with
                                              rsp_ready high, over the atomics on the
                                              four staged sectors
   fabric_atomics_per_cycle      top workload requests accepted on both ports in the
                                              2,000 cycles from 600 cycles after the
                                              start of traffic, divided by 2,000
   cycles                        every run    cycles of the run
   ============================= ============ ==========================================

In the round-robin and hot-spot phases the sectors are kept staged by holding
eight writes of their pseudo-channel in the controller, so their entries close
without a write credit and stay in the table. Each phase ends within 256 cycles
of staging, because a sealed entry that cannot be written would stall the
slice's input.

Running
-------

``make bench-slice`` and ``make bench-top`` build each testbench with
Verilator (``--binary --timing``) and run every run there and in the event
simulator, with four threads, and list each run as pass or FAIL with its
figures. Logs and the Verilator build are in build/bench/. A run passes when
its last line is BENCH PASS and no line says BENCH FAIL. Each run prints
BENCH FAIL with the cycle and the reason at every failed check (up to 40), and
stops through a watchdog if it has not finished after its cycle limit.

Not covered
-----------

- Scan shift and test_mode. Both are held at 0 in every run.
- The power-up random state of the registers. It is exercised only in
  simulation of netlists, where the initial values are random; in RTL the
  registers start at zero.
- A change of interleave or enables while requests of the old setting are
  still being offered in a quiet spell, because the testbench could not tell
  which setting the hub used for them.
- A read and a write of the same sector in the same cycle on one memory port.
  The controller model then takes the write as later than the read.
- OPEN_LIMIT with write credits held at zero, where a sealed entry blocks the
  slice input until credits return.
- The scheduler's age bound (every entry with a pending operation picked at
  least once in 2 x TABLE_DEPTH cycles) is checked only loosely. Staged
  sectors that take one atomic each cycle build small backlogs of their own,
  so the hot-spot run cannot starve a backlog completely.
- Timing of ERROR bits within 8 reg_clk cycles of an event. The registers and
  disable runs read ERROR only after a quiet spell of 12 reg_clk cycles.
