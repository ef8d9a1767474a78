Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A
second reading of the plan against the requirements added cases S1 to S3.
These hold for the plan as first written, and their fix is in the
specification.

The bus track plan of run 132 changed the top's architecture. Every memory
and fabric bus that crosses a slice runs on planned tracks with a repeater
beside the slice pin, and the slice of row r0 in each column takes the middle
port span. Its review added cases B1 to B8, which hold for the layout of
run 136. A fix marked open has not been made. The last column names the
test, model or run that covers each case.

The scan entry on ports of their own (17 chains) and the grid that feeds the
slice pins and the outer rails changed the architecture again. Their review,
on the documents and the global route of run 144, added cases C1 to C5.

The memory channel plan, the scan-input hold margin, the jog repeaters and
the length bounds of runs 151 and 152, and the sized crossing drivers of
run 153, were reviewed on the documents, the scripts and the run records,
with lengths and track counts computed from the scripts' geometry and the
slice's LEF, not read from a routed layout. That review added cases D1 to
D8.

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
   * - B1
     - serious
     - every memory chain of rows r1 and r2 has a straight segment longer than
       the 150 um that the specification gives a BUFx8 at 120 ps. The chain of
       slice 0 (row r1) runs 152.0 um over slice 1, from its channel repeater
       at y = 182.4 um to the top row of the south band at y = 30.4 um. The
       chain of slice 2 (row r2) runs 156.1 um over slice 0, from y = 329.3 um
       to the bottom of the r0 to r1 channel at y = 173.2 um. The 150 um rule
       does not hold either. Run 132 gives BUFx8 a worst transition of 123 ps
       at 125 to 140 um and 215 ps at 140 to 150 um, counting only segments
       routed within 1.05 times their length.
     - open. With the south band's repeaters in the top row of the margin and
       the middle repeater of a row r2 chain at the top of the r0 to r1
       channel, every memory segment would be about 147 um long, and run 132
       still shows misses at that length. The pending list is therefore wrong
       to put the remaining misses down to bent chains alone.
     - run 132 (driver table), run 136 (1,585 pins over 120 ps). No run counts
       the misses by chain segment.
   * - B2
     - serious
     - at the second stepping's 80 ps, no ECO can repair a memory crossing of
       row r1 or r2. Each crossing spans a whole slice, at least 135.27 + 2 x
       1.08 = 137.4 um and 142.8 to 156.1 um as placed. The ECO may only add
       and resize cells, and no cell can stand over a slice. Run 132 shows
       BUFx24 at 80 ps on 82% of the segments of 125 to 140 um, 17% of 140 to
       150 um and 37% of 150 to 160 um.
     - open. This must be settled in the first stepping, for example by a wider
       M7 rule on the crossings. Over the slice of row r0, M7 already carries
       1,098 wires on about 1,630 free tracks, so the buses there cannot all
       take double-width wires.
     - run 132, and run 133 (8,099 pins over 80 ps on the layout of run 128).
       No ECO has been built on the layout of run 136.
   * - B3
     - minor
     - the two memory buses over the slice of row r0 do not interleave. The
       west-span bus has 629 tracks 0.183 um apart and the east-span bus 469
       tracks 0.245 um apart, so with the phases of 0.25 and 0.75 their tracks
       fall together. In column c0, 328 of the 1,097 gaps between neighbouring
       tracks are under the M7 pitch of 0.064 um, 164 are under 0.032 um and
       the smallest is 0.2 nm. Column c1 is the same.
     - open. A single list of 1,098 tracks 0.105 um apart, shared out between
       the two buses in proportion, with each bus kept in pin order.
     - nothing separates this case. Run 132 lists the row r1 buses over the
       slice of row r0 among the chains that global routing still bends.
   * - B4
     - minor
     - the 160 bits that the east-span bus sends down the column channel are
       planned 0.05625 um apart in a 9 um lane, closer than the M7 pitch. The
       lane has 140 M7 tracks, and about 20 of them lie under the M7 strap pair
       near x = 220.3 um (349.9 um in column c1). The whole 11.66 um channel
       has about 154 M7 tracks after the straps and the 5% reserve, so at least
       6 bits, and 46 if the lane is kept, run 143 to 156 um on M5 or M3. With
       the flow's layer values, 156 um of M5 alone has a 10 to 90% time of 0.9
       RC = 73 ps, and 156 um of M3 has 123 ps.
     - open. About 110 bits fit on M7 in the lane beside the strap pair, or the
       lane must cover the whole channel less the straps.
     - nothing separates these nets. The transition count of run 136 is not
       broken down by chain.
   * - B5
     - minor
     - in column c1, the 160 channel bits of slice 5 (row r2) are planned from
       x = 347.5 to 356.5 um, but in the row channel below row r2 the notch
       starts at x = 354.24 um and y = 326.16 um, and the core ends 0.27 um
       inside it. There 46 of the tracks lie outside the core, so the first
       repeaters of these chains cannot stand on their tracks, although the
       specification says that every repeater of a chain does. In the
       repeater's search box only the row at y = 325.62 um reaches east of the
       notch, so most of them are pushed west off their tracks.
     - open. The lane of column c1 must end inside the core's edge at the
       notch, with the number of channel bits taken from the width left.
     - nothing. The floorplan check does not look at repeater positions.
   * - B6
     - minor
     - the worst vertical cut through the south margin under column c0 carries
       834 wires, not the 572 that the specification, the floorplan script and
       run 132 give. At x = 182.0 um, the boundary of the mem1 and mem2 spans,
       the cut is crossed by 329 wires of mem2 from tracks west of it, 187 of
       mem0 from tracks east of it and 318 of slice 1's own pins east of it.
       572 is the count for the trial in which each crossing bus took its own
       half of the slice, which was not adopted. Column c1 carries 857 wires at
       x = 308.3 um. The row swap lowers the worst cut under column c0 from
       about 948 to 834, not to 572.
     - open. The figures must be corrected. The worst cut, 857 wires in column
       c1, is within the about 860 wires that the specification's routing
       demand allows a 24 um margin.
     - run 136. Build A routes the south margin with no violations, and builds
       B and C stalled in detailed routing there, under column c0.
   * - B7
     - serious
     - the memory wires of slices 2 and 5 are longer than the 320 um that the
       specification's timing budgets allow (300 um in the slice's port
       budgets). Their south pins stand 330.5 um above the south edge. The
       longest, mem2_wr_data[150], runs 414.7 um (pin at x = 105.8 um, track at
       101.9 um, port at 182.2 um) through three repeaters and the port buffer.
       At the specification's 70 ps for each 130 um hop that takes 223 ps, plus
       20 ps for the port buffer. The outside share becomes 723 ps against the
       700 ps that the slice is signed off to, 23 ps more than the reserve.
     - open. The slice's memory budget must count about 420 um and four stages
       for row r2 (725 ps outside), or else the top's flat timing is the only
       check on these paths.
     - the top's setup at SS (run 135: sign-off -8.8 ps on mem5_ret_data[24]
       into slice 5; run 136, build A +19.6 ps in the flow's extraction). The
       slice's own sign-off does not cover it.
   * - B8
     - minor
     - after the row swap, the specification's hub section still puts slices 0,
       3 and 6 in row r0 and slices 1, 4 and 7 in row r1. Its scan chain
       section names chains 1, 4 and 7 as the middle hub bands and chains 0, 3
       and 6 as the south ones. The comment on the merge's row stages in the
       RTL says that slices r, r+3 and r+6 stand in row r. The layout has
       slices 1, 4 and 7 in row r0 and 0, 3 and 6 in row r1. Each row group of
       the merge and the distribution still lies in one row, so only the text
       is wrong.
     - open. The specification's hub and scan chain sections must follow the
       slice placement table. The RTL comment went with the merge's row
       stages.
     - nothing. The floorplan check counts slices by column.
   * - C1
     - medium
     - a tester that takes the chain lengths from the specification gets them
       wrong: the slice's table gave 2,786 to 2,787 flops a chain (11,145 in
       all) where the netlist of run 137 has 2,574 and 3 x 2,575 (10,299), and
       the hub's chains were given as about 1,900 where run 144 has 1,882 to
       1,906. Every stage inverts, so a chain of odd length comes out inverted,
       and a wrong length fails every compared bit
     - fixed. The slice's table gives the lengths of run 137, and the
       integration notes include a table of every chain's length and scan_out
       polarity, written from the layout's chain reports by
       scripts/chain_table.py (make chain-table)
     - the scan shift simulation of the top, which traces each chain
   * - C2
     - medium
     - the requirements allow 3% of static drop per rail over both levels,
       shared as 1.0% in the slice and 2.0% in the top. The top's figure is
       taken with each net fed over the whole length of its M9 pins, so the
       drop along M9 between the chip's bumps is in neither share, and no bump
       pitch is stated. The trial of run 141 with the slice's 0.78% already
       sums to 3.13% on VDD and 3.24% on VSS
     - open. The bump pitch that the block needs and the M9 drop between
       bumps must be stated and taken out of the top's 2.0%; the top's own
       drop must first reach 2.0%
     - the top's ir check; no run with bump feed points
   * - C3
     - low
     - the specification's routing demand still gave a strap share of about 6%
       over the slices and 66% and 38% of the free M7 tracks for the crossings.
       The new grid blocks 8.3% of M7 with spacing counted, so 1,586 of a
       slice's 1,829 M7 tracks stay free and the crossings use 69% and 40%
     - fixed in the specification. Global routing of run 144 shows no M7
       overflow over the slices
     - run 144, global route
   * - C4
     - low
     - the specification and the integration notes put the register port's
       pins from 60 um to 163 um, while the pin script places them from 110.2
       um to 213.1 um (csr_req at 110.652 um in run 144)
     - fixed in both documents
     - the hand-off view check of the LEF pins
   * - C5
     - low
     - a chip-level scan simulation on the RTL reads zeros, because the RTL
       ties every scan_out low and leaves scan_in unread, which neither the
       interface nor the integration notes said
     - fixed. Both documents state that the chains exist only in the netlist
       after layout
     - nothing; the scan shift simulation runs on the netlist
   * - D1
     - serious
     - the second stepping never sized a bus repeater. The chain script marks
       every chain repeater and net do-not-touch, and the ECO's repair kept
       to that mark, so on run 148's base 4,822 of its 4,920 pins over 80 ps
       were chain pins and none of its 1,022 resized cells was a repeater
     - fixed. Before its repair the ECO steps up the size of every chain
       repeater that drives a pin over its limit, up to BUFx24, and lets a
       resized repeater move in legalization
     - run 154 (855 chain repeaters resized in two rounds)
   * - D2
     - medium
     - the channel bits' longest wire, from the westmost channel pin of slice
       2 or 5 to its port, is about 462 um through five or six BUFx12f,
       against the 320 um that the memory port budget allows. At the
       specification's 70 ps for each 130 um hop the outside share comes to
       about 749 ps, against the 700 ps that the slice is signed off to
     - open. The specification now states the length. The sign-off's slack,
       timed with the slice's views, passes on these paths, and their own
       slack is not reported
     - sign-off slack (runs 151 to 153); no path report, and no flat timing
       of these layouts
   * - D3
     - medium
     - a column channel's free vertical tracks (about 620 on M3, M5 and M7)
       carry the 480 channel bits and up to 160 fabric pin jogs, about 103%.
       The channel repeaters beside each slice's middle fill every row there
       for some 7 um, so fabric repeaters whose tracks lie in that band stand
       up to 8 um off them
     - open. The specification gives the channel's share. Global routing
       ends with 34 tracks of overflow in run 153 and detailed routing with
       no violation, but the overflow is not reported by region
     - run 153, global and detailed route
   * - D4
     - medium
     - the length bound is not held on every net (the worst pin of run 152
       is on a net 1.18 times its 161 um), and pins over 120 ps that are not
       chain inputs rose from 14 to 65, among them 16 csr_rdata outputs on
       the north edge whose repair buffer stood about 150 um of wire away
     - open. In run 153 only four such pins are left, with a new placement,
       not by a fix. No report lists the bounded nets that end over their
       bound
     - sign-off electrical (runs 152 and 153)
   * - D5
     - medium
     - larger crossing drivers missed sign-off hold by 3.7 ps at FF in run
       147, and the gain expected from them rested on a what-if that also
       sized the south band's drivers
     - judged by the sign-off's slack at FF in both modes and by the hold
       share of the second stepping on the new base
     - runs 153 and 154
   * - D6
     - medium
     - the specification kept the 150 um rule for BUFx8, said that two buses
       over one slice interleave (104 of 777 memory track gaps are under the
       M7 pitch), counted five stages for every channel chain, and gave the
       channel no share of its tracks
     - fixed in the specification. B3 stays open. B4 and B7 count the 160
       bits and 414.7 um of the earlier plan, and D2 and D3 replace their
       figures. B5 was not checked on a layout
     - none
   * - D7
     - low
     - the fall from 1,321 to 611 pins was credited to the length bounds
       alone, although the jog repeaters of the same run removed 174 of the
       710, and the bound's comment gave the experiment's 2.9% for the
       flow's 3.1%
     - fixed in the specification, the record and the comment
     - run 152
   * - D8
     - low
     - the flow's hold margin on the scan inputs also covers scan_en and
       test_mode, is missing from the second stepping's flow constraints,
       and other short port paths with a minimum delay of 0 get none,
       although the same cause (the flow's extraction a few ps better than
       the sign-off's) applies to them
     - open
     - sign-off slack at FF (runs 151 to 153)
