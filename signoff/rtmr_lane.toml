# rtmr_lane: the lane partition, judged alone and where it stands in the top's testbench
include = "signoff/rtmr_lane.limits.toml"
design = "designs/rtmr_lane.json"

# The lane alone, with one pacing per direction as the column's model, so that its own ports
# (records, tags, buffer status) are checked
[[extra_bench]]
top = "rtmr_lane_tb"
files = ["rtl/rtmr_pacing.sv", "model/rtmr_model_pkg.sv", "tb/rtmr_tb_pkg.sv", "tb/rtmr_lane_tb.sv"]
timescale = "1ns/1fs"
plusargs = ["+test=tags", "+test=tags32", "+test=rearm", "+test=rxreset"]

# The layout that is judged: the routed lane, or an earlier checkpoint by -D layout=...
[vars]
layout = "build/flow/rtmr_lane/final"

[files]
synth = "build/flow/rtmr_lane/1_synth.v"
def = "$layout.def"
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

# Crossings
# Resets assert at once and are released through rtmr_reset_sync in each domain. The partner
# resets, which hold both sides of a crossing FIFO in reset, take the raw reset of the other
# domain through rtmr_sync_bit, which the same scheme accepts.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n", "us_rx_rst_n", "ds_rx_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released by a two-flop rtmr_reset_sync in their own domain and passed to the partner domains of the crossing FIFOs through a two-flop rtmr_sync_bit"

# Pointers of the elastic buffers (receive to core and back) and of the tx FIFOs (core to
# transmit and back)
[[crossing]]
scheme = "synchroniser"
from = ["u_dn_buffer.write_gray", "u_up_buffer.write_gray", "u_dn_buffer.read_gray", "u_up_buffer.read_gray",
        "u_dn_tx_fifo.write_gray", "u_up_tx_fifo.write_gray", "u_dn_tx_fifo.read_gray", "u_up_tx_fifo.read_gray"]
modes = ["func"]
reason = "Gray-coded pointers, one rtmr_sync_bit a bit; each bit's delay is bounded at 800 ps and the bus skew is taken from the Gray-bus report"

# Toggles and held flags
[[crossing]]
scheme = "synchroniser"
from = ["u_dn_buffer.epoch", "u_up_buffer.epoch", "u_dn_tx_fifo.underflow_toggle", "u_up_tx_fifo.underflow_toggle",
        "u_dn_buffer.overflow", "u_up_buffer.overflow"]
modes = ["func"]
reason = "the arm epoch and the underflow event cross as toggles, and the overflow flag as a level held until reset, each through one rtmr_sync_bit"

# Receive clock activity monitor
[[crossing]]
scheme = "synchroniser"
from = ["u_dn_rx_port.active", "u_up_rx_port.active", "u_dn_rx_port.clock_toggle", "u_up_rx_port.clock_toggle"]
modes = ["func"]
reason = "the receive side's activity level and its divided clock, which the core side watches through one rtmr_sync_bit each to see that the recovered clock still runs"

# Held data
[[crossing]]
scheme = "qualified"
from = ["u_dn_buffer.g_slot[*].stored", "u_up_buffer.g_slot[*].stored"]
modes = ["func"]
reason = "buffer slots, written on the recovered clock and read on the core clock only behind the synchronized write pointer, so a slot is stable while it is read"

[[crossing]]
scheme = "qualified"
from = ["u_dn_tx_fifo.g_entry[*].stored", "u_up_tx_fifo.g_entry[*].stored"]
modes = ["func"]
reason = "tx FIFO words, written on the core clock and read on the transmit clock only behind the synchronized write pointer"

# Release 1.3 against release 1.2 (R14): no more cell area or power than 1.2's, 4,131.20 um2 and
# 9.99 mW, by more than the spares' own, 65.00 um2 and 0.066 uW of leakage at the power corner
# (six islands of 116 cells). The delay cells (at most 1,744) are counted by make classify-cells,
# with the spares apart.
[[goal]]
figure = "cell_area_um2"
max = 4196.20

[[goal]]
figure = "power_mw"
max = 9.9901

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005
