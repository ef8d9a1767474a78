Run 005: equivalence of the placed slice
========================================

The first proofs of the slice failed. The reference was written from the RTL
as it stood when the proof ran, while the netlist had been synthesized a few
minutes earlier, and the RTL had changed in between. The checker reported
registers without a partner and outputs that differed whatever the designs
powered up in::

  diagnosis: registers without partner (none found): golden _14174_[0] ...
  diagnosis: 817 registers have no partner
  Verdict: NOT-EQUIVALENT (exit 1): unmatched-registers names do not pair all
  registers, and a trace differs whatever the designs power up in

Runs with a reset of 4 and 12 cycles, with x of the RTL as don't-care and
with registers paired by name all failed the same way, which is what a
netlist of other RTL gives. The make targets now rebuild synthesis, floorplan
and placement whenever a file of the slice's RTL list changes, so the proof
always compares the placed netlist with the RTL it came from. With netlist
and reference of the same RTL the placed netlist proved equal::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
  mode replace, with registers free (not paired one to one), assuming inputs
  held at constants: scan_en=0, test_mode=0 ... boxes, compared at their pins
  alone: 8

.. table:: Before and after

   ======================== ==================== =====================
   figure                   netlist of older RTL same RTL
   ======================== ==================== =====================
   verdict                  NOT-EQUIVALENT       EQUIVALENT
   exit code                1                    0
   wall time                49 to 156 s          13 s
   ======================== ==================== =====================

The proof holds scan_en and test_mode at 0 and takes scan_out off both
designs, so the chains themselves are unchecked here. The macros are compared
at their pins. Crossings do not arise in the slice, which has one clock.
