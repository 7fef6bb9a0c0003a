// Top of the retimer core: eight lane partitions, the central column's pacing, negotiation,
// trace and AHB slave, and the sixteen trace SRAMs. Every lane output lands in a column input
// register and every lane input comes from a column output register, with one copy per side
// for the buses that all lanes share, so every lane sees the same number of stages.
module rtmr_top (
    // Clocks, resets and test
    input  logic         core_clk,
    input  logic         tx_clk,
    input  logic         hclk,
    input  logic         test_clk,
    input  logic         core_rst_n,
    input  logic         tx_rst_n,
    input  logic         hresetn,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [267:0] scan_in,
    output logic [267:0] scan_out,

    // Lane 0 PHY
    input  logic         us_rx_clk_0,
    input  logic         us_rx_rst_n_0,
    input  logic [63:0]  us_rx_data_0,
    input  logic [1:0]   us_rx_sync_header_0,
    input  logic         us_rx_block_start_0,
    input  logic         us_rx_valid_0,
    input  logic         ds_rx_clk_0,
    input  logic         ds_rx_rst_n_0,
    input  logic [63:0]  ds_rx_data_0,
    input  logic [1:0]   ds_rx_sync_header_0,
    input  logic         ds_rx_block_start_0,
    input  logic         ds_rx_valid_0,
    output logic [63:0]  us_tx_data_0,
    output logic [1:0]   us_tx_sync_header_0,
    output logic         us_tx_block_start_0,
    output logic         us_tx_valid_0,
    output logic [63:0]  ds_tx_data_0,
    output logic [1:0]   ds_tx_sync_header_0,
    output logic         ds_tx_block_start_0,
    output logic         ds_tx_valid_0,

    // Lane 1 PHY
    input  logic         us_rx_clk_1,
    input  logic         us_rx_rst_n_1,
    input  logic [63:0]  us_rx_data_1,
    input  logic [1:0]   us_rx_sync_header_1,
    input  logic         us_rx_block_start_1,
    input  logic         us_rx_valid_1,
    input  logic         ds_rx_clk_1,
    input  logic         ds_rx_rst_n_1,
    input  logic [63:0]  ds_rx_data_1,
    input  logic [1:0]   ds_rx_sync_header_1,
    input  logic         ds_rx_block_start_1,
    input  logic         ds_rx_valid_1,
    output logic [63:0]  us_tx_data_1,
    output logic [1:0]   us_tx_sync_header_1,
    output logic         us_tx_block_start_1,
    output logic         us_tx_valid_1,
    output logic [63:0]  ds_tx_data_1,
    output logic [1:0]   ds_tx_sync_header_1,
    output logic         ds_tx_block_start_1,
    output logic         ds_tx_valid_1,

    // Lane 2 PHY
    input  logic         us_rx_clk_2,
    input  logic         us_rx_rst_n_2,
    input  logic [63:0]  us_rx_data_2,
    input  logic [1:0]   us_rx_sync_header_2,
    input  logic         us_rx_block_start_2,
    input  logic         us_rx_valid_2,
    input  logic         ds_rx_clk_2,
    input  logic         ds_rx_rst_n_2,
    input  logic [63:0]  ds_rx_data_2,
    input  logic [1:0]   ds_rx_sync_header_2,
    input  logic         ds_rx_block_start_2,
    input  logic         ds_rx_valid_2,
    output logic [63:0]  us_tx_data_2,
    output logic [1:0]   us_tx_sync_header_2,
    output logic         us_tx_block_start_2,
    output logic         us_tx_valid_2,
    output logic [63:0]  ds_tx_data_2,
    output logic [1:0]   ds_tx_sync_header_2,
    output logic         ds_tx_block_start_2,
    output logic         ds_tx_valid_2,

    // Lane 3 PHY
    input  logic         us_rx_clk_3,
    input  logic         us_rx_rst_n_3,
    input  logic [63:0]  us_rx_data_3,
    input  logic [1:0]   us_rx_sync_header_3,
    input  logic         us_rx_block_start_3,
    input  logic         us_rx_valid_3,
    input  logic         ds_rx_clk_3,
    input  logic         ds_rx_rst_n_3,
    input  logic [63:0]  ds_rx_data_3,
    input  logic [1:0]   ds_rx_sync_header_3,
    input  logic         ds_rx_block_start_3,
    input  logic         ds_rx_valid_3,
    output logic [63:0]  us_tx_data_3,
    output logic [1:0]   us_tx_sync_header_3,
    output logic         us_tx_block_start_3,
    output logic         us_tx_valid_3,
    output logic [63:0]  ds_tx_data_3,
    output logic [1:0]   ds_tx_sync_header_3,
    output logic         ds_tx_block_start_3,
    output logic         ds_tx_valid_3,

    // Lane 4 PHY
    input  logic         us_rx_clk_4,
    input  logic         us_rx_rst_n_4,
    input  logic [63:0]  us_rx_data_4,
    input  logic [1:0]   us_rx_sync_header_4,
    input  logic         us_rx_block_start_4,
    input  logic         us_rx_valid_4,
    input  logic         ds_rx_clk_4,
    input  logic         ds_rx_rst_n_4,
    input  logic [63:0]  ds_rx_data_4,
    input  logic [1:0]   ds_rx_sync_header_4,
    input  logic         ds_rx_block_start_4,
    input  logic         ds_rx_valid_4,
    output logic [63:0]  us_tx_data_4,
    output logic [1:0]   us_tx_sync_header_4,
    output logic         us_tx_block_start_4,
    output logic         us_tx_valid_4,
    output logic [63:0]  ds_tx_data_4,
    output logic [1:0]   ds_tx_sync_header_4,
    output logic         ds_tx_block_start_4,
    output logic         ds_tx_valid_4,

    // Lane 5 PHY
    input  logic         us_rx_clk_5,
    input  logic         us_rx_rst_n_5,
    input  logic [63:0]  us_rx_data_5,
    input  logic [1:0]   us_rx_sync_header_5,
    input  logic         us_rx_block_start_5,
    input  logic         us_rx_valid_5,
    input  logic         ds_rx_clk_5,
    input  logic         ds_rx_rst_n_5,
    input  logic [63:0]  ds_rx_data_5,
    input  logic [1:0]   ds_rx_sync_header_5,
    input  logic         ds_rx_block_start_5,
    input  logic         ds_rx_valid_5,
    output logic [63:0]  us_tx_data_5,
    output logic [1:0]   us_tx_sync_header_5,
    output logic         us_tx_block_start_5,
    output logic         us_tx_valid_5,
    output logic [63:0]  ds_tx_data_5,
    output logic [1:0]   ds_tx_sync_header_5,
    output logic         ds_tx_block_start_5,
    output logic         ds_tx_valid_5,

    // Lane 6 PHY
    input  logic         us_rx_clk_6,
    input  logic         us_rx_rst_n_6,
    input  logic [63:0]  us_rx_data_6,
    input  logic [1:0]   us_rx_sync_header_6,
    input  logic         us_rx_block_start_6,
    input  logic         us_rx_valid_6,
    input  logic         ds_rx_clk_6,
    input  logic         ds_rx_rst_n_6,
    input  logic [63:0]  ds_rx_data_6,
    input  logic [1:0]   ds_rx_sync_header_6,
    input  logic         ds_rx_block_start_6,
    input  logic         ds_rx_valid_6,
    output logic [63:0]  us_tx_data_6,
    output logic [1:0]   us_tx_sync_header_6,
    output logic         us_tx_block_start_6,
    output logic         us_tx_valid_6,
    output logic [63:0]  ds_tx_data_6,
    output logic [1:0]   ds_tx_sync_header_6,
    output logic         ds_tx_block_start_6,
    output logic         ds_tx_valid_6,

    // Lane 7 PHY
    input  logic         us_rx_clk_7,
    input  logic         us_rx_rst_n_7,
    input  logic [63:0]  us_rx_data_7,
    input  logic [1:0]   us_rx_sync_header_7,
    input  logic         us_rx_block_start_7,
    input  logic         us_rx_valid_7,
    input  logic         ds_rx_clk_7,
    input  logic         ds_rx_rst_n_7,
    input  logic [63:0]  ds_rx_data_7,
    input  logic [1:0]   ds_rx_sync_header_7,
    input  logic         ds_rx_block_start_7,
    input  logic         ds_rx_valid_7,
    output logic [63:0]  us_tx_data_7,
    output logic [1:0]   us_tx_sync_header_7,
    output logic         us_tx_block_start_7,
    output logic         us_tx_valid_7,
    output logic [63:0]  ds_tx_data_7,
    output logic [1:0]   ds_tx_sync_header_7,
    output logic         ds_tx_block_start_7,
    output logic         ds_tx_valid_7,

    // AHB-Lite
    input  logic         hsel,
    input  logic [31:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [2:0]   hburst,
    input  logic [3:0]   hprot,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic [31:0]  hrdata,
    output logic         hreadyout,
    output logic         hresp
);


    localparam int DN = 0;
    localparam int UP = 1;
    localparam int WEST = 0;
    localparam int EAST = 1;

    // The lane's buffer depth, and its latencies in core cycles from ebc_DIR_read to
    // ebs_DIR_word and from ebs_DIR_word to the tx FIFO write
    localparam int EB_DEPTH = 18;
    localparam int READ_LATENCY = 3;
    localparam int PIPELINE_LATENCY = 11;

    // Column scan chains are stitched into the netlist
    assign scan_out[267:256] = '0;

    // Clock roots and resets of the column
    logic core_clock;
    logic tx_clock;
    logic fabric_clock;
    logic core_reset_n;
    logic tx_reset_n;

    rtmr_clock_mux u_core_clock_mux (
        .clk_func(core_clk),
        .clk_test(test_clk),
        .test_mode(test_mode),
        .clk_out(core_clock)
    );

    rtmr_clock_mux u_tx_clock_mux (
        .clk_func(tx_clk),
        .clk_test(test_clk),
        .test_mode(test_mode),
        .clk_out(tx_clock)
    );

    rtmr_clock_mux u_hclk_clock_mux (
        .clk_func(hclk),
        .clk_test(test_clk),
        .test_mode(test_mode),
        .clk_out(fabric_clock)
    );

    rtmr_reset_sync u_core_reset_sync (
        .clk(core_clock),
        .rst_n_in(core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_reset_n)
    );

    rtmr_reset_sync u_tx_reset_sync (
        .clk(tx_clock),
        .rst_n_in(tx_rst_n),
        .test_mode(test_mode),
        .rst_n_out(tx_reset_n)
    );

    // Lane outputs, indexed by direction and lane
    logic [1:0][7:0][47:0] lane_record;
    logic [1:0][7:0][5:0]  lane_tag;
    logic [1:0][7:0][4:0]  lane_fill;
    logic [1:0][7:0]       lane_ready;
    logic [1:0][7:0]       lane_started;
    logic [1:0][7:0]       lane_fault;
    logic [1:0][7:0]       lane_word;
    logic [1:0][7:0]       lane_frame_error;
    logic [1:0][7:0]       lane_decision_miss;
    logic [1:0][7:0]       lane_tx_fault;
    logic [7:0][1:0]       lane_eq_phase;
    logic [7:0]            lane_eq_execute;

    // Column input registers; a record's valid bit is reset, its fields are not
    logic [1:0][7:0]       column_record_valid;
    logic [1:0][7:0][46:0] column_record_fields;
    logic [1:0][7:0][47:0] column_record;
    logic [1:0][7:0][5:0]  column_tag;
    logic [1:0][7:0][4:0]  column_fill;
    logic [1:0][7:0]       column_ready;
    logic [1:0][7:0]       column_started;
    logic [1:0][7:0]       column_fault;
    logic [1:0][7:0]       column_word;
    logic [1:0][7:0]       column_frame_error;
    logic [1:0][7:0]       column_decision_miss;
    logic [1:0][7:0]       column_tx_fault;
    logic [7:0][1:0]       column_eq_phase;
    logic [7:0]            column_eq_execute;

    always_ff @(posedge core_clock) begin
        for (int direction = 0; direction < 2; direction++) begin
            for (int lane = 0; lane < 8; lane++) begin
                column_record_fields[direction][lane] <= lane_record[direction][lane][46:0];
            end
        end
        column_tag <= lane_tag;
        column_fill <= lane_fill;
        column_eq_phase <= lane_eq_phase;
    end

    always_ff @(posedge core_clock) begin
        if (!core_reset_n) begin
            column_record_valid <= '0;
            column_ready <= '0;
            column_started <= '0;
            column_fault <= '0;
            column_word <= '0;
            column_frame_error <= '0;
            column_decision_miss <= '0;
            column_tx_fault <= '0;
            column_eq_execute <= '0;
        end else begin
            for (int direction = 0; direction < 2; direction++) begin
                for (int lane = 0; lane < 8; lane++) begin
                    column_record_valid[direction][lane] <= lane_record[direction][lane][47];
                end
            end
            column_ready <= lane_ready;
            column_started <= lane_started;
            column_fault <= lane_fault;
            column_word <= lane_word;
            column_frame_error <= lane_frame_error;
            column_decision_miss <= lane_decision_miss;
            column_tx_fault <= lane_tx_fault;
            column_eq_execute <= lane_eq_execute;
        end
    end

    always_comb begin
        for (int direction = 0; direction < 2; direction++) begin
            for (int lane = 0; lane < 8; lane++) begin
                column_record[direction][lane] = {column_record_valid[direction][lane],
                    column_record_fields[direction][lane]};
            end
        end
    end

    // Configuration, core copy
    logic        dn_enable;
    logic        up_enable;
    logic        rate;
    logic [2:0]  alt_mask;
    logic [7:0]  vendor;
    logic        vendor_override;
    logic [21:0] eq;
    logic        trace_skp_filter;
    logic        trace_repeat_filter;
    logic        trace_event_trigger;
    logic [1:0]  trace_trigger_ec;
    logic [2:0]  trace_trigger_kind;
    logic        trace_mismatch_trigger;
    logic        dn_arm;
    logic        up_arm;
    logic        trace_arm;
    logic        trace_trigger;

    // Pacing, one per direction
    logic [1:0][7:0] pacing_member;
    logic [1:0][7:0] pacing_arm;
    logic [1:0]      pacing_read;
    logic [1:0][1:0] pacing_skp;
    logic [1:0]      pacing_running;
    logic [1:0]      pacing_waiting;
    logic [1:0]      pacing_late_start;
    logic [1:0]      pacing_strobe;

    rtmr_pacing #(
        .EB_DEPTH(EB_DEPTH),
        .READ_LATENCY(READ_LATENCY),
        .PIPELINE_LATENCY(PIPELINE_LATENCY)
    ) u_dn_pacing (
        .core_clk(core_clock),
        .core_rst_n(core_reset_n),
        .core_rst_n_async(core_rst_n),
        .tx_clk(tx_clock),
        .tx_rst_n(tx_reset_n),
        .tx_rst_n_async(tx_rst_n),
        .lane_fill(column_fill[DN]),
        .lane_ready(column_ready[DN]),
        .lane_started(column_started[DN]),
        .lane_fault(column_fault[DN]),
        .lane_word(column_word[DN]),
        .enable(dn_enable),
        .rate(rate),
        .arm_command(dn_arm),
        .member(pacing_member[DN]),
        .arm(pacing_arm[DN]),
        .read_enable(pacing_read[DN]),
        .skp_command(pacing_skp[DN]),
        .running(pacing_running[DN]),
        .waiting(pacing_waiting[DN]),
        .late_start(pacing_late_start[DN]),
        .tx_strobe(pacing_strobe[DN])
    );

    rtmr_pacing #(
        .EB_DEPTH(EB_DEPTH),
        .READ_LATENCY(READ_LATENCY),
        .PIPELINE_LATENCY(PIPELINE_LATENCY)
    ) u_up_pacing (
        .core_clk(core_clock),
        .core_rst_n(core_reset_n),
        .core_rst_n_async(core_rst_n),
        .tx_clk(tx_clock),
        .tx_rst_n(tx_reset_n),
        .tx_rst_n_async(tx_rst_n),
        .lane_fill(column_fill[UP]),
        .lane_ready(column_ready[UP]),
        .lane_started(column_started[UP]),
        .lane_fault(column_fault[UP]),
        .lane_word(column_word[UP]),
        .enable(up_enable),
        .rate(rate),
        .arm_command(up_arm),
        .member(pacing_member[UP]),
        .arm(pacing_arm[UP]),
        .read_enable(pacing_read[UP]),
        .skp_command(pacing_skp[UP]),
        .running(pacing_running[UP]),
        .waiting(pacing_waiting[UP]),
        .late_start(pacing_late_start[UP]),
        .tx_strobe(pacing_strobe[UP])
    );

    // Negotiation
    logic [1:0][22:0] decision_west;
    logic [1:0][22:0] decision_east;
    logic [1:0]       mismatch;

    rtmr_negotiation u_negotiation (
        .clk(core_clock),
        .rst_n(core_reset_n),
        .rst_n_pin(core_rst_n),
        .record(column_record),
        .tag(column_tag),
        .mask(pacing_member),
        .running(pacing_running),
        .alt_mask(alt_mask),
        .vendor(vendor),
        .vendor_override(vendor_override),
        .decision_west(decision_west),
        .decision_east(decision_east),
        .mismatch(mismatch)
    );

    // Column output registers. Shared buffer commands and the configuration have one copy per
    // side. The copies are equal, so synthesis must be told to keep them apart.
    logic [1:0][7:0]       ebc_arm;
    logic [1:0][7:0]       ebc_member;
    logic [1:0][1:0]       ebc_read;
    logic [1:0][1:0][1:0]  ebc_skp;
    logic [1:0][1:0]       ebc_tx_read;
    logic [1:0]            cfg_rate;
    logic [1:0][21:0]      cfg_eq;

    always_ff @(posedge core_clock) begin
        if (!core_reset_n) begin
            ebc_arm <= '0;
            ebc_member <= '0;
            ebc_read <= '0;
            ebc_skp <= '0;
            cfg_rate <= '0;
            cfg_eq <= '0;
        end else begin
            ebc_arm <= pacing_arm;
            ebc_member <= pacing_member;
            for (int side = 0; side < 2; side++) begin
                for (int direction = 0; direction < 2; direction++) begin
                    ebc_read[direction][side] <= pacing_read[direction];
                    ebc_skp[direction][side] <= pacing_skp[direction];
                end
                cfg_rate[side] <= rate;
                cfg_eq[side] <= eq;
            end
        end
    end

    always_ff @(posedge tx_clock) begin
        if (!tx_reset_n) begin
            ebc_tx_read <= '0;
        end else begin
            for (int side = 0; side < 2; side++) begin
                for (int direction = 0; direction < 2; direction++) begin
                    ebc_tx_read[direction][side] <= pacing_strobe[direction];
                end
            end
        end
    end

    rtmr_lane u_lane_0 (
        .core_clk(core_clk),
        .tx_clk(tx_clk),
        .test_clk(test_clk),
        .us_rx_clk(us_rx_clk_0),
        .ds_rx_clk(ds_rx_clk_0),
        .core_rst_n(core_rst_n),
        .tx_rst_n(tx_rst_n),
        .us_rx_rst_n(us_rx_rst_n_0),
        .ds_rx_rst_n(ds_rx_rst_n_0),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[31:0]),
        .scan_out(scan_out[31:0]),
        .us_rx_data(us_rx_data_0),
        .us_rx_sync_header(us_rx_sync_header_0),
        .us_rx_block_start(us_rx_block_start_0),
        .us_rx_valid(us_rx_valid_0),
        .us_tx_data(us_tx_data_0),
        .us_tx_sync_header(us_tx_sync_header_0),
        .us_tx_block_start(us_tx_block_start_0),
        .us_tx_valid(us_tx_valid_0),
        .ds_rx_data(ds_rx_data_0),
        .ds_rx_sync_header(ds_rx_sync_header_0),
        .ds_rx_block_start(ds_rx_block_start_0),
        .ds_rx_valid(ds_rx_valid_0),
        .ds_tx_data(ds_tx_data_0),
        .ds_tx_sync_header(ds_tx_sync_header_0),
        .ds_tx_block_start(ds_tx_block_start_0),
        .ds_tx_valid(ds_tx_valid_0),
        .rec_dn_record(lane_record[DN][0]),
        .rec_dn_tag(lane_tag[DN][0]),
        .dec_dn(decision_west[DN]),
        .ebc_dn_arm(ebc_arm[DN][0]),
        .ebc_dn_member(ebc_member[DN][0]),
        .ebc_dn_read(ebc_read[DN][WEST]),
        .ebc_dn_skp(ebc_skp[DN][WEST]),
        .ebc_dn_tx_read(ebc_tx_read[DN][WEST]),
        .ebs_dn_fill(lane_fill[DN][0]),
        .ebs_dn_ready(lane_ready[DN][0]),
        .ebs_dn_started(lane_started[DN][0]),
        .ebs_dn_fault(lane_fault[DN][0]),
        .ebs_dn_word(lane_word[DN][0]),
        .sts_dn_frame_error(lane_frame_error[DN][0]),
        .sts_dn_decision_miss(lane_decision_miss[DN][0]),
        .sts_dn_tx_fault(lane_tx_fault[DN][0]),
        .rec_up_record(lane_record[UP][0]),
        .rec_up_tag(lane_tag[UP][0]),
        .dec_up(decision_west[UP]),
        .ebc_up_arm(ebc_arm[UP][0]),
        .ebc_up_member(ebc_member[UP][0]),
        .ebc_up_read(ebc_read[UP][WEST]),
        .ebc_up_skp(ebc_skp[UP][WEST]),
        .ebc_up_tx_read(ebc_tx_read[UP][WEST]),
        .ebs_up_fill(lane_fill[UP][0]),
        .ebs_up_ready(lane_ready[UP][0]),
        .ebs_up_started(lane_started[UP][0]),
        .ebs_up_fault(lane_fault[UP][0]),
        .ebs_up_word(lane_word[UP][0]),
        .sts_up_frame_error(lane_frame_error[UP][0]),
        .sts_up_decision_miss(lane_decision_miss[UP][0]),
        .sts_up_tx_fault(lane_tx_fault[UP][0]),
        .cfg_rate(cfg_rate[WEST]),
        .cfg_eq(cfg_eq[WEST]),
        .sts_eq_phase(lane_eq_phase[0]),
        .sts_eq_execute(lane_eq_execute[0])
    );

    rtmr_lane u_lane_1 (
        .core_clk(core_clk),
        .tx_clk(tx_clk),
        .test_clk(test_clk),
        .us_rx_clk(us_rx_clk_1),
        .ds_rx_clk(ds_rx_clk_1),
        .core_rst_n(core_rst_n),
        .tx_rst_n(tx_rst_n),
        .us_rx_rst_n(us_rx_rst_n_1),
        .ds_rx_rst_n(ds_rx_rst_n_1),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[63:32]),
        .scan_out(scan_out[63:32]),
        .us_rx_data(us_rx_data_1),
        .us_rx_sync_header(us_rx_sync_header_1),
        .us_rx_block_start(us_rx_block_start_1),
        .us_rx_valid(us_rx_valid_1),
        .us_tx_data(us_tx_data_1),
        .us_tx_sync_header(us_tx_sync_header_1),
        .us_tx_block_start(us_tx_block_start_1),
        .us_tx_valid(us_tx_valid_1),
        .ds_rx_data(ds_rx_data_1),
        .ds_rx_sync_header(ds_rx_sync_header_1),
        .ds_rx_block_start(ds_rx_block_start_1),
        .ds_rx_valid(ds_rx_valid_1),
        .ds_tx_data(ds_tx_data_1),
        .ds_tx_sync_header(ds_tx_sync_header_1),
        .ds_tx_block_start(ds_tx_block_start_1),
        .ds_tx_valid(ds_tx_valid_1),
        .rec_dn_record(lane_record[DN][1]),
        .rec_dn_tag(lane_tag[DN][1]),
        .dec_dn(decision_west[DN]),
        .ebc_dn_arm(ebc_arm[DN][1]),
        .ebc_dn_member(ebc_member[DN][1]),
        .ebc_dn_read(ebc_read[DN][WEST]),
        .ebc_dn_skp(ebc_skp[DN][WEST]),
        .ebc_dn_tx_read(ebc_tx_read[DN][WEST]),
        .ebs_dn_fill(lane_fill[DN][1]),
        .ebs_dn_ready(lane_ready[DN][1]),
        .ebs_dn_started(lane_started[DN][1]),
        .ebs_dn_fault(lane_fault[DN][1]),
        .ebs_dn_word(lane_word[DN][1]),
        .sts_dn_frame_error(lane_frame_error[DN][1]),
        .sts_dn_decision_miss(lane_decision_miss[DN][1]),
        .sts_dn_tx_fault(lane_tx_fault[DN][1]),
        .rec_up_record(lane_record[UP][1]),
        .rec_up_tag(lane_tag[UP][1]),
        .dec_up(decision_west[UP]),
        .ebc_up_arm(ebc_arm[UP][1]),
        .ebc_up_member(ebc_member[UP][1]),
        .ebc_up_read(ebc_read[UP][WEST]),
        .ebc_up_skp(ebc_skp[UP][WEST]),
        .ebc_up_tx_read(ebc_tx_read[UP][WEST]),
        .ebs_up_fill(lane_fill[UP][1]),
        .ebs_up_ready(lane_ready[UP][1]),
        .ebs_up_started(lane_started[UP][1]),
        .ebs_up_fault(lane_fault[UP][1]),
        .ebs_up_word(lane_word[UP][1]),
        .sts_up_frame_error(lane_frame_error[UP][1]),
        .sts_up_decision_miss(lane_decision_miss[UP][1]),
        .sts_up_tx_fault(lane_tx_fault[UP][1]),
        .cfg_rate(cfg_rate[WEST]),
        .cfg_eq(cfg_eq[WEST]),
        .sts_eq_phase(lane_eq_phase[1]),
        .sts_eq_execute(lane_eq_execute[1])
    );

    rtmr_lane u_lane_2 (
        .core_clk(core_clk),
        .tx_clk(tx_clk),
        .test_clk(test_clk),
        .us_rx_clk(us_rx_clk_2),
        .ds_rx_clk(ds_rx_clk_2),
        .core_rst_n(core_rst_n),
        .tx_rst_n(tx_rst_n),
        .us_rx_rst_n(us_rx_rst_n_2),
        .ds_rx_rst_n(ds_rx_rst_n_2),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[95:64]),
        .scan_out(scan_out[95:64]),
        .us_rx_data(us_rx_data_2),
        .us_rx_sync_header(us_rx_sync_header_2),
        .us_rx_block_start(us_rx_block_start_2),
        .us_rx_valid(us_rx_valid_2),
        .us_tx_data(us_tx_data_2),
        .us_tx_sync_header(us_tx_sync_header_2),
        .us_tx_block_start(us_tx_block_start_2),
        .us_tx_valid(us_tx_valid_2),
        .ds_rx_data(ds_rx_data_2),
        .ds_rx_sync_header(ds_rx_sync_header_2),
        .ds_rx_block_start(ds_rx_block_start_2),
        .ds_rx_valid(ds_rx_valid_2),
        .ds_tx_data(ds_tx_data_2),
        .ds_tx_sync_header(ds_tx_sync_header_2),
        .ds_tx_block_start(ds_tx_block_start_2),
        .ds_tx_valid(ds_tx_valid_2),
        .rec_dn_record(lane_record[DN][2]),
        .rec_dn_tag(lane_tag[DN][2]),
        .dec_dn(decision_west[DN]),
        .ebc_dn_arm(ebc_arm[DN][2]),
        .ebc_dn_member(ebc_member[DN][2]),
        .ebc_dn_read(ebc_read[DN][WEST]),
        .ebc_dn_skp(ebc_skp[DN][WEST]),
        .ebc_dn_tx_read(ebc_tx_read[DN][WEST]),
        .ebs_dn_fill(lane_fill[DN][2]),
        .ebs_dn_ready(lane_ready[DN][2]),
        .ebs_dn_started(lane_started[DN][2]),
        .ebs_dn_fault(lane_fault[DN][2]),
        .ebs_dn_word(lane_word[DN][2]),
        .sts_dn_frame_error(lane_frame_error[DN][2]),
        .sts_dn_decision_miss(lane_decision_miss[DN][2]),
        .sts_dn_tx_fault(lane_tx_fault[DN][2]),
        .rec_up_record(lane_record[UP][2]),
        .rec_up_tag(lane_tag[UP][2]),
        .dec_up(decision_west[UP]),
        .ebc_up_arm(ebc_arm[UP][2]),
        .ebc_up_member(ebc_member[UP][2]),
        .ebc_up_read(ebc_read[UP][WEST]),
        .ebc_up_skp(ebc_skp[UP][WEST]),
        .ebc_up_tx_read(ebc_tx_read[UP][WEST]),
        .ebs_up_fill(lane_fill[UP][2]),
        .ebs_up_ready(lane_ready[UP][2]),
        .ebs_up_started(lane_started[UP][2]),
        .ebs_up_fault(lane_fault[UP][2]),
        .ebs_up_word(lane_word[UP][2]),
        .sts_up_frame_error(lane_frame_error[UP][2]),
        .sts_up_decision_miss(lane_decision_miss[UP][2]),
        .sts_up_tx_fault(lane_tx_fault[UP][2]),
        .cfg_rate(cfg_rate[WEST]),
        .cfg_eq(cfg_eq[WEST]),
        .sts_eq_phase(lane_eq_phase[2]),
        .sts_eq_execute(lane_eq_execute[2])
    );

    rtmr_lane u_lane_3 (
        .core_clk(core_clk),
        .tx_clk(tx_clk),
        .test_clk(test_clk),
        .us_rx_clk(us_rx_clk_3),
        .ds_rx_clk(ds_rx_clk_3),
        .core_rst_n(core_rst_n),
        .tx_rst_n(tx_rst_n),
        .us_rx_rst_n(us_rx_rst_n_3),
        .ds_rx_rst_n(ds_rx_rst_n_3),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[127:96]),
        .scan_out(scan_out[127:96]),
        .us_rx_data(us_rx_data_3),
        .us_rx_sync_header(us_rx_sync_header_3),
        .us_rx_block_start(us_rx_block_start_3),
        .us_rx_valid(us_rx_valid_3),
        .us_tx_data(us_tx_data_3),
        .us_tx_sync_header(us_tx_sync_header_3),
        .us_tx_block_start(us_tx_block_start_3),
        .us_tx_valid(us_tx_valid_3),
        .ds_rx_data(ds_rx_data_3),
        .ds_rx_sync_header(ds_rx_sync_header_3),
        .ds_rx_block_start(ds_rx_block_start_3),
        .ds_rx_valid(ds_rx_valid_3),
        .ds_tx_data(ds_tx_data_3),
        .ds_tx_sync_header(ds_tx_sync_header_3),
        .ds_tx_block_start(ds_tx_block_start_3),
        .ds_tx_valid(ds_tx_valid_3),
        .rec_dn_record(lane_record[DN][3]),
        .rec_dn_tag(lane_tag[DN][3]),
        .dec_dn(decision_west[DN]),
        .ebc_dn_arm(ebc_arm[DN][3]),
        .ebc_dn_member(ebc_member[DN][3]),
        .ebc_dn_read(ebc_read[DN][WEST]),
        .ebc_dn_skp(ebc_skp[DN][WEST]),
        .ebc_dn_tx_read(ebc_tx_read[DN][WEST]),
        .ebs_dn_fill(lane_fill[DN][3]),
        .ebs_dn_ready(lane_ready[DN][3]),
        .ebs_dn_started(lane_started[DN][3]),
        .ebs_dn_fault(lane_fault[DN][3]),
        .ebs_dn_word(lane_word[DN][3]),
        .sts_dn_frame_error(lane_frame_error[DN][3]),
        .sts_dn_decision_miss(lane_decision_miss[DN][3]),
        .sts_dn_tx_fault(lane_tx_fault[DN][3]),
        .rec_up_record(lane_record[UP][3]),
        .rec_up_tag(lane_tag[UP][3]),
        .dec_up(decision_west[UP]),
        .ebc_up_arm(ebc_arm[UP][3]),
        .ebc_up_member(ebc_member[UP][3]),
        .ebc_up_read(ebc_read[UP][WEST]),
        .ebc_up_skp(ebc_skp[UP][WEST]),
        .ebc_up_tx_read(ebc_tx_read[UP][WEST]),
        .ebs_up_fill(lane_fill[UP][3]),
        .ebs_up_ready(lane_ready[UP][3]),
        .ebs_up_started(lane_started[UP][3]),
        .ebs_up_fault(lane_fault[UP][3]),
        .ebs_up_word(lane_word[UP][3]),
        .sts_up_frame_error(lane_frame_error[UP][3]),
        .sts_up_decision_miss(lane_decision_miss[UP][3]),
        .sts_up_tx_fault(lane_tx_fault[UP][3]),
        .cfg_rate(cfg_rate[WEST]),
        .cfg_eq(cfg_eq[WEST]),
        .sts_eq_phase(lane_eq_phase[3]),
        .sts_eq_execute(lane_eq_execute[3])
    );

    rtmr_lane u_lane_4 (
        .core_clk(core_clk),
        .tx_clk(tx_clk),
        .test_clk(test_clk),
        .us_rx_clk(us_rx_clk_4),
        .ds_rx_clk(ds_rx_clk_4),
        .core_rst_n(core_rst_n),
        .tx_rst_n(tx_rst_n),
        .us_rx_rst_n(us_rx_rst_n_4),
        .ds_rx_rst_n(ds_rx_rst_n_4),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[159:128]),
        .scan_out(scan_out[159:128]),
        .us_rx_data(us_rx_data_4),
        .us_rx_sync_header(us_rx_sync_header_4),
        .us_rx_block_start(us_rx_block_start_4),
        .us_rx_valid(us_rx_valid_4),
        .us_tx_data(us_tx_data_4),
        .us_tx_sync_header(us_tx_sync_header_4),
        .us_tx_block_start(us_tx_block_start_4),
        .us_tx_valid(us_tx_valid_4),
        .ds_rx_data(ds_rx_data_4),
        .ds_rx_sync_header(ds_rx_sync_header_4),
        .ds_rx_block_start(ds_rx_block_start_4),
        .ds_rx_valid(ds_rx_valid_4),
        .ds_tx_data(ds_tx_data_4),
        .ds_tx_sync_header(ds_tx_sync_header_4),
        .ds_tx_block_start(ds_tx_block_start_4),
        .ds_tx_valid(ds_tx_valid_4),
        .rec_dn_record(lane_record[DN][4]),
        .rec_dn_tag(lane_tag[DN][4]),
        .dec_dn(decision_east[DN]),
        .ebc_dn_arm(ebc_arm[DN][4]),
        .ebc_dn_member(ebc_member[DN][4]),
        .ebc_dn_read(ebc_read[DN][EAST]),
        .ebc_dn_skp(ebc_skp[DN][EAST]),
        .ebc_dn_tx_read(ebc_tx_read[DN][EAST]),
        .ebs_dn_fill(lane_fill[DN][4]),
        .ebs_dn_ready(lane_ready[DN][4]),
        .ebs_dn_started(lane_started[DN][4]),
        .ebs_dn_fault(lane_fault[DN][4]),
        .ebs_dn_word(lane_word[DN][4]),
        .sts_dn_frame_error(lane_frame_error[DN][4]),
        .sts_dn_decision_miss(lane_decision_miss[DN][4]),
        .sts_dn_tx_fault(lane_tx_fault[DN][4]),
        .rec_up_record(lane_record[UP][4]),
        .rec_up_tag(lane_tag[UP][4]),
        .dec_up(decision_east[UP]),
        .ebc_up_arm(ebc_arm[UP][4]),
        .ebc_up_member(ebc_member[UP][4]),
        .ebc_up_read(ebc_read[UP][EAST]),
        .ebc_up_skp(ebc_skp[UP][EAST]),
        .ebc_up_tx_read(ebc_tx_read[UP][EAST]),
        .ebs_up_fill(lane_fill[UP][4]),
        .ebs_up_ready(lane_ready[UP][4]),
        .ebs_up_started(lane_started[UP][4]),
        .ebs_up_fault(lane_fault[UP][4]),
        .ebs_up_word(lane_word[UP][4]),
        .sts_up_frame_error(lane_frame_error[UP][4]),
        .sts_up_decision_miss(lane_decision_miss[UP][4]),
        .sts_up_tx_fault(lane_tx_fault[UP][4]),
        .cfg_rate(cfg_rate[EAST]),
        .cfg_eq(cfg_eq[EAST]),
        .sts_eq_phase(lane_eq_phase[4]),
        .sts_eq_execute(lane_eq_execute[4])
    );

    rtmr_lane u_lane_5 (
        .core_clk(core_clk),
        .tx_clk(tx_clk),
        .test_clk(test_clk),
        .us_rx_clk(us_rx_clk_5),
        .ds_rx_clk(ds_rx_clk_5),
        .core_rst_n(core_rst_n),
        .tx_rst_n(tx_rst_n),
        .us_rx_rst_n(us_rx_rst_n_5),
        .ds_rx_rst_n(ds_rx_rst_n_5),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[191:160]),
        .scan_out(scan_out[191:160]),
        .us_rx_data(us_rx_data_5),
        .us_rx_sync_header(us_rx_sync_header_5),
        .us_rx_block_start(us_rx_block_start_5),
        .us_rx_valid(us_rx_valid_5),
        .us_tx_data(us_tx_data_5),
        .us_tx_sync_header(us_tx_sync_header_5),
        .us_tx_block_start(us_tx_block_start_5),
        .us_tx_valid(us_tx_valid_5),
        .ds_rx_data(ds_rx_data_5),
        .ds_rx_sync_header(ds_rx_sync_header_5),
        .ds_rx_block_start(ds_rx_block_start_5),
        .ds_rx_valid(ds_rx_valid_5),
        .ds_tx_data(ds_tx_data_5),
        .ds_tx_sync_header(ds_tx_sync_header_5),
        .ds_tx_block_start(ds_tx_block_start_5),
        .ds_tx_valid(ds_tx_valid_5),
        .rec_dn_record(lane_record[DN][5]),
        .rec_dn_tag(lane_tag[DN][5]),
        .dec_dn(decision_east[DN]),
        .ebc_dn_arm(ebc_arm[DN][5]),
        .ebc_dn_member(ebc_member[DN][5]),
        .ebc_dn_read(ebc_read[DN][EAST]),
        .ebc_dn_skp(ebc_skp[DN][EAST]),
        .ebc_dn_tx_read(ebc_tx_read[DN][EAST]),
        .ebs_dn_fill(lane_fill[DN][5]),
        .ebs_dn_ready(lane_ready[DN][5]),
        .ebs_dn_started(lane_started[DN][5]),
        .ebs_dn_fault(lane_fault[DN][5]),
        .ebs_dn_word(lane_word[DN][5]),
        .sts_dn_frame_error(lane_frame_error[DN][5]),
        .sts_dn_decision_miss(lane_decision_miss[DN][5]),
        .sts_dn_tx_fault(lane_tx_fault[DN][5]),
        .rec_up_record(lane_record[UP][5]),
        .rec_up_tag(lane_tag[UP][5]),
        .dec_up(decision_east[UP]),
        .ebc_up_arm(ebc_arm[UP][5]),
        .ebc_up_member(ebc_member[UP][5]),
        .ebc_up_read(ebc_read[UP][EAST]),
        .ebc_up_skp(ebc_skp[UP][EAST]),
        .ebc_up_tx_read(ebc_tx_read[UP][EAST]),
        .ebs_up_fill(lane_fill[UP][5]),
        .ebs_up_ready(lane_ready[UP][5]),
        .ebs_up_started(lane_started[UP][5]),
        .ebs_up_fault(lane_fault[UP][5]),
        .ebs_up_word(lane_word[UP][5]),
        .sts_up_frame_error(lane_frame_error[UP][5]),
        .sts_up_decision_miss(lane_decision_miss[UP][5]),
        .sts_up_tx_fault(lane_tx_fault[UP][5]),
        .cfg_rate(cfg_rate[EAST]),
        .cfg_eq(cfg_eq[EAST]),
        .sts_eq_phase(lane_eq_phase[5]),
        .sts_eq_execute(lane_eq_execute[5])
    );

    rtmr_lane u_lane_6 (
        .core_clk(core_clk),
        .tx_clk(tx_clk),
        .test_clk(test_clk),
        .us_rx_clk(us_rx_clk_6),
        .ds_rx_clk(ds_rx_clk_6),
        .core_rst_n(core_rst_n),
        .tx_rst_n(tx_rst_n),
        .us_rx_rst_n(us_rx_rst_n_6),
        .ds_rx_rst_n(ds_rx_rst_n_6),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[223:192]),
        .scan_out(scan_out[223:192]),
        .us_rx_data(us_rx_data_6),
        .us_rx_sync_header(us_rx_sync_header_6),
        .us_rx_block_start(us_rx_block_start_6),
        .us_rx_valid(us_rx_valid_6),
        .us_tx_data(us_tx_data_6),
        .us_tx_sync_header(us_tx_sync_header_6),
        .us_tx_block_start(us_tx_block_start_6),
        .us_tx_valid(us_tx_valid_6),
        .ds_rx_data(ds_rx_data_6),
        .ds_rx_sync_header(ds_rx_sync_header_6),
        .ds_rx_block_start(ds_rx_block_start_6),
        .ds_rx_valid(ds_rx_valid_6),
        .ds_tx_data(ds_tx_data_6),
        .ds_tx_sync_header(ds_tx_sync_header_6),
        .ds_tx_block_start(ds_tx_block_start_6),
        .ds_tx_valid(ds_tx_valid_6),
        .rec_dn_record(lane_record[DN][6]),
        .rec_dn_tag(lane_tag[DN][6]),
        .dec_dn(decision_east[DN]),
        .ebc_dn_arm(ebc_arm[DN][6]),
        .ebc_dn_member(ebc_member[DN][6]),
        .ebc_dn_read(ebc_read[DN][EAST]),
        .ebc_dn_skp(ebc_skp[DN][EAST]),
        .ebc_dn_tx_read(ebc_tx_read[DN][EAST]),
        .ebs_dn_fill(lane_fill[DN][6]),
        .ebs_dn_ready(lane_ready[DN][6]),
        .ebs_dn_started(lane_started[DN][6]),
        .ebs_dn_fault(lane_fault[DN][6]),
        .ebs_dn_word(lane_word[DN][6]),
        .sts_dn_frame_error(lane_frame_error[DN][6]),
        .sts_dn_decision_miss(lane_decision_miss[DN][6]),
        .sts_dn_tx_fault(lane_tx_fault[DN][6]),
        .rec_up_record(lane_record[UP][6]),
        .rec_up_tag(lane_tag[UP][6]),
        .dec_up(decision_east[UP]),
        .ebc_up_arm(ebc_arm[UP][6]),
        .ebc_up_member(ebc_member[UP][6]),
        .ebc_up_read(ebc_read[UP][EAST]),
        .ebc_up_skp(ebc_skp[UP][EAST]),
        .ebc_up_tx_read(ebc_tx_read[UP][EAST]),
        .ebs_up_fill(lane_fill[UP][6]),
        .ebs_up_ready(lane_ready[UP][6]),
        .ebs_up_started(lane_started[UP][6]),
        .ebs_up_fault(lane_fault[UP][6]),
        .ebs_up_word(lane_word[UP][6]),
        .sts_up_frame_error(lane_frame_error[UP][6]),
        .sts_up_decision_miss(lane_decision_miss[UP][6]),
        .sts_up_tx_fault(lane_tx_fault[UP][6]),
        .cfg_rate(cfg_rate[EAST]),
        .cfg_eq(cfg_eq[EAST]),
        .sts_eq_phase(lane_eq_phase[6]),
        .sts_eq_execute(lane_eq_execute[6])
    );

    rtmr_lane u_lane_7 (
        .core_clk(core_clk),
        .tx_clk(tx_clk),
        .test_clk(test_clk),
        .us_rx_clk(us_rx_clk_7),
        .ds_rx_clk(ds_rx_clk_7),
        .core_rst_n(core_rst_n),
        .tx_rst_n(tx_rst_n),
        .us_rx_rst_n(us_rx_rst_n_7),
        .ds_rx_rst_n(ds_rx_rst_n_7),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[255:224]),
        .scan_out(scan_out[255:224]),
        .us_rx_data(us_rx_data_7),
        .us_rx_sync_header(us_rx_sync_header_7),
        .us_rx_block_start(us_rx_block_start_7),
        .us_rx_valid(us_rx_valid_7),
        .us_tx_data(us_tx_data_7),
        .us_tx_sync_header(us_tx_sync_header_7),
        .us_tx_block_start(us_tx_block_start_7),
        .us_tx_valid(us_tx_valid_7),
        .ds_rx_data(ds_rx_data_7),
        .ds_rx_sync_header(ds_rx_sync_header_7),
        .ds_rx_block_start(ds_rx_block_start_7),
        .ds_rx_valid(ds_rx_valid_7),
        .ds_tx_data(ds_tx_data_7),
        .ds_tx_sync_header(ds_tx_sync_header_7),
        .ds_tx_block_start(ds_tx_block_start_7),
        .ds_tx_valid(ds_tx_valid_7),
        .rec_dn_record(lane_record[DN][7]),
        .rec_dn_tag(lane_tag[DN][7]),
        .dec_dn(decision_east[DN]),
        .ebc_dn_arm(ebc_arm[DN][7]),
        .ebc_dn_member(ebc_member[DN][7]),
        .ebc_dn_read(ebc_read[DN][EAST]),
        .ebc_dn_skp(ebc_skp[DN][EAST]),
        .ebc_dn_tx_read(ebc_tx_read[DN][EAST]),
        .ebs_dn_fill(lane_fill[DN][7]),
        .ebs_dn_ready(lane_ready[DN][7]),
        .ebs_dn_started(lane_started[DN][7]),
        .ebs_dn_fault(lane_fault[DN][7]),
        .ebs_dn_word(lane_word[DN][7]),
        .sts_dn_frame_error(lane_frame_error[DN][7]),
        .sts_dn_decision_miss(lane_decision_miss[DN][7]),
        .sts_dn_tx_fault(lane_tx_fault[DN][7]),
        .rec_up_record(lane_record[UP][7]),
        .rec_up_tag(lane_tag[UP][7]),
        .dec_up(decision_east[UP]),
        .ebc_up_arm(ebc_arm[UP][7]),
        .ebc_up_member(ebc_member[UP][7]),
        .ebc_up_read(ebc_read[UP][EAST]),
        .ebc_up_skp(ebc_skp[UP][EAST]),
        .ebc_up_tx_read(ebc_tx_read[UP][EAST]),
        .ebs_up_fill(lane_fill[UP][7]),
        .ebs_up_ready(lane_ready[UP][7]),
        .ebs_up_started(lane_started[UP][7]),
        .ebs_up_fault(lane_fault[UP][7]),
        .ebs_up_word(lane_word[UP][7]),
        .sts_up_frame_error(lane_frame_error[UP][7]),
        .sts_up_decision_miss(lane_decision_miss[UP][7]),
        .sts_up_tx_fault(lane_tx_fault[UP][7]),
        .cfg_rate(cfg_rate[EAST]),
        .cfg_eq(cfg_eq[EAST]),
        .sts_eq_phase(lane_eq_phase[7]),
        .sts_eq_execute(lane_eq_execute[7])
    );

    // Trace, SRAM 2N for lane N dn and 2N+1 for lane N up
    logic [15:0][47:0] trace_record;
    logic              trace_armed;
    logic              trace_frozen;
    logic              trace_mismatch_frozen;
    logic [15:0][6:0]  trace_write_ptr;
    logic [15:0]       trace_wrapped;
    logic              trace_read_request;
    logic [3:0]        trace_read_sram;
    logic [6:0]        trace_read_entry;
    logic              trace_read_done;
    logic [63:0]       trace_read_data;
    logic [15:0]       sram_ce;
    logic [15:0]       sram_we;
    logic [15:0][6:0]  sram_addr;
    logic [15:0][63:0] sram_wd;
    logic [15:0][63:0] sram_rd;

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            trace_record[2*lane] = column_record[DN][lane];
            trace_record[2*lane+1] = column_record[UP][lane];
        end
    end

    rtmr_trace u_trace (
        .clk(core_clock),
        .rst_n(core_reset_n),
        .record(trace_record),
        .arm_command(trace_arm),
        .trigger_command(trace_trigger),
        .skp_filter(trace_skp_filter),
        .repeat_filter(trace_repeat_filter),
        .event_trigger(trace_event_trigger),
        .trigger_ec(trace_trigger_ec),
        .trigger_kind(trace_trigger_kind),
        .mismatch_trigger(trace_mismatch_trigger),
        .mismatch(mismatch),
        .armed(trace_armed),
        .frozen(trace_frozen),
        .mismatch_frozen(trace_mismatch_frozen),
        .write_ptr(trace_write_ptr),
        .wrapped(trace_wrapped),
        .read_request(trace_read_request),
        .read_sram(trace_read_sram),
        .read_entry(trace_read_entry),
        .read_done(trace_read_done),
        .read_data(trace_read_data),
        .sram_ce(sram_ce),
        .sram_we(sram_we),
        .sram_addr(sram_addr),
        .sram_wd(sram_wd),
        .sram_rd(sram_rd)
    );

    rtmr_sram_128x64 u_sram_0 (
        .clk(core_clock),
        .ce(sram_ce[0]),
        .we(sram_we[0]),
        .addr(sram_addr[0]),
        .wd(sram_wd[0]),
        .rd(sram_rd[0])
    );

    rtmr_sram_128x64 u_sram_1 (
        .clk(core_clock),
        .ce(sram_ce[1]),
        .we(sram_we[1]),
        .addr(sram_addr[1]),
        .wd(sram_wd[1]),
        .rd(sram_rd[1])
    );

    rtmr_sram_128x64 u_sram_2 (
        .clk(core_clock),
        .ce(sram_ce[2]),
        .we(sram_we[2]),
        .addr(sram_addr[2]),
        .wd(sram_wd[2]),
        .rd(sram_rd[2])
    );

    rtmr_sram_128x64 u_sram_3 (
        .clk(core_clock),
        .ce(sram_ce[3]),
        .we(sram_we[3]),
        .addr(sram_addr[3]),
        .wd(sram_wd[3]),
        .rd(sram_rd[3])
    );

    rtmr_sram_128x64 u_sram_4 (
        .clk(core_clock),
        .ce(sram_ce[4]),
        .we(sram_we[4]),
        .addr(sram_addr[4]),
        .wd(sram_wd[4]),
        .rd(sram_rd[4])
    );

    rtmr_sram_128x64 u_sram_5 (
        .clk(core_clock),
        .ce(sram_ce[5]),
        .we(sram_we[5]),
        .addr(sram_addr[5]),
        .wd(sram_wd[5]),
        .rd(sram_rd[5])
    );

    rtmr_sram_128x64 u_sram_6 (
        .clk(core_clock),
        .ce(sram_ce[6]),
        .we(sram_we[6]),
        .addr(sram_addr[6]),
        .wd(sram_wd[6]),
        .rd(sram_rd[6])
    );

    rtmr_sram_128x64 u_sram_7 (
        .clk(core_clock),
        .ce(sram_ce[7]),
        .we(sram_we[7]),
        .addr(sram_addr[7]),
        .wd(sram_wd[7]),
        .rd(sram_rd[7])
    );

    rtmr_sram_128x64 u_sram_8 (
        .clk(core_clock),
        .ce(sram_ce[8]),
        .we(sram_we[8]),
        .addr(sram_addr[8]),
        .wd(sram_wd[8]),
        .rd(sram_rd[8])
    );

    rtmr_sram_128x64 u_sram_9 (
        .clk(core_clock),
        .ce(sram_ce[9]),
        .we(sram_we[9]),
        .addr(sram_addr[9]),
        .wd(sram_wd[9]),
        .rd(sram_rd[9])
    );

    rtmr_sram_128x64 u_sram_10 (
        .clk(core_clock),
        .ce(sram_ce[10]),
        .we(sram_we[10]),
        .addr(sram_addr[10]),
        .wd(sram_wd[10]),
        .rd(sram_rd[10])
    );

    rtmr_sram_128x64 u_sram_11 (
        .clk(core_clock),
        .ce(sram_ce[11]),
        .we(sram_we[11]),
        .addr(sram_addr[11]),
        .wd(sram_wd[11]),
        .rd(sram_rd[11])
    );

    rtmr_sram_128x64 u_sram_12 (
        .clk(core_clock),
        .ce(sram_ce[12]),
        .we(sram_we[12]),
        .addr(sram_addr[12]),
        .wd(sram_wd[12]),
        .rd(sram_rd[12])
    );

    rtmr_sram_128x64 u_sram_13 (
        .clk(core_clock),
        .ce(sram_ce[13]),
        .we(sram_we[13]),
        .addr(sram_addr[13]),
        .wd(sram_wd[13]),
        .rd(sram_rd[13])
    );

    rtmr_sram_128x64 u_sram_14 (
        .clk(core_clock),
        .ce(sram_ce[14]),
        .we(sram_we[14]),
        .addr(sram_addr[14]),
        .wd(sram_wd[14]),
        .rd(sram_rd[14])
    );

    rtmr_sram_128x64 u_sram_15 (
        .clk(core_clock),
        .ce(sram_ce[15]),
        .we(sram_we[15]),
        .addr(sram_addr[15]),
        .wd(sram_wd[15]),
        .rd(sram_rd[15])
    );

    // Core registers
    logic [5:0]  status_index;
    logic [31:0] status_data;

    rtmr_core_status u_core_status (
        .clk(core_clock),
        .rst_n(core_reset_n),
        .mask(pacing_member),
        .running(pacing_running),
        .waiting(pacing_waiting),
        .late_start(pacing_late_start),
        .mismatch(mismatch),
        .eq_phase(column_eq_phase),
        .eq_execute(column_eq_execute),
        .frame_error(column_frame_error),
        .decision_miss(column_decision_miss),
        .tx_fault(column_tx_fault),
        .trace_armed(trace_armed),
        .trace_frozen(trace_frozen),
        .trace_mismatch_frozen(trace_mismatch_frozen),
        .trace_write_ptr(trace_write_ptr),
        .trace_wrapped(trace_wrapped),
        .read_index(status_index),
        .read_data(status_data)
    );

    // AHB-Lite slave, which ignores hburst and hprot
    rtmr_ahb_slave u_ahb_slave (
        .hclk(fabric_clock),
        .hresetn(hresetn),
        .hsel(hsel),
        .haddr(haddr),
        .htrans(htrans),
        .hwrite(hwrite),
        .hsize(hsize),
        .hwdata(hwdata),
        .hready(hready),
        .hrdata(hrdata),
        .hreadyout(hreadyout),
        .hresp(hresp),
        .core_clk(core_clock),
        .core_rst_n(core_reset_n),
        .core_rst_n_async(core_rst_n),
        .dn_enable(dn_enable),
        .up_enable(up_enable),
        .rate(rate),
        .alt_mask(alt_mask),
        .vendor(vendor),
        .vendor_override(vendor_override),
        .eq(eq),
        .trace_skp_filter(trace_skp_filter),
        .trace_repeat_filter(trace_repeat_filter),
        .trace_event_trigger(trace_event_trigger),
        .trace_trigger_ec(trace_trigger_ec),
        .trace_trigger_kind(trace_trigger_kind),
        .trace_mismatch_trigger(trace_mismatch_trigger),
        .dn_arm(dn_arm),
        .up_arm(up_arm),
        .trace_arm(trace_arm),
        .trace_trigger(trace_trigger),
        .status_index(status_index),
        .status_data(status_data),
        .trace_read_request(trace_read_request),
        .trace_read_sram(trace_read_sram),
        .trace_read_entry(trace_read_entry),
        .trace_read_done(trace_read_done),
        .trace_read_data(trace_read_data)
    );

endmodule
