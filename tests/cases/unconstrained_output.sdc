# The lane's functional constraints without the output delays of its PHY transmit ports
source constraints/rtmr_lane.func.sdc
unset_output_delay -clock tx_clk [get_ports {us_tx_* ds_tx_*}]
