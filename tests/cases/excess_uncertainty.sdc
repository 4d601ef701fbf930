# Setup uncertainty above every clock period, so every register path fails setup
set_clock_uncertainty -setup 50.0 [all_clocks]
