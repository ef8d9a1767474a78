Interface
=========

hibbing-amo executes atomic read-modify-write operations for one HBM3E
stack. Two fabric ports deliver atomics, the hub sends each to one of eight
slices by address interleave, and the slice reads the target sector from the
memory controller, applies every atomic queued on that sector in arrival
order, writes the sector back once under a byte mask and returns the old value
on the fabric port that sent the atomic. This page gives everything that can
be seen at the ports and registers of the top (hibbing_amo) and of one slice
(amo_slice), which is hardened and verified on its own.

All times are in cycles of core_clk unless a port belongs to reg_clk. A
transfer on a valid/ready pair takes place in a cycle in which both are
sampled high at the rising edge. A valid, once asserted, stays asserted until
the transfer, and its payload stays unchanged everywhere but at the slice's
response port (see Slice ports). No ready depends combinationally on the valid
that it answers.

Operations
----------

A request names an operation, a size and an element width, a byte address
and a 256-bit data word. The address selects a 32-byte sector (req_addr[35:5],
the 31-bit sector address) and an offset inside it (req_addr[4:0]). The
addressed bytes are the ``size`` bytes starting at the offset.

.. table:: Operation codes (req_op)

   ===== ======= ===========================================================
   code  name    new value of each element
   ===== ======= ===========================================================
   0     ADD     old + operand, modulo 2 to the element width
   1     AND     old AND operand
   2     OR      old OR operand
   3     XOR     old XOR operand
   4     SMIN    the smaller, as two's-complement numbers
   5     SMAX    the larger, as two's-complement numbers
   6     UMIN    the smaller, as unsigned numbers
   7     UMAX    the larger, as unsigned numbers
   8     SWAP    operand
   9     CAS     see below
   10-15 illegal
   ===== ======= ===========================================================

.. table:: Sizes and element widths

   ============ ======== ===================================
   field        value    meaning
   ============ ======== ===================================
   req_size     0        4 bytes
   req_size     1        8 bytes
   req_size     2        16 bytes
   req_size     3        32 bytes
   req_wide     0        32-bit elements
   req_wide     1        64-bit elements
   ============ ======== ===================================

Elements are little-endian. A 32-bit element occupies bytes 4i to 4i+3 of
the sector and a 64-bit element bytes 8i to 8i+7. Data is carried at its
sector position: byte j of req_data (bits 8j+7 to 8j) is the operand byte
for sector byte j, and bytes outside the addressed bytes are ignored.

Compare-and-swap (CAS) works on 4, 8 or 16 bytes as one value. The compare
value is carried at the addressed bytes' position, and the swap value at the
same position in the other half of the sector (byte j of the swap value is
req_data byte j XOR 16). If every addressed byte of the sector equals the
compare value, the addressed bytes take the swap value. Otherwise the sector
is unchanged.

A request is illegal when any of these holds: req_op is 10 or more; req_size
is 0 and req_wide is 1; req_op is CAS and req_size is 3 or req_wide is 1; the
offset is not a multiple of the size. An illegal request gets a response with
status ILLEGAL and touches no memory and no table entry.

.. table:: Response status (rsp_status)

   ===== ========= ==========================================================
   code  name      meaning
   ===== ========= ==========================================================
   0     OKAY      executed; rsp_data holds the old value
   1     ILLEGAL   not executed, see the rules above; rsp_data is zero
   2     DISABLED  not executed, the slice that owns the sector is disabled;
                   rsp_data is zero
   3     (unused)  never returned
   ===== ========= ==========================================================

For OKAY, rsp_data holds the old value of the addressed bytes at their sector
position and zero in every other byte. The old value is the sector's content
immediately before this atomic was applied, so it includes every earlier
atomic on the sector. For CAS the old value is returned whether or not the
swap took place. The response carries the request's tag unchanged.

Address map
-----------

The interleave setting (register INTERLEAVE, field SHIFT, 0 to 15) mirrors
the memory controller's address map. The 5-bit pseudo-channel of a sector is
``sector[SHIFT+4:SHIFT]``. Its upper three bits select the slice (slice k
serves pseudo-channels 4k to 4k+3 and owns memory port ``memk_``), and its lower
two bits, the local pseudo-channel, select one of the slice's four credit
pools. The hub passes the local pseudo-channel to the slice with the request
(req_pchan), so the slice never decodes the address map itself. All requests
to one sector therefore go to one slice and one pseudo-channel queue for as
long as the setting holds.

