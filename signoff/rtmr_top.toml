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
reason = "asynchronous reset inputs, released by a two-flop rtmr_reset_sync in their own domain and seen in the others through a two-flop rtmr_sync_bit. The AHB slave takes the core acknowledges, which the core reset clears, one hclk register after their own rtmr_sync_bit, so the raw core_rst_n, at most 800 ps behind that change, is seen no later than they are and a waiting access answers ERROR"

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
reason = "request and acknowledge toggles of the configuration and trace handshakes, and the line rate, a level that changes only while the links retrain, each through one rtmr_sync_bit. Each acknowledge then passes one more hclk register, because the core reset clears it and the raw core_rst_n may reach its own rtmr_sync_bit up to 800 ps later, one hclk edge at most. The reset status is thus seen no later than the acknowledge, and a waiting access answers ERROR"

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
reason = "trace and status read data held on the core clock from the read acknowledge toggle on, and taken on the fabric clock one hclk register after the synchronized toggle changes"

# Scan inputs of the lanes are bounded like asynchronous ports in functional mode, where scan_en
# holds every scan flop on its D input.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan data is shifted only in shift mode; in functional mode scan_en is 0 and no flop takes SI"

# Release 1.3 against release 1.2 (R14): no more cell area or power than 1.2's, 2,536.31 um2 and
# 203.32 mW, by more than the spares' own. The top's 18 islands of 121 cells take 211.53 um2; the
# power counts their leakage, 0.215 uW at the power corner, and that of the eight lanes' spares,
# 8 x 0.066 uW. The delay cells (at most 4,000) are counted by make classify-cells, with the
# spares apart.
[[goal]]
figure = "cell_area_um2"
max = 2747.84

