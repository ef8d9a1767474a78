Run 144: the scan ports and the new grid in one layout
======================================================

The hub's scan bands on ports of their own (run 140) close equiv and rtl,
but that trial overflowed global routing by 306 tracks in the south margin
under the west end of column c0 and missed setup at SS by 57.5 ps. The grid
that feeds the slice pins and the outer rails (run 141) had been built only
on the old netlist. Both were now built together from the synthesized
netlist of the 17-bit RTL, and the south margin was studied first at global
route.

South margin
------------

The congested gcells of run 140 hold the memory nets between the south
band's repeaters and the ports, and the slew and setup buffers that repair
puts on them. In that layout 6,494 slew buffers stand in the south margin
under column c0 (5,542 in build A of run 136), 1,952 of them in the corner
x = 95 to 130 um. Many are legalized far from their nets, some into the
hub, for example on mem1_wr_data[5]::

  u_slice1 pin (100.2, 36.7) -> rebuffer19955 (100.7, 35.1)
    -> rebuffer68373 (96.8, 3.5) -> load_slew110446 (111.3, 3.2)
    -> load_slew121695 (122.9, 3.2) -> load_slew121926 (130.0, 3.5)
    -> load_slew120695 (142.6, 0.3) -> port (142.9, 0)

Two changes of the bus plan were judged at global route on the netlist of
run 140 with the new grid, four threads each. Neither was adopted.

.. table:: Global route of the 17-bit netlist

   ============================================================ ==========
   layout                                                       overflow
   ============================================================ ==========
   old grid (run 140)                                           306
   new grid, each memory port's buffer sized to BUFx8 and fixed 829
   at its pin on a kept net
   new grid, the west-span bus over the west part of the row r0 1,988
   slice and the east-span bus over the rest
   new grid, bus plan of run 136 (adopted)                      39
   ============================================================ ==========

The fixed port buffers packed the port rows and left every sideways shift
to run between two fixed points, and the horizontal overflow moved to x =
125 to 175 um in the margin. The split tracks shortened the shift in the
margin but moved the jogs into the 12 um row channel between rows r0 and r1
(341 tracks at x = 150 to 175 um), because the slice's pins crowd the east
end of its edge. With the new grid alone the same netlist overflows by 39
tracks, 16 of them in the margin corner. The second synthesis draw of run
140 (169 tracks with the old grid) was not rebuilt with the new grid, so how
far the margin still depends on the draw is not known.

Layout
------

The top was built from the floorplan to GDS with four threads (make
THREADS=4 gds-top, then final-top) on the flow scripts of this commit. A
second build with eight threads gave the same databases through detailed
routing (equal checksums of 3_3_place_gp.odb, 4_cts.odb, 5_1_grt.odb and
5_2_route.odb), so the figures hold at both thread counts.

Flow's final report::

  corner func slow: setup wns 3.5 tns 0.0, hold wns 17.9 tns 0.0
  corner func fast: setup wns 274.3 tns 0.0, hold wns 7.9 tns 0.0
  transition: 1749 pins over the limit, 0 capacitance, 0 fanout violations
  hold share: 15378 buffers, 1235.2 of 15256.3 um2 (8.10%) against 4.00%

.. table:: This build against the earlier ones

   ====================================== ========== ========== ==========
   figure                                 build A    run 140    this run
                                          (run 136)  (trial)
   ====================================== ========== ========== ==========
   scan ports                             9          17         17
   grid                                   old        old        new
   global-route overflow (tracks)         37         306        39
   setup at SS, global route              -1.3 ps    -121.8 ps  -29.6 ps
   router violations                      0          0          0
   setup at SS, flow's extraction         +19.6 ps   -57.5 ps   +3.5 ps
   hold at FF, flow's extraction          +6.1 ps    +6.8 ps    +7.9 ps
   pins over 120 ps, flow's count         1,585      1,654      1,749
   hold buffers, share of cell area       6.75%      6.46%      8.10%
   cells after routing                    109,167    109,997    110,879
   ====================================== ========== ========== ==========

The worst setup path runs from fab0_req_addr[11] into port 0's ingress
(head_entry[311]) with the 530 ps input budget, and no memory input is
among the worst paths. M7 is 27.1% used at global route with no overflow,
so the grid's wider straps leave the crossings room.

Not checked here: the whole sign-off of this layout is run 145; the top's
ECO was not rebuilt on this base.