Top level ports
---------------

Every port belongs to core_clk unless the table says otherwise.

.. table:: Fabric ports (fab0\_ and fab1\_, west edge)

   ============== ===== ===== ===========================================
   signal         dir   bits  function
   ============== ===== ===== ===========================================
   req_valid      in    1     request valid
   req_ready      out   1     request accepted when high with req_valid
   req_op         in    4     operation
   req_size       in    2     size
   req_wide       in    1     element width
   req_addr       in    36    byte address
   req_tag        in    10    returned with the response
   req_data       in    256   operand, compare and swap values
   rsp_valid      out   1     response valid
   rsp_ready      in    1     response taken when high with rsp_valid
   rsp_tag        out   10    tag of the request
   rsp_status     out   2     status
   rsp_data       out   256   old value
   ============== ===== ===== ===========================================

A response always leaves on the fabric port that accepted its request. The
block places no rule on tag values. Each port accepts at most one request
and returns at most one response per cycle.

.. table:: Memory port of slice k (memk\_, south edge, mem0\_ at the west end)

   ============== ===== ===== ===========================================
   signal         dir   bits  function
   ============== ===== ===== ===========================================
   rd_valid       out   1     read request
   rd_addr        out   31    sector address
   rd_id          out   6     identifier, returned with the data
   rd_credit      in    4     bit p returns one read credit of pool p
   ret_valid      in    1     read data valid
   ret_id         in    6     identifier of the read
   ret_data       in    256   sector data
   wr_valid       out   1     write request
   wr_addr        out   31    sector address
   wr_data        out   256   sector data
   wr_mask        out   32    byte enables, bit j for byte j
   wr_credit      in    4     bit p returns one write credit of pool p
   ============== ===== ===== ===========================================

The memory port has no ready signals. Each slice keeps, for each of its four
local pseudo-channels, a pool of RD_CREDITS = 8 read credits and
WR_CREDITS = 8 write credits, full at reset release. A read or write to a
sector of local pseudo-channel p is sent only with a credit of pool p in hand
and takes it. The controller returns a credit by a one-cycle pulse on bit p of
rd_credit or wr_credit when the request leaves its queue. A read that waits
only for a credit is sent at the third rising edge after the one that samples
the pulse, and a write at the fourth (the fifth when the sector's data has
been spilled to the staging buffer). The controller returns exactly one
ret_valid for each read, in any order, with the data that holds after every
write sent earlier to the same pseudo-channel queue. A slice sends at most one
read and one write per cycle. ret_id always names a read that is
outstanding. rd_id values are chosen by the slice and are unique among
its outstanding reads.

.. table:: Register port (csr\_, north edge of the west leg, reg_clk)

   ============== ===== ===== ===========================================
   signal         dir   bits  function
   ============== ===== ===== ===========================================
   csr_req        in    1     access request, held until csr_ack
   csr_write      in    1     1 for a write
   csr_addr       in    8     byte address of a 32-bit register
   csr_wdata      in    32    write data
   csr_ack        out   1     one-cycle acknowledge
   csr_rdata      out   32    read data, valid with csr_ack
   csr_error      out   1     error, valid with csr_ack
   ============== ===== ===== ===========================================

The requester raises csr_req with csr_write, csr_addr and csr_wdata and holds
them until csr_ack, which comes 1 to 4 reg_clk cycles later and lasts one
cycle. csr_req must then be low for at least one cycle before the next
request. An access to an address that is not in the map, or a write to a
read-only register, is acknowledged with csr_error high and changes nothing.
csr_rdata is zero for a write and with csr_error.

.. table:: Clock, reset and test ports

   ============== ===== ===== ===========================================
   signal         dir   bits  function
   ============== ===== ===== ===========================================
   core_clk       in    1     850 MHz, west edge
   core_rst_n     in    1     asynchronous active-low reset of core_clk
   reg_clk        in    1     200 MHz, asynchronous to core_clk,
                              north edge
   reg_rst_n      in    1     asynchronous active-low reset of reg_clk
   scan_en        in    1     shift enable
   test_mode      in    1     1 in every test mode
   scan_in        in    17    one bit per chain
   scan_out       out   17    one bit per chain
   ============== ===== ===== ===========================================

Functional operation is specified at core_clk 850 MHz and reg_clk 200 MHz,
asynchronous at any phase. Other frequencies are for shift mode.

