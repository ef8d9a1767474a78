Run 006: the slice's own checks on bad inputs
=============================================

Each check that the slice flow adds was run once on a bad input kept in
tests/cases/, and each failed as it should. The placement check runs on the
placed database; its bad inputs are constraints read in place of the flow's,
or edits made to the database in the session before the checks::

  R=build/amo_slice/results/asap7/amo_slice/base
  LAYOUT_DB=$R/3_place.odb LAYOUT_CONSTRAINTS=tests/cases/amo_slice_unmatched.sdc \
      $LAYOUT_CMD flow/amo_slice/check_place.tcl
  LAYOUT_DB=$R/3_place.odb LAYOUT_CONSTRAINTS=tests/cases/amo_slice_unconstrained.sdc \
      $LAYOUT_CMD flow/amo_slice/check_place.tcl
  LAYOUT_DB=$R/3_place.odb LAYOUT_CONSTRAINTS=constraints/amo_slice_flow.sdc \
      LAYOUT_EDIT=tests/cases/amo_slice_macro_outside.tcl $LAYOUT_CMD flow/amo_slice/check_place.tcl
  LAYOUT_DB=$R/3_place.odb LAYOUT_CONSTRAINTS=constraints/amo_slice_flow.sdc \
      LAYOUT_EDIT=tests/cases/amo_slice_supply_open.tcl $LAYOUT_CMD flow/amo_slice/check_place.tcl
  LAYOUT_DB=$R/3_place.odb LAYOUT_CONSTRAINTS=constraints/amo_slice_flow.sdc \
      LAYOUT_EDIT=tests/cases/amo_slice_chain_broken.tcl $LAYOUT_CMD flow/amo_slice/check_place.tcl
  python3 scripts/vt_share.py tests/cases/vt_share_over.def
  python3 scripts/hold_share.py tests/cases/hold_share_over.def \
      $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef --limit 8

.. table:: Results

   ================================ ====== ===========================================================
   bad input                        exit   first fault reported
   ================================ ====== ===========================================================
   amo_slice_unmatched.sdc          1      [WARNING STA-0366] port 'req_parity' not found
   amo_slice_unconstrained.sdc      1      Warning: There are 12266 unconstrained endpoints.
   amo_slice_macro_outside.tcl      1      macro u_staging.u_sb_ram3.u_macro lies outside the core
   amo_slice_supply_open.tcl        1      supply pin slice_idle$_SDFF_PP0_/VDD is not on a POWER net
   amo_slice_chain_broken.tcl       1      scan chain 0 breaks after 989 flops
   vt_share_over.def                1      SLVT 30.0% against 28.0%
   hold_share_over.def              1      14.49% against 8.00%
   ================================ ====== ===========================================================

The same placed slice with the flow's constraints and no edit passed with
0 faults and all 11,145 scan flops on the four chains.
