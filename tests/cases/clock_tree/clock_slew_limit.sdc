# A clock slew limit of 10 ps, which no pin of either tree meets.
set_max_transition -clock_path 10 [all_clocks]
