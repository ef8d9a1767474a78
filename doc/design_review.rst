Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A
second reading of the plan against the requirements added cases S1 to S3.
Each finding below holds for the plan as first written. The fix is in the
specification, and the last column names the test, model or run that covers
it.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - two adds on one staged sector 2 or 3 cycles apart; the second read the staging slot before the first result reached it
     - per-entry merge registers in flip-flops; every operation reads and writes its entry's merge register
     - slice bench pairs 1 to 4 cycles apart with and without read returns; pipeline model
   * - R2
     - serious
     - single operations round-robin over four staged sectors filled both staging ports, and any return cost a cycle
     - hits use only the merge registers; the staging buffer is read once per activation and written once per return or spill
     - slice bench round robin over 4 and 8 staged sectors with returns, slice_accepts_per_cycle
   * - R3
     - serious
     - a long list on one sector ran to its end and starved staged sectors
     - the scheduler arbitrates every cycle, a lone staged operation goes first, backlogs share the rest with a bound
     - slice bench hot spot, staged_latency_cycles
   * - R4
     - serious
     - write-back read the slot, a reopen merged, and the older copy was written
     - commit only with a credit in hand into WRITING; a hit on WRITING stalls until wr_valid, then allocates anew
     - pipeline model; slice bench with write credits held at zero around the commit
   * - R5
     - serious
     - the hub stopped with a request still in its registers and the new interleave split a sector across two slices
     - an update waits for empty hub queues, idle      t slices for longer than the idle round trip, and full write credit pools
     - op bench interleave and enable changes in traffic
   * - R6
     - serious
     - a short core reset met late returns and credit pulses for reads sent before it
     - the controller's queues reset with core_rst_n; the slice ignores returns and credits in reset and reloads its pools at release
     - slice and top bench core reset in traffic; controller model assertion on ids; message model
   * - R7
     - serious
     - ASAP7 has no scan flip-flop with an asynchronous reset; gated registers missed a synchronous reset
     - synchronous resets on scan flip-flops behind a two-stage synchronizer; reset ORed into every clock-gate enable
     - four-state simulation after reset; scan check of the chains
   * - R8
     - serious
     - 1,749 wires to row r0 turned south in a 40 um hub with about 1,730 free tracks
     - a 50 um hub with a section per row and fabric pins beside rows r0 and r1; the first
       full layout still overflowed there, so the hub is 100 um with its units unfenced
     - top global route, runs 111 to 126 (8,574 tracks over in run 126, open)
   * - R9
     - serious
     - slices on the die edge left no room for the 5,032 memory-port buffers
     - 10 um margins on the south and east edges; the south margin is 24 um since
       its memory wiring overflowed at 10 um
     - floorplan check in CI; runs 120 to 123
   * - R10
     - serious
     - hold buffers at 1,136 macro inputs per slice used up the second stepping's 8% cap
     - macro clock pins on the register tree's leaves, slightly early; a hold-buffer budget per level
     - hold-buffer share script at every routed run (first full layout pass)
   * - M1
     - minor
     - hold planned at FF only
     - setup and hold timed and repaired at SS and FF
     - sign-off slack at both corners
   * - M2
     - minor
     - a port-0 request for a stalled slice let a later port-1 request to the same sector pass
     - a request waits while the other port holds an older one for the same slice
     - top bench, both ports to one sector with a stalled slice
   * - M3
     - minor
     - the top's estimate of 14,000 cells was below what its registers imply
     - single slice input register; the estimate is restated from the first synthesis
     - cell counts of the trial synthesis in the run records
   * - S1
     - serious
     - after an interleave change the slice charged a request to a pool that the controller did not use, and hung or overran a queue
     - the hub decodes the local pseudo-channel from the applied interleave and passes it with the request (req_pchan); the table entry keeps it
     - top bench interleave changes; slice bench credit checks in the controller model
   * - S2
     - serious
     - a response left long before its write, and a steadily hit sector was never written
     - CONTROL.DRAIN with STATUS.BUSY gives a completion point; an entry is sealed after OPEN_LIMIT cycles
     - slice bench steady hits past OPEN_LIMIT; top bench drain
   * - S3
     - serious
     - an atomic on a spilled, staged sector waited about 40 cycles for a merge register while eight backlogged sectors held all eight
     - any merge register whose entry has nothing in the pipeline can be spilled, through a spill register that frees it at once
     - slice bench hot spot with eight busy sectors; pipeline model
