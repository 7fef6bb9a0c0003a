# Two nanoseconds of setup uncertainty on the core clock, more than its period
set_clock_uncertainty -setup 2000 [get_clocks core_clk]
