# rtmr_top: eight lane partitions, the central column and its sixteen trace SRAMs
include = "signoff/rtmr_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/rtmr_top/1_synth.v"
def = "build/flow/rtmr_top/final.def"
gds = "build/flow/rtmr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtmr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtmr_top.shift.sdc"]

# Trace SRAMs, with the project's own model of the kit's abstract
[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

# The lane partition, hardened once and placed eight times
[[macro]]
name = "rtmr_lane"
lef = "build/flow/rtmr_lane/views/rtmr_lane.lef"
gds = "build/flow/rtmr_lane/final.gds"
lib = { slow = "build/flow/rtmr_lane/views/rtmr_lane_slow.lib", typical = "build/flow/rtmr_lane/views/rtmr_lane_typical.lib", fast = "build/flow/rtmr_lane/views/rtmr_lane_fast.lib" }

# Scan chains are stitched after placement, so the RTL has only their ports, tied off.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Resets assert at once and are released through rtmr_reset_sync in each domain.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n", "us_rx_rst_n_*", "ds_rx_rst_n_*"]
modes = ["func"]
reason = "asynchronous reset inputs, released by a two-flop rtmr_reset_sync in every domain they reach"

# Scan inputs are bounded like asynchronous ports in functional mode, where scan_en holds every
# scan flop on its D input.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan data is shifted only in shift mode; in functional mode scan_en is 0 and no flop takes SI"
