Verification
============

Both levels are verified by self-checking testbenches written from the
Interface and Specification documents. A reference model predicts every
response and the final memory content, and a model of the memory controller
serves each slice's memory port. The slice testbench (amo_slice_tb) drives one
amo_slice with its default parameters, and in a build of its own with
TABLE_DEPTH = 48. The top testbench (hibbing_amo_tb) drives hibbing_amo with
one controller model on each of the eight memory ports and a register driver
on reg_clk.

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
after a random latency between two limits that each run sets, and a run can
give writes a latency range of their own. A read does not leave before every
earlier write of its own sector in the same pseudo-channel, and it takes its
data from memory as it leaves, so it sees every earlier write. Read data is
returned one per cycle after a further random delay, which a run can give a
lower limit, in any order across and within queues. A credit pulse comes one
cycle after its request leaves the queue, and read data one cycle after its
return delay, so with a latency and a return delay of 0 both come one cycle
after the request. Read data therefore never comes before the read's credit,
and its delay from the read is the sum of the two random delays.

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
                      returns of other sectors arrive, then 420 requests on one new
                      sector, a window that holds its entry's seal and must hold its
                      first write; prints slice_accepts_per_cycle
   test=hotspot       a backlog of 24 to 36 atomics on one sector while single
                      atomics, one every 3 to 6 cycles, run on four staged sectors;
                      a backlog of 20 that must be answered at least twice while six
                      staged sectors take one atomic each cycle; five backlogs of 8
                      on chosen table entries that take turns, none waiting more
                      than 12 cycles between responses, in 8 rounds that place a
                      backlog on every entry; three probes in which a backlog of 14
                      to 21 atomics waits while 120 lone atomics arrive one per
                      cycle, round robin over 5, 6 and 7 staged sectors; the case of
                      test=override at the default depth; prints
                      staged_latency_cycles
   test=credits       write credits held at zero around a closed entry, with a
                      request at each offset from 3 cycles before to 8 cycles after
                      a single credit is returned; read credits held at zero on one
                      pool while atomics on the other three pools must all be
                      answered, then on all four pools
   test=reset         rst_n alone in traffic five times, with writes or returns held
                      in some rounds, random values on the controller outputs during
                      reset, and two requests offered in the first cycle after release
   test=backpressure  each bit of rsp_ready low at random, with stretches of 100
                      cycles on one port or on both; 60 requests, mostly illegal,
                      against a full response queue (both bits low); slice_idle
                      must stay low while executed atomics wait at the response
                      port
   test=port_stall    one port's rsp_ready held low while one or two of its
                      responses wait in the slice, and the other port offers a lone
                      atomic every cycle, round robin over six staged sectors (150
                      atomics); each waiting response holds one of the six shared
                      response places, so the free port issues into 5 - w places of
                      a five-cycle loop (w waiting); its 150 atomics must be
                      accepted within ceil(750 / (5 - w)) + 10 cycles and answered
                      within 20 cycles more while the stall lasts, after which only
                      the stalled port's own responses may be due; ports 0 and 1
                      stalled in turn, with w = 1 and then w = 2; fails on a slice
                      whose ports share one in-order response queue
   test=seal          a sector hit every cycle for 900 requests, and one hit on every
                      third request among others; its first write must follow its
                      first atomic within 484 cycles
   test=cases         replay of the stimulus files in tests/cases/slice_cases.list
   test=random        random mix with random holds and latencies, each bit of
                      rsp_ready low in one cycle of eight (seeds 2 and 3)
   test=override      TABLE_DEPTH = 48 build only: write credits of all four pools
                      spent, six sectors with one ADD each left CLOSED, ten ADDs on
                      a seventh sector accepted back to back while its read data is
                      held, then from the cycle at which that data returns (T) 170
                      lone ADDs accepted one per cycle, round robin over the six;
                      read data comes two cycles after each read, and the backlog's
                      first five responses must be taken at T + 37, 69, 101, 133 and
                      165, one per 31-cycle override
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
   test=backpressure  rsp_ready of both ports low at random and for stretches; then
                      for each port and each slice, the other port's rsp_ready low
                      with four of its responses from that slice, which fill its
                      output buffer and the slice's own and shared slot of that
                      port, then the port's own rsp_ready low while it is offered
                      16 requests 30 cycles apart on the following slices in turn;
                      then for each port, on slice 0 and on one other slice, its
                      rsp_ready low while the other port sends every request to
                      that slice, and it is offered 16 requests 30 cycles apart,
                      the first four to that slice and the rest to the other
                      slices in turn, once from 100 and once from 101 cycles
                      after the stream starts; then a stall of 600 cycles of each
                      port in turn under the load of test=rsp_stall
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
   test=rsp_stall     both ports offer a request every cycle, each to a sector never
                      used before on a random slice other than the one the other
                      port offers in that cycle (ADD, XOR, SWAP, AND, OR and UMAX at
                      every size), with credits and read data one cycle after each
                      request; fab0_rsp_ready low for 50 cycles after 2,500 cycles,
                      and the load goes on for 4,000 more; then again with port 0 on
                      slices 0 to 3 and port 1 on slices 4 to 7; then both phases
                      with fab1_rsp_ready low instead, and port 1 on slices 0 to 3
                      and port 0 on slices 4 to 7 in the second; prints
                      fabric_atomics_per_cycle
   test=latency       the same load without a stall, with read credits 1 to 3
                      cycles, write credits 1 to 4 cycles and read data 2 to 8
                      cycles after each request, for 3,500 cycles; then eight
                      phases of 1,500 cycles, each port on one slice of its own, so
                      that every slice serves each port once and port 1 serves
                      slice 0 in one phase; each port hits four sectors in turn and
                      replaces each after four hits, so every request misses with
                      few entries in use or hits a READING, STAGED or merging
                      entry; credits and read data one cycle after each request;
                      prints fabric_atomics_per_cycle
   ================== =================================================================

