Run 161: the north fence taken out after global placement
===========================================================

In run 160 the register port outputs ran through long buffer chains: the path
of csr_rdata[21] held 45 buffers whose steps add up to 1,033 um for a
flip-flop 112 um from its port. The north fence is exclusive and spans the
75 um strip above row r2, so every buffer that repair put on a register port
net stood below it, and each one added a trip across the strip and back. The
second stepping's 80 ps slew repair then strung more of them on those wires
and missed setup by 416.1 ps on csr_rdata[21]. The fence now holds the
register block through global placement only and is taken out before the
flow's repair (commit `3c1d568`).

The top was laid out again at six threads from the floorplan on, with run
160's netlist and the slice of run 156 (``make gds-top``, ``make final-top``,
``make eco-top``).

.. table:: Top figures, run 160 and this run

   ==================================== ============== ==============
   figure                               run 160        run 161
   ==================================== ============== ==============
   setup at SS, flow's final report     +8.5 ps        +11.4 ps
   hold at FF, flow's final report      +9.8 ps        +5.3 ps
   pins over 120 ps at SS, flow         317            174
   global-route overflow                2 tracks       63 tracks
   router violations                    0              0
   skew across the hierarchy at SS      77.4 ps        88.6 ps
   hold buffers, share of cell area     3.61%          3.57%
   cells of the top's layout            102,158        98,727
   flat timing, setup at SS             +8.8 ps        +32.3 ps
   flat timing, hold at FF              +0.1 ps        +1.6 ps
   second stepping, setup at SS, flow   -416.1 ps      -4.3 ps
   second stepping, hold at FF, flow    +9.5 ps        +8.2 ps
   second stepping, cells moved         1.75%          0.67%
   ==================================== ============== ==============

The register port paths are no longer among the worst of reg_clk, and the
second stepping's ECO added 819 cells where run 160's added 2,158. Its last
path, -4.3 ps in the flow's extraction, runs from slice 2's rsp_data into a
response slot. The global-route overflow now lies in the channel between
columns c0 and c1 near the south margin (x 218 to 228 um, y 70 to 82 um),
where slice 4's response bus meets slice 2's memory buses; detailed routing
ends with no violation.

Flat timing (``make flat-timing-top``)::

  flat func slow: setup wns 32.3 tns 0.0, hold wns 13.9 tns 0.0
  flat func fast: setup wns 295.3 tns 0.0, hold wns 1.6 tns 0.0
  flat timing: PASS, mode func
  flat shift slow: setup wns 384.0 tns 0.0, hold wns 13.9 tns 0.0
  flat shift fast: setup wns 791.5 tns 0.0, hold wns 1.6 tns 0.0
  flat timing: PASS, mode shift

The scan shift simulation passes through all 17 chains (96,920 flops), and
the floorplan check passes.

Sign-off
--------

The whole sign-off (``signoff run signoff/hibbing_amo.toml -j 8``, on the
testbench of commit `835cbf6` with its twelve older runs)::

  PASS  size         2 of 2 items passed, 86 s
  PASS  structure    7 of 7 items passed, 91 s
  PASS  design       14 of 14 items passed, 100 s
  PASS  equiv        6 of 6 items passed, 122 s
  PASS  bench        16 of 16 items passed, 350 s
  PASS  coverage     3 of 3 items passed, 351 s
  PASS  rtl          7 of 7 items passed, 399 s
  PASS  placement    4 of 4 items passed, 452 s
  PASS  gatesim      24 of 24 items passed, 572 s
  PASS  mutants      3 of 3 items passed, 742 s
  PASS  grid         7 of 7 items passed, 1949 s
  PASS  crossings    5 of 5 items passed, 2472 s
  PASS  macros       7 of 7 items passed, 2787 s
  PASS  parasitics   3 of 3 items passed, 3231 s
  OPEN  electrical   7 of 13 items passed, 3232 s
          fail slew/func/SS: 319 pins over; worst rebuffer7703/A 0.2634 ns (at most 0.12), bus_u_slice3_wr_data_5__r1/A 0.2105 ns (at most 0.12) [open: ...]
  PASS  slack        36 of 36 items passed, 3234 s
  PASS  corners      11 of 11 items passed, 3240 s
  PASS  lvs          7 of 7 items passed, 3574 s
  PASS  power        4 of 4 items passed, 3936 s
  PASS  drc          3 of 3 items passed, 4222 s

