# laypnr's own settings, read by every layout stage after the libraries and the design

# Its repair buffers every net over or into a hardened block against switching neighbours, which
# no limit of the specification asks for: 8,794 buffers at the top's global route in release 1.1.
set_signoff_parts -noise_cures 0

# Its hold repair also pads ends that meet the margin narrowly (RSZ-9495), which put 2,234 delay
# cells behind one failing end in release 1.1's top. Only ends under the margin get delay cells.
set hold_repair_options {-hold_missed_only}

# Repairs on a routed layout move no cell that stands and place nothing again.
set routed_repair_options {-skip_cell_moves -skip_placing_again}
