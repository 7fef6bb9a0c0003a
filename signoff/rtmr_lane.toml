# rtmr_lane: the lane partition, judged alone and where it stands in the top's testbench
include = "signoff/rtmr_lane.limits.toml"
design = "designs/rtmr_lane.json"

[files]
synth = "build/flow/rtmr_lane/1_synth.v"
def = "build/flow/rtmr_lane/final.def"
gds = "build/flow/rtmr_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtmr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtmr_lane.shift.sdc"]

# PHY receive: 400 ps after the recovered clock at the pin
[[timing.port]]
name = ["us_rx_data", "us_rx_sync_header", "us_rx_block_start", "us_rx_valid",
        "ds_rx_data", "ds_rx_sync_header", "ds_rx_block_start", "ds_rx_valid"]
modes = ["func"]
input_ns = [0.4, 0.4]
against = "pin"

# PHY transmit: 450 ps on the transmit clock, against the mean arrival at the transmit registers
[[timing.port]]
name = ["us_tx_data", "us_tx_sync_header", "us_tx_block_start", "us_tx_valid",
        "ds_tx_data", "ds_tx_sync_header", "ds_tx_block_start", "ds_tx_valid"]
modes = ["func"]
output_ns = [0.0, 0.45]
against = "mean"

# Top interface: the lane keeps 30% of the period between its port register and its pin
[[timing.port]]
name = ["rec_*", "dec_*", "ebc_*", "ebs_*", "cfg_*", "sts_*"]
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
against = "mean"

# Scan shift: the tester takes 40% of the test clock period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan chains are stitched after placement, so the RTL has only their ports, tied off.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Resets assert at once and are released through rtmr_reset_sync in each domain.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n", "us_rx_rst_n", "ds_rx_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released by a two-flop rtmr_reset_sync in every domain they reach"

# Scan inputs are bounded like asynchronous ports in functional mode, where scan_en holds every
# scan flop on its D input.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan data is shifted only in shift mode; in functional mode scan_en is 0 and no flop takes SI"