The stall run and the first part of the latency run put every request on a
new sector, so every atomic costs one read and one write at its slice. They
must reach 2.0 accepts per cycle. The stall run checks the 2,000 cycles before
each stall and every window of 1,000 consecutive cycles from 1,000 to 4,000
cycles after it, and the latency run checks the last 3,000 of its 3,500
cycles. A window that falls
short fails the run. The stall run also prints the atomics in flight on each
port before the stall and at its end.

Each phase of test=latency with one slice per port must reach 2.0 accepts
per cycle in every window of 1,000 cycles between 300 and 1,500 cycles after
its start, and each port must return one response in every cycle of those
windows, because at that load each port returns exactly as many responses as
it takes.

In the backlog part of test=backpressure a stalled port must take exactly 10
requests: 8 whose responses wait in the slots and 2 in its output buffer.
This holds however many of the other port's responses the slots hold, and
while the other port streams through a slice whose own and shared slot the
stalled port needs. The shared slot is then freed every other cycle by the
other port's select, and the stalled port's response must enter it in such a
cycle. The step therefore runs twice, with the stalled port's requests one
cycle later the second time, so that its response meets both phases of that
pattern. Each port must then take its held requests and return every
response within 200 cycles of its stall ending, while the other port is
still stalled.
The long stalls have no rate bar and are checked by the reference model,
which fails on a response that is lost, repeated or out of order on its
sector.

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
   valid held until ready         at the fabric ports, rsp_valid may not fall
                                  and its payload may not change while
                                  rsp_ready is low
   slice response port            a response moves at an edge with rsp_valid
                                  and rsp_ready[rsp_tag[10]] high, rsp_valid
                                  may not fall without a transfer, and the
                                  response presented for a fabric port (tag,
                                  status and data) may not change until it is
                                  taken, while a response of the other port
                                  may be presented in between
   no path from rsp_ready         at the slice, rsp_ready changes at the
                                  falling edge of core_clk, and every output
                                  sampled a quarter cycle after the rising
                                  edge must equal its value three quarters of
                                  a cycle after it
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
                                              window, the lowest of the 4 and 8 sector
                                              round-robin phases and the 420-request
                                              window through a seal
   staged_latency_cycles         slice        largest count from the accepting cycle to
                                 hotspot      the cycle in which the response is taken,
                                              with both bits of rsp_ready high, over the
                                              lone atomics of the hot-spot phase, of the
                                              three probes and of the override case
   fabric_atomics_per_cycle      top workload requests accepted on both ports in the
                                              2,000 cycles from 600 cycles after the
                                              start of traffic, divided by 2,000
   fabric_atomics_per_cycle      top          accepts on both ports per cycle, the
                                 rsp_stall    lowest of the 2,000 cycles before each
                                              stall and of every 1,000 consecutive
                                              cycles from 1,000 to 4,000 cycles after
                                              it, in all four phases
   fabric_atomics_per_cycle      top latency  the lowest of the accepts on both ports
                                              in the last 3,000 of 3,500 cycles,
                                              divided by 3,000, and, for each phase
                                              with one slice per port, the sum of
                                              each port's fewest accepts in 1,000
                                              cycles, divided by 1,000
   cycles                        every run    cycles of the run
   ============================= ============ ==========================================

