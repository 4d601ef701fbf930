# A clock-path slew limit of 1 ps, which no clock pin meets
set_max_transition -clock_path 0.001 [all_clocks]
