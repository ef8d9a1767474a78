Run 107: delay cells and stacked buffers after setup repair
===========================================================

Run 106 was placed again with the SDC's 10% derate on the slices, which
sign-off asks for because it takes the slices' views as typical-only. WNS
fell to -234.6 ps on the north row's memory outputs, and the worst path
showed two faults of the repair after placement::

  rebuffer21823/Y HB1xp67_ASAP7_75t_L (227.232, 320.22) 263.9
  rebuffer39984/Y HB1xp67_ASAP7_75t_L (217.458, 320.22) 298.1
  ...
  rebuffer20222/Y BUFx6f_ASAP7_75t_L (169.02, 229.23) 446.3
  rebuffer20221/Y BUFx6f_ASAP7_75t_L (168.75, 228.69) 464.5
  rebuffer20223/Y BUFx6f_ASAP7_75t_L (168.372, 227.61) 482.9

The flow's repair step after placement reads no dont-use list, so it built
paths from HB1xp67 delay cells, 30 ps each. It also strung up to nine
buffers one behind the other within 2 um, each adding 18 ps and no drive.
The repair now gets the dont-use list, and afterwards every buffer that
drives one other buffer within 2 um and nothing else is removed (5,054 in
this run), followed by a repair of slew and load and a new legalization.

.. table:: Placed timing at SS, ideal clocks

   ======================= =========== ==========
   figure                  before      run 107
   ======================= =========== ==========
   WNS (ps)                -234.6      -124.5
   TNS (ps)                -6,991.1    -1,188.8
   worst hold (ps)                     21.9
   cells                               99,026
   cell area (um2)                     12,912
   SLVT cells                          0%
   slew violations                     2,103
   overflow (tracks)                   355,375
   ======================= =========== ==========

The failing ends are now mostly in the RTL's reach: the slices' rsp_ready
(-124.5 ps), which the merge drives through its arbiters while the slice
needs it 718 ps after the clock, the north row's ret_data and memory outputs
(-97 and -47 ps), and the response merge into the port registers (-45 ps).
The 2,103 slew violations were there before the clean-up too (2,353 after
the flow's own slew repair) and are left to the repair after the clock tree.
The floorplan check passes, and the early sign-off run passes every item but
16 unconstrained port bits (mem*_rd_id[5] and the bits behind
rsp_status[1]), which the slice's view drives with no arc because they are
constant in the slice.
