# rtmr_top layout settings

# Floorplan
# The lanes fill the die's height between the edge channels, with channels between them and
# beside the column. The notch at the south centre holds the PLL.
source $::env(FLOW)/die.tcl
set utilization ""
set notch_width 40.0
set notch_height 30.24
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set lanes {u_lane_0 u_lane_1 u_lane_2 u_lane_3 u_lane_4 u_lane_5 u_lane_6 u_lane_7}
set mirrored_lanes {u_lane_4 u_lane_5 u_lane_6 u_lane_7}
set macro_grid 0.432
set lane_halo 0.5

# SRAM groups
# Eight SRAMs a group, two wide and four high, in the column's upper part. Their pins face the
# column's centre, with a 6 um pin channel on each pin side.
set sram_pin_channel 6.0
set sram_gap 1.08
set sram_halo 1.0
set west_srams [lmap index {0 1 2 3 4 5 6 7} { string cat u_sram_$index.u_macro }]
set east_srams [lmap index {8 9 10 11 12 13 14 15} { string cat u_sram_$index.u_macro }]

# Pins
set edge_pin_layer M5
set side_pin_layer M4
set notch_ports {core_clk tx_clk core_rst_n tx_rst_n test_clk test_mode scan_en}
set notch_track_offset 0.012
set notch_pin_lift 0.144
set ahb_ports {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hrdata* hreadyout hresp}
set pin_sides {}
foreach port $notch_ports { lappend pin_sides $port notch 0 1 }
for {set bit 256} {$bit < 268} {incr bit} { lappend pin_sides "scan_out\\\[$bit\\\]" top 0 1 }
lappend pin_sides us_* top 0 1 scan_in* top 0 1 ds_* bottom 0 1 scan_out* bottom 0 1 h* right 0.25 0.75
set pins_beside {}
foreach lane {0 1 2 3 4 5 6 7} {
    lappend pins_beside us_*_$lane* u_lane_$lane ds_*_$lane* u_lane_$lane
}

# Keep-outs and macros
# SRAMs keep a pin channel clear on both sides. The west group and the east lanes are mirrored,
# and the channel check walks the partitions and SRAM columns from west to east.
set keep_outs [list fakeram7_128x64 [list $sram_pin_channel $sram_halo] rtmr_lane [list $lane_halo $lane_halo]]
set macro_orientations {}
foreach name $lanes { lappend macro_orientations $name [expr {$name in $mirrored_lanes ? "MY" : "R0"}] }
foreach name $west_srams { lappend macro_orientations $name MY }
foreach name $east_srams { lappend macro_orientations $name R0 }
set channel_pairs {die u_lane_0 u_lane_0 u_lane_1 u_lane_1 u_lane_2 u_lane_2 u_lane_3
    u_lane_3 u_sram_0.u_macro u_sram_8.u_macro u_lane_4 u_lane_4 u_lane_5 u_lane_5 u_lane_6
    u_lane_6 u_lane_7 u_lane_7 die}
set channel_limit 12.0

# Power grid
# The M9 straps run at 10 um a rail over the whole die and the M8 straps at 5 um, so that every
# lane strap is joined from M8 every 5 um. The column's M6/M7 straps run at 5.4 um a rail and the
# SRAMs' M5 grid at 1.488 um, because the SRAMs draw about three times the current density of the
# column's logic (R06).
# Bumps sit on the M9 straps at 40 um a rail, and at 20 um over the column.
set rail_width 0.018
set rail_pitch 0.54
set macro_strap_width 0.12
set macro_strap_pitch 2.976
set sram_strap_width 0.312
set sram_strap_pitch 1.488
set column_strap_width 0.544
set column_strap_pitch 5.4
set mesh_strap_width 1.6
set mesh_pitch 10.0
set fine_strap_width 1.4
set fine_mesh_pitch 5.0
set bump_pitch 40.0
set dense_bump_pitch 20.0
set mesh_offset 5.0
set pad_share 0.4
set supply_pin_layer M9

# Scan
set plain_flops {DFFHQN*}
set scan_flop SDFHx1_ASAP7_75t
set scan_flops {SDFH*}
set scan_chains 12
set scan_port_offset 256
set chain_limit 300
set strip_width 4.32
set scan_out_buffer BUFx2_ASAP7_75t_R
# Ports get a regular-Vt BUFx2, since the repair's own choice is the smallest buffer of the
# fastest flavour.
set port_buffer_cell BUFx2_ASAP7_75t_R
set reset_sync_flops {u_*_reset_sync.*}

# Placement
set unit_thirds {}
set fenced_thirds {}
set placement_density 0.45
set report_paths 20

# Spare cells
# An island holds release 1.1's change once in gates and buffers, class by class, and its four
# flops twice (floorplan notes). Each domain's registers get islands where they gather, 14 for
# the core domain, whose registers reach from the column into the channels between the lanes.
set spare_islands {core_clk u_core_clock_mux.u_select 14 tx_clk u_tx_clock_mux.u_select 3
    hclk u_hclk_clock_mux.u_select 1}
