# Bit 0 of the dn buffer's write pointer launched 450 ps after its clock, far later than the other bits
set register [get_cells {u_dn_buffer.write_gray[0]*}]
set_assigned_delay -cell -from [get_pins -of_objects $register -filter "name == CLK"] \
    -to [get_pins -of_objects $register -filter "direction == output"] 450
