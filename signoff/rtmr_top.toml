# rtmr_top: eight lane partitions, the central column and its sixteen trace SRAMs
include = "signoff/rtmr_top.limits.toml"
design = "design.json"

# The layout that is judged, the lane's views and the lane's sign-off run: the routed ones, or
# others by -D
[vars]
layout = "build/flow/rtmr_top/final"
lane_views = "build/flow/rtmr_lane/views"
lane_report = "build/signoff/rtmr_lane/report.json"

[files]
synth = "build/flow/rtmr_top/1_synth.v"
def = "$layout.def"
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

# The lane partition, hardened once and placed eight times. Its drc and lvs are those of the
# lane's own run on the same GDS.
[[macro]]
name = "rtmr_lane"
lef = "$lane_views/rtmr_lane.lef"
gds = "build/flow/rtmr_lane/final.gds"
report = "$lane_report"
lib = { slow = "$lane_views/rtmr_lane_slow.lib", typical = "$lane_views/rtmr_lane_typical.lib", fast = "$lane_views/rtmr_lane_fast.lib" }

# AHB-Lite inputs that the slave does not decode: the byte offset and the address bits above its
# 4 KiB window, which hsel already selects, the burst and protection attributes, htrans[0], since
# only an active transfer matters, and the write data above the widest register, 22 bits.
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]",
         "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]",
         "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]", "hburst", "hprot", "htrans[0]",
         "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]",
         "hwdata[30]", "hwdata[31]"]
reason = "AHB-Lite inputs outside what the slave decodes: byte offset, address above its 4 KiB window, burst, protection, htrans[0] and write data above its widest register"

# Scan chains are stitched after placement, so the RTL has only their ports, tied off.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Crossings
# The lanes synchronize their own resets, so the raw resets reach their pins. What lies behind
# those pins is judged by the lane's own crossing check.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "tx_rst_n", "us_rx_rst_n_*", "ds_rx_rst_n_*"]
to = ["u_lane_*.core_rst_n", "u_lane_*.tx_rst_n", "u_lane_*.us_rx_rst_n", "u_lane_*.ds_rx_rst_n"]
modes = ["func"]
reason = "reset pins of the hardened lanes, which release each reset through their own rtmr_reset_sync and rtmr_sync_bit"

# The column's resets assert at once and are released through rtmr_reset_sync. The pacing logic
# and the AHB slave see the other domains' resets through rtmr_sync_bit, the AHB slave's copy of
# the core reset being the core reset status that answers ERROR while the core is in reset.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released by a two-flop rtmr_reset_sync in their own domain and seen in the others through a two-flop rtmr_sync_bit"

# Transmit counts of the pacing logic, core to transmit and back
[[crossing]]
scheme = "synchroniser"
from = ["u_dn_pacing.written_gray", "u_up_pacing.written_gray", "u_dn_pacing.read_gray", "u_up_pacing.read_gray"]
modes = ["func"]
reason = "Gray-coded counters, one rtmr_sync_bit a bit; each bit's delay is bounded at 800 ps and the bus skew is taken from the Gray-bus report"

# Handshakes between the fabric and core clocks, and the rate for the transmit side
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.transfer_request", "u_ahb_slave.transfer_ack", "u_ahb_slave.read_request", "u_ahb_slave.read_ack",
        "u_ahb_slave.rate"]
modes = ["func"]
reason = "request and acknowledge toggles of the configuration and trace handshakes, and the line rate, a level that changes only while the links retrain, each through one rtmr_sync_bit"

# Held data behind the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.fabric_*", "u_ahb_slave.command_*", "u_ahb_slave.read_index"]
modes = ["func"]
reason = "configuration values and commands held on the fabric clock from a request toggle until its acknowledge, and taken on the core clock when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.core_read_data"]
modes = ["func"]
reason = "trace and status read data held on the core clock from the read acknowledge toggle on, and taken on the fabric clock when the synchronized toggle changes"

# Scan inputs of the lanes are bounded like asynchronous ports in functional mode, where scan_en
# holds every scan flop on its D input.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan data is shifted only in shift mode; in functional mode scan_en is 0 and no flop takes SI"



