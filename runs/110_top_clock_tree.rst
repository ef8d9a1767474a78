Run 110: first clock tree of the top
====================================

The placed top of run 107's netlist was taken through the clock tree with
the slice's routed views (117.072 x 135.27 um, SS and FF Liberty), with
setup and hold repaired at SS and FF after the port budgets were read
again against the built tree. The tree builder takes each slice's clock pin
as a sink with the slice's own insertion delay from its view (the
max_clock_tree_path arc, 227 ps at SS), so it delays the hub's registers by
about that much against the slice pins::

  clock slow: 11878 registers, latency mean 451.1, min 440.3, max 485.2, spread 45.0, slice pins 238.2 to 250.9
  clock fast: 11878 registers, latency mean 274.4, min 259.7, max 296.0, spread 36.3, slice pins 145.3 to 165.5

The skew across the hierarchy adds the latency of every register inside the
slice, measured from its clock pin on the slice's final database (181.5 to
219.5 ps at SS, macros left out), to the arrival at each slice pin::

  skew slow: 65.5 ps; top registers 440.3 to 485.2, slice pins 238.2 to 250.9, slice registers 419.7 to 470.5
  skew typical: 45.6 ps; top registers 325.2 to 364.5, slice pins 180.6 to 196.1, slice registers 318.9 to 362.8
  skew fast: 46.0 ps; top registers 259.7 to 296.0, slice pins 145.3 to 165.5, slice registers 259.3 to 305.3

Setup still misses at SS on the north row's memory ports, as at placement.
The slices in row r2 are about 300 um from the south edge, and these paths
are estimated with the platform's blended wire value, which has 2.6 times
the resistance of M7, the layer that carries them over the slices::

  mem5_wr_data[170] (output)           1157.01 1187.73  -30.71 (VIOLATED)
  mem2_wr_data[48] (output)            1169.13 1197.55  -28.42 (VIOLATED)
  u_slice2/ret_data[10] (amo_slice)    1408.31 1434.10  -25.79 (VIOLATED)

Flat timing of the same database, with the top's placement estimates and
each slice's own netlist and extracted parasitics under its instance, was
read with the top's 10% derate for the slices' views reaching every cell
inside the slices, which run 118 found and removed. These figures are
therefore too pessimistic and are kept only as the first reading::

  flat func slow: setup wns -54.4 tns -45079.5, hold wns 1.1 tns 0.0
  flat func fast: setup wns 257.4 tns 0.0, hold wns -0.9 tns -2.5

.. table:: Clock tree stage at SS and FF, 5% derates

   ============================== ============
   figure                         run 110
   ============================== ============
   setup WNS, SS (ps)             -30.7
   setup TNS, SS (ps)             -445.0
   hold WNS, SS (ps)              13.8
   hold WNS, FF (ps)              5.2
   shift mode setup WNS, SS (ps)  534.4
   skew across the hierarchy      65.5 ps at SS
   worst clock pin slew           40.9 ps
   standard cells                 114,792
   standard-cell area (um2)       15,185
   hold buffers                   6,047 (3.23%)
   SLVT cells                     0%
   ============================== ============

scan_en drives one buffer at the port, which feeds the tree that repair
built for its fanout. Timing is taken with placement estimates and the
slices' views, so every figure here is an estimate. The macros inside the
slices have a typical view only.
