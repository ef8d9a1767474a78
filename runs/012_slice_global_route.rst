Run 012: global route under the macro row
=========================================

The first global route of the slice after the clock tree ended with 126
gcell edges one or two tracks over the adjusted capacity (135 tracks in
all), every one with free tracks left. Most lay in the top logic rows under
the operand-queue macros, where the 1,600 macro pins turn south out of their
channels, and around the supply straps at x = 17 and 23 um. The cells there
filled 90 to 110% of the rows after hold repair, against about 60% in the
rest of the slice.

Two changes went in, each judged at global route:

* A soft blockage 8 um high under the whole macro row lets the placer fill
  at most half of it. It is removed before detailed routing, because it only
  guides placement and a DEF reader refuses a soft blockage with a density.
* M4 and M5 keep a 15% routing reserve instead of 25%. These layers carry no
  pin access in the slice, and their straps are counted as blockages already.
  M2 and M3 keep 25%.

.. table:: Gcell edges over the adjusted capacity after all repairs

   ========================================== ========= ========
   layout                                     edges     tracks
   ========================================== ========= ========
   as placed before                           126       135
   blockage under the macro row               13        13
   blockage and 15% reserve on M4 and M5      2         2
   the same, final RTL (TABLE_DEPTH = 24)     6         6
   ========================================== ========= ========

The remaining edges are each one track over, at strap columns in the middle
of the slice. Full reroutes of the repaired netlist with 100 and 200 rounds
left 2 to 5 such edges, and a reserve of 20% on M2 and M3 left 2 to 3, so
neither was kept. Detailed routing closed every time with no marker, in
about 15 s. The target of no overflow ahead of detailed routing is
therefore not met in full, and the residue is reported with each run.
