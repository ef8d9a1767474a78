Run 160: the hub's response slots
==================================

The hub held one two-entry response buffer per slice and fabric port, then a
row merge stage with a two-entry buffer per row and port, then the port's
output buffer: 48 entries of 267 or 268 bits. The top synthesized to 49,283
cells outside the slices against the limit of 42,000. Each slice now has three
response slots, one for each fabric port and one shared, and each port one
round-robin arbiter over the slices with a select registered a cycle ahead
(commit `7dcfb0f`). The slice is unchanged (run 156).

.. table:: Top synthesis, run 157 and this run

   ============================== =========== ===========
   figure                         run 157     run 160
   ============================== =========== ===========
   cells outside the slices       49,283      34,482
   flip-flops                     19,484      14,176
   response storage (cells)       12,972      7,644
   synthesis worst slack          +124.7 ps   +61.4 ps
   ============================== =========== ===========

The synthesis slack fell on an ingress path (fab1_req_addr into the head
target), not in the merge. The top's equivalence check of the synthesized
netlist passes. In the event simulator every top run passes on seeds 1 to 3,
and rsp_stall and latency on seeds 1 to 8, each with a fabric rate of 2.000.
Counting every filled slot against the backlog bound of 8 dropped the
workload run to 1.837, since every response now spends two cycles in its slot;
the count leaves out the slots of the present and the next select.

Layout
------

The top was laid out from this netlist at eight threads (``make gds-top``,
``make final-top``)::

  corner func slow: setup wns 8.5 tns 0.0, hold wns 19.6 tns 0.0
  corner func fast: setup wns 290.2 tns 0.0, hold wns 9.8 tns 0.0
  transition: 317 pins over the limit, 0 capacitance, 0 fanout violations
  skew slow: 77.4 ps
  hold share: 7260 buffers, 603.4 of 16730.4 um2 (3.61%) against 4.00%

Global routing ended with 2 tracks of overflow on 2 gcell edges (402 in run
159), and detailed routing with no violation. Flat timing passes (setup
+8.8 ps at SS, hold +0.1 ps at FF on fabric inputs into the ingress), the
floorplan check passes (14,176 chained flops), and the scan shift simulation
passes through 17 chains (96,920 flops).

The second stepping's ECO on this base missed setup by 416.1 ps on
csr_rdata[21]. That port's path already ran through 45 buffers in the base,
whose steps add up to 1,033 um of Manhattan distance for a flip-flop 112 um
from its port: the north fence kept every repair buffer below the 75 um strip,
and each one added a trip across it. Run 161 takes the fence out after global
placement.

Sign-off
--------

The whole sign-off (``signoff run signoff/hibbing_amo.toml -j 8``) was
stopped after 48 minutes, when run 161 replaced this layout. By then::

  FAIL  size         2 of 3 items passed, 107 s
          fail pending/cells: nothing fails under the pending row hibbing_amo:size:cells: remove the row
  PASS  structure    7 of 7 items passed, 114 s
  PASS  design       14 of 14 items passed, 131 s
  PASS  equiv        6 of 6 items passed, 315 s
  PASS  bench        16 of 16 items passed, 332 s
  PASS  coverage     3 of 3 items passed, 334 s
  PASS  placement    4 of 4 items passed, 416 s
  PASS  rtl          7 of 7 items passed, 419 s
  PASS  gatesim      24 of 24 items passed, 656 s
  PASS  mutants      3 of 3 items passed, 735 s
  PASS  crossings    5 of 5 items passed, 1019 s
  PASS  grid         7 of 7 items passed, 1302 s
  PASS  lvs          7 of 7 items passed, 2065 s

The size item's cell count passes, so the pending row was removed. Slack,
electrical, static IR drop, DRC, the routing audit and power had not ended.
Its slew table was written and starts at csr_rdata[19] with 224 ps. The
mutant run leaves six survivors (numbers 1, 12, 21 and 29 of the full draw,
102 and 107 of the control draw), listed in signoff/pending.

The routed top (``doc/images/hibbing_amo_routed_run160.png``):

.. image:: ../doc/images/hibbing_amo_routed_run160.png