# Six core islands go to cluster means, the other eight to the core registers farthest from every
# island so far, since the means leave those in the channels between the lanes far out.
set spare_clusters {core_clk 6}
set spare_mix {
    dff DFFHQNx1_ASAP7_75t_R 8
    inv INVx1_ASAP7_75t_R 9
    and2 AND2x2_ASAP7_75t_R 2
    and3 AND3x1_ASAP7_75t_R 7
    and4 AND4x1_ASAP7_75t_R 3
    and5 AND5x1_ASAP7_75t_R 4
    or2 OR2x2_ASAP7_75t_R 1
    or3 OR3x1_ASAP7_75t_R 1
    or5 OR5x1_ASAP7_75t_R 3
    nor2 NOR2x1_ASAP7_75t_R 2
    ao21 AO21x1_ASAP7_75t_R 3
    ao221 AO221x1_ASAP7_75t_R 9
    ao32 AO32x1_ASAP7_75t_R 5
    ao331 AO331x1_ASAP7_75t_R 1
    ao332 AO332x1_ASAP7_75t_R 1
    oa21 OA21x2_ASAP7_75t_R 1
    oa331 OA331x1_ASAP7_75t_R 3
    nand2 NAND2xp33_ASAP7_75t_R 2
    aoi21 AOI21xp33_ASAP7_75t_R 2
    oai21 OAI21xp33_ASAP7_75t_R 2
    xnor2 XNOR2xp5_ASAP7_75t_R 2
    buf BUFx2_ASAP7_75t_R 20
    bufx4 BUFx4_ASAP7_75t_R 4
    delay HB1xp67_ASAP7_75t_R 6
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_tie_fanout 16
set spare_rows 12
set spare_search 60.0
set spare_search_step 4
# Half the checked distance from an island to a register of its domain, for the moves of detailed
# placement and repair
set spare_register_reach 5.0
set spare_macro_margin 0.0

# Routing
# Signal wires cross the lanes on M6 and M7; M8 and M9 carry only the mesh.
set bottom_layer M2
set top_layer M7
set clock_bottom_layer M4
set routing_adjustment 0.25
set constant_ports {scan_en test_mode}
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Clock trunks
# core_clk, tx_clk and test_clk run from the notch up the column's centre to the trunk's centre
# at the lanes' pin height, then west and east along it. A spine buffer stands in the channel at
# each lane's pin, and every lane's branch is padded to the same count of buffers, so that all
# lane pins see one arrival. The column's own registers hang on a tap at the centre, padded to
# meet the lanes' registers.
set trunks {core_clk tx_clk test_clk}
set trunk_buffer BUFx12f_ASAP7_75t_SL
set pad_buffer BUFx4_ASAP7_75t_SL
set pad_sizes {BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set trunk_balance 3
set trunk_limit 300
set column_roots {core_clk u_core_clock_mux.u_select tx_clk u_tx_clock_mux.u_select}
set test_trunk test_clk_trunk_centre_y
set test_pad_buffer BUFx4_ASAP7_75t_SL
# The test clock's tree leaves the column's trees as they are built: resized to its slew aim, they
# took 17.5 um2 more cells (development runs of R15).
set test_keeps_trees 1
set test_arrival_tolerance 2.0
# The top's port budgets in shift count from the mean arrival at its own registers, so the column
# sees the test clock this much (ps) after the lanes' registers: the receive and scan inputs into
# the lanes then take no delay cells for hold where the column stood a few ps early.
set test_column_offset 8.0
set shift_buffer_percent 40
set shift_hold_margin 8
set reset_sink_limit 16
set reset_delay_cell HB4xp67_ASAP7_75t_R
set reset_delay_cells 2
# Setup repair before detailed routing aims at no margin and neither sizes down nor unbuffers:
# otherwise it reworked up to 9,206 cells on paths that met, took hold cells off the SRAMs' data
# pins (-19.6 ps of hold at FF, R09) and slowed the scan outputs from the lanes, which detailed
# routing then slowed more.
set route_setup_margin 0
set route_setup_options {-skip_size_down -skip_buffer_removal}
set route_shift_hold 0
set reset_ports {core_rst_n tx_rst_n hresetn}

# Clock trees
# The column's trees and the fabric clock's start at the clock muxes. The SRAMs' clock pins are
# taken off before the tree and hung on its leaves after, so that they share the registers'
# arrival.
set clock_layer M6
set clock_max_skew 80
# The column's tree aims well under the skew limit: skew between an SRAM and the registers that
# drive it, and between neighbours in a scan chain, is what hold repair pays for in delay cells.
set clock_skew_aim 30
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_leaf_buffer BUFx12f_ASAP7_75t_SL
set clock_muxes {u_core_clock_mux.u_select u_tx_clock_mux.u_select u_hclk_clock_mux.u_select}
set fabric_clock hclk
set sram_leaf_reach 40
set fabric_clock_mux u_hclk_clock_mux.u_select
set lane_skew_limit 100
set insertion_limit 600
set hold_margin 5
# The last hold repair, on the extracted routes, aims 9 ps for the target's 5, since sign-off read
# up to 3.1 ps less than this repair's own timing (development runs of R12; 2.5 ps in R14).
# Shift's hold after the routing stage's setup repair is left to it too, and aims 11 ps: in R21
# sign-off read the lanes' receive inputs in shift at FF 4.4 ps under this repair's 9.
set route_hold_margin 9
set route_shift_hold_margin 11