The sign-off's goals are at least 1.0 for slice_accepts_per_cycle, at most 7
cycles for staged_latency_cycles and at least 2.0 for
fabric_atomics_per_cycle. It takes bench_fabric_atomics_per_cycle from the
top's workload run alone, and the project's own configuration adds the same
goal on bench_min_fabric_atomics_per_cycle, the lowest value over the runs
that print the figure. With seed 1 the slice runs give 0.959 and 27 cycles,
and both misses are open items of the sign-off. test=rsp_stall reaches 2.000
in every window with seeds 1 to 4, 13 and 14, and test=latency gives 2.000.

In the round-robin, hot-spot, probe and port-stall phases the sectors are kept
staged by holding eight writes of their pseudo-channel in the controller, so
their entries close without a write credit and stay in the table. The
override case holds the writes of all four pools in the same way. Such a
phase must end before the entries are sealed, because a sealed entry that
cannot be written would stall the slice's input.

Running
-------

``make bench-slice`` and ``make bench-top`` build each testbench with
Verilator (``--binary --timing``) and run every run there and in the event
simulator, with four threads, and list each run as pass or FAIL with its
figures. ``make bench-slice-deep`` builds the slice testbench with
SLICE_TABLE_DEPTH = 48 defined, which instantiates amo_slice with
TABLE_DEPTH = 48, and runs test=override in both simulators. ``make bench``
runs all three targets. CI runs the deep build through
``make bench-slice-deep-sim``, in the event simulator only. The sign-off runs
only the default build, because the synthesized slice of the gate-level runs
has no parameters.

Logs and the Verilator builds are in build/bench/. A run passes when its last
line is BENCH PASS and no line says BENCH FAIL. Each run prints BENCH FAIL
with the cycle and the reason at every failed check (up to 40), and stops
through a watchdog if it has not finished after its cycle limit.

The Verilator build of the top testbench takes about 35 minutes, because the
test sequence compiles into one very large function. The event simulator
builds it in seconds.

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
- The scheduler's 31-cycle override (a backlog head that has waited 31
  cycles is picked ahead of every other class) is checked to the cycle only
  in the override case, at TABLE_DEPTH 24 (test=hotspot) and 48
  (test=override). Depths 25 to 47 are not simulated. Elsewhere the
  override is checked only loosely, and because several entries can reach 31
  together and then take turns, a head can wait longer than 31 cycles.
- Timing of ERROR bits within 8 reg_clk cycles of slice k's err_event pulse
  or of the cycle in which the hub queues a DISABLED response. The registers
  and disable runs read ERROR only after a quiet spell of 12 reg_clk cycles.
