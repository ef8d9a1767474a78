Run 145: whole sign-off of the layout of run 144 (ended early)
===============================================================

The top's whole sign-off was started on the layout of run 144 (17 scan
ports, the grid of run 141) with ``signoff run signoff/hibbing_amo.toml
--out build/signoff/hibbing_amo -j 10``. After 7,263 s the machine's
out-of-memory killer ended a 32 GB process of the run, and the run stopped
with exit status 137. A partial ir run on the layout of run 146 was running
beside it, so two large sign-off runs shared the 47 GB of the machine. The
next whole sign-off must run alone.

The checks that had ended::

  PASS  structure    7 of 7 items passed, 217 s
  PASS  design       14 of 14 items passed, 217 s
  PASS  rtl          6 of 6 items passed, 388 s
  PASS  equiv        6 of 6 items passed, 548 s
  PASS  coverage     3 of 3 items passed, 588 s
  PASS  bench        14 of 14 items passed, 592 s
  PASS  gatesim      20 of 20 items passed, 940 s
  PASS  mutants      3 of 3 items passed, 1065 s
  PASS  placement    4 of 4 items passed, 2040 s
  PASS  crossings    5 of 5 items passed, 3708 s
  PASS  grid         7 of 7 items passed, 4198 s
  PASS  power        4 of 4 items passed, 4689 s
  OPEN  ir           1 of 2 items passed, 7208 s
        fail drop/VSS: 2.4344 % (at most 2), 17 mV at clkbuf_leaf_0__017432_ (3.888, 224.91)
  PASS  macros       7 of 7 items passed, 7263 s

Lock and size passed as well. equiv and rtl pass for the first time at the
top: the [[inserted]] entry now names only the new scan ports. VDD read
1.95% (13.7 mV, from the run's voltage file) and passed, and VSS failed in
the hub's clock leaf buffers along the west edge, which run 146 treats.

Not run to their end: routing, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions, levels, goals and record.
This layout therefore has no setup, hold, transition, DRC or LVS figure from
sign-off. The flow's own extraction read setup +3.5 ps at SS (run 144).
