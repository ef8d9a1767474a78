Run 150: whole sign-off of run 148's layout, and two survivor proofs
====================================================================

The top's whole sign-off was run on the layout of run 148 (main's flow,
commit ``5e9da8f``) with ``signoff run signoff/hibbing_amo.toml --out
build/signoff/hibbing_amo -j 8``, alone but for the layout trials of run
149 (four threads each, started with an out-of-memory score of 1000 so
that the machine would end them first) and the CI run. The checks that
had ended when this record was written::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 182 s
  PASS  design       14 of 14 items passed, 202 s
  PASS  structure    7 of 7 items passed, 217 s
  N/A   antenna      the kit has no antenna rules
  PASS  equiv        6 of 6 items passed, 588 s
  PASS  rtl          6 of 6 items passed, 628 s
  PASS  coverage     3 of 3 items passed, 651 s
  PASS  bench        14 of 14 items passed, 667 s
  PASS  gatesim      20 of 20 items passed, 1220 s
  PASS  crossings    5 of 5 items passed, 1248 s
  PASS  mutants      3 of 3 items passed, 1287 s
  PASS  placement    4 of 4 items passed, 4816 s
  PASS  lvs          7 of 7 items passed, 7131 s
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  grid         7 of 7 items passed, 8122 s
  PASS  power        4 of 4 items passed, 9023 s
  PASS  parasitics   3 of 3 items passed, 9770 s
  OPEN  electrical   7 of 13 items passed, 9770 s
        fail slew/func/SS: 2576 pins over; worst bus_u_slice3_ret_data_39__r1/A 0.3613 ns (at most 0.12), ...
        fail slew/func/TT: 2020 pins over; ...
        fail slew/func/FF: 1768 pins over; ...
  PASS  slack        36 of 36 items passed, 9774 s
  PASS  corners      11 of 11 items passed, 9774 s
  PASS  drc          3 of 3 items passed, 11216 s
        note: the deck ran on 561 of the die's 2805 windows; --seed draws others
  PASS  exceptions   3 of 3 items passed, 17752 s
  PASS  clocks       16 of 16 items passed, 17753 s
  PASS  constrained  19 of 19 items passed, 17755 s
  PASS  sdc          23 of 23 items passed, 17764 s
  PASS  ir           2 of 2 items passed, 18734 s
  PASS  macros       7 of 7 items passed, 18876 s

DRC, LVS, crossings, grid, ir, the timing audits, corners and slack pass
on this layout, and the electrical check fails only on the transitions of
the bus repeater chains, with the figures of run 148's own slack and
electrical run. The DRC deck judged 561 of the die's 2,805 windows, the
sign-off's own draw.

Not ended when this record was written (5 h 15 min into the run):
routing, levels, goals, faults and record. Routing passed on this layout
in run 148. The run cannot pass: electrical fails, so record cannot be
written for the top.

Slice survivors
---------------

``python3 scripts/survivor_proof.py scripts/survivors.toml slice_98`` and
the same for slice_108 ran with ``--seconds 10800`` beside the sign-off
(one core each). Both ended ``survivor proof: FAIL undecided after 10800
s``, so both survivors stay argued and not proved (98 had not been tried
before; 108 was undecided at 1,500 s in run 142).