From its timing tables, setup is +2.9 ps at SS (the enable of a response
slot's clock gate) and hold +6.8 ps at FF. Of the 320 pins in its slew
table, 295 are bus repeater inputs or slice pins of the response, request and
memory buses, the floorplan's known limit; the worst, a timing repair buffer
beside the hub, was not traced. Later in the same run::

  PASS  exceptions   3 of 3 items passed, 8265 s
  PASS  clocks       16 of 16 items passed, 8265 s
  PASS  constrained  19 of 19 items passed, 8266 s
  PASS  sdc          23 of 23 items passed, 8274 s
  FAIL  ir           1 of 2 items passed, 8739 s
          fail drop/VSS: 2.3616 % (at most 2), 16.5 mV at clkbuf_leaf_3__16398_ (3.618, 231.93)

VDD drops 1.61%. The VSS spot is a clock leaf buffer 3.6 um from the west
edge, near the core_clk port; it was not analysed further and is listed. The
run ended::

  PASS  routing      6 of 6 items passed, 9510 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail amo_slice: no run of its own has judged this GDS; see 'signoff help levels'
  PASS  goals        3 of 3 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for hibbing_amo: run once with --record, and commit it
  SIGNOFF FAIL hibbing_amo (not signed off): 26 passed; failed: ir, levels, record; open: electrical

The levels failure is a mishap of this run, not of the design: a make of the
slice's hand-off check, started in the same build during the sign-off,
streamed the slice's GDS again, whose time stamps then differed from the file
that the slice's sign-off had judged. With the original file put back,
``--only levels`` is OPEN on the slice's listed goals. The record then got the
size and bench rows of this run (``--only size,bench,record --record``); the
layout figures were not recorded, since that needs the slack, power and
routing checks again.

Flat timing of the second stepping (``make flat-timing-eco-top``)::

  flat func slow: setup wns 31.8 tns 0.0, hold wns 27.6 tns 0.0
  flat func fast: setup wns 295.4 tns 0.0, hold wns 1.4 tns 0.0
  flat timing: PASS, mode func
  flat shift slow: setup wns 339.9 tns 0.0, hold wns 27.6 tns 0.0
  flat shift fast: setup wns 775.7 tns 0.0, hold wns 1.4 tns 0.0
  flat timing: PASS, mode shift

The mutant run of this sign-off leaves survivors 1, 12, 21 and 29 of the full
draw and 102 and 107 of the control draw. The testbench of commit `d3a59ba`
adds checks that catch 12, 21, 29 and 107 to the twelve runs, and its own
partial run (``--only lock,design,bench,coverage,mutants``) passes with 29 of
30 and 19 of 20 caught, survivors 1 and 102 left (listed in signoff/pending)::

  PASS  bench        16 of 16 items passed, 351 s
  PASS  mutants      3 of 3 items passed, 569 s

The second stepping's ECO on this base, ``--only slack,electrical`` on
``signoff/hibbing_amo_eco.toml``::

  FAIL  electrical   7 of 13 items passed, 1832 s
          fail slew/func/SS: 4134 pins over; worst bus_u_slice3_wr_data_5__r1/A 0.2005 ns (at most 0.08), bus_u_slice4_rsp_data_193__r0/A 0.1721 ns (at most 0.08)
  FAIL  slack        35 of 36 items passed, 1832 s
          fail setup/func/SS: -0.017744 ns (at least 0), u_slice4/rsp_data[121] to u_merge.g_slot[4].g_port[1].reserved_data[121]$_DFF_P_/D; 7 of 33117 endpoints miss, by 0.03434 ns in all

The top's views, written from this layout, differ from sign-off by -54.5 to
+17.6 ps at the outputs and by up to +51.9 ps at the inputs, so they stay
open. The slice's views pass their structural check (``make
build/handoff/base/amo_slice/check_views.txt``) on run 156's layout.

The routed top (``doc/images/hibbing_amo_routed_run161.png``):

.. image:: ../doc/images/hibbing_amo_routed_run161.png