Chain k (k up to 7) runs through the four chains of slice k alone. Chain 8
holds the register block and is clocked by reg_clk. Chains 9 to 16 hold the
hub's core_clk registers. Every chain but chain 8 is clocked by core_clk. In
functional operation scan_en and test_mode are held at 0. The chains are
stitched by the layout flow, so in the RTL every scan_out is tied low and
scan_in is unread.

Registers
---------

.. table:: Register map (reg_clk)

   ======= ============ ====== ============ ==================================
   address name         access reset        fields
   ======= ============ ====== ============ ==================================
   0x00    ID           RO     0x414D4F01   identification
   0x04    INTERLEAVE   RW     0x00000000   [3:0] SHIFT
   0x08    SLICE_EN     RW     0x000000FF   [7:0] one enable per slice
   0x0C    CONTROL      WO     (reads 0)    [0] DRAIN, write 1 to drain
   0x10    STATUS       RO     see below    [0] BUSY, [1] READY
   0x14    ERROR        RW1C   0x00000000   [7:0] ILLEGAL per slice,
                                            [9:8] DISABLED per fabric port
   ======= ============ ====== ============ ==================================

Unused bits read 0 and ignore writes. CONTROL is write-only in the sense that
it always reads 0. Writing 1 to a bit of ERROR clears it.

A write to INTERLEAVE or SLICE_EN, or a write of 1 to CONTROL.DRAIN, starts an
update. During an update the hub stops accepting fabric requests and waits
until every earlier request has left its queues, every slice has reported
slice_idle (every entry written back and every credit home) for longer than
that signal's round trip, and only then applies the register values to the
core side. STATUS.BUSY reads 1 from the acknowledge of the write until the
update is applied, and fabric requests are accepted again in the cycle after.
An update therefore also serves as a drain: when BUSY reads 0 again, every
atomic accepted before the write has been executed, its response has been
taken at the fabric port, and every sector that it changed has been written
to memory and left the controller's queue. A write to INTERLEAVE, SLICE_EN or
CONTROL while BUSY is 1 is acknowledged with csr_error and changes nothing. A
request accepted between the acknowledge of the write and the hub's stop
still uses the old setting and is part of the drain.

STATUS.READY is 1 once the core side holds the register values after a reset
of either domain. After a register reset it reads 0 until the update with the
reset values is applied. From 6 reg_clk cycles after core_rst_n falls until
the update that follows the core reset is applied, READY reads 0 and
STATUS.BUSY reads 1, so writes to INTERLEAVE, SLICE_EN and CONTROL are refused
with csr_error. A write taken before then is applied by that update.

ERROR.ILLEGAL[k] is set when slice k answers a request with ILLEGAL, and
ERROR.DISABLED[p] when the hub answers a request of fabric port p with
DISABLED. A bit is set within 8 reg_clk cycles of slice k's err_event pulse,
or of the cycle in which the hub queues its DISABLED response, whenever the
response is taken. An event that occurs within 8 reg_clk cycles of a clear may
be kept or lost, and so may an event in the last 8 reg_clk cycles before a
core reset takes effect.

Ordering and collisions
-----------------------

The arrival order of the block is the order in which the fabric ports accept
requests, with port 0 ahead of port 1 in the same cycle. Atomics on one sector
execute in arrival order, and their responses on one fabric port leave in that
order. Responses to atomics on different sectors, or to illegal and disabled
requests, may leave in any order.

.. table:: Outcomes where requests meet

   ===================================== =====================================
   case                                  outcome
   ===================================== =====================================
   two atomics on one sector, one port,  executed in arrival order; the second
   any distance apart                    returns the value that the first
                                         left
   two atomics on one sector, both       port 0 executes first
   ports, one cycle
   port 0 holds a request for a stalled  a port-1 request for the same slice
   slice                                 waits until the older port-0 request
                                         has entered the slice's queue;
                                         port-1 requests to other slices are
                                         not held back by it
   atomic on a sector whose write-back   it stalls at the slice's input until
   has started (entry WRITING)           the write has been sent, then the
                                         sector is read again; the read
                                         follows the write in the same
                                         pseudo-channel queue, so it returns
                                         the written data
   atomic on a sector that is closed     it joins the same entry, and the
   but not yet written (no credit)       sector is written once with both
                                         changes
   atomic on a sector whose entry has    as for WRITING: it waits for the
   been open for OPEN_LIMIT cycles       write, then reads again
   request to a disabled slice           DISABLED response from the hub,
                                         memory untouched, order free; this
                                         holds for an illegal request too
   illegal request                       ILLEGAL response from the slice,
                                         memory untouched, order free
   change of INTERLEAVE or SLICE_EN      applied only after a full drain, so
   in traffic                            no sector is ever served by two
                                         slices or two pseudo-channel queues
   ===================================== =====================================

