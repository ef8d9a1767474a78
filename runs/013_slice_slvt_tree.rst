Run 013: a faster tree against the hold budget
==============================================

The slice was rebuilt to its final database with the RTL at
TABLE_DEPTH = 24 (10,299 scan flops). Timing closed in both modes at every
corner on extracted parasitics, but hold buffers took 4.30% of the cell
area, over the 4% budget, although the chains now followed the leaves. Most
of them sat on functional paths between flops on different branches::

  hold share: 3943 buffers, 322.1 of 7482.8 um2 (4.30%) against 4.00%
  clock slow: 10307 registers, latency mean 327.6, min 265.8, max 359.6, spread 93.8, macros -61.9 to -33.1

The tree was built of RVT buffers, with about 330 ps of insertion delay at
SS. A hold check takes the early derate on the launch branch and the late
one on the capture branch below the point where they part, so a long tree
costs hold on every path between branches. The tree is now built of SLVT
buffers. Its insertion delay fell to 213 ps at SS, and hold buffers fell
by nearly half, while the SLVT share stayed at 3.9%::

  clock slow: 10299 registers, latency mean 212.9, min 191.2, max 229.3, spread 38.0, macros -72.3 to -38.0
  corner func slow: setup wns 32.3 tns 0.0, hold wns 18.2 tns 0.0
  corner func fast: setup wns 263.2 tns 0.0, hold wns 6.5 tns 0.0
  hold share: 2100 buffers, 168.1 of 7194.1 um2 (2.34%) against 4.00%
  scan shift: PASS, 4 chains, 10299 flops

The sign-off timing checks on this database passed::

  PASS  electrical   13 of 13 items passed, 165 s
  PASS  slack        36 of 36 items passed, 166 s
  PASS  clocks       10 of 10 items passed, 981 s
  figures: period_ns=1.176 setup_slack_ns=0.040153 hold_slack_ns=0.006193

.. table:: Before and after, final database with extracted parasitics

   ================================ ==================== ====================
   figure                           RVT tree             SLVT tree
   ================================ ==================== ====================
   insertion delay at SS (mean)     328 ps               213 ps
   setup WNS at SS                  +37.7 ps             +32.3 ps
   hold WNS at FF                   +7.8 ps              +6.5 ps
   hold buffers                     3,943 (4.30%)        2,100 (2.34%)
   SLVT share                       2.5%                 3.9%
   standard cells                   46,368               43,736
   ================================ ==================== ====================

Macro timing rests on the typical-only model of fakeregfile_64x64, so the
slack of paths into and out of the macros is an estimate. The first DEF of
this database held the placement strip under the macro row as a soft
blockage with a density, which the sign-off reader refused (DEFPARS-6543);
the strip is now removed before detailed routing.
