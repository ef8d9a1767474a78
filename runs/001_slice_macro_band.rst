Run 001: cells under the macro row's blockage
=============================================

The first placement of the slice flow ran on a stand-in netlist with the
slice's ports and its eight wrapped macros (28,333 cells), kept in the build
folder while the RTL was written. The floorplan covered the macro row and its
pin channels with a hard placement blockage, but the rows stayed, and the
kit's tap script put endcaps and taps into the short rows of the channels.
Detailed placement then refused the fixed cells under the blockage::

  [WARNING DPL-9532] 1568 of them are fixed and lie under a placement blockage,
  first PHY_EDGE_ROW_298_7_Right_0.
  [ERROR DPL-0033] detailed placement checks failed during check placement.

The macro placer also put 10 um soft halos round the fixed macros, so the
cells filled 58.7% of the free rows instead of 53%::

  [WARNING MPL-0106] Wires would crowd the die, so cells keep off the fixed
  macros by their halos, up to 10.0 um, and fill 58.7 % of the free rows

The macro script now removes every row that reaches into the macro row or its
2 um halo, so the channels get no taps and no cells, and the blockage is gone.
MACRO_PLACE_HALO is 2 um, the same halo.

.. table:: Before and after

   ================================ ============== ==============
   figure                           before         after
   ================================ ============== ==============
   detailed placement               DPL-0033       legal
   taps and endcaps in channels     1,568          0
   setup WNS at SS, placed (ps)     not reached    +115
   ================================ ============== ==============

The stand-in netlist is not the design, so its timing decided nothing.
