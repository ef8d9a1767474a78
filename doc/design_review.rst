Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A
second reading of the plan against the requirements added cases S1 to S3.
Each finding below holds for the plan as first written. The fix is in the
specification, and the last column names the test, model or run that covers
it.

.. table:: Findings

   ==== ======== ============================================ ================================================ ===========================================
   id   severity failing case                                 fix                                              covered by
   ==== ======== ============================================ ================================================ ===========================================
   R1   serious  two adds on one staged sector 2 or 3 cycles  per-entry merge registers in flip-flops; every   slice bench pairs 1 to 4 cycles apart with
                 apart; the second read the staging slot      operation reads and writes its entry's merge     and without read returns; pipeline model
                 before the first result reached it           register
   R2   serious  single operations round-robin over four      hits use only the merge registers; the staging   slice bench round robin over 4 and 8
                 staged sectors filled both staging ports,    buffer is read once per activation and written   staged sectors with returns,
                 and any return cost a cycle                  once per return or spill                         slice_accepts_per_cycle
   R3   serious  a long list on one sector ran to its end     the scheduler arbitrates every cycle, a lone     slice bench hot spot, staged_latency_cycles
                 and starved staged sectors                   staged operation goes first, backlogs share
                                                              the rest with a bound
   R4   serious  write-back read the slot, a reopen merged,   commit only with a credit in hand into WRITING;  pipeline model; slice bench with write
                 and the older copy was written               a hit on WRITING stalls until wr_valid, then     credits held at zero around the commit
                                                              allocates anew
   R5   serious  the hub stopped with a request still in its  an update waits for empty hub queues, idle      top bench interleave and enable changes in
                 registers and the new interleave split a     slices for longer than the idle round trip,      traffic
                 sector across two slices                     and full write credit pools
   R6   serious  a short core reset met late returns and      the controller's queues reset with core_rst_n;   slice and top bench core reset in traffic;
                 credit pulses for reads sent before it       the slice ignores returns and credits in reset   controller model assertion on ids; message
                                                              and reloads its pools at release                 model
   R7   serious  ASAP7 has no scan flip-flop with an          synchronous resets on scan flip-flops behind a   four-state simulation after reset; scan
                 asynchronous reset; gated registers missed   two-stage synchronizer; reset ORed into every    check of the chains
                 a synchronous reset                          clock-gate enable
   R8   serious  1,749 wires to row r0 turned south in a      a 50 um hub with a section per row and fabric    top global route with per-cut demand
                 40 um hub with about 1,730 free tracks       pins beside rows r0 and r1                       (first full layout pass)
   R9   serious  slices on the die edge left no room for the  10 um margins on the south and east edges       floorplan check in CI
                 5,032 memory-port buffers
   R10  serious  hold buffers at 1,136 macro inputs per       macro clock pins on the register tree's leaves,  hold-buffer share script at every routed
                 slice used up the second stepping's 8% cap   slightly early; a hold-buffer budget per level   run (first full layout pass)
   M1   minor    hold planned at FF only                      setup and hold timed and repaired at SS and FF   sign-off slack at both corners
   M2   minor    a port-0 request for a stalled slice let a   a request waits while the other port holds an    top bench, both ports to one sector with a
                 later port-1 request to the same sector      older one for the same slice                     stalled slice
                 pass
   M3   minor    the top's estimate of 14,000 cells was       single slice input register; the estimate is     cell counts of the trial synthesis in the
                 below what its registers imply               restated from the first synthesis                run records
   S1   serious  after an interleave change the slice         the hub decodes the local pseudo-channel from    top bench interleave changes; slice bench
                 charged a request to a pool that the         the applied interleave and passes it with the    credit checks in the controller model
                 controller did not use, and hung or          request (req_pchan); the table entry keeps it
                 overran a queue
   S2   serious  a response left long before its write, and   CONTROL.DRAIN with STATUS.BUSY gives a           slice bench steady hits past OPEN_LIMIT;
                 a steadily hit sector was never written      completion point; an entry is sealed after       top bench drain
                                                              OPEN_LIMIT cycles
   S3   serious  an atomic on a spilled, staged sector        any merge register whose entry has nothing in    slice bench hot spot with eight busy
                 waited about 40 cycles for a merge register  the pipeline can be spilled, through a spill     sectors; pipeline model
                 while eight backlogged sectors held all      register that frees it at once
                 eight
   ==== ======== ============================================ ================================================ ===========================================
