set_max_transition -clock_path 60 [all_clocks]
set_max_transition -clock_path 70 [all_clocks]
