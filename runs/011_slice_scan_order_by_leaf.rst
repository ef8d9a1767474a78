Run 011: scan chains stitched again by clock leaf
=================================================

With the macros clocked early, hold repair still put 9,607 buffers into the
slice, 8.9% of its cell area against a budget of 4%. Most of them sat on
shift paths. The chains had been stitched after global placement by
location alone, so most neighbours on a chain hung on different leaves of
the tree. Such a hop carries the 5% derates of both branches below the
point where they part, about 25 ps at FF, while two flops on one leaf share
their clock path. The shift paths of the tree before repair, at a hold
margin of 5 ps::

  same leaf 2469 (fail 0), other leaf 8255 (fail 4058)

The clock tree stage now stitches the chains again once the tree is built.
Each chain keeps its flops and its lanes, but visits them leaf by leaf: the
leaves are ordered along the lanes by their centre, and the flops of a leaf
by nearest neighbour. Buffers that only served the old order are removed.
The same database after the new order::

  same leaf 10187 (fail 0), other leaf 964 (fail 343)
  scan chain 0: 2788 flops on 317 leaves in 8 lanes

The placement check traced all 11,155 scan flops on the four chains after
the change.

.. table:: Before and after

   ================================ ==================== ====================
   figure                           order by location    order by leaf
   ================================ ==================== ====================
   shift paths across leaves        8,255                964
   of these missing hold            4,058                343
   hold buffers after the tree      9,607 (8.9%)         3,314 (3.3%)
   setup WNS at SS after the tree   +7.5 ps              +35.5 ps
   ================================ ==================== ====================

A hold margin of 10 ps instead of 5 ps had added only 171 buffers, so the
margin was not the cause. The flow keeps 5 ps, which covers the 4 to 6 ps
by which flat timing of the top reads hold inside a block worse.
