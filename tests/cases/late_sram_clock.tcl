# The wire to one trace SRAM's clock pin given 300 ps, so that the SRAM lags the column's registers
set clock_pin [get_pins u_sram_0.u_macro/clk]
set leaf [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set_assigned_delay -net -from $leaf -to $clock_pin 300
