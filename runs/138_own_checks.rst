Run 138: own checks on the layout of run 136, and the slice ECO under its own limits
====================================================================================

The project's own checks ran on the routed top of run 136, two threads
each, beside the top's whole sign-off::

  skew slow: 60.3 ps; top registers 489.5 to 523.2, slice pins 263.5 to 275.8, slice registers 462.9 to 504.6
  skew: PASS, at most 100.0 ps at slow,typical,fast
  FLOORPLAN CHECK PASS: 0 misses, 8 slices, 6294 ports, 15210 chained flops
  XCHECK PASS
  flat func slow: setup wns 30.5 tns 0.0, hold wns 15.5 tns 0.0
  flat func fast: setup wns 301.2 tns 0.0, hold wns 0.1 tns 0.0
  flat timing: PASS, mode func
  flat timing: PASS, mode shift
  scan shift: PASS, 9 chains, 97602 flops, 37 s in the simulator

Flat timing across the hierarchy meets hold at FF with 0.1 ps to spare,
where the top's own view of the slices reads +6.1 ps (run 136). The margin
is thin, and it lies inside a slice, which the top's timing views do not
show.

The slice's ECO database (the second stepping of the slice of run 137) was
timed by the sign-off command against the ECO's own limits, 10 ps of hold
uncertainty and an 80 ps transition limit (signoff/amo_slice_eco.limits.toml,
generated from the locked limits)::

  PASS  electrical   13 of 13 items passed, 1026 s
  PASS  slack        36 of 36 items passed, 1028 s
  figures: period_ns=1.176 setup_slack_ns=0.037922 hold_slack_ns=0.008471

Only those two checks ran (`--only slack,electrical`), so this is no
sign-off of the slice ECO.

Times: skew 5 s, floorplan 93 s, four-state simulation 4 s, flat timing
315 s, scan shift 48 s, on a machine shared with the top's sign-off.

The top's ECO (six threads) was run on the layout of run 136 with the slice
ECO's views. Its first round took transition misses at 80 ps from 5,263 to
4,707 with setup at +0.6 ps (SS) and hold at +8.1 ps (FF), and then stopped,
because detailed routing left 19 violations (7 shorts, 6 end-of-line, 3 cut
spacing, 3 others), all in the south margin between x = 125 and 150 um
under the memory port spans of column c0, where the base layout is tightest
(run 136)::

  eco round1 repaired slow: setup wns 0.6 tns 0.0, hold wns 28.5 tns 0.0
  eco round1 repaired: 4707 slew, 0 capacitance, 0 fanout violations
  [ERROR FLW-0962] detailed routing of round1 left violations