# Power sources at the bumps, written by flow/bump_sources.tcl from the floorplan's mesh and bump
# pitches (make bump-sources). Each line is one bump, fed at points on the M9 strap under its pad.
[power.sources]
VDD = [
    ["M9", 15.000, 17.800], ["M9", 15.000, 19.400], ["M9", 15.000, 21.000], ["M9", 15.000, 22.600], ["M9", 15.000, 24.200], ["M9", 15.000, 25.800], ["M9", 15.000, 27.400], ["M9", 15.000, 29.000], ["M9", 15.000, 30.600], ["M9", 15.000, 32.200],  # bump at 15.0, 25.0
    ["M9", 15.000, 57.800], ["M9", 15.000, 59.400], ["M9", 15.000, 61.000], ["M9", 15.000, 62.600], ["M9", 15.000, 64.200], ["M9", 15.000, 65.800], ["M9", 15.000, 67.400], ["M9", 15.000, 69.000], ["M9", 15.000, 70.600], ["M9", 15.000, 72.200],  # bump at 15.0, 65.0
    ["M9", 15.000, 97.800], ["M9", 15.000, 99.400], ["M9", 15.000, 101.000], ["M9", 15.000, 102.600], ["M9", 15.000, 104.200], ["M9", 15.000, 105.800], ["M9", 15.000, 107.400], ["M9", 15.000, 109.000], ["M9", 15.000, 110.600], ["M9", 15.000, 112.200],  # bump at 15.0, 105.0
    ["M9", 55.000, 17.800], ["M9", 55.000, 19.400], ["M9", 55.000, 21.000], ["M9", 55.000, 22.600], ["M9", 55.000, 24.200], ["M9", 55.000, 25.800], ["M9", 55.000, 27.400], ["M9", 55.000, 29.000], ["M9", 55.000, 30.600], ["M9", 55.000, 32.200],  # bump at 55.0, 25.0
    ["M9", 55.000, 57.800], ["M9", 55.000, 59.400], ["M9", 55.000, 61.000], ["M9", 55.000, 62.600], ["M9", 55.000, 64.200], ["M9", 55.000, 65.800], ["M9", 55.000, 67.400], ["M9", 55.000, 69.000], ["M9", 55.000, 70.600], ["M9", 55.000, 72.200],  # bump at 55.0, 65.0
    ["M9", 55.000, 97.800], ["M9", 55.000, 99.400], ["M9", 55.000, 101.000], ["M9", 55.000, 102.600], ["M9", 55.000, 104.200], ["M9", 55.000, 105.800], ["M9", 55.000, 107.400], ["M9", 55.000, 109.000], ["M9", 55.000, 110.600], ["M9", 55.000, 112.200],  # bump at 55.0, 105.0
    ["M9", 95.000, 17.800], ["M9", 95.000, 19.400], ["M9", 95.000, 21.000], ["M9", 95.000, 22.600], ["M9", 95.000, 24.200], ["M9", 95.000, 25.800], ["M9", 95.000, 27.400], ["M9", 95.000, 29.000], ["M9", 95.000, 30.600], ["M9", 95.000, 32.200],  # bump at 95.0, 25.0
    ["M9", 95.000, 57.800], ["M9", 95.000, 59.400], ["M9", 95.000, 61.000], ["M9", 95.000, 62.600], ["M9", 95.000, 64.200], ["M9", 95.000, 65.800], ["M9", 95.000, 67.400], ["M9", 95.000, 69.000], ["M9", 95.000, 70.600], ["M9", 95.000, 72.200],  # bump at 95.0, 65.0
    ["M9", 95.000, 97.800], ["M9", 95.000, 99.400], ["M9", 95.000, 101.000], ["M9", 95.000, 102.600], ["M9", 95.000, 104.200], ["M9", 95.000, 105.800], ["M9", 95.000, 107.400], ["M9", 95.000, 109.000], ["M9", 95.000, 110.600], ["M9", 95.000, 112.200],  # bump at 95.0, 105.0
    ["M9", 135.000, 17.800], ["M9", 135.000, 19.400], ["M9", 135.000, 21.000], ["M9", 135.000, 22.600], ["M9", 135.000, 24.200], ["M9", 135.000, 25.800], ["M9", 135.000, 27.400], ["M9", 135.000, 29.000], ["M9", 135.000, 30.600], ["M9", 135.000, 32.200],  # bump at 135.0, 25.0
    ["M9", 135.000, 57.800], ["M9", 135.000, 59.400], ["M9", 135.000, 61.000], ["M9", 135.000, 62.600], ["M9", 135.000, 64.200], ["M9", 135.000, 65.800], ["M9", 135.000, 67.400], ["M9", 135.000, 69.000], ["M9", 135.000, 70.600], ["M9", 135.000, 72.200],  # bump at 135.0, 65.0
    ["M9", 135.000, 97.800], ["M9", 135.000, 99.400], ["M9", 135.000, 101.000], ["M9", 135.000, 102.600], ["M9", 135.000, 104.200], ["M9", 135.000, 105.800], ["M9", 135.000, 107.400], ["M9", 135.000, 109.000], ["M9", 135.000, 110.600], ["M9", 135.000, 112.200],  # bump at 135.0, 105.0
    ["M9", 175.000, 17.800], ["M9", 175.000, 19.400], ["M9", 175.000, 21.000], ["M9", 175.000, 22.600], ["M9", 175.000, 24.200], ["M9", 175.000, 25.800], ["M9", 175.000, 27.400], ["M9", 175.000, 29.000], ["M9", 175.000, 30.600], ["M9", 175.000, 32.200],  # bump at 175.0, 25.0
    ["M9", 175.000, 57.800], ["M9", 175.000, 59.400], ["M9", 175.000, 61.000], ["M9", 175.000, 62.600], ["M9", 175.000, 64.200], ["M9", 175.000, 65.800], ["M9", 175.000, 67.400], ["M9", 175.000, 69.000], ["M9", 175.000, 70.600], ["M9", 175.000, 72.200],  # bump at 175.0, 65.0
    ["M9", 175.000, 97.800], ["M9", 175.000, 99.400], ["M9", 175.000, 101.000], ["M9", 175.000, 102.600], ["M9", 175.000, 104.200], ["M9", 175.000, 105.800], ["M9", 175.000, 107.400], ["M9", 175.000, 109.000], ["M9", 175.000, 110.600], ["M9", 175.000, 112.200],  # bump at 175.0, 105.0
    ["M9", 215.000, 17.800], ["M9", 215.000, 19.400], ["M9", 215.000, 21.000], ["M9", 215.000, 22.600], ["M9", 215.000, 24.200], ["M9", 215.000, 25.800], ["M9", 215.000, 27.400], ["M9", 215.000, 29.000], ["M9", 215.000, 30.600], ["M9", 215.000, 32.200],  # bump at 215.0, 25.0
    ["M9", 215.000, 57.800], ["M9", 215.000, 59.400], ["M9", 215.000, 61.000], ["M9", 215.000, 62.600], ["M9", 215.000, 64.200], ["M9", 215.000, 65.800], ["M9", 215.000, 67.400], ["M9", 215.000, 69.000], ["M9", 215.000, 70.600], ["M9", 215.000, 72.200],  # bump at 215.0, 65.0
    ["M9", 215.000, 97.800], ["M9", 215.000, 99.400], ["M9", 215.000, 101.000], ["M9", 215.000, 102.600], ["M9", 215.000, 104.200], ["M9", 215.000, 105.800], ["M9", 215.000, 107.400], ["M9", 215.000, 109.000], ["M9", 215.000, 110.600], ["M9", 215.000, 112.200],  # bump at 215.0, 105.0
    ["M9", 255.000, 17.800], ["M9", 255.000, 19.400], ["M9", 255.000, 21.000], ["M9", 255.000, 22.600], ["M9", 255.000, 24.200], ["M9", 255.000, 25.800], ["M9", 255.000, 27.400], ["M9", 255.000, 29.000], ["M9", 255.000, 30.600], ["M9", 255.000, 32.200],  # bump at 255.0, 25.0
    ["M9", 255.000, 71.800], ["M9", 255.000, 73.400], ["M9", 255.000, 75.000], ["M9", 255.000, 76.600], ["M9", 255.000, 78.200],  # bump at 255.0, 75.0
    ["M9", 255.000, 91.800], ["M9", 255.000, 93.400], ["M9", 255.000, 95.000], ["M9", 255.000, 96.600], ["M9", 255.000, 98.200],  # bump at 255.0, 95.0
    ["M9", 255.000, 111.800], ["M9", 255.000, 113.400], ["M9", 255.000, 115.000], ["M9", 255.000, 116.600], ["M9", 255.000, 118.200],  # bump at 255.0, 115.0
    ["M9", 255.000, 131.800], ["M9", 255.000, 133.400], ["M9", 255.000, 135.000], ["M9", 255.000, 136.600], ["M9", 255.000, 138.200],  # bump at 255.0, 135.0
    ["M9", 295.000, 32.200],  # bump at 295.0, 25.0
    ["M9", 295.000, 57.800], ["M9", 295.000, 59.400], ["M9", 295.000, 61.000], ["M9", 295.000, 62.600], ["M9", 295.000, 64.200], ["M9", 295.000, 65.800], ["M9", 295.000, 67.400], ["M9", 295.000, 69.000], ["M9", 295.000, 70.600], ["M9", 295.000, 72.200],  # bump at 295.0, 65.0
    ["M9", 295.000, 97.800], ["M9", 295.000, 99.400], ["M9", 295.000, 101.000], ["M9", 295.000, 102.600], ["M9", 295.000, 104.200], ["M9", 295.000, 105.800], ["M9", 295.000, 107.400], ["M9", 295.000, 109.000], ["M9", 295.000, 110.600], ["M9", 295.000, 112.200],  # bump at 295.0, 105.0
    ["M9", 335.000, 17.800], ["M9", 335.000, 19.400], ["M9", 335.000, 21.000], ["M9", 335.000, 22.600], ["M9", 335.000, 24.200], ["M9", 335.000, 25.800], ["M9", 335.000, 27.400], ["M9", 335.000, 29.000], ["M9", 335.000, 30.600], ["M9", 335.000, 32.200],  # bump at 335.0, 25.0
    ["M9", 335.000, 71.800], ["M9", 335.000, 73.400], ["M9", 335.000, 75.000], ["M9", 335.000, 76.600], ["M9", 335.000, 78.200],  # bump at 335.0, 75.0
    ["M9", 335.000, 91.800], ["M9", 335.000, 93.400], ["M9", 335.000, 95.000], ["M9", 335.000, 96.600], ["M9", 335.000, 98.200],  # bump at 335.0, 95.0
    ["M9", 335.000, 111.800], ["M9", 335.000, 113.400], ["M9", 335.000, 115.000], ["M9", 335.000, 116.600], ["M9", 335.000, 118.200],  # bump at 335.0, 115.0
    ["M9", 335.000, 131.800], ["M9", 335.000, 133.400], ["M9", 335.000, 135.000], ["M9", 335.000, 136.600], ["M9", 335.000, 138.200],  # bump at 335.0, 135.0
    ["M9", 355.000, 71.800], ["M9", 355.000, 73.400], ["M9", 355.000, 75.000], ["M9", 355.000, 76.600], ["M9", 355.000, 78.200],  # bump at 355.0, 75.0
    ["M9", 355.000, 91.800], ["M9", 355.000, 93.400], ["M9", 355.000, 95.000], ["M9", 355.000, 96.600], ["M9", 355.000, 98.200],  # bump at 355.0, 95.0
    ["M9", 355.000, 111.800], ["M9", 355.000, 113.400], ["M9", 355.000, 115.000], ["M9", 355.000, 116.600], ["M9", 355.000, 118.200],  # bump at 355.0, 115.0
    ["M9", 355.000, 131.800], ["M9", 355.000, 133.400], ["M9", 355.000, 135.000], ["M9", 355.000, 136.600], ["M9", 355.000, 138.200],  # bump at 355.0, 135.0
    ["M9", 375.000, 17.800], ["M9", 375.000, 19.400], ["M9", 375.000, 21.000], ["M9", 375.000, 22.600], ["M9", 375.000, 24.200], ["M9", 375.000, 25.800], ["M9", 375.000, 27.400], ["M9", 375.000, 29.000], ["M9", 375.000, 30.600], ["M9", 375.000, 32.200],  # bump at 375.0, 25.0
    ["M9", 375.000, 57.800], ["M9", 375.000, 59.400], ["M9", 375.000, 61.000], ["M9", 375.000, 62.600], ["M9", 375.000, 64.200], ["M9", 375.000, 65.800], ["M9", 375.000, 67.400], ["M9", 375.000, 69.000], ["M9", 375.000, 70.600], ["M9", 375.000, 72.200],  # bump at 375.0, 65.0
    ["M9", 375.000, 97.800], ["M9", 375.000, 99.400], ["M9", 375.000, 101.000], ["M9", 375.000, 102.600], ["M9", 375.000, 104.200], ["M9", 375.000, 105.800], ["M9", 375.000, 107.400], ["M9", 375.000, 109.000], ["M9", 375.000, 110.600], ["M9", 375.000, 112.200],  # bump at 375.0, 105.0
    ["M9", 415.000, 17.800], ["M9", 415.000, 19.400], ["M9", 415.000, 21.000], ["M9", 415.000, 22.600], ["M9", 415.000, 24.200], ["M9", 415.000, 25.800], ["M9", 415.000, 27.400], ["M9", 415.000, 29.000], ["M9", 415.000, 30.600], ["M9", 415.000, 32.200],  # bump at 415.0, 25.0
    ["M9", 415.000, 57.800], ["M9", 415.000, 59.400], ["M9", 415.000, 61.000], ["M9", 415.000, 62.600], ["M9", 415.000, 64.200], ["M9", 415.000, 65.800], ["M9", 415.000, 67.400], ["M9", 415.000, 69.000], ["M9", 415.000, 70.600], ["M9", 415.000, 72.200],  # bump at 415.0, 65.0
    ["M9", 415.000, 97.800], ["M9", 415.000, 99.400], ["M9", 415.000, 101.000], ["M9", 415.000, 102.600], ["M9", 415.000, 104.200], ["M9", 415.000, 105.800], ["M9", 415.000, 107.400], ["M9", 415.000, 109.000], ["M9", 415.000, 110.600], ["M9", 415.000, 112.200],  # bump at 415.0, 105.0
    ["M9", 455.000, 17.800], ["M9", 455.000, 19.400], ["M9", 455.000, 21.000], ["M9", 455.000, 22.600], ["M9", 455.000, 24.200], ["M9", 455.000, 25.800], ["M9", 455.000, 27.400], ["M9", 455.000, 29.000], ["M9", 455.000, 30.600], ["M9", 455.000, 32.200],  # bump at 455.0, 25.0
    ["M9", 455.000, 57.800], ["M9", 455.000, 59.400], ["M9", 455.000, 61.000], ["M9", 455.000, 62.600], ["M9", 455.000, 64.200], ["M9", 455.000, 65.800], ["M9", 455.000, 67.400], ["M9", 455.000, 69.000], ["M9", 455.000, 70.600], ["M9", 455.000, 72.200],  # bump at 455.0, 65.0
    ["M9", 455.000, 97.800], ["M9", 455.000, 99.400], ["M9", 455.000, 101.000], ["M9", 455.000, 102.600], ["M9", 455.000, 104.200], ["M9", 455.000, 105.800], ["M9", 455.000, 107.400], ["M9", 455.000, 109.000], ["M9", 455.000, 110.600], ["M9", 455.000, 112.200],  # bump at 455.0, 105.0
    ["M9", 495.000, 17.800], ["M9", 495.000, 19.400], ["M9", 495.000, 21.000], ["M9", 495.000, 22.600], ["M9", 495.000, 24.200], ["M9", 495.000, 25.800], ["M9", 495.000, 27.400], ["M9", 495.000, 29.000], ["M9", 495.000, 30.600], ["M9", 495.000, 32.200],  # bump at 495.0, 25.0
    ["M9", 495.000, 57.800], ["M9", 495.000, 59.400], ["M9", 495.000, 61.000], ["M9", 495.000, 62.600], ["M9", 495.000, 64.200], ["M9", 495.000, 65.800], ["M9", 495.000, 67.400], ["M9", 495.000, 69.000], ["M9", 495.000, 70.600], ["M9", 495.000, 72.200],  # bump at 495.0, 65.0
    ["M9", 495.000, 97.800], ["M9", 495.000, 99.400], ["M9", 495.000, 101.000], ["M9", 495.000, 102.600], ["M9", 495.000, 104.200], ["M9", 495.000, 105.800], ["M9", 495.000, 107.400], ["M9", 495.000, 109.000], ["M9", 495.000, 110.600], ["M9", 495.000, 112.200],  # bump at 495.0, 105.0
    ["M9", 535.000, 17.800], ["M9", 535.000, 19.400], ["M9", 535.000, 21.000], ["M9", 535.000, 22.600], ["M9", 535.000, 24.200], ["M9", 535.000, 25.800], ["M9", 535.000, 27.400], ["M9", 535.000, 29.000], ["M9", 535.000, 30.600], ["M9", 535.000, 32.200],  # bump at 535.0, 25.0
    ["M9", 535.000, 57.800], ["M9", 535.000, 59.400], ["M9", 535.000, 61.000], ["M9", 535.000, 62.600], ["M9", 535.000, 64.200], ["M9", 535.000, 65.800], ["M9", 535.000, 67.400], ["M9", 535.000, 69.000], ["M9", 535.000, 70.600], ["M9", 535.000, 72.200],  # bump at 535.0, 65.0
    ["M9", 535.000, 97.800], ["M9", 535.000, 99.400], ["M9", 535.000, 101.000], ["M9", 535.000, 102.600], ["M9", 535.000, 104.200], ["M9", 535.000, 105.800], ["M9", 535.000, 107.400], ["M9", 535.000, 109.000], ["M9", 535.000, 110.600], ["M9", 535.000, 112.200],  # bump at 535.0, 105.0
    ["M9", 575.000, 17.800], ["M9", 575.000, 19.400], ["M9", 575.000, 21.000], ["M9", 575.000, 22.600], ["M9", 575.000, 24.200], ["M9", 575.000, 25.800], ["M9", 575.000, 27.400], ["M9", 575.000, 29.000], ["M9", 575.000, 30.600], ["M9", 575.000, 32.200],  # bump at 575.0, 25.0
    ["M9", 575.000, 57.800], ["M9", 575.000, 59.400], ["M9", 575.000, 61.000], ["M9", 575.000, 62.600], ["M9", 575.000, 64.200], ["M9", 575.000, 65.800], ["M9", 575.000, 67.400], ["M9", 575.000, 69.000], ["M9", 575.000, 70.600], ["M9", 575.000, 72.200],  # bump at 575.0, 65.0
    ["M9", 575.000, 97.800], ["M9", 575.000, 99.400], ["M9", 575.000, 101.000], ["M9", 575.000, 102.600], ["M9", 575.000, 104.200], ["M9", 575.000, 105.800], ["M9", 575.000, 107.400], ["M9", 575.000, 109.000], ["M9", 575.000, 110.600], ["M9", 575.000, 112.200],  # bump at 575.0, 105.0
]
VSS = [
    ["M9", 5.000, 37.800], ["M9", 5.000, 39.400], ["M9", 5.000, 41.000], ["M9", 5.000, 42.600], ["M9", 5.000, 44.200], ["M9", 5.000, 45.800], ["M9", 5.000, 47.400], ["M9", 5.000, 49.000], ["M9", 5.000, 50.600], ["M9", 5.000, 52.200],  # bump at 5.0, 45.0
    ["M9", 5.000, 77.800], ["M9", 5.000, 79.400], ["M9", 5.000, 81.000], ["M9", 5.000, 82.600], ["M9", 5.000, 84.200], ["M9", 5.000, 85.800], ["M9", 5.000, 87.400], ["M9", 5.000, 89.000], ["M9", 5.000, 90.600], ["M9", 5.000, 92.200],  # bump at 5.0, 85.0
    ["M9", 5.000, 117.800], ["M9", 5.000, 119.400], ["M9", 5.000, 121.000], ["M9", 5.000, 122.600], ["M9", 5.000, 124.200], ["M9", 5.000, 125.800], ["M9", 5.000, 127.400], ["M9", 5.000, 129.000], ["M9", 5.000, 130.600], ["M9", 5.000, 132.200],  # bump at 5.0, 125.0
    ["M9", 45.000, 37.800], ["M9", 45.000, 39.400], ["M9", 45.000, 41.000], ["M9", 45.000, 42.600], ["M9", 45.000, 44.200], ["M9", 45.000, 45.800], ["M9", 45.000, 47.400], ["M9", 45.000, 49.000], ["M9", 45.000, 50.600], ["M9", 45.000, 52.200],  # bump at 45.0, 45.0
    ["M9", 45.000, 77.800], ["M9", 45.000, 79.400], ["M9", 45.000, 81.000], ["M9", 45.000, 82.600], ["M9", 45.000, 84.200], ["M9", 45.000, 85.800], ["M9", 45.000, 87.400], ["M9", 45.000, 89.000], ["M9", 45.000, 90.600], ["M9", 45.000, 92.200],  # bump at 45.0, 85.0
    ["M9", 45.000, 117.800], ["M9", 45.000, 119.400], ["M9", 45.000, 121.000], ["M9", 45.000, 122.600], ["M9", 45.000, 124.200], ["M9", 45.000, 125.800], ["M9", 45.000, 127.400], ["M9", 45.000, 129.000], ["M9", 45.000, 130.600], ["M9", 45.000, 132.200],  # bump at 45.0, 125.0
    ["M9", 85.000, 37.800], ["M9", 85.000, 39.400], ["M9", 85.000, 41.000], ["M9", 85.000, 42.600], ["M9", 85.000, 44.200], ["M9", 85.000, 45.800], ["M9", 85.000, 47.400], ["M9", 85.000, 49.000], ["M9", 85.000, 50.600], ["M9", 85.000, 52.200],  # bump at 85.0, 45.0
    ["M9", 85.000, 77.800], ["M9", 85.000, 79.400], ["M9", 85.000, 81.000], ["M9", 85.000, 82.600], ["M9", 85.000, 84.200], ["M9", 85.000, 85.800], ["M9", 85.000, 87.400], ["M9", 85.000, 89.000], ["M9", 85.000, 90.600], ["M9", 85.000, 92.200],  # bump at 85.0, 85.0
    ["M9", 85.000, 117.800], ["M9", 85.000, 119.400], ["M9", 85.000, 121.000], ["M9", 85.000, 122.600], ["M9", 85.000, 124.200], ["M9", 85.000, 125.800], ["M9", 85.000, 127.400], ["M9", 85.000, 129.000], ["M9", 85.000, 130.600], ["M9", 85.000, 132.200],  # bump at 85.0, 125.0
    ["M9", 125.000, 37.800], ["M9", 125.000, 39.400], ["M9", 125.000, 41.000], ["M9", 125.000, 42.600], ["M9", 125.000, 44.200], ["M9", 125.000, 45.800], ["M9", 125.000, 47.400], ["M9", 125.000, 49.000], ["M9", 125.000, 50.600], ["M9", 125.000, 52.200],  # bump at 125.0, 45.0
    ["M9", 125.000, 77.800], ["M9", 125.000, 79.400], ["M9", 125.000, 81.000], ["M9", 125.000, 82.600], ["M9", 125.000, 84.200], ["M9", 125.000, 85.800], ["M9", 125.000, 87.400], ["M9", 125.000, 89.000], ["M9", 125.000, 90.600], ["M9", 125.000, 92.200],  # bump at 125.0, 85.0
    ["M9", 125.000, 117.800], ["M9", 125.000, 119.400], ["M9", 125.000, 121.000], ["M9", 125.000, 122.600], ["M9", 125.000, 124.200], ["M9", 125.000, 125.800], ["M9", 125.000, 127.400], ["M9", 125.000, 129.000], ["M9", 125.000, 130.600], ["M9", 125.000, 132.200],  # bump at 125.0, 125.0
    ["M9", 165.000, 37.800], ["M9", 165.000, 39.400], ["M9", 165.000, 41.000], ["M9", 165.000, 42.600], ["M9", 165.000, 44.200], ["M9", 165.000, 45.800], ["M9", 165.000, 47.400], ["M9", 165.000, 49.000], ["M9", 165.000, 50.600], ["M9", 165.000, 52.200],  # bump at 165.0, 45.0
    ["M9", 165.000, 77.800], ["M9", 165.000, 79.400], ["M9", 165.000, 81.000], ["M9", 165.000, 82.600], ["M9", 165.000, 84.200], ["M9", 165.000, 85.800], ["M9", 165.000, 87.400], ["M9", 165.000, 89.000], ["M9", 165.000, 90.600], ["M9", 165.000, 92.200],  # bump at 165.0, 85.0
    ["M9", 165.000, 117.800], ["M9", 165.000, 119.400], ["M9", 165.000, 121.000], ["M9", 165.000, 122.600], ["M9", 165.000, 124.200], ["M9", 165.000, 125.800], ["M9", 165.000, 127.400], ["M9", 165.000, 129.000], ["M9", 165.000, 130.600], ["M9", 165.000, 132.200],  # bump at 165.0, 125.0
    ["M9", 205.000, 37.800], ["M9", 205.000, 39.400], ["M9", 205.000, 41.000], ["M9", 205.000, 42.600], ["M9", 205.000, 44.200], ["M9", 205.000, 45.800], ["M9", 205.000, 47.400], ["M9", 205.000, 49.000], ["M9", 205.000, 50.600], ["M9", 205.000, 52.200],  # bump at 205.0, 45.0
    ["M9", 205.000, 77.800], ["M9", 205.000, 79.400], ["M9", 205.000, 81.000], ["M9", 205.000, 82.600], ["M9", 205.000, 84.200], ["M9", 205.000, 85.800], ["M9", 205.000, 87.400], ["M9", 205.000, 89.000], ["M9", 205.000, 90.600], ["M9", 205.000, 92.200],  # bump at 205.0, 85.0
    ["M9", 205.000, 117.800], ["M9", 205.000, 119.400], ["M9", 205.000, 121.000], ["M9", 205.000, 122.600], ["M9", 205.000, 124.200], ["M9", 205.000, 125.800], ["M9", 205.000, 127.400], ["M9", 205.000, 129.000], ["M9", 205.000, 130.600], ["M9", 205.000, 132.200],  # bump at 205.0, 125.0
    ["M9", 245.000, 37.800], ["M9", 245.000, 39.400], ["M9", 245.000, 41.000], ["M9", 245.000, 42.600], ["M9", 245.000, 44.200], ["M9", 245.000, 45.800], ["M9", 245.000, 47.400], ["M9", 245.000, 49.000], ["M9", 245.000, 50.600], ["M9", 245.000, 52.200],  # bump at 245.0, 45.0
    ["M9", 245.000, 61.800], ["M9", 245.000, 63.400], ["M9", 245.000, 65.000], ["M9", 245.000, 66.600], ["M9", 245.000, 68.200],  # bump at 245.0, 65.0
    ["M9", 245.000, 81.800], ["M9", 245.000, 83.400], ["M9", 245.000, 85.000], ["M9", 245.000, 86.600], ["M9", 245.000, 88.200],  # bump at 245.0, 85.0
    ["M9", 245.000, 101.800], ["M9", 245.000, 103.400], ["M9", 245.000, 105.000], ["M9", 245.000, 106.600], ["M9", 245.000, 108.200],  # bump at 245.0, 105.0
    ["M9", 245.000, 121.800], ["M9", 245.000, 123.400], ["M9", 245.000, 125.000], ["M9", 245.000, 126.600], ["M9", 245.000, 128.200],  # bump at 245.0, 125.0
    ["M9", 245.000, 141.800], ["M9", 245.000, 143.400], ["M9", 245.000, 145.000], ["M9", 245.000, 146.600], ["M9", 245.000, 148.200],  # bump at 245.0, 145.0
    ["M9", 265.000, 61.800], ["M9", 265.000, 63.400], ["M9", 265.000, 65.000], ["M9", 265.000, 66.600], ["M9", 265.000, 68.200],  # bump at 265.0, 65.0
    ["M9", 265.000, 81.800], ["M9", 265.000, 83.400], ["M9", 265.000, 85.000], ["M9", 265.000, 86.600], ["M9", 265.000, 88.200],  # bump at 265.0, 85.0
    ["M9", 265.000, 101.800], ["M9", 265.000, 103.400], ["M9", 265.000, 105.000], ["M9", 265.000, 106.600], ["M9", 265.000, 108.200],  # bump at 265.0, 105.0
    ["M9", 265.000, 121.800], ["M9", 265.000, 123.400], ["M9", 265.000, 125.000], ["M9", 265.000, 126.600], ["M9", 265.000, 128.200],  # bump at 265.0, 125.0
    ["M9", 265.000, 141.800], ["M9", 265.000, 143.400], ["M9", 265.000, 145.000], ["M9", 265.000, 146.600], ["M9", 265.000, 148.200],  # bump at 265.0, 145.0
    ["M9", 285.000, 37.800], ["M9", 285.000, 39.400], ["M9", 285.000, 41.000], ["M9", 285.000, 42.600], ["M9", 285.000, 44.200], ["M9", 285.000, 45.800], ["M9", 285.000, 47.400], ["M9", 285.000, 49.000], ["M9", 285.000, 50.600], ["M9", 285.000, 52.200],  # bump at 285.0, 45.0
    ["M9", 285.000, 77.800], ["M9", 285.000, 79.400], ["M9", 285.000, 81.000], ["M9", 285.000, 82.600], ["M9", 285.000, 84.200], ["M9", 285.000, 85.800], ["M9", 285.000, 87.400], ["M9", 285.000, 89.000], ["M9", 285.000, 90.600], ["M9", 285.000, 92.200],  # bump at 285.0, 85.0
    ["M9", 285.000, 117.800], ["M9", 285.000, 119.400], ["M9", 285.000, 121.000], ["M9", 285.000, 122.600], ["M9", 285.000, 124.200], ["M9", 285.000, 125.800], ["M9", 285.000, 127.400], ["M9", 285.000, 129.000], ["M9", 285.000, 130.600], ["M9", 285.000, 132.200],  # bump at 285.0, 125.0
    ["M9", 325.000, 37.800], ["M9", 325.000, 39.400], ["M9", 325.000, 41.000], ["M9", 325.000, 42.600], ["M9", 325.000, 44.200], ["M9", 325.000, 45.800], ["M9", 325.000, 47.400], ["M9", 325.000, 49.000], ["M9", 325.000, 50.600], ["M9", 325.000, 52.200],  # bump at 325.0, 45.0
    ["M9", 325.000, 77.800], ["M9", 325.000, 79.400], ["M9", 325.000, 81.000], ["M9", 325.000, 82.600], ["M9", 325.000, 84.200], ["M9", 325.000, 85.800], ["M9", 325.000, 87.400], ["M9", 325.000, 89.000], ["M9", 325.000, 90.600], ["M9", 325.000, 92.200],  # bump at 325.0, 85.0
    ["M9", 325.000, 117.800], ["M9", 325.000, 119.400], ["M9", 325.000, 121.000], ["M9", 325.000, 122.600], ["M9", 325.000, 124.200], ["M9", 325.000, 125.800], ["M9", 325.000, 127.400], ["M9", 325.000, 129.000], ["M9", 325.000, 130.600], ["M9", 325.000, 132.200],  # bump at 325.0, 125.0
    ["M9", 345.000, 61.800], ["M9", 345.000, 63.400], ["M9", 345.000, 65.000], ["M9", 345.000, 66.600], ["M9", 345.000, 68.200],  # bump at 345.0, 65.0
    ["M9", 345.000, 81.800], ["M9", 345.000, 83.400], ["M9", 345.000, 85.000], ["M9", 345.000, 86.600], ["M9", 345.000, 88.200],  # bump at 345.0, 85.0
    ["M9", 345.000, 101.800], ["M9", 345.000, 103.400], ["M9", 345.000, 105.000], ["M9", 345.000, 106.600], ["M9", 345.000, 108.200],  # bump at 345.0, 105.0
    ["M9", 345.000, 121.800], ["M9", 345.000, 123.400], ["M9", 345.000, 125.000], ["M9", 345.000, 126.600], ["M9", 345.000, 128.200],  # bump at 345.0, 125.0
    ["M9", 345.000, 141.800], ["M9", 345.000, 143.400], ["M9", 345.000, 145.000], ["M9", 345.000, 146.600], ["M9", 345.000, 148.200],  # bump at 345.0, 145.0
    ["M9", 365.000, 37.800], ["M9", 365.000, 39.400], ["M9", 365.000, 41.000], ["M9", 365.000, 42.600], ["M9", 365.000, 44.200], ["M9", 365.000, 45.800], ["M9", 365.000, 47.400], ["M9", 365.000, 49.000], ["M9", 365.000, 50.600], ["M9", 365.000, 52.200],  # bump at 365.0, 45.0
    ["M9", 365.000, 61.800], ["M9", 365.000, 63.400], ["M9", 365.000, 65.000], ["M9", 365.000, 66.600], ["M9", 365.000, 68.200],  # bump at 365.0, 65.0
    ["M9", 365.000, 81.800], ["M9", 365.000, 83.400], ["M9", 365.000, 85.000], ["M9", 365.000, 86.600], ["M9", 365.000, 88.200],  # bump at 365.0, 85.0
    ["M9", 365.000, 101.800], ["M9", 365.000, 103.400], ["M9", 365.000, 105.000], ["M9", 365.000, 106.600], ["M9", 365.000, 108.200],  # bump at 365.0, 105.0
    ["M9", 365.000, 121.800], ["M9", 365.000, 123.400], ["M9", 365.000, 125.000], ["M9", 365.000, 126.600], ["M9", 365.000, 128.200],  # bump at 365.0, 125.0
    ["M9", 365.000, 141.800], ["M9", 365.000, 143.400], ["M9", 365.000, 145.000], ["M9", 365.000, 146.600], ["M9", 365.000, 148.200],  # bump at 365.0, 145.0
    ["M9", 405.000, 37.800], ["M9", 405.000, 39.400], ["M9", 405.000, 41.000], ["M9", 405.000, 42.600], ["M9", 405.000, 44.200], ["M9", 405.000, 45.800], ["M9", 405.000, 47.400], ["M9", 405.000, 49.000], ["M9", 405.000, 50.600], ["M9", 405.000, 52.200],  # bump at 405.0, 45.0
    ["M9", 405.000, 77.800], ["M9", 405.000, 79.400], ["M9", 405.000, 81.000], ["M9", 405.000, 82.600], ["M9", 405.000, 84.200], ["M9", 405.000, 85.800], ["M9", 405.000, 87.400], ["M9", 405.000, 89.000], ["M9", 405.000, 90.600], ["M9", 405.000, 92.200],  # bump at 405.0, 85.0
    ["M9", 405.000, 117.800], ["M9", 405.000, 119.400], ["M9", 405.000, 121.000], ["M9", 405.000, 122.600], ["M9", 405.000, 124.200], ["M9", 405.000, 125.800], ["M9", 405.000, 127.400], ["M9", 405.000, 129.000], ["M9", 405.000, 130.600], ["M9", 405.000, 132.200],  # bump at 405.0, 125.0
    ["M9", 445.000, 37.800], ["M9", 445.000, 39.400], ["M9", 445.000, 41.000], ["M9", 445.000, 42.600], ["M9", 445.000, 44.200], ["M9", 445.000, 45.800], ["M9", 445.000, 47.400], ["M9", 445.000, 49.000], ["M9", 445.000, 50.600], ["M9", 445.000, 52.200],  # bump at 445.0, 45.0
    ["M9", 445.000, 77.800], ["M9", 445.000, 79.400], ["M9", 445.000, 81.000], ["M9", 445.000, 82.600], ["M9", 445.000, 84.200], ["M9", 445.000, 85.800], ["M9", 445.000, 87.400], ["M9", 445.000, 89.000], ["M9", 445.000, 90.600], ["M9", 445.000, 92.200],  # bump at 445.0, 85.0
    ["M9", 445.000, 117.800], ["M9", 445.000, 119.400], ["M9", 445.000, 121.000], ["M9", 445.000, 122.600], ["M9", 445.000, 124.200], ["M9", 445.000, 125.800], ["M9", 445.000, 127.400], ["M9", 445.000, 129.000], ["M9", 445.000, 130.600], ["M9", 445.000, 132.200],  # bump at 445.0, 125.0
    ["M9", 485.000, 37.800], ["M9", 485.000, 39.400], ["M9", 485.000, 41.000], ["M9", 485.000, 42.600], ["M9", 485.000, 44.200], ["M9", 485.000, 45.800], ["M9", 485.000, 47.400], ["M9", 485.000, 49.000], ["M9", 485.000, 50.600], ["M9", 485.000, 52.200],  # bump at 485.0, 45.0
    ["M9", 485.000, 77.800], ["M9", 485.000, 79.400], ["M9", 485.000, 81.000], ["M9", 485.000, 82.600], ["M9", 485.000, 84.200], ["M9", 485.000, 85.800], ["M9", 485.000, 87.400], ["M9", 485.000, 89.000], ["M9", 485.000, 90.600], ["M9", 485.000, 92.200],  # bump at 485.0, 85.0
    ["M9", 485.000, 117.800], ["M9", 485.000, 119.400], ["M9", 485.000, 121.000], ["M9", 485.000, 122.600], ["M9", 485.000, 124.200], ["M9", 485.000, 125.800], ["M9", 485.000, 127.400], ["M9", 485.000, 129.000], ["M9", 485.000, 130.600], ["M9", 485.000, 132.200],  # bump at 485.0, 125.0
    ["M9", 525.000, 37.800], ["M9", 525.000, 39.400], ["M9", 525.000, 41.000], ["M9", 525.000, 42.600], ["M9", 525.000, 44.200], ["M9", 525.000, 45.800], ["M9", 525.000, 47.400], ["M9", 525.000, 49.000], ["M9", 525.000, 50.600], ["M9", 525.000, 52.200],  # bump at 525.0, 45.0
    ["M9", 525.000, 77.800], ["M9", 525.000, 79.400], ["M9", 525.000, 81.000], ["M9", 525.000, 82.600], ["M9", 525.000, 84.200], ["M9", 525.000, 85.800], ["M9", 525.000, 87.400], ["M9", 525.000, 89.000], ["M9", 525.000, 90.600], ["M9", 525.000, 92.200],  # bump at 525.0, 85.0
    ["M9", 525.000, 117.800], ["M9", 525.000, 119.400], ["M9", 525.000, 121.000], ["M9", 525.000, 122.600], ["M9", 525.000, 124.200], ["M9", 525.000, 125.800], ["M9", 525.000, 127.400], ["M9", 525.000, 129.000], ["M9", 525.000, 130.600], ["M9", 525.000, 132.200],  # bump at 525.0, 125.0
    ["M9", 565.000, 37.800], ["M9", 565.000, 39.400], ["M9", 565.000, 41.000], ["M9", 565.000, 42.600], ["M9", 565.000, 44.200], ["M9", 565.000, 45.800], ["M9", 565.000, 47.400], ["M9", 565.000, 49.000], ["M9", 565.000, 50.600], ["M9", 565.000, 52.200],  # bump at 565.0, 45.0
    ["M9", 565.000, 77.800], ["M9", 565.000, 79.400], ["M9", 565.000, 81.000], ["M9", 565.000, 82.600], ["M9", 565.000, 84.200], ["M9", 565.000, 85.800], ["M9", 565.000, 87.400], ["M9", 565.000, 89.000], ["M9", 565.000, 90.600], ["M9", 565.000, 92.200],  # bump at 565.0, 85.0
    ["M9", 565.000, 117.800], ["M9", 565.000, 119.400], ["M9", 565.000, 121.000], ["M9", 565.000, 122.600], ["M9", 565.000, 124.200], ["M9", 565.000, 125.800], ["M9", 565.000, 127.400], ["M9", 565.000, 129.000], ["M9", 565.000, 130.600], ["M9", 565.000, 132.200],  # bump at 565.0, 125.0
    ["M9", 605.000, 37.800], ["M9", 605.000, 39.400], ["M9", 605.000, 41.000], ["M9", 605.000, 42.600], ["M9", 605.000, 44.200], ["M9", 605.000, 45.800], ["M9", 605.000, 47.400], ["M9", 605.000, 49.000], ["M9", 605.000, 50.600], ["M9", 605.000, 52.200],  # bump at 605.0, 45.0
    ["M9", 605.000, 77.800], ["M9", 605.000, 79.400], ["M9", 605.000, 81.000], ["M9", 605.000, 82.600], ["M9", 605.000, 84.200], ["M9", 605.000, 85.800], ["M9", 605.000, 87.400], ["M9", 605.000, 89.000], ["M9", 605.000, 90.600], ["M9", 605.000, 92.200],  # bump at 605.0, 85.0
    ["M9", 605.000, 117.800], ["M9", 605.000, 119.400], ["M9", 605.000, 121.000], ["M9", 605.000, 122.600], ["M9", 605.000, 124.200], ["M9", 605.000, 125.800], ["M9", 605.000, 127.400], ["M9", 605.000, 129.000], ["M9", 605.000, 130.600], ["M9", 605.000, 132.200],  # bump at 605.0, 125.0
]
