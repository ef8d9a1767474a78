Integration notes
=================

hibbing-amo is delivered as one hardened top level, hibbing_amo, with eight
copies of the hardened slice amo_slice inside it. The chip integrator places
one hibbing_amo per HBM3E stack, connects its fabric ports to the
accelerator's fabric, its eight memory ports to the stack's memory controller
in queue order, and its register port to the register network.

Memory controller
-----------------

The controller side of each memory port must behave as the Interface
document's section on the memory port states. These points are part of the
interface and are not checked inside the block:

* the controller's pseudo-channel queues reset with core_rst_n, so that no
  read return or credit pulse for a request sent before a core reset arrives
  after it;
* a read returns the data that holds after every write sent earlier to the
  same pseudo-channel queue;
* each queue holds RD_CREDITS = 8 reads and WR_CREDITS = 8 writes of one
  slice, and a credit is returned by a one-cycle pulse when a request leaves
  the queue;
* the controller's address map and the INTERLEAVE register change together,
  and only through an update of the register block, which drains the block
  first.

Clocks and resets
-----------------

.. table:: Clocks

   ========= ========== ==================================================
   clock     frequency  source requirement
   ========= ========== ==================================================
   core_clk  850 MHz    the stack's controller clock, entering on the west
                        edge
   reg_clk   200 MHz    the register network's clock, asynchronous to
                        core_clk, entering on the north edge
   ========= ========== ==================================================

Both resets are asynchronous inputs with synchronous assertion and release
inside the block. Their minimum lengths and their effects are given in the
Interface document's section on resets. Both clocks must run while either
reset is asserted.

Test
----

The block has nine scan chains, eight on core_clk and one on reg_clk, with
one scan_in and one scan_out pin each on the north edge of the west leg. In
shift mode scan_en and test_mode are held at 1 and both clocks run at
100 MHz. The test controller must hold both resets released while shifting.

Views
-----

``make handoff`` copies the hand-off views of both levels into
build/handoff/: GDS, the final netlist, SPEF and the SDC of each mode, and for
the slice also its LEF and its Liberty for the slow, typical and fast corners.
The top's part needs a routed top, which does not exist yet, so only
``make handoff-slice`` runs today.
