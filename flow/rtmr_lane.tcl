# rtmr_lane layout settings

# Floorplan
# The core area holds the scan netlist at the planned utilization, and its height follows from
# the die plan.
source $::env(FLOW)/die.tcl
set core_margin 0.54
set row_height 0.27
set utilization 0.58
set utilization_tolerance 1.5
# Core of the outline locked at release 1.0 (a 47.25 x 141.75 um die, 521 rows), which the
# top's floorplan and the specification's die area rest on
set locked_core {46.170 140.670}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set north_ports {us_*}
set south_ports {ds_*}
set edge_pin_layer M5
set side_pin_layer M4
set side_span 0.34
set pin_sides {us_* top 0 1 ds_* bottom 0 1 * right 0.33 0.67}
set pins_beside {}

# Keep-outs and macros
set keep_outs {}
set macro_orientations {}
set channel_pairs {}
set channel_limit 12.0

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.976
set strap_offset 1.5

# Scan
set plain_flops {DFFHQN*}
set scan_flop SDFHx1_ASAP7_75t
set scan_flops {SDFH*}
set scan_chains 32
set scan_port_offset 0
set chain_limit 300
set strip_width 4.32
set scan_out_buffer BUFx2_ASAP7_75t_R
# Ports get a regular-Vt BUFx2, since the repair's own choice is the smallest buffer of the
# fastest flavour.
set port_buffer_cell BUFx2_ASAP7_75t_R
# Outputs drive the top's wires to the column. Behind a BUFx2, up to 80 ps long, the lane's timing
# model, which takes the top's wire for one lumped load, read paths out of the lanes up to 5.7 ps
# slower than flat timing; behind a BUFx4 at most 4.0 (development runs of R14).
set output_buffer_cell BUFx4_ASAP7_75t_R
# A band this deep (um) along each edge with pins stays free of cells through placement and takes
# the port buffers. Without it the edges filled up, a tenth of the port buffers stood 20 to 34 um
# from their pins, and the router took some port wires 60 um round (R13), which the lane's timing
# model counts as a lumped load at its pin.
set port_buffer_band 1.08
set reset_sync_flops {u_*_reset_sync.*}

# Placement
# The receive ports stay on their PHY's edge and the core logic in the middle third. The fence
# takes the units' registers and the gates that mostly meet them (join_passes rounds, nets of at
# most join_fanout pins), since a fence of registers alone shut their logic out and crowded the
# third's edges at global route.
set unit_thirds {u_dn_rx_port north u_up_rx_port south u_dn_parser middle u_up_parser middle
    u_dn_modifier middle u_up_modifier middle u_eq_tracker middle}
set fenced_thirds {middle}
set join_passes 6
set join_fanout 32
set placement_density 0.65
set report_paths 20

# Spare cells
# An island holds release 1.1's change once in gates and buffers, with the classes in the shares
# of this netlist, and its four flops twice (floorplan notes). Each domain's registers get
# islands where they gather; six islands are as many as the lane's utilization bound leaves room for.
set spare_islands {us_rx_clk u_us_rx_clock_mux.u_select 1 ds_rx_clk u_ds_rx_clock_mux.u_select 1
    core_clk u_core_clock_mux.u_select 2 tx_clk u_tx_clock_mux.u_select 2}
set spare_clusters {}
set spare_mix {
    dff DFFHQNx1_ASAP7_75t_R 8
    inv INVx1_ASAP7_75t_R 21
    oa222 OA222x2_ASAP7_75t_R 8
    oai22 OAI22xp33_ASAP7_75t_R 7
    oa22 OA22x2_ASAP7_75t_R 3
    and5 AND5x1_ASAP7_75t_R 3
    oa211 OA211x2_ASAP7_75t_R 2
    ao32 AO32x1_ASAP7_75t_R 2
    oa332 OA332x1_ASAP7_75t_R 2
    nor2 NOR2xp33_ASAP7_75t_R 2
    or2 OR2x2_ASAP7_75t_R 2
    and3 AND3x1_ASAP7_75t_R 1
    and2 AND2x2_ASAP7_75t_R 1
    xor2 XOR2xp5_ASAP7_75t_R 1
    or3 OR3x1_ASAP7_75t_R 1
    ao21 AO21x1_ASAP7_75t_R 1
    nand2 NAND2xp33_ASAP7_75t_R 2
    aoi21 AOI21xp33_ASAP7_75t_R 2
    buf BUFx2_ASAP7_75t_R 20
    bufx4 BUFx4_ASAP7_75t_R 4
    delay HB1xp67_ASAP7_75t_R 6
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_tie_fanout 16
set spare_rows 6
set spare_search 12.0
set spare_search_step 1
# Half the checked distance from an island to a register of its domain, for the moves of detailed
# placement and repair
set spare_register_reach 5.0
set spare_macro_margin 0.0

# Routing
# Cell pins are on M1, which signal wires reach only by vias. Clock wires stay on M4 and M5.
set bottom_layer M2
set top_layer M5
set clock_bottom_layer M4
set routing_adjustment 0.25
set constant_ports {scan_en test_mode}
# Fillers come in every threshold flavour, so that each gap can match the implant beside it.
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Clock trees
# Each domain is held to 80 ps of skew; insertion is judged against clock_insertion (ps) after
# the tree, from the partition's clock pins.
set clock_layer M5
set clock_max_skew 80
# The trees aim well under the skew limit: skew between neighbours in a scan chain, and between
# a port's registers and their mean, is what hold repair pays for in delay cells.
set clock_skew_aim 25
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_insertion {core_clk 250 tx_clk 250 us_rx_clk 350 ds_rx_clk 350}
set test_trunk ""
set test_pad_buffer BUFx4_ASAP7_75t_SL
# The test clock's tree leaves the functional trees as they are built: resized to its slew aim,
# they took 0.7 mW more (development runs of R15).
set test_keeps_trees 1
# No copies of the clock muxes: each copy split its domain's registers into a tree of their own,
# which took 685 leaf buffers (all SLVT, development run D15) where one tree behind each mux takes
# 601 (R14). R14's core tree reaches its registers 159 to 227 ps after the pin on the extracted
# routes, in the 250 of the plan, but 194 to 257 ps on the tree stage's own estimate.
set clock_gate_copies 0
set shift_buffer_percent 40
# Shift hold on the global routes mends misses alone, and the last repair on the extracted routes
# takes the margin. Aiming 8 ps there put 1,396 delay cells into the lane synthesized with
# OAI22xp33, 1,206 of which the routed lane no longer needed (R20), and the lane went over its
# 1,744. Aiming 0 ps gave 1,456 in all with hold at +6.8 ps (a trial on R20's placement).
set shift_hold_margin 0
set reset_sink_limit 16
set reset_delay_cell HB4xp67_ASAP7_75t_R
set reset_delay_cells 2
set route_setup_margin 0
set route_setup_options {}
# Shift's hold in the lane holds through the routing stage's setup repair.
set route_shift_hold 0
set reset_ports {}
set hold_margin 5
# The last hold repair, on the extracted routes, aims 8 ps for the target's 5, since sign-off read
# up to 2.7 ps less than this repair's own timing (R14, shift at FF). In shift it aims 10 ps: flat
# timing of the top counts the inputs' budget from the mean over every register, the lanes' too,
# which read the reset inputs' hold into the lane 2.5 ps lower than the lane alone (R12).
set route_hold_margin 8
set route_shift_hold_margin 10
# After the last hold repair, SLVT data cells go back to LVT where setup keeps this slack (ps),
# 10 ps over the target's 20, since the flow's own figure is at the slow corner alone: sign-off
# read the lane's setup from 4 ps under it (R13) to 2.5 ps over it (R14).
set vt_recovery_slack 30
