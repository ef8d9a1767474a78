# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold repair at both corners
# The SLVT buffers were free for the tree only, so they are barred again.
set_dont_use [get_lib_cells BUF*_ASAP7_75t_SL]
repair_timing_helper -setup

# The HB delay cells give about twice a BUFx2's hold delay for their area,
# and the *xp* pattern of the dont-use list bars them. They are freed for
# hold repair alone, so that no setup or slew repair builds paths of them.
set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement
