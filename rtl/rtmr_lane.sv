// Lane partition: both directions of one lane and the lane's equalization tracker.
// Each direction runs from its receive port through the elastic buffer, the parser and the
// modifier into the tx FIFO, which drives the transmit register at the far PHY. Every port to
// the column is registered here, and every clock domain has its own root mux and reset
// synchronizer.
module rtmr_lane #(
    parameter int EB_DEPTH = 18
) (
    // Clocks, resets and test
    input  logic        core_clk,
    input  logic        tx_clk,
    input  logic        test_clk,
    input  logic        us_rx_clk,
    input  logic        ds_rx_clk,
    input  logic        core_rst_n,
    input  logic        tx_rst_n,
    input  logic        us_rx_rst_n,
    input  logic        ds_rx_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [31:0] scan_in,
    output logic [31:0] scan_out,

    // Upstream PHY
    input  logic [63:0] us_rx_data,
    input  logic [1:0]  us_rx_sync_header,
    input  logic        us_rx_block_start,
    input  logic        us_rx_valid,
    output logic [63:0] us_tx_data,
    output logic [1:0]  us_tx_sync_header,
    output logic        us_tx_block_start,
    output logic        us_tx_valid,

    // Downstream PHY
    input  logic [63:0] ds_rx_data,
    input  logic [1:0]  ds_rx_sync_header,
    input  logic        ds_rx_block_start,
    input  logic        ds_rx_valid,
    output logic [63:0] ds_tx_data,
    output logic [1:0]  ds_tx_sync_header,
    output logic        ds_tx_block_start,
    output logic        ds_tx_valid,

    // Column, dn direction
    output logic [47:0] rec_dn_record,
    output logic [5:0]  rec_dn_tag,
    input  logic [22:0] dec_dn,
    input  logic        ebc_dn_arm,
    input  logic        ebc_dn_member,
    input  logic        ebc_dn_read,
    input  logic [1:0]  ebc_dn_skp,
    input  logic        ebc_dn_tx_read,
    output logic [4:0]  ebs_dn_fill,
    output logic        ebs_dn_ready,
    output logic        ebs_dn_started,
    output logic        ebs_dn_fault,
    output logic        ebs_dn_word,
    output logic        sts_dn_frame_error,
    output logic        sts_dn_decision_miss,
    output logic        sts_dn_tx_fault,

    // Column, up direction
    output logic [47:0] rec_up_record,
    output logic [5:0]  rec_up_tag,
    input  logic [22:0] dec_up,
    input  logic        ebc_up_arm,
    input  logic        ebc_up_member,
    input  logic        ebc_up_read,
    input  logic [1:0]  ebc_up_skp,
    input  logic        ebc_up_tx_read,
    output logic [4:0]  ebs_up_fill,
    output logic        ebs_up_ready,
    output logic        ebs_up_started,
    output logic        ebs_up_fault,
    output logic        ebs_up_word,
    output logic        sts_up_frame_error,
    output logic        sts_up_decision_miss,
    output logic        sts_up_tx_fault,

    // Column, both directions
    input  logic        cfg_rate,
    input  logic [21:0] cfg_eq,
    output logic [1:0]  sts_eq_phase,
    output logic        sts_eq_execute
);

    // A word with ebs_DIR_word high in cycle t is written into the tx FIFO in cycle t + 11: one
    // cycle in the parser, nine in the hold and one in the apply stage. The FIFO's write pointer
    // shows it from cycle t + 12.
    localparam int WORD_TO_FIFO_CYCLES = 11;

    // Scan chains are stitched into the netlist
    assign scan_out = 32'd0;

    // Clock roots
    logic core_clock;
    logic tx_clock;
    logic us_rx_clock;
    logic ds_rx_clock;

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

    rtmr_clock_mux u_us_rx_clock_mux (
        .clk_func(us_rx_clk),
        .clk_test(test_clk),
        .test_mode(test_mode),
        .clk_out(us_rx_clock)
    );

    rtmr_clock_mux u_ds_rx_clock_mux (
        .clk_func(ds_rx_clk),
        .clk_test(test_clk),
        .test_mode(test_mode),
        .clk_out(ds_rx_clock)
    );

    // Domain resets
    logic core_reset_n;
    logic tx_reset_n;
    logic us_rx_reset_n;
    logic ds_rx_reset_n;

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

    rtmr_reset_sync u_us_rx_reset_sync (
        .clk(us_rx_clock),
        .rst_n_in(us_rx_rst_n),
        .test_mode(test_mode),
        .rst_n_out(us_rx_reset_n)
    );

    rtmr_reset_sync u_ds_rx_reset_sync (
        .clk(ds_rx_clock),
        .rst_n_in(ds_rx_rst_n),
        .test_mode(test_mode),
        .rst_n_out(ds_rx_reset_n)
    );

    // Partner resets
    logic core_reset_n_in_us_rx;
    logic core_reset_n_in_ds_rx;
    logic core_reset_n_in_tx;
    logic us_rx_reset_n_in_core;
    logic ds_rx_reset_n_in_core;
    logic tx_reset_n_in_core;

    rtmr_sync_bit u_core_reset_in_us_rx (
        .clk(us_rx_clock),
        .d(core_rst_n),
        .q(core_reset_n_in_us_rx)
    );

    rtmr_sync_bit u_core_reset_in_ds_rx (
        .clk(ds_rx_clock),
        .d(core_rst_n),
        .q(core_reset_n_in_ds_rx)
    );

    rtmr_sync_bit u_core_reset_in_tx (
        .clk(tx_clock),
        .d(core_rst_n),
        .q(core_reset_n_in_tx)
    );

    rtmr_sync_bit u_us_rx_reset_in_core (
        .clk(core_clock),
        .d(us_rx_rst_n),
        .q(us_rx_reset_n_in_core)
    );

    rtmr_sync_bit u_ds_rx_reset_in_core (
        .clk(core_clock),
        .d(ds_rx_rst_n),
        .q(ds_rx_reset_n_in_core)
    );

    rtmr_sync_bit u_tx_reset_in_core (
        .clk(core_clock),
        .d(tx_rst_n),
        .q(tx_reset_n_in_core)
    );

    logic core_reset;
    logic tx_reset;
    logic us_rx_reset;
    logic ds_rx_reset;
    logic dn_write_reset;
    logic up_write_reset;
    logic dn_read_reset;
    logic up_read_reset;
    logic pipeline_reset;
    logic tx_side_reset;

    assign core_reset = !core_reset_n;
    assign tx_reset = !tx_reset_n;
    assign us_rx_reset = !us_rx_reset_n;
    assign ds_rx_reset = !ds_rx_reset_n;
    assign dn_write_reset = !us_rx_reset_n || !core_reset_n_in_us_rx;
    assign up_write_reset = !ds_rx_reset_n || !core_reset_n_in_ds_rx;
    assign dn_read_reset = !core_reset_n || !us_rx_reset_n_in_core;
    assign up_read_reset = !core_reset_n || !ds_rx_reset_n_in_core;
    assign pipeline_reset = !core_reset_n || !tx_reset_n_in_core;
    assign tx_side_reset = !tx_reset_n || !core_reset_n_in_tx;

    // Column input registers
    logic        dn_arm;
    logic        dn_member;
    logic        dn_read;
    logic [1:0]  dn_skp;
    logic [22:0] dn_decision;
    logic        up_arm;
    logic        up_member;
    logic        up_read;
    logic [1:0]  up_skp;
    logic [22:0] up_decision;
    logic        rate;
    logic [21:0] equalization;
    logic        dn_tx_read;
    logic        up_tx_read;

    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            dn_arm <= 1'b0;
            dn_member <= 1'b0;
            dn_read <= 1'b0;
            dn_skp <= 2'd0;
            dn_decision <= 23'd0;
            up_arm <= 1'b0;
            up_member <= 1'b0;
            up_read <= 1'b0;
            up_skp <= 2'd0;
            up_decision <= 23'd0;
            rate <= 1'b0;
            equalization <= 22'd0;
        end else begin
            dn_arm <= ebc_dn_arm;
            dn_member <= ebc_dn_member;
            dn_read <= ebc_dn_read;
            dn_skp <= ebc_dn_skp;
            dn_decision <= dec_dn;
            up_arm <= ebc_up_arm;
            up_member <= ebc_up_member;
            up_read <= ebc_up_read;
            up_skp <= ebc_up_skp;
            up_decision <= dec_up;
            rate <= cfg_rate;
            equalization <= cfg_eq;
        end
    end

    always_ff @(posedge tx_clock) begin
        if (tx_reset) begin
            dn_tx_read <= 1'b0;
            up_tx_read <= 1'b0;
        end else begin
            dn_tx_read <= ebc_dn_tx_read;
            up_tx_read <= ebc_up_tx_read;
        end
    end

    // Equalization tracker
    logic execute;

    rtmr_eq_tracker u_eq_tracker (
        .clk(core_clock),
        .rst(core_reset),
        .dn_valid(rec_dn_record[47]),
        .dn_kind(rec_dn_record[46:44]),
        .dn_ec(rec_dn_record[40:39]),
        .up_valid(rec_up_record[47]),
        .up_kind(rec_up_record[46:44]),
        .up_ec(rec_up_record[40:39]),
        .phase(sts_eq_phase),
        .execute(execute)
    );

    assign sts_eq_execute = execute;

    // dn direction, received upstream and sent downstream
    logic [63:0] dn_rx_data;
    logic [1:0]  dn_rx_sync_header;
    logic        dn_rx_block_start;
    logic        dn_rx_valid;
    logic        dn_rx_active;
    logic        dn_rx_clock_toggle;
    logic [63:0] dn_word_data;
    logic [1:0]  dn_word_sync_header;
    logic        dn_word_block_start;
    logic        dn_word_start;
    logic        dn_parsed_valid;
    logic [63:0] dn_parsed_data;
    logic [1:0]  dn_parsed_sync_header;
    logic        dn_parsed_block_start;
    logic        dn_parsed_start;
    logic        dn_parsed_first;
    logic        dn_parsed_second;
    logic        dn_parsed_record;
    logic        dn_parsed_equalization;
    logic        dn_parsed_modified;
    logic [5:0]  dn_parsed_tag;
    logic        dn_fifo_write;
    logic [63:0] dn_fifo_data;
    logic [1:0]  dn_fifo_sync_header;
    logic        dn_fifo_block_start;

    rtmr_rx_port u_dn_rx_port (
        .clk(us_rx_clock),
        .rst(us_rx_reset),
        .pin_data(us_rx_data),
        .pin_sync_header(us_rx_sync_header),
        .pin_block_start(us_rx_block_start),
        .pin_valid(us_rx_valid),
        .data(dn_rx_data),
        .sync_header(dn_rx_sync_header),
        .block_start(dn_rx_block_start),
        .valid(dn_rx_valid),
        .active(dn_rx_active),
        .clock_toggle(dn_rx_clock_toggle)
    );

    rtmr_elastic_buffer #(
        .EB_DEPTH(EB_DEPTH)
    ) u_dn_buffer (
        .write_clk(us_rx_clock),
        .write_rst(dn_write_reset),
        .scan_en(scan_en),
        .rx_data(dn_rx_data),
        .rx_sync_header(dn_rx_sync_header),
        .rx_block_start(dn_rx_block_start),
        .rx_valid(dn_rx_valid),
        .rx_active(dn_rx_active),
        .rx_clock_toggle(dn_rx_clock_toggle),
        .core_clk(core_clock),
        .read_rst(dn_read_reset),
        .core_rst_n_pin(core_rst_n),
        .pipeline_rst(pipeline_reset),
        .arm(dn_arm),
        .member(dn_member),
        .read(dn_read),
        .skp_command(dn_skp),
        .fill(ebs_dn_fill),
        .ready(ebs_dn_ready),
        .started(ebs_dn_started),
        .fault(ebs_dn_fault),
        .word_valid(ebs_dn_word),
        .word_data(dn_word_data),
        .word_sync_header(dn_word_sync_header),
        .word_block_start(dn_word_block_start),
        .word_start(dn_word_start)
    );

    rtmr_os_parser u_dn_parser (
        .clk(core_clock),
        .rst(pipeline_reset),
        .rate(rate),
        .in_valid(ebs_dn_word),
        .in_data(dn_word_data),
        .in_sync_header(dn_word_sync_header),
        .in_block_start(dn_word_block_start),
        .in_start(dn_word_start),
        .out_valid(dn_parsed_valid),
        .out_data(dn_parsed_data),
        .out_sync_header(dn_parsed_sync_header),
        .out_block_start(dn_parsed_block_start),
        .out_start(dn_parsed_start),
        .out_first(dn_parsed_first),
        .out_second(dn_parsed_second),
        .out_record(dn_parsed_record),
        .out_equalization(dn_parsed_equalization),
        .out_modified(dn_parsed_modified),
        .out_tag(dn_parsed_tag),
        .record(rec_dn_record),
        .record_tag(rec_dn_tag),
        .frame_error(sts_dn_frame_error)
    );

    rtmr_os_modifier u_dn_modifier (
        .clk(core_clock),
        .rst(pipeline_reset),
        .core_rst_n_pin(core_rst_n),
        .execute(execute),
        .equalization(equalization),
        .decision(dn_decision),
        .in_valid(dn_parsed_valid),
        .in_data(dn_parsed_data),
        .in_sync_header(dn_parsed_sync_header),
        .in_block_start(dn_parsed_block_start),
        .in_start(dn_parsed_start),
        .in_first(dn_parsed_first),
        .in_second(dn_parsed_second),
        .in_record(dn_parsed_record),
        .in_equalization(dn_parsed_equalization),
        .in_modified(dn_parsed_modified),
        .in_tag(dn_parsed_tag),
        .out_valid(dn_fifo_write),
        .out_data(dn_fifo_data),
        .out_sync_header(dn_fifo_sync_header),
        .out_block_start(dn_fifo_block_start),
        .decision_miss(sts_dn_decision_miss)
    );

    rtmr_tx_fifo u_dn_tx_fifo (
        .core_clk(core_clock),
        .core_rst(pipeline_reset),
        .core_rst_n_pin(core_rst_n),
        .scan_en(scan_en),
        .arm(dn_arm),
        .write_valid(dn_fifo_write),
        .write_data(dn_fifo_data),
        .write_sync_header(dn_fifo_sync_header),
        .write_block_start(dn_fifo_block_start),
        .fault(sts_dn_tx_fault),
        .tx_clk(tx_clock),
        .tx_rst(tx_side_reset),
        .strobe(dn_tx_read),
        .tx_data(ds_tx_data),
        .tx_sync_header(ds_tx_sync_header),
        .tx_block_start(ds_tx_block_start),
        .tx_valid(ds_tx_valid)
    );

    // up direction, received downstream and sent upstream
    logic [63:0] up_rx_data;
    logic [1:0]  up_rx_sync_header;
    logic        up_rx_block_start;
    logic        up_rx_valid;
    logic        up_rx_active;
    logic        up_rx_clock_toggle;
    logic [63:0] up_word_data;
    logic [1:0]  up_word_sync_header;
    logic        up_word_block_start;
    logic        up_word_start;
    logic        up_parsed_valid;
    logic [63:0] up_parsed_data;
    logic [1:0]  up_parsed_sync_header;
    logic        up_parsed_block_start;
    logic        up_parsed_start;
    logic        up_parsed_first;
    logic        up_parsed_second;
    logic        up_parsed_record;
    logic        up_parsed_equalization;
    logic        up_parsed_modified;
    logic [5:0]  up_parsed_tag;
    logic        up_fifo_write;
    logic [63:0] up_fifo_data;
    logic [1:0]  up_fifo_sync_header;
    logic        up_fifo_block_start;

    rtmr_rx_port u_up_rx_port (
        .clk(ds_rx_clock),
        .rst(ds_rx_reset),
        .pin_data(ds_rx_data),
        .pin_sync_header(ds_rx_sync_header),
        .pin_block_start(ds_rx_block_start),
        .pin_valid(ds_rx_valid),
        .data(up_rx_data),
        .sync_header(up_rx_sync_header),
        .block_start(up_rx_block_start),
        .valid(up_rx_valid),
        .active(up_rx_active),
        .clock_toggle(up_rx_clock_toggle)
    );

    rtmr_elastic_buffer #(
        .EB_DEPTH(EB_DEPTH)
    ) u_up_buffer (
        .write_clk(ds_rx_clock),
        .write_rst(up_write_reset),
        .scan_en(scan_en),
        .rx_data(up_rx_data),
        .rx_sync_header(up_rx_sync_header),
        .rx_block_start(up_rx_block_start),
        .rx_valid(up_rx_valid),
        .rx_active(up_rx_active),
        .rx_clock_toggle(up_rx_clock_toggle),
        .core_clk(core_clock),
        .read_rst(up_read_reset),
        .core_rst_n_pin(core_rst_n),
        .pipeline_rst(pipeline_reset),
        .arm(up_arm),
        .member(up_member),
        .read(up_read),
        .skp_command(up_skp),
        .fill(ebs_up_fill),
        .ready(ebs_up_ready),
        .started(ebs_up_started),
        .fault(ebs_up_fault),
        .word_valid(ebs_up_word),
        .word_data(up_word_data),
        .word_sync_header(up_word_sync_header),
        .word_block_start(up_word_block_start),
        .word_start(up_word_start)
    );

    rtmr_os_parser u_up_parser (
        .clk(core_clock),
        .rst(pipeline_reset),
        .rate(rate),
        .in_valid(ebs_up_word),
        .in_data(up_word_data),
        .in_sync_header(up_word_sync_header),
        .in_block_start(up_word_block_start),
        .in_start(up_word_start),
        .out_valid(up_parsed_valid),
        .out_data(up_parsed_data),
        .out_sync_header(up_parsed_sync_header),
        .out_block_start(up_parsed_block_start),
        .out_start(up_parsed_start),
        .out_first(up_parsed_first),
        .out_second(up_parsed_second),
        .out_record(up_parsed_record),
        .out_equalization(up_parsed_equalization),
        .out_modified(up_parsed_modified),
        .out_tag(up_parsed_tag),
        .record(rec_up_record),
        .record_tag(rec_up_tag),
        .frame_error(sts_up_frame_error)
    );

    rtmr_os_modifier u_up_modifier (
        .clk(core_clock),
        .rst(pipeline_reset),
        .core_rst_n_pin(core_rst_n),
        .execute(execute),
        .equalization(equalization),
        .decision(up_decision),
        .in_valid(up_parsed_valid),
        .in_data(up_parsed_data),
        .in_sync_header(up_parsed_sync_header),
        .in_block_start(up_parsed_block_start),
        .in_start(up_parsed_start),
        .in_first(up_parsed_first),
        .in_second(up_parsed_second),
        .in_record(up_parsed_record),
        .in_equalization(up_parsed_equalization),
        .in_modified(up_parsed_modified),
        .in_tag(up_parsed_tag),
        .out_valid(up_fifo_write),
        .out_data(up_fifo_data),
        .out_sync_header(up_fifo_sync_header),
        .out_block_start(up_fifo_block_start),
        .decision_miss(sts_up_decision_miss)
    );

    rtmr_tx_fifo u_up_tx_fifo (
        .core_clk(core_clock),
        .core_rst(pipeline_reset),
        .core_rst_n_pin(core_rst_n),
        .scan_en(scan_en),
        .arm(up_arm),
        .write_valid(up_fifo_write),
        .write_data(up_fifo_data),
        .write_sync_header(up_fifo_sync_header),
        .write_block_start(up_fifo_block_start),
        .fault(sts_up_tx_fault),
        .tx_clk(tx_clock),
        .tx_rst(tx_side_reset),
        .strobe(up_tx_read),
        .tx_data(us_tx_data),
        .tx_sync_header(us_tx_sync_header),
        .tx_block_start(us_tx_block_start),
        .tx_valid(us_tx_valid)
    );

    // Checks, off until the reset pins have cleared the state, whatever it starts in
    always_ff @(posedge core_clock) begin
        if (core_rst_n && tx_rst_n && !pipeline_reset && !$past(pipeline_reset)) begin
            dn_tx_fault_check: assert (!(sts_dn_tx_fault && !$past(sts_dn_tx_fault) && dn_member));
            up_tx_fault_check: assert (!(sts_up_tx_fault && !$past(sts_up_tx_fault) && up_member));
            dn_latency_check: assert (!(dn_fifo_write && !$past(ebs_dn_word, WORD_TO_FIFO_CYCLES)));
            up_latency_check: assert (!(up_fifo_write && !$past(ebs_up_word, WORD_TO_FIFO_CYCLES)));
        end
    end

endmodule
