Run 158: the second stepping of both levels on the new layouts
==============================================================

Both ECOs ran as scripted stages on the routed databases of runs 156 and 157
at four threads (``make eco-slice gds-eco-slice views-eco-slice``, then
``make eco-top`` and ``make gds-eco-top``), with the second stepping's
constraints: 10 ps of hold uncertainty and an 80 ps transition limit. The
scripts and their settings are those of commit `41e0d21`.

Slice
-----

The slice ECO added 1,078 cells, resized 342 and moved 11 base cells (0.03%),
with no clock net touched. Its hold buffers are 3.00% of the cell area
against 8%, and the flow's final report gives setup +33.9 ps and hold +5.3 ps.

``signoff run signoff/amo_slice_eco.toml -j 4 --record`` (1,276 s) passed
every check but two::

  FAIL  frozen       6 of 7 items passed, 133 s
          fail placement: 11 changes: _52823_ (was 40.878 90.72 R0, is 40.932 90.72 R0), ...
  OPEN  goals        1 of 3 items passed, 0 s
  SIGNOFF FAIL amo_slice_eco (not signed off): 27 passed; failed: frozen; open: goals

The 11 cells are those that the ECO's legalization moved by 0.05 to 0.6 um,
nine of them resized. They are listed under the [frozen] table's except
with that reason, within the specification's 3% of cells moved, and
``--only frozen`` then passed (8 of 8 items). The whole run was not
repeated. The goals are the base's two listed misses, measured by the same
bench: 0.959 accepts per cycle and 27 cycles.

.. table:: Slice ECO figures at sign-off

   ============================== ============
   figure                         run 158
   ============================== ============
   setup slack at SS              +51.0 ps
   hold slack (10 ps uncertainty) +4.6 ps
   pins over 80 ps at SS          0 (worst 75.7 ps)
   static IR drop, VSS            0.78%
   cell area                      7,298.5 um2
   ============================== ============

Top
---

The top ECO started from setup -23.3 ps and 2,974 pins over 80 ps, sized
1,526 bus repeaters in two rounds, added 2,188 cells, resized 1,454 and moved
1,053 base cells (0.88%). Its hold buffers are 3.90% of the cell area. It
fails timing badly::

  eco round1 repaired slow: setup wns -194.6 tns -677.9, hold wns 32.3 tns 0.0
  eco round2 transition slow: setup wns -547.9 tns -1970.4, hold wns 32.4 tns 0.0
  corner func slow: setup wns -592.4 tns -2116.6, hold wns 32.4 tns 0.0

The worst path is a register port output, csr_rdata[14], on reg_clk. On the
base its arrival was already 1,886 ps against 2,599 ps required (slack +713
ps). After the ECO's slew repair at 80 ps the path runs through 88 buffers,
most of them driving 1 to 2 fF, and arrives at 3,192 ps. Flat
timing of the ECO across the hierarchy gives the same figure
(``make flat-timing-eco-top``)::

  flat func slow: setup wns -592.4 tns -1955.4, hold wns 28.9 tns 0.0
  flat shift slow: setup wns -234.6 tns -234.6, hold wns 28.9 tns 0.0

The flop stands at (82, 520) um and the port at (190, 542) um, yet the
ECO's buffers on this path stand at x = 77, 93, 222 and 91 um along y = 452
to 466 um: the routed wire runs back and forth across the north band, where
run 157's global routing overflows, and the slew repair follows it. Why
global routing detours these nets so far was not traced. The top ECO's
sign-off was not run, because its setup miss is known. Its [frozen] table
would also fail on the 1,053 moved cells, which no except list names yet.
eco_second_stepping in signoff/pending keeps these figures.
