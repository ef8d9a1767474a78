# The flow's repair step after placement reads no dont-use list, and would
# otherwise build paths from delay cells.
set_dont_use $::env(DONT_USE_CELLS)

# The top's cells take about a fifth of its free area, so setup repair after
# placement may spend far more area per picosecond than the default allows.
set_opt_config -area_per_period 20