Every atomic's response may leave before its sector is written to memory.
An ordinary access by a fabric master through the controller's own path is
not ordered against atomics. A master that needs an atomic's result in memory
writes CONTROL.DRAIN and waits until STATUS.BUSY reads 0. An entry that stays
open because its sector is hit without pause is sealed after OPEN_LIMIT = 256
to 384 cycles (see the table above), so every change reaches memory within a
bounded time even without a drain.

A request that meets a sealed or WRITING entry holds the slice's input, and
so every later request to that slice, until the entry's write has been sent.
With no write credit in its pool that lasts until the controller returns one.

An entry whose byte mask is empty when it is written back (every operation
on it was a CAS that failed) frees its entry without a write.

Throughput and latency
----------------------

.. table:: Performance

   ==================================== ===========================================
   figure                               value
   ==================================== ===========================================
   fabric_atomics_per_cycle             2.0 in every window of 1,000 cycles in
                                        which both ports offer every cycle to
                                        different slices and take every
                                        response, from 1,000 cycles after
                                        either port last held rsp_ready low,
                                        with read data and credits returned
                                        within 8 cycles of each request
   slice_accepts_per_cycle              1.0 for requests to staged or merging
                                        sectors
   staged_latency_cycles                7 or less for an atomic on a staged
                                        sector with nothing ahead of it on that
                                        sector (6 nominal)
   ==================================== ===========================================

A fabric port holds req_ready low while 8 or more of its responses wait in
the hub's response slots, not counting those already selected for its
output. A response stall leaves a backlog that the two ports clear within
1,000 cycles of its end, losing up to about 100 accepts between them, the
port that did not stall included.

Latency at the slice is counted from the cycle in which req_valid and
req_ready are both high to the first cycle in which rsp_valid is high for
that atomic, with rsp_ready (both bits at the slice) held high. A sector is
staged when its read data has returned, and merging while it holds a merge
register. The nominal 6 cycles are the slice pipeline of the specification,
and the bound of 7 leaves one cycle that the atomic may lose in the
scheduler.

The slice accepts one request per cycle while every request leaves its input
register in the match cycle. A legal request does so when it hits a READING,
STAGED or CLOSED entry that is not sealed, or misses while an entry is FREE,
and an operand slot is free. An illegal request needs one free place in the
response queue. Each cycle that a request waits in match costs one accept,
because the skid register behind it takes only one more request.

An atomic on a staged sector returns within 7 cycles when all of these hold:

* the request ahead of it left the input register in its match cycle;
* its sector is STAGED and not sealed, and no operation of that sector waits
  for issue (operations already between schedule and execute do not count);
* its entry holds a merge register, or one is free, or a victim can move into
  the empty spill register, and the entry's own data is not in the spill
  register;
* the scheduler's lag is at most one cycle.

Lone atomics, those on staged sectors with nothing ahead, are issued first,
one per cycle. Two kinds of operation take an issue cycle from them: a
backlog head that has waited 31 cycles, and the single pending operation of
another entry (a newly staged sector's only operation, or a backlog's last)
once it has lost a cycle. Each such cycle makes the waiting lone atomic and
every lone atomic behind it one cycle later, and each cycle in which no new
lone atomic arrives takes one cycle of that lag away. The lag therefore stays
at one when the stream of lone atomics leaves a free cycle between any two
taken cycles, and is zero when nothing else is pending.

Two cases fall outside these conditions and are open items of the sign-off:

* the backlog after a 31-cycle override: while a backlog waits and lone
  atomics arrive in every cycle, the lag grows by one cycle at each override
  for as long as the stream has no gap, so the bound of 7 is exceeded, and
  once the lag reaches the gap between one sector's atomics, that sector's
  next atomic waits like a backlog for the override (up to 27 cycles in the
  testbench's probes);
* the window that holds a hot sector's seal: a sector hit without pause is
  sealed 256 to 384 cycles after its entry was allocated, and the next hit
  waits in match until the entry's list has run, its write has been sent and
  the entry is FREE. That request then misses and waits for the memory read,
  the window loses accepts, and every request behind it carries the wait in
  its latency.

An atomic behind its own sector's backlog waits one cycle for each operation
ahead of it. An atomic on a sector that is not staged waits for the memory
read.

Slice ports
-----------

The slice's ports are those of the top's fabric and memory ports without the
prefix, with these differences.

.. table:: Slice-only ports

   ============== ===== ===== ===========================================
   signal         dir   bits  function
   ============== ===== ===== ===========================================
   core_clk       in    1     clock
   rst_n          in    1     synchronous active-low reset
   req_tag        in    11    fabric tag, bit 10 the fabric port
   req_pchan      in    2     local pseudo-channel of the sector
   rsp_ready      in    2     bit p high when the hub can take a
                              response for fabric port p
   rsp_tag        out   11    tag of the request, bit 10 the fabric port
   slice_idle     out   1     no entry, no operation, no response queued,
                              every read and write credit home
   err_event      out   1     one-cycle pulse for each ILLEGAL response
                              that the slice queues
   scan_en        in    1     shift enable
   test_mode      in    1     test mode
   scan_in        in    4     one bit per chain
   scan_out       out   4     one bit per chain
   ============== ===== ===== ===========================================

The slice never returns DISABLED. It may hold req_ready low in any cycle
(for a full operand queue or table, a stall on a WRITING or sealed entry, or a
full response path). The conditions under which it accepts one request per
cycle are given under Throughput and latency.

A response moves at a rising edge at which rsp_valid and
rsp_ready[rsp_tag[10]] are high. The responses of one fabric port leave in
the order in which the slice queued them, and a port's next response does not
change until it is taken. In the cycle after one in which the presented
response was not taken, the slice may present the other port's next response
instead, so the payload at the slice port can change without a transfer.
rsp_valid never falls without a transfer, and no output depends
combinationally on rsp_ready.

Resets
------

Each clock domain has one asynchronous active-low reset input. Each raw reset
passes a two-stage synchronizer, and every register is reset synchronously.
The core reset reaches the slices through two more pipeline stages. The
controller's queues reset with core_rst_n.

.. table:: Minimum reset lengths

   ============ =============================================== ===========================
   reset        minimum low time                                clocks that must run
   ============ =============================================== ===========================
   core_rst_n   16 core_clk cycles                              core_clk and reg_clk
   reg_rst_n    8 reg_clk cycles                                reg_clk and core_clk
   ============ =============================================== ===========================

Both clocks must run for the whole minimum length, because each side of the
register crossing must see the other's handshake signals settle.

The hub's registers take the core reset at the third rising edge of core_clk
after core_rst_n falls and the slices' at the fifth. fab*_req_ready and
fab*_rsp_valid can be high at the first three edges, memk_rd_valid and
memk_wr_valid at the first five, and memk_ret_valid and the credit pulses can
be taken at the first four. The reset clears the effect of any such transfer
on both sides, because the controller's queues reset with core_rst_n.
After these edges and until at least 4 cycles after release, fab*_req_ready,
fab*_rsp_valid, memk_rd_valid and memk_wr_valid are low, and memk_ret_valid,
memk_rd_credit and memk_wr_credit are ignored. Every atomic in flight is
dropped without a response, and open entries are not written. The register
block keeps its values. After release the core side takes the register values
through an update (STATUS.READY rises) before the first fabric request is
accepted, so a request offered in the first cycle after release is accepted
once READY is 1. A core reset alone needs reg_clk running for that update.

The register block takes reg_rst_n at the third rising edge of reg_clk after
it falls. From then until release, csr_ack is low and the register block
returns to its reset values. Traffic on the fabric and memory ports goes on.
After release the reset values are applied to the core side by an update
(with its drain), so the interleave returns to SHIFT 0 and every slice is
enabled. A csr_req
offered in the first reg_clk cycle after release is acknowledged normally.
STATUS.BUSY reads 1 until that update is applied.

With both resets asserted together the whole block starts anew.

At the slice, rst_n does what core_rst_n does for that slice. It acts at each
rising edge that samples it low, and the inputs sampled at such an edge are
ignored. req_ready, rsp_valid, rd_valid and wr_valid are low at every later
edge up to and including the first edge that samples rst_n high. One cycle
low is enough. Every pool is then full, and req_ready can be high from the
second edge that samples rst_n high.