[[goal]]
figure = "power_mw"
max = 203.3207

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Power sources at the bumps, written by flow/bump_sources.tcl from the floorplan's mesh and bump
# pitches (make bump-sources). Each line is one bump, fed at points on the M9 strap under its pad.
[power.sources]
VDD = [
    ["M9", 10.000, 37.800], ["M9", 10.000, 39.400], ["M9", 10.000, 41.000], ["M9", 10.000, 42.600], ["M9", 10.000, 44.200], ["M9", 10.000, 45.800], ["M9", 10.000, 47.400], ["M9", 10.000, 49.000], ["M9", 10.000, 50.600], ["M9", 10.000, 52.200],  # bump at 10.0, 45.0
    ["M9", 10.000, 77.800], ["M9", 10.000, 79.400], ["M9", 10.000, 81.000], ["M9", 10.000, 82.600], ["M9", 10.000, 84.200], ["M9", 10.000, 85.800], ["M9", 10.000, 87.400], ["M9", 10.000, 89.000], ["M9", 10.000, 90.600], ["M9", 10.000, 92.200],  # bump at 10.0, 85.0
    ["M9", 10.000, 117.800], ["M9", 10.000, 119.400], ["M9", 10.000, 121.000], ["M9", 10.000, 122.600], ["M9", 10.000, 124.200], ["M9", 10.000, 125.800], ["M9", 10.000, 127.400], ["M9", 10.000, 129.000], ["M9", 10.000, 130.600], ["M9", 10.000, 132.200],  # bump at 10.0, 125.0
    ["M9", 50.000, 37.800], ["M9", 50.000, 39.400], ["M9", 50.000, 41.000], ["M9", 50.000, 42.600], ["M9", 50.000, 44.200], ["M9", 50.000, 45.800], ["M9", 50.000, 47.400], ["M9", 50.000, 49.000], ["M9", 50.000, 50.600], ["M9", 50.000, 52.200],  # bump at 50.0, 45.0
    ["M9", 50.000, 77.800], ["M9", 50.000, 79.400], ["M9", 50.000, 81.000], ["M9", 50.000, 82.600], ["M9", 50.000, 84.200], ["M9", 50.000, 85.800], ["M9", 50.000, 87.400], ["M9", 50.000, 89.000], ["M9", 50.000, 90.600], ["M9", 50.000, 92.200],  # bump at 50.0, 85.0
    ["M9", 50.000, 117.800], ["M9", 50.000, 119.400], ["M9", 50.000, 121.000], ["M9", 50.000, 122.600], ["M9", 50.000, 124.200], ["M9", 50.000, 125.800], ["M9", 50.000, 127.400], ["M9", 50.000, 129.000], ["M9", 50.000, 130.600], ["M9", 50.000, 132.200],  # bump at 50.0, 125.0
    ["M9", 90.000, 37.800], ["M9", 90.000, 39.400], ["M9", 90.000, 41.000], ["M9", 90.000, 42.600], ["M9", 90.000, 44.200], ["M9", 90.000, 45.800], ["M9", 90.000, 47.400], ["M9", 90.000, 49.000], ["M9", 90.000, 50.600], ["M9", 90.000, 52.200],  # bump at 90.0, 45.0
    ["M9", 90.000, 77.800], ["M9", 90.000, 79.400], ["M9", 90.000, 81.000], ["M9", 90.000, 82.600], ["M9", 90.000, 84.200], ["M9", 90.000, 85.800], ["M9", 90.000, 87.400], ["M9", 90.000, 89.000], ["M9", 90.000, 90.600], ["M9", 90.000, 92.200],  # bump at 90.0, 85.0
    ["M9", 90.000, 117.800], ["M9", 90.000, 119.400], ["M9", 90.000, 121.000], ["M9", 90.000, 122.600], ["M9", 90.000, 124.200], ["M9", 90.000, 125.800], ["M9", 90.000, 127.400], ["M9", 90.000, 129.000], ["M9", 90.000, 130.600], ["M9", 90.000, 132.200],  # bump at 90.0, 125.0
    ["M9", 130.000, 37.800], ["M9", 130.000, 39.400], ["M9", 130.000, 41.000], ["M9", 130.000, 42.600], ["M9", 130.000, 44.200], ["M9", 130.000, 45.800], ["M9", 130.000, 47.400], ["M9", 130.000, 49.000], ["M9", 130.000, 50.600], ["M9", 130.000, 52.200],  # bump at 130.0, 45.0
    ["M9", 130.000, 77.800], ["M9", 130.000, 79.400], ["M9", 130.000, 81.000], ["M9", 130.000, 82.600], ["M9", 130.000, 84.200], ["M9", 130.000, 85.800], ["M9", 130.000, 87.400], ["M9", 130.000, 89.000], ["M9", 130.000, 90.600], ["M9", 130.000, 92.200],  # bump at 130.0, 85.0
    ["M9", 130.000, 117.800], ["M9", 130.000, 119.400], ["M9", 130.000, 121.000], ["M9", 130.000, 122.600], ["M9", 130.000, 124.200], ["M9", 130.000, 125.800], ["M9", 130.000, 127.400], ["M9", 130.000, 129.000], ["M9", 130.000, 130.600], ["M9", 130.000, 132.200],  # bump at 130.0, 125.0
    ["M9", 170.000, 37.800], ["M9", 170.000, 39.400], ["M9", 170.000, 41.000], ["M9", 170.000, 42.600], ["M9", 170.000, 44.200], ["M9", 170.000, 45.800], ["M9", 170.000, 47.400], ["M9", 170.000, 49.000], ["M9", 170.000, 50.600], ["M9", 170.000, 52.200],  # bump at 170.0, 45.0
    ["M9", 170.000, 77.800], ["M9", 170.000, 79.400], ["M9", 170.000, 81.000], ["M9", 170.000, 82.600], ["M9", 170.000, 84.200], ["M9", 170.000, 85.800], ["M9", 170.000, 87.400], ["M9", 170.000, 89.000], ["M9", 170.000, 90.600], ["M9", 170.000, 92.200],  # bump at 170.0, 85.0
    ["M9", 170.000, 117.800], ["M9", 170.000, 119.400], ["M9", 170.000, 121.000], ["M9", 170.000, 122.600], ["M9", 170.000, 124.200], ["M9", 170.000, 125.800], ["M9", 170.000, 127.400], ["M9", 170.000, 129.000], ["M9", 170.000, 130.600], ["M9", 170.000, 132.200],  # bump at 170.0, 125.0
    ["M9", 210.000, 37.800], ["M9", 210.000, 39.400], ["M9", 210.000, 41.000], ["M9", 210.000, 42.600], ["M9", 210.000, 44.200], ["M9", 210.000, 45.800], ["M9", 210.000, 47.400], ["M9", 210.000, 49.000], ["M9", 210.000, 50.600], ["M9", 210.000, 52.200],  # bump at 210.0, 45.0
    ["M9", 210.000, 77.800], ["M9", 210.000, 79.400], ["M9", 210.000, 81.000], ["M9", 210.000, 82.600], ["M9", 210.000, 84.200], ["M9", 210.000, 85.800], ["M9", 210.000, 87.400], ["M9", 210.000, 89.000], ["M9", 210.000, 90.600], ["M9", 210.000, 92.200],  # bump at 210.0, 85.0
    ["M9", 210.000, 117.800], ["M9", 210.000, 119.400], ["M9", 210.000, 121.000], ["M9", 210.000, 122.600], ["M9", 210.000, 124.200], ["M9", 210.000, 125.800], ["M9", 210.000, 127.400], ["M9", 210.000, 129.000], ["M9", 210.000, 130.600], ["M9", 210.000, 132.200],  # bump at 210.0, 125.0
    ["M9", 230.000, 1.800], ["M9", 230.000, 3.400], ["M9", 230.000, 5.000], ["M9", 230.000, 6.600], ["M9", 230.000, 8.200],  # bump at 230.0, 5.0
    ["M9", 230.000, 21.800], ["M9", 230.000, 23.400], ["M9", 230.000, 25.000], ["M9", 230.000, 26.600], ["M9", 230.000, 28.200],  # bump at 230.0, 25.0
    ["M9", 230.000, 41.800], ["M9", 230.000, 43.400], ["M9", 230.000, 45.000], ["M9", 230.000, 46.600], ["M9", 230.000, 48.200],  # bump at 230.0, 45.0
    ["M9", 230.000, 61.800], ["M9", 230.000, 63.400], ["M9", 230.000, 65.000], ["M9", 230.000, 66.600], ["M9", 230.000, 68.200],  # bump at 230.0, 65.0
    ["M9", 230.000, 81.800], ["M9", 230.000, 83.400], ["M9", 230.000, 85.000], ["M9", 230.000, 86.600], ["M9", 230.000, 88.200],  # bump at 230.0, 85.0
    ["M9", 230.000, 101.800], ["M9", 230.000, 103.400], ["M9", 230.000, 105.000], ["M9", 230.000, 106.600], ["M9", 230.000, 108.200],  # bump at 230.0, 105.0
    ["M9", 230.000, 121.800], ["M9", 230.000, 123.400], ["M9", 230.000, 125.000], ["M9", 230.000, 126.600], ["M9", 230.000, 128.200],  # bump at 230.0, 125.0
    ["M9", 230.000, 141.800], ["M9", 230.000, 143.400], ["M9", 230.000, 145.000], ["M9", 230.000, 146.600], ["M9", 230.000, 148.200],  # bump at 230.0, 145.0
    ["M9", 250.000, 1.800], ["M9", 250.000, 3.400], ["M9", 250.000, 5.000], ["M9", 250.000, 6.600], ["M9", 250.000, 8.200],  # bump at 250.0, 5.0
    ["M9", 250.000, 21.800], ["M9", 250.000, 23.400], ["M9", 250.000, 25.000], ["M9", 250.000, 26.600], ["M9", 250.000, 28.200],  # bump at 250.0, 25.0
    ["M9", 250.000, 41.800], ["M9", 250.000, 43.400], ["M9", 250.000, 45.000], ["M9", 250.000, 46.600], ["M9", 250.000, 48.200],  # bump at 250.0, 45.0
    ["M9", 250.000, 61.800], ["M9", 250.000, 63.400], ["M9", 250.000, 65.000], ["M9", 250.000, 66.600], ["M9", 250.000, 68.200],  # bump at 250.0, 65.0
    ["M9", 250.000, 81.800], ["M9", 250.000, 83.400], ["M9", 250.000, 85.000], ["M9", 250.000, 86.600], ["M9", 250.000, 88.200],  # bump at 250.0, 85.0
    ["M9", 250.000, 101.800], ["M9", 250.000, 103.400], ["M9", 250.000, 105.000], ["M9", 250.000, 106.600], ["M9", 250.000, 108.200],  # bump at 250.0, 105.0
    ["M9", 250.000, 121.800], ["M9", 250.000, 123.400], ["M9", 250.000, 125.000], ["M9", 250.000, 126.600], ["M9", 250.000, 128.200],  # bump at 250.0, 125.0
    ["M9", 250.000, 141.800], ["M9", 250.000, 143.400], ["M9", 250.000, 145.000], ["M9", 250.000, 146.600], ["M9", 250.000, 148.200],  # bump at 250.0, 145.0
    ["M9", 270.000, 1.800], ["M9", 270.000, 3.400], ["M9", 270.000, 5.000], ["M9", 270.000, 6.600], ["M9", 270.000, 8.200],  # bump at 270.0, 5.0
    ["M9", 270.000, 21.800], ["M9", 270.000, 23.400], ["M9", 270.000, 25.000], ["M9", 270.000, 26.600], ["M9", 270.000, 28.200],  # bump at 270.0, 25.0
    ["M9", 270.000, 41.800], ["M9", 270.000, 43.400], ["M9", 270.000, 45.000], ["M9", 270.000, 46.600], ["M9", 270.000, 48.200],  # bump at 270.0, 45.0
    ["M9", 270.000, 61.800], ["M9", 270.000, 63.400], ["M9", 270.000, 65.000], ["M9", 270.000, 66.600], ["M9", 270.000, 68.200],  # bump at 270.0, 65.0
    ["M9", 270.000, 81.800], ["M9", 270.000, 83.400], ["M9", 270.000, 85.000], ["M9", 270.000, 86.600], ["M9", 270.000, 88.200],  # bump at 270.0, 85.0
    ["M9", 270.000, 101.800], ["M9", 270.000, 103.400], ["M9", 270.000, 105.000], ["M9", 270.000, 106.600], ["M9", 270.000, 108.200],  # bump at 270.0, 105.0
    ["M9", 270.000, 121.800], ["M9", 270.000, 123.400], ["M9", 270.000, 125.000], ["M9", 270.000, 126.600], ["M9", 270.000, 128.200],  # bump at 270.0, 125.0
    ["M9", 270.000, 141.800], ["M9", 270.000, 143.400], ["M9", 270.000, 145.000], ["M9", 270.000, 146.600], ["M9", 270.000, 148.200],  # bump at 270.0, 145.0
    ["M9", 290.000, 41.800], ["M9", 290.000, 43.400], ["M9", 290.000, 45.000], ["M9", 290.000, 46.600], ["M9", 290.000, 48.200],  # bump at 290.0, 45.0
    ["M9", 290.000, 61.800], ["M9", 290.000, 63.400], ["M9", 290.000, 65.000], ["M9", 290.000, 66.600], ["M9", 290.000, 68.200],  # bump at 290.0, 65.0
    ["M9", 290.000, 81.800], ["M9", 290.000, 83.400], ["M9", 290.000, 85.000], ["M9", 290.000, 86.600], ["M9", 290.000, 88.200],  # bump at 290.0, 85.0
    ["M9", 290.000, 101.800], ["M9", 290.000, 103.400], ["M9", 290.000, 105.000], ["M9", 290.000, 106.600], ["M9", 290.000, 108.200],  # bump at 290.0, 105.0
    ["M9", 290.000, 121.800], ["M9", 290.000, 123.400], ["M9", 290.000, 125.000], ["M9", 290.000, 126.600], ["M9", 290.000, 128.200],  # bump at 290.0, 125.0
    ["M9", 290.000, 141.800], ["M9", 290.000, 143.400], ["M9", 290.000, 145.000], ["M9", 290.000, 146.600], ["M9", 290.000, 148.200],  # bump at 290.0, 145.0
    ["M9", 310.000, 41.800], ["M9", 310.000, 43.400], ["M9", 310.000, 45.000], ["M9", 310.000, 46.600], ["M9", 310.000, 48.200],  # bump at 310.0, 45.0
    ["M9", 310.000, 61.800], ["M9", 310.000, 63.400], ["M9", 310.000, 65.000], ["M9", 310.000, 66.600], ["M9", 310.000, 68.200],  # bump at 310.0, 65.0
    ["M9", 310.000, 81.800], ["M9", 310.000, 83.400], ["M9", 310.000, 85.000], ["M9", 310.000, 86.600], ["M9", 310.000, 88.200],  # bump at 310.0, 85.0
    ["M9", 310.000, 101.800], ["M9", 310.000, 103.400], ["M9", 310.000, 105.000], ["M9", 310.000, 106.600], ["M9", 310.000, 108.200],  # bump at 310.0, 105.0
    ["M9", 310.000, 121.800], ["M9", 310.000, 123.400], ["M9", 310.000, 125.000], ["M9", 310.000, 126.600], ["M9", 310.000, 128.200],  # bump at 310.0, 125.0
    ["M9", 310.000, 141.800], ["M9", 310.000, 143.400], ["M9", 310.000, 145.000], ["M9", 310.000, 146.600], ["M9", 310.000, 148.200],  # bump at 310.0, 145.0
    ["M9", 330.000, 1.800], ["M9", 330.000, 3.400], ["M9", 330.000, 5.000], ["M9", 330.000, 6.600], ["M9", 330.000, 8.200],  # bump at 330.0, 5.0
    ["M9", 330.000, 21.800], ["M9", 330.000, 23.400], ["M9", 330.000, 25.000], ["M9", 330.000, 26.600], ["M9", 330.000, 28.200],  # bump at 330.0, 25.0
    ["M9", 330.000, 41.800], ["M9", 330.000, 43.400], ["M9", 330.000, 45.000], ["M9", 330.000, 46.600], ["M9", 330.000, 48.200],  # bump at 330.0, 45.0
    ["M9", 330.000, 61.800], ["M9", 330.000, 63.400], ["M9", 330.000, 65.000], ["M9", 330.000, 66.600], ["M9", 330.000, 68.200],  # bump at 330.0, 65.0
    ["M9", 330.000, 81.800], ["M9", 330.000, 83.400], ["M9", 330.000, 85.000], ["M9", 330.000, 86.600], ["M9", 330.000, 88.200],  # bump at 330.0, 85.0
    ["M9", 330.000, 101.800], ["M9", 330.000, 103.400], ["M9", 330.000, 105.000], ["M9", 330.000, 106.600], ["M9", 330.000, 108.200],  # bump at 330.0, 105.0
    ["M9", 330.000, 121.800], ["M9", 330.000, 123.400], ["M9", 330.000, 125.000], ["M9", 330.000, 126.600], ["M9", 330.000, 128.200],  # bump at 330.0, 125.0
    ["M9", 330.000, 141.800], ["M9", 330.000, 143.400], ["M9", 330.000, 145.000], ["M9", 330.000, 146.600], ["M9", 330.000, 148.200],  # bump at 330.0, 145.0
    ["M9", 350.000, 1.800], ["M9", 350.000, 3.400], ["M9", 350.000, 5.000], ["M9", 350.000, 6.600], ["M9", 350.000, 8.200],  # bump at 350.0, 5.0
    ["M9", 350.000, 21.800], ["M9", 350.000, 23.400], ["M9", 350.000, 25.000], ["M9", 350.000, 26.600], ["M9", 350.000, 28.200],  # bump at 350.0, 25.0
    ["M9", 350.000, 41.800], ["M9", 350.000, 43.400], ["M9", 350.000, 45.000], ["M9", 350.000, 46.600], ["M9", 350.000, 48.200],  # bump at 350.0, 45.0
    ["M9", 350.000, 61.800], ["M9", 350.000, 63.400], ["M9", 350.000, 65.000], ["M9", 350.000, 66.600], ["M9", 350.000, 68.200],  # bump at 350.0, 65.0
    ["M9", 350.000, 81.800], ["M9", 350.000, 83.400], ["M9", 350.000, 85.000], ["M9", 350.000, 86.600], ["M9", 350.000, 88.200],  # bump at 350.0, 85.0
    ["M9", 350.000, 101.800], ["M9", 350.000, 103.400], ["M9", 350.000, 105.000], ["M9", 350.000, 106.600], ["M9", 350.000, 108.200],  # bump at 350.0, 105.0
    ["M9", 350.000, 121.800], ["M9", 350.000, 123.400], ["M9", 350.000, 125.000], ["M9", 350.000, 126.600], ["M9", 350.000, 128.200],  # bump at 350.0, 125.0
    ["M9", 350.000, 141.800], ["M9", 350.000, 143.400], ["M9", 350.000, 145.000], ["M9", 350.000, 146.600], ["M9", 350.000, 148.200],  # bump at 350.0, 145.0
    ["M9", 370.000, 1.800], ["M9", 370.000, 3.400], ["M9", 370.000, 5.000], ["M9", 370.000, 6.600], ["M9", 370.000, 8.200],  # bump at 370.0, 5.0
    ["M9", 370.000, 21.800], ["M9", 370.000, 23.400], ["M9", 370.000, 25.000], ["M9", 370.000, 26.600], ["M9", 370.000, 28.200],  # bump at 370.0, 25.0
    ["M9", 370.000, 41.800], ["M9", 370.000, 43.400], ["M9", 370.000, 45.000], ["M9", 370.000, 46.600], ["M9", 370.000, 48.200],  # bump at 370.0, 45.0
    ["M9", 370.000, 61.800], ["M9", 370.000, 63.400], ["M9", 370.000, 65.000], ["M9", 370.000, 66.600], ["M9", 370.000, 68.200],  # bump at 370.0, 65.0
    ["M9", 370.000, 81.800], ["M9", 370.000, 83.400], ["M9", 370.000, 85.000], ["M9", 370.000, 86.600], ["M9", 370.000, 88.200],  # bump at 370.0, 85.0
    ["M9", 370.000, 101.800], ["M9", 370.000, 103.400], ["M9", 370.000, 105.000], ["M9", 370.000, 106.600], ["M9", 370.000, 108.200],  # bump at 370.0, 105.0
    ["M9", 370.000, 121.800], ["M9", 370.000, 123.400], ["M9", 370.000, 125.000], ["M9", 370.000, 126.600], ["M9", 370.000, 128.200],  # bump at 370.0, 125.0
    ["M9", 370.000, 141.800], ["M9", 370.000, 143.400], ["M9", 370.000, 145.000], ["M9", 370.000, 146.600], ["M9", 370.000, 148.200],  # bump at 370.0, 145.0
    ["M9", 410.000, 37.800], ["M9", 410.000, 39.400], ["M9", 410.000, 41.000], ["M9", 410.000, 42.600], ["M9", 410.000, 44.200], ["M9", 410.000, 45.800], ["M9", 410.000, 47.400], ["M9", 410.000, 49.000], ["M9", 410.000, 50.600], ["M9", 410.000, 52.200],  # bump at 410.0, 45.0
    ["M9", 410.000, 77.800], ["M9", 410.000, 79.400], ["M9", 410.000, 81.000], ["M9", 410.000, 82.600], ["M9", 410.000, 84.200], ["M9", 410.000, 85.800], ["M9", 410.000, 87.400], ["M9", 410.000, 89.000], ["M9", 410.000, 90.600], ["M9", 410.000, 92.200],  # bump at 410.0, 85.0
    ["M9", 410.000, 117.800], ["M9", 410.000, 119.400], ["M9", 410.000, 121.000], ["M9", 410.000, 122.600], ["M9", 410.000, 124.200], ["M9", 410.000, 125.800], ["M9", 410.000, 127.400], ["M9", 410.000, 129.000], ["M9", 410.000, 130.600], ["M9", 410.000, 132.200],  # bump at 410.0, 125.0
    ["M9", 450.000, 37.800], ["M9", 450.000, 39.400], ["M9", 450.000, 41.000], ["M9", 450.000, 42.600], ["M9", 450.000, 44.200], ["M9", 450.000, 45.800], ["M9", 450.000, 47.400], ["M9", 450.000, 49.000], ["M9", 450.000, 50.600], ["M9", 450.000, 52.200],  # bump at 450.0, 45.0
    ["M9", 450.000, 77.800], ["M9", 450.000, 79.400], ["M9", 450.000, 81.000], ["M9", 450.000, 82.600], ["M9", 450.000, 84.200], ["M9", 450.000, 85.800], ["M9", 450.000, 87.400], ["M9", 450.000, 89.000], ["M9", 450.000, 90.600], ["M9", 450.000, 92.200],  # bump at 450.0, 85.0
    ["M9", 450.000, 117.800], ["M9", 450.000, 119.400], ["M9", 450.000, 121.000], ["M9", 450.000, 122.600], ["M9", 450.000, 124.200], ["M9", 450.000, 125.800], ["M9", 450.000, 127.400], ["M9", 450.000, 129.000], ["M9", 450.000, 130.600], ["M9", 450.000, 132.200],  # bump at 450.0, 125.0
    ["M9", 490.000, 37.800], ["M9", 490.000, 39.400], ["M9", 490.000, 41.000], ["M9", 490.000, 42.600], ["M9", 490.000, 44.200], ["M9", 490.000, 45.800], ["M9", 490.000, 47.400], ["M9", 490.000, 49.000], ["M9", 490.000, 50.600], ["M9", 490.000, 52.200],  # bump at 490.0, 45.0
    ["M9", 490.000, 77.800], ["M9", 490.000, 79.400], ["M9", 490.000, 81.000], ["M9", 490.000, 82.600], ["M9", 490.000, 84.200], ["M9", 490.000, 85.800], ["M9", 490.000, 87.400], ["M9", 490.000, 89.000], ["M9", 490.000, 90.600], ["M9", 490.000, 92.200],  # bump at 490.0, 85.0
    ["M9", 490.000, 117.800], ["M9", 490.000, 119.400], ["M9", 490.000, 121.000], ["M9", 490.000, 122.600], ["M9", 490.000, 124.200], ["M9", 490.000, 125.800], ["M9", 490.000, 127.400], ["M9", 490.000, 129.000], ["M9", 490.000, 130.600], ["M9", 490.000, 132.200],  # bump at 490.0, 125.0
    ["M9", 530.000, 37.800], ["M9", 530.000, 39.400], ["M9", 530.000, 41.000], ["M9", 530.000, 42.600], ["M9", 530.000, 44.200], ["M9", 530.000, 45.800], ["M9", 530.000, 47.400], ["M9", 530.000, 49.000], ["M9", 530.000, 50.600], ["M9", 530.000, 52.200],  # bump at 530.0, 45.0
    ["M9", 530.000, 77.800], ["M9", 530.000, 79.400], ["M9", 530.000, 81.000], ["M9", 530.000, 82.600], ["M9", 530.000, 84.200], ["M9", 530.000, 85.800], ["M9", 530.000, 87.400], ["M9", 530.000, 89.000], ["M9", 530.000, 90.600], ["M9", 530.000, 92.200],  # bump at 530.0, 85.0
    ["M9", 530.000, 117.800], ["M9", 530.000, 119.400], ["M9", 530.000, 121.000], ["M9", 530.000, 122.600], ["M9", 530.000, 124.200], ["M9", 530.000, 125.800], ["M9", 530.000, 127.400], ["M9", 530.000, 129.000], ["M9", 530.000, 130.600], ["M9", 530.000, 132.200],  # bump at 530.0, 125.0
    ["M9", 570.000, 37.800], ["M9", 570.000, 39.400], ["M9", 570.000, 41.000], ["M9", 570.000, 42.600], ["M9", 570.000, 44.200], ["M9", 570.000, 45.800], ["M9", 570.000, 47.400], ["M9", 570.000, 49.000], ["M9", 570.000, 50.600], ["M9", 570.000, 52.200],  # bump at 570.0, 45.0
    ["M9", 570.000, 77.800], ["M9", 570.000, 79.400], ["M9", 570.000, 81.000], ["M9", 570.000, 82.600], ["M9", 570.000, 84.200], ["M9", 570.000, 85.800], ["M9", 570.000, 87.400], ["M9", 570.000, 89.000], ["M9", 570.000, 90.600], ["M9", 570.000, 92.200],  # bump at 570.0, 85.0
    ["M9", 570.000, 117.800], ["M9", 570.000, 119.400], ["M9", 570.000, 121.000], ["M9", 570.000, 122.600], ["M9", 570.000, 124.200], ["M9", 570.000, 125.800], ["M9", 570.000, 127.400], ["M9", 570.000, 129.000], ["M9", 570.000, 130.600], ["M9", 570.000, 132.200],  # bump at 570.0, 125.0
]
VSS = [
    ["M9", 5.000, 17.800], ["M9", 5.000, 19.400], ["M9", 5.000, 21.000], ["M9", 5.000, 22.600], ["M9", 5.000, 24.200], ["M9", 5.000, 25.800], ["M9", 5.000, 27.400], ["M9", 5.000, 29.000], ["M9", 5.000, 30.600], ["M9", 5.000, 32.200],  # bump at 5.0, 25.0
    ["M9", 5.000, 57.800], ["M9", 5.000, 59.400], ["M9", 5.000, 61.000], ["M9", 5.000, 62.600], ["M9", 5.000, 64.200], ["M9", 5.000, 65.800], ["M9", 5.000, 67.400], ["M9", 5.000, 69.000], ["M9", 5.000, 70.600], ["M9", 5.000, 72.200],  # bump at 5.0, 65.0
    ["M9", 5.000, 97.800], ["M9", 5.000, 99.400], ["M9", 5.000, 101.000], ["M9", 5.000, 102.600], ["M9", 5.000, 104.200], ["M9", 5.000, 105.800], ["M9", 5.000, 107.400], ["M9", 5.000, 109.000], ["M9", 5.000, 110.600], ["M9", 5.000, 112.200],  # bump at 5.0, 105.0
    ["M9", 45.000, 17.800], ["M9", 45.000, 19.400], ["M9", 45.000, 21.000], ["M9", 45.000, 22.600], ["M9", 45.000, 24.200], ["M9", 45.000, 25.800], ["M9", 45.000, 27.400], ["M9", 45.000, 29.000], ["M9", 45.000, 30.600], ["M9", 45.000, 32.200],  # bump at 45.0, 25.0
    ["M9", 45.000, 57.800], ["M9", 45.000, 59.400], ["M9", 45.000, 61.000], ["M9", 45.000, 62.600], ["M9", 45.000, 64.200], ["M9", 45.000, 65.800], ["M9", 45.000, 67.400], ["M9", 45.000, 69.000], ["M9", 45.000, 70.600], ["M9", 45.000, 72.200],  # bump at 45.0, 65.0
    ["M9", 45.000, 97.800], ["M9", 45.000, 99.400], ["M9", 45.000, 101.000], ["M9", 45.000, 102.600], ["M9", 45.000, 104.200], ["M9", 45.000, 105.800], ["M9", 45.000, 107.400], ["M9", 45.000, 109.000], ["M9", 45.000, 110.600], ["M9", 45.000, 112.200],  # bump at 45.0, 105.0
    ["M9", 85.000, 17.800], ["M9", 85.000, 19.400], ["M9", 85.000, 21.000], ["M9", 85.000, 22.600], ["M9", 85.000, 24.200], ["M9", 85.000, 25.800], ["M9", 85.000, 27.400], ["M9", 85.000, 29.000], ["M9", 85.000, 30.600], ["M9", 85.000, 32.200],  # bump at 85.0, 25.0
    ["M9", 85.000, 57.800], ["M9", 85.000, 59.400], ["M9", 85.000, 61.000], ["M9", 85.000, 62.600], ["M9", 85.000, 64.200], ["M9", 85.000, 65.800], ["M9", 85.000, 67.400], ["M9", 85.000, 69.000], ["M9", 85.000, 70.600], ["M9", 85.000, 72.200],  # bump at 85.0, 65.0
    ["M9", 85.000, 97.800], ["M9", 85.000, 99.400], ["M9", 85.000, 101.000], ["M9", 85.000, 102.600], ["M9", 85.000, 104.200], ["M9", 85.000, 105.800], ["M9", 85.000, 107.400], ["M9", 85.000, 109.000], ["M9", 85.000, 110.600], ["M9", 85.000, 112.200],  # bump at 85.0, 105.0
    ["M9", 125.000, 17.800], ["M9", 125.000, 19.400], ["M9", 125.000, 21.000], ["M9", 125.000, 22.600], ["M9", 125.000, 24.200], ["M9", 125.000, 25.800], ["M9", 125.000, 27.400], ["M9", 125.000, 29.000], ["M9", 125.000, 30.600], ["M9", 125.000, 32.200],  # bump at 125.0, 25.0
    ["M9", 125.000, 57.800], ["M9", 125.000, 59.400], ["M9", 125.000, 61.000], ["M9", 125.000, 62.600], ["M9", 125.000, 64.200], ["M9", 125.000, 65.800], ["M9", 125.000, 67.400], ["M9", 125.000, 69.000], ["M9", 125.000, 70.600], ["M9", 125.000, 72.200],  # bump at 125.0, 65.0
    ["M9", 125.000, 97.800], ["M9", 125.000, 99.400], ["M9", 125.000, 101.000], ["M9", 125.000, 102.600], ["M9", 125.000, 104.200], ["M9", 125.000, 105.800], ["M9", 125.000, 107.400], ["M9", 125.000, 109.000], ["M9", 125.000, 110.600], ["M9", 125.000, 112.200],  # bump at 125.0, 105.0
    ["M9", 165.000, 17.800], ["M9", 165.000, 19.400], ["M9", 165.000, 21.000], ["M9", 165.000, 22.600], ["M9", 165.000, 24.200], ["M9", 165.000, 25.800], ["M9", 165.000, 27.400], ["M9", 165.000, 29.000], ["M9", 165.000, 30.600], ["M9", 165.000, 32.200],  # bump at 165.0, 25.0
    ["M9", 165.000, 57.800], ["M9", 165.000, 59.400], ["M9", 165.000, 61.000], ["M9", 165.000, 62.600], ["M9", 165.000, 64.200], ["M9", 165.000, 65.800], ["M9", 165.000, 67.400], ["M9", 165.000, 69.000], ["M9", 165.000, 70.600], ["M9", 165.000, 72.200],  # bump at 165.0, 65.0
    ["M9", 165.000, 97.800], ["M9", 165.000, 99.400], ["M9", 165.000, 101.000], ["M9", 165.000, 102.600], ["M9", 165.000, 104.200], ["M9", 165.000, 105.800], ["M9", 165.000, 107.400], ["M9", 165.000, 109.000], ["M9", 165.000, 110.600], ["M9", 165.000, 112.200],  # bump at 165.0, 105.0
    ["M9", 205.000, 17.800], ["M9", 205.000, 19.400], ["M9", 205.000, 21.000], ["M9", 205.000, 22.600], ["M9", 205.000, 24.200], ["M9", 205.000, 25.800], ["M9", 205.000, 27.400], ["M9", 205.000, 29.000], ["M9", 205.000, 30.600], ["M9", 205.000, 32.200],  # bump at 205.0, 25.0
    ["M9", 205.000, 57.800], ["M9", 205.000, 59.400], ["M9", 205.000, 61.000], ["M9", 205.000, 62.600], ["M9", 205.000, 64.200], ["M9", 205.000, 65.800], ["M9", 205.000, 67.400], ["M9", 205.000, 69.000], ["M9", 205.000, 70.600], ["M9", 205.000, 72.200],  # bump at 205.0, 65.0
    ["M9", 205.000, 97.800], ["M9", 205.000, 99.400], ["M9", 205.000, 101.000], ["M9", 205.000, 102.600], ["M9", 205.000, 104.200], ["M9", 205.000, 105.800], ["M9", 205.000, 107.400], ["M9", 205.000, 109.000], ["M9", 205.000, 110.600], ["M9", 205.000, 112.200],  # bump at 205.0, 105.0
    ["M9", 225.000, 11.800], ["M9", 225.000, 13.400], ["M9", 225.000, 15.000], ["M9", 225.000, 16.600], ["M9", 225.000, 18.200],  # bump at 225.0, 15.0
    ["M9", 225.000, 31.800], ["M9", 225.000, 33.400], ["M9", 225.000, 35.000], ["M9", 225.000, 36.600], ["M9", 225.000, 38.200],  # bump at 225.0, 35.0
    ["M9", 225.000, 51.800], ["M9", 225.000, 53.400], ["M9", 225.000, 55.000], ["M9", 225.000, 56.600], ["M9", 225.000, 58.200],  # bump at 225.0, 55.0
    ["M9", 225.000, 71.800], ["M9", 225.000, 73.400], ["M9", 225.000, 75.000], ["M9", 225.000, 76.600], ["M9", 225.000, 78.200],  # bump at 225.0, 75.0
    ["M9", 225.000, 91.800], ["M9", 225.000, 93.400], ["M9", 225.000, 95.000], ["M9", 225.000, 96.600], ["M9", 225.000, 98.200],  # bump at 225.0, 95.0
    ["M9", 225.000, 111.800], ["M9", 225.000, 113.400], ["M9", 225.000, 115.000], ["M9", 225.000, 116.600], ["M9", 225.000, 118.200],  # bump at 225.0, 115.0
    ["M9", 225.000, 131.800], ["M9", 225.000, 133.400], ["M9", 225.000, 135.000], ["M9", 225.000, 136.600], ["M9", 225.000, 138.200],  # bump at 225.0, 135.0
    ["M9", 245.000, 11.800], ["M9", 245.000, 13.400], ["M9", 245.000, 15.000], ["M9", 245.000, 16.600], ["M9", 245.000, 18.200],  # bump at 245.0, 15.0
    ["M9", 245.000, 31.800], ["M9", 245.000, 33.400], ["M9", 245.000, 35.000], ["M9", 245.000, 36.600], ["M9", 245.000, 38.200],  # bump at 245.0, 35.0
    ["M9", 245.000, 51.800], ["M9", 245.000, 53.400], ["M9", 245.000, 55.000], ["M9", 245.000, 56.600], ["M9", 245.000, 58.200],  # bump at 245.0, 55.0
    ["M9", 245.000, 71.800], ["M9", 245.000, 73.400], ["M9", 245.000, 75.000], ["M9", 245.000, 76.600], ["M9", 245.000, 78.200],  # bump at 245.0, 75.0
    ["M9", 245.000, 91.800], ["M9", 245.000, 93.400], ["M9", 245.000, 95.000], ["M9", 245.000, 96.600], ["M9", 245.000, 98.200],  # bump at 245.0, 95.0
    ["M9", 245.000, 111.800], ["M9", 245.000, 113.400], ["M9", 245.000, 115.000], ["M9", 245.000, 116.600], ["M9", 245.000, 118.200],  # bump at 245.0, 115.0
    ["M9", 245.000, 131.800], ["M9", 245.000, 133.400], ["M9", 245.000, 135.000], ["M9", 245.000, 136.600], ["M9", 245.000, 138.200],  # bump at 245.0, 135.0
    ["M9", 265.000, 11.800], ["M9", 265.000, 13.400], ["M9", 265.000, 15.000], ["M9", 265.000, 16.600], ["M9", 265.000, 18.200],  # bump at 265.0, 15.0
    ["M9", 265.000, 31.800], ["M9", 265.000, 33.400], ["M9", 265.000, 35.000], ["M9", 265.000, 36.600], ["M9", 265.000, 38.200],  # bump at 265.0, 35.0
    ["M9", 265.000, 51.800], ["M9", 265.000, 53.400], ["M9", 265.000, 55.000], ["M9", 265.000, 56.600], ["M9", 265.000, 58.200],  # bump at 265.0, 55.0
    ["M9", 265.000, 71.800], ["M9", 265.000, 73.400], ["M9", 265.000, 75.000], ["M9", 265.000, 76.600], ["M9", 265.000, 78.200],  # bump at 265.0, 75.0
    ["M9", 265.000, 91.800], ["M9", 265.000, 93.400], ["M9", 265.000, 95.000], ["M9", 265.000, 96.600], ["M9", 265.000, 98.200],  # bump at 265.0, 95.0
    ["M9", 265.000, 111.800], ["M9", 265.000, 113.400], ["M9", 265.000, 115.000], ["M9", 265.000, 116.600], ["M9", 265.000, 118.200],  # bump at 265.0, 115.0
    ["M9", 265.000, 131.800], ["M9", 265.000, 133.400], ["M9", 265.000, 135.000], ["M9", 265.000, 136.600], ["M9", 265.000, 138.200],  # bump at 265.0, 135.0
    ["M9", 285.000, 31.800], ["M9", 285.000, 33.400], ["M9", 285.000, 35.000], ["M9", 285.000, 36.600], ["M9", 285.000, 38.200],  # bump at 285.0, 35.0
    ["M9", 285.000, 51.800], ["M9", 285.000, 53.400], ["M9", 285.000, 55.000], ["M9", 285.000, 56.600], ["M9", 285.000, 58.200],  # bump at 285.0, 55.0
    ["M9", 285.000, 71.800], ["M9", 285.000, 73.400], ["M9", 285.000, 75.000], ["M9", 285.000, 76.600], ["M9", 285.000, 78.200],  # bump at 285.0, 75.0
    ["M9", 285.000, 91.800], ["M9", 285.000, 93.400], ["M9", 285.000, 95.000], ["M9", 285.000, 96.600], ["M9", 285.000, 98.200],  # bump at 285.0, 95.0
    ["M9", 285.000, 111.800], ["M9", 285.000, 113.400], ["M9", 285.000, 115.000], ["M9", 285.000, 116.600], ["M9", 285.000, 118.200],  # bump at 285.0, 115.0
    ["M9", 285.000, 131.800], ["M9", 285.000, 133.400], ["M9", 285.000, 135.000], ["M9", 285.000, 136.600], ["M9", 285.000, 138.200],  # bump at 285.0, 135.0
    ["M9", 305.000, 31.800], ["M9", 305.000, 33.400], ["M9", 305.000, 35.000], ["M9", 305.000, 36.600], ["M9", 305.000, 38.200],  # bump at 305.0, 35.0
    ["M9", 305.000, 51.800], ["M9", 305.000, 53.400], ["M9", 305.000, 55.000], ["M9", 305.000, 56.600], ["M9", 305.000, 58.200],  # bump at 305.0, 55.0
    ["M9", 305.000, 71.800], ["M9", 305.000, 73.400], ["M9", 305.000, 75.000], ["M9", 305.000, 76.600], ["M9", 305.000, 78.200],  # bump at 305.0, 75.0
    ["M9", 305.000, 91.800], ["M9", 305.000, 93.400], ["M9", 305.000, 95.000], ["M9", 305.000, 96.600], ["M9", 305.000, 98.200],  # bump at 305.0, 95.0
    ["M9", 305.000, 111.800], ["M9", 305.000, 113.400], ["M9", 305.000, 115.000], ["M9", 305.000, 116.600], ["M9", 305.000, 118.200],  # bump at 305.0, 115.0
    ["M9", 305.000, 131.800], ["M9", 305.000, 133.400], ["M9", 305.000, 135.000], ["M9", 305.000, 136.600], ["M9", 305.000, 138.200],  # bump at 305.0, 135.0
    ["M9", 325.000, 31.800], ["M9", 325.000, 33.400], ["M9", 325.000, 35.000], ["M9", 325.000, 36.600], ["M9", 325.000, 38.200],  # bump at 325.0, 35.0
    ["M9", 325.000, 51.800], ["M9", 325.000, 53.400], ["M9", 325.000, 55.000], ["M9", 325.000, 56.600], ["M9", 325.000, 58.200],  # bump at 325.0, 55.0
    ["M9", 325.000, 71.800], ["M9", 325.000, 73.400], ["M9", 325.000, 75.000], ["M9", 325.000, 76.600], ["M9", 325.000, 78.200],  # bump at 325.0, 75.0
    ["M9", 325.000, 91.800], ["M9", 325.000, 93.400], ["M9", 325.000, 95.000], ["M9", 325.000, 96.600], ["M9", 325.000, 98.200],  # bump at 325.0, 95.0
    ["M9", 325.000, 111.800], ["M9", 325.000, 113.400], ["M9", 325.000, 115.000], ["M9", 325.000, 116.600], ["M9", 325.000, 118.200],  # bump at 325.0, 115.0
    ["M9", 325.000, 131.800], ["M9", 325.000, 133.400], ["M9", 325.000, 135.000], ["M9", 325.000, 136.600], ["M9", 325.000, 138.200],  # bump at 325.0, 135.0
    ["M9", 345.000, 11.800], ["M9", 345.000, 13.400], ["M9", 345.000, 15.000], ["M9", 345.000, 16.600], ["M9", 345.000, 18.200],  # bump at 345.0, 15.0
    ["M9", 345.000, 31.800], ["M9", 345.000, 33.400], ["M9", 345.000, 35.000], ["M9", 345.000, 36.600], ["M9", 345.000, 38.200],  # bump at 345.0, 35.0
    ["M9", 345.000, 51.800], ["M9", 345.000, 53.400], ["M9", 345.000, 55.000], ["M9", 345.000, 56.600], ["M9", 345.000, 58.200],  # bump at 345.0, 55.0
    ["M9", 345.000, 71.800], ["M9", 345.000, 73.400], ["M9", 345.000, 75.000], ["M9", 345.000, 76.600], ["M9", 345.000, 78.200],  # bump at 345.0, 75.0
    ["M9", 345.000, 91.800], ["M9", 345.000, 93.400], ["M9", 345.000, 95.000], ["M9", 345.000, 96.600], ["M9", 345.000, 98.200],  # bump at 345.0, 95.0
    ["M9", 345.000, 111.800], ["M9", 345.000, 113.400], ["M9", 345.000, 115.000], ["M9", 345.000, 116.600], ["M9", 345.000, 118.200],  # bump at 345.0, 115.0
    ["M9", 345.000, 131.800], ["M9", 345.000, 133.400], ["M9", 345.000, 135.000], ["M9", 345.000, 136.600], ["M9", 345.000, 138.200],  # bump at 345.0, 135.0
    ["M9", 365.000, 11.800], ["M9", 365.000, 13.400], ["M9", 365.000, 15.000], ["M9", 365.000, 16.600], ["M9", 365.000, 18.200],  # bump at 365.0, 15.0
    ["M9", 365.000, 31.800], ["M9", 365.000, 33.400], ["M9", 365.000, 35.000], ["M9", 365.000, 36.600], ["M9", 365.000, 38.200],  # bump at 365.0, 35.0
    ["M9", 365.000, 51.800], ["M9", 365.000, 53.400], ["M9", 365.000, 55.000], ["M9", 365.000, 56.600], ["M9", 365.000, 58.200],  # bump at 365.0, 55.0
    ["M9", 365.000, 71.800], ["M9", 365.000, 73.400], ["M9", 365.000, 75.000], ["M9", 365.000, 76.600], ["M9", 365.000, 78.200],  # bump at 365.0, 75.0
    ["M9", 365.000, 91.800], ["M9", 365.000, 93.400], ["M9", 365.000, 95.000], ["M9", 365.000, 96.600], ["M9", 365.000, 98.200],  # bump at 365.0, 95.0
    ["M9", 365.000, 111.800], ["M9", 365.000, 113.400], ["M9", 365.000, 115.000], ["M9", 365.000, 116.600], ["M9", 365.000, 118.200],  # bump at 365.0, 115.0
    ["M9", 365.000, 131.800], ["M9", 365.000, 133.400], ["M9", 365.000, 135.000], ["M9", 365.000, 136.600], ["M9", 365.000, 138.200],  # bump at 365.0, 135.0
    ["M9", 405.000, 17.800], ["M9", 405.000, 19.400], ["M9", 405.000, 21.000], ["M9", 405.000, 22.600], ["M9", 405.000, 24.200], ["M9", 405.000, 25.800], ["M9", 405.000, 27.400], ["M9", 405.000, 29.000], ["M9", 405.000, 30.600], ["M9", 405.000, 32.200],  # bump at 405.0, 25.0
    ["M9", 405.000, 57.800], ["M9", 405.000, 59.400], ["M9", 405.000, 61.000], ["M9", 405.000, 62.600], ["M9", 405.000, 64.200], ["M9", 405.000, 65.800], ["M9", 405.000, 67.400], ["M9", 405.000, 69.000], ["M9", 405.000, 70.600], ["M9", 405.000, 72.200],  # bump at 405.0, 65.0
    ["M9", 405.000, 97.800], ["M9", 405.000, 99.400], ["M9", 405.000, 101.000], ["M9", 405.000, 102.600], ["M9", 405.000, 104.200], ["M9", 405.000, 105.800], ["M9", 405.000, 107.400], ["M9", 405.000, 109.000], ["M9", 405.000, 110.600], ["M9", 405.000, 112.200],  # bump at 405.0, 105.0
    ["M9", 445.000, 17.800], ["M9", 445.000, 19.400], ["M9", 445.000, 21.000], ["M9", 445.000, 22.600], ["M9", 445.000, 24.200], ["M9", 445.000, 25.800], ["M9", 445.000, 27.400], ["M9", 445.000, 29.000], ["M9", 445.000, 30.600], ["M9", 445.000, 32.200],  # bump at 445.0, 25.0
    ["M9", 445.000, 57.800], ["M9", 445.000, 59.400], ["M9", 445.000, 61.000], ["M9", 445.000, 62.600], ["M9", 445.000, 64.200], ["M9", 445.000, 65.800], ["M9", 445.000, 67.400], ["M9", 445.000, 69.000], ["M9", 445.000, 70.600], ["M9", 445.000, 72.200],  # bump at 445.0, 65.0
    ["M9", 445.000, 97.800], ["M9", 445.000, 99.400], ["M9", 445.000, 101.000], ["M9", 445.000, 102.600], ["M9", 445.000, 104.200], ["M9", 445.000, 105.800], ["M9", 445.000, 107.400], ["M9", 445.000, 109.000], ["M9", 445.000, 110.600], ["M9", 445.000, 112.200],  # bump at 445.0, 105.0
    ["M9", 485.000, 17.800], ["M9", 485.000, 19.400], ["M9", 485.000, 21.000], ["M9", 485.000, 22.600], ["M9", 485.000, 24.200], ["M9", 485.000, 25.800], ["M9", 485.000, 27.400], ["M9", 485.000, 29.000], ["M9", 485.000, 30.600], ["M9", 485.000, 32.200],  # bump at 485.0, 25.0
    ["M9", 485.000, 57.800], ["M9", 485.000, 59.400], ["M9", 485.000, 61.000], ["M9", 485.000, 62.600], ["M9", 485.000, 64.200], ["M9", 485.000, 65.800], ["M9", 485.000, 67.400], ["M9", 485.000, 69.000], ["M9", 485.000, 70.600], ["M9", 485.000, 72.200],  # bump at 485.0, 65.0
    ["M9", 485.000, 97.800], ["M9", 485.000, 99.400], ["M9", 485.000, 101.000], ["M9", 485.000, 102.600], ["M9", 485.000, 104.200], ["M9", 485.000, 105.800], ["M9", 485.000, 107.400], ["M9", 485.000, 109.000], ["M9", 485.000, 110.600], ["M9", 485.000, 112.200],  # bump at 485.0, 105.0
    ["M9", 525.000, 17.800], ["M9", 525.000, 19.400], ["M9", 525.000, 21.000], ["M9", 525.000, 22.600], ["M9", 525.000, 24.200], ["M9", 525.000, 25.800], ["M9", 525.000, 27.400], ["M9", 525.000, 29.000], ["M9", 525.000, 30.600], ["M9", 525.000, 32.200],  # bump at 525.0, 25.0
    ["M9", 525.000, 57.800], ["M9", 525.000, 59.400], ["M9", 525.000, 61.000], ["M9", 525.000, 62.600], ["M9", 525.000, 64.200], ["M9", 525.000, 65.800], ["M9", 525.000, 67.400], ["M9", 525.000, 69.000], ["M9", 525.000, 70.600], ["M9", 525.000, 72.200],  # bump at 525.0, 65.0
    ["M9", 525.000, 97.800], ["M9", 525.000, 99.400], ["M9", 525.000, 101.000], ["M9", 525.000, 102.600], ["M9", 525.000, 104.200], ["M9", 525.000, 105.800], ["M9", 525.000, 107.400], ["M9", 525.000, 109.000], ["M9", 525.000, 110.600], ["M9", 525.000, 112.200],  # bump at 525.0, 105.0
    ["M9", 565.000, 17.800], ["M9", 565.000, 19.400], ["M9", 565.000, 21.000], ["M9", 565.000, 22.600], ["M9", 565.000, 24.200], ["M9", 565.000, 25.800], ["M9", 565.000, 27.400], ["M9", 565.000, 29.000], ["M9", 565.000, 30.600], ["M9", 565.000, 32.200],  # bump at 565.0, 25.0
    ["M9", 565.000, 57.800], ["M9", 565.000, 59.400], ["M9", 565.000, 61.000], ["M9", 565.000, 62.600], ["M9", 565.000, 64.200], ["M9", 565.000, 65.800], ["M9", 565.000, 67.400], ["M9", 565.000, 69.000], ["M9", 565.000, 70.600], ["M9", 565.000, 72.200],  # bump at 565.0, 65.0
    ["M9", 565.000, 97.800], ["M9", 565.000, 99.400], ["M9", 565.000, 101.000], ["M9", 565.000, 102.600], ["M9", 565.000, 104.200], ["M9", 565.000, 105.800], ["M9", 565.000, 107.400], ["M9", 565.000, 109.000], ["M9", 565.000, 110.600], ["M9", 565.000, 112.200],  # bump at 565.0, 105.0
    ["M9", 605.000, 17.800], ["M9", 605.000, 19.400], ["M9", 605.000, 21.000], ["M9", 605.000, 22.600], ["M9", 605.000, 24.200], ["M9", 605.000, 25.800], ["M9", 605.000, 27.400], ["M9", 605.000, 29.000], ["M9", 605.000, 30.600], ["M9", 605.000, 32.200],  # bump at 605.0, 25.0
    ["M9", 605.000, 57.800], ["M9", 605.000, 59.400], ["M9", 605.000, 61.000], ["M9", 605.000, 62.600], ["M9", 605.000, 64.200], ["M9", 605.000, 65.800], ["M9", 605.000, 67.400], ["M9", 605.000, 69.000], ["M9", 605.000, 70.600], ["M9", 605.000, 72.200],  # bump at 605.0, 65.0
    ["M9", 605.000, 97.800], ["M9", 605.000, 99.400], ["M9", 605.000, 101.000], ["M9", 605.000, 102.600], ["M9", 605.000, 104.200], ["M9", 605.000, 105.800], ["M9", 605.000, 107.400], ["M9", 605.000, 109.000], ["M9", 605.000, 110.600], ["M9", 605.000, 112.200],  # bump at 605.0, 105.0
]
