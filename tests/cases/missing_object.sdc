# The lane's functional constraints and a load on ports that the lane does not have
source constraints/rtmr_lane.func.sdc
set_load 4 [get_ports rec_dn_fields*]
