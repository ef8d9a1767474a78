Run 142: mutant survivors of both levels
========================================

The mutants check of both levels passed with five survivors, listed in the
pending file as argued but not proved to change no port. Two are at the slice
and three at the top:

.. table:: Survivors of the sign-off's draw

   ====== ====== ========================================================= =====================
   level  number change                                                    outcome
   ====== ====== ========================================================= =====================
   slice  98     amo_mem_read.sv:121, ``alloc_pchan == 2'(p)`` stuck at 1  not settled
                 in the logic of ``next_entry``
   slice  108    amo_operand_queue.sv:108, ``~rst_n`` stuck at 0 in the    not settled
                 metadata gate of slot 41
   top    1      amo_distribute.sv:162, ``queues_empty`` ignores the       not settled
                 distribution queues
   top    5      amo_response_buffer.sv:51, ``!rst_n`` dropped from the    caught by the bench
                 front gate of port 1's output buffer
   top    109    amo_fabric_ingress.sv:137, bit 0 of ``head_ahead - 2'd1`` proved equivalent
                 stuck at 1 in port 1's ingress
   ====== ====== ========================================================= =====================

Each mutant is written as text edits of a copy of ``rtl/`` in
``scripts/survivors.toml``, and an edit whose old text is not found exactly
once fails, so a change of the RTL cannot leave a stale mutant behind.

Top mutant 5
------------

The mutant is not equivalent. With a core reset while port 1 holds a response
that rsp_ready has not taken, the original loads the port's entry register in
the first reset cycle (with zero when nothing else is on its way), while the
mutant keeps the dropped response on rsp_tag, rsp_status and rsp_data for one
cycle with rsp_valid low. The proof below finds this as a counterexample in
frame 4.

The top bench's core_reset run now ends with one such reset on each port: a
single atomic is answered with rsp_ready held low, the response is held for
40 cycles, and the core reset must leave the payload at zero in every cycle in
which rsp_valid is low. The bench's stall check no longer counts the response
that the reset drops, because the interface drops every atomic in flight.

.. table:: core_reset run, seed 1 (Verilator)

   ====================== ==========================================================================
   design                 result
   ====================== ==========================================================================
   RTL                    BENCH PASS
   copy with mutant 5     BENCH FAIL cycle 1339: fab1: payload of the dropped response still on the
                          port with rsp_valid low in reset
   ====================== ==========================================================================

All ten runs of the top bench pass on the RTL with the new bench (Verilator
build with -O0 of the same bench). The whole sign-off of the top in run 145
then ran the committed bench and its own mutant draw::

  PASS  bench        14 of 14 items passed, 592 s
  PASS  mutants      3 of 3 items passed, 1065 s
        note: survivor 1 (all): rtl/amo_distribute.sv:162: ...
        note: survivor 109 (control): rtl/amo_fabric_ingress.sv:137: ...

Mutant 5 is now caught by the core_reset run, so the draw catches 29 of 30
and 19 of 20, with the equivalent mutants left out (14 caught and 15 hung,
and 2 caught and 17 hung).

Top mutant 109
--------------

Port 1's order count is only compared with 2 in the distribution, and the
mutant differs from it only by holding 1 where the RTL falls to 0.
``make survivor-proofs`` proves it equivalent. The proof reads both copies,
cuts out the slices (their outputs become inputs shared by both copies and
their inputs are compared) and cuts each reg_clk flip-flop into a compared
data input and a shared free output, which covers every phase of the two
clocks. The gated clocks become enables and all flip-flops start at zero,
and every input stays free, the core reset included, so resets in traffic
are covered. ABC's signal correspondence reduces the miter of 30,030
flip-flops and 193,540 AND nodes to a constant output, and the remaining
combinational check is unsatisfiable (183 s on one thread).

The proof assumes nothing about the environment. What it leaves out is a
power-up state other than zeros.

``make survivor-proofs-bad`` runs the same flow on mutant 5
(``tests/cases/survivors/changes_port.toml``) and requires a counterexample:
the miter falls to 6,912 flip-flops and fails in frame 4.

Not settled
-----------

Top mutant 1 changes a port only if a distribution queue can hold a request
while every slice has reported slice_idle for 10 cycles. That depends on the
slices, which the top's proof cuts out, so it needs a property of the slice
(a slice that reports idle accepts a request, and reports busy within two
cycles of one) proved at the slice and assumed at its pins at the top. The
top's proof without that assumption was undecided after its 900 s limit, and
the split into a slice property and an assumption was not done.

Slice mutants 98 and 108 depend on invariants spread over the slice: 98 on
no table entry being allocated while it still waits in a pool's read list, and
108 on slot 41's metadata never being read before a take writes it after a
reset. The proof of 108 on the whole slice (70,732 flip-flops and 501,170 AND
nodes after the memories are mapped) did not end within its 1,500 s limit, and
98 was not started, so both stay argued and not proved.
