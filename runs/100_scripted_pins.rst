Run 100: ports moved by the flow's pin placer
=============================================

The first placement of the top ran with the floorplan's scripted pins marked
PLACED. The flow's own pin step runs after the floorplan whenever it is not
told that a footprint exists, and that setting is cleared between stages, so
it placed every port again on M4 and M5 by wire length. Memory, fabric and
register pins ended up on all four edges::

  ('mem0', 'W', 'M4') 546
  ('mem3', 'N', 'M5') 629
  ('fab0', 'S', 'M5') 222

The worst path before setup repair ran from a slice response register through
the response arbiter to the port 0 output register, 1708 ps against 1118 ps
required.

The pins are now placed FIXED by the floorplan script, and the pin placer
finds nothing to move. Runs 101 and 102 have the pins where the floorplan
puts them.

.. table:: Before and after

   ========================= ============ ===========
   figure                    run 100      run 102
   ========================= ============ ===========
   ports on their own edge   about half   all
   WNS before repair (ps)    -590         -512
   ========================= ============ ===========

The slice was a placeholder view with the slice's port list and outline, so
every figure here is an estimate.
