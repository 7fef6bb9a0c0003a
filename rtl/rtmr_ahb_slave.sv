// AHB-Lite slave with the block's registers. Fabric registers answer at once. Every write to
// a config register sends the whole held configuration to the core with a toggle handshake,
// and reads of core registers and of a trace entry fetch their data from the core through a
// second handshake. While the core is in reset, accesses that need it answer ERROR, and the
// configuration is sent again once the reset has ended.
module rtmr_ahb_slave (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [31:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,

    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        core_rst_n_async,

    output logic        dn_enable,
    output logic        up_enable,
    output logic        rate,
    output logic [2:0]  alt_mask,
    output logic [7:0]  vendor,
    output logic        vendor_override,
    output logic [21:0] eq,
    output logic        trace_skp_filter,
    output logic        trace_repeat_filter,
    output logic        trace_event_trigger,
    output logic [1:0]  trace_trigger_ec,
    output logic [2:0]  trace_trigger_kind,
    output logic        trace_mismatch_trigger,
    output logic        dn_arm,
    output logic        up_arm,
    output logic        trace_arm,
    output logic        trace_trigger,

    output logic [5:0]  status_index,
    input  logic [31:0] status_data,
    output logic        trace_read_request,
    output logic [3:0]  trace_read_sram,
    output logic [6:0]  trace_read_entry,
    input  logic        trace_read_done,
    input  logic [63:0] trace_read_data
);

    // Register offsets, haddr[11:2]
    localparam logic [9:0] INDEX_ID = 10'h000;
    localparam logic [9:0] INDEX_RESET_STATUS = 10'h001;
    localparam logic [9:0] INDEX_CTRL = 10'h002;
    localparam logic [9:0] INDEX_ALT_MASK = 10'h003;
    localparam logic [9:0] INDEX_VENDOR = 10'h004;
    localparam logic [9:0] INDEX_EQ = 10'h005;
    localparam logic [9:0] INDEX_TRACE_CTRL = 10'h006;
    localparam logic [9:0] INDEX_LANE_STATUS = 10'h008;
    localparam logic [9:0] INDEX_EQ_STATUS = 10'h009;
    localparam logic [9:0] INDEX_EVENTS = 10'h00A;
    localparam logic [9:0] INDEX_TRACE_STATUS = 10'h00C;
    localparam logic [9:0] INDEX_TRACE_ADDR = 10'h010;
    localparam logic [9:0] INDEX_TRACE_DATA_LO = 10'h011;
    localparam logic [9:0] INDEX_TRACE_DATA_HI = 10'h012;
    localparam logic [5:0] INDEX_TRACE_PTR = 6'h02;

    localparam logic [31:0] ID_VALUE = 32'h52544D52;

    typedef enum logic [2:0] {
        BUS_READY,
        BUS_WRITE_WAIT,
        BUS_READ_WAIT,
        BUS_ERROR_FIRST,
        BUS_ERROR_SECOND
    } bus_state_t;

    typedef enum logic [2:0] {
        SERVE_IDLE,
        SERVE_SELECT,
        SERVE_STATUS_FIRST,
        SERVE_STATUS_SECOND,
        SERVE_TRACE
    } serve_state_t;

    // Fabric registers
    logic        fabric_dn_enable;
    logic        fabric_up_enable;
    logic        fabric_rate;
    logic [2:0]  fabric_alt_mask;
    logic [7:0]  fabric_vendor;
    logic        fabric_vendor_override;
    logic [21:0] fabric_eq;
    logic        fabric_skp_filter;
    logic        fabric_repeat_filter;
    logic        fabric_event_trigger;
    logic [1:0]  fabric_trigger_ec;
    logic [2:0]  fabric_trigger_kind;
    logic        fabric_mismatch_trigger;
    logic [3:0]  fabric_trace_sram;
    logic [6:0]  fabric_trace_entry;
    logic        command_dn_arm;
    logic        command_up_arm;
    logic        command_trace_arm;
    logic        command_trigger;

    // Handshakes, fabric side
    logic        core_alive;
    logic        core_in_reset;
    logic        transfer_request;
    logic        transfer_ack_synchronized;
    logic        transfer_ack_seen;
    logic        transfer_busy;
    logic        resend;
    logic        read_request;
    logic        read_ack_synchronized;
    logic        read_ack_seen;
    logic        read_busy;
    logic        read_started;
    logic [31:0] trace_high;
    logic [5:0]  read_index;

    // Handshakes, core side
    logic        transfer_request_seen;
    logic        transfer_ack;
    logic        read_request_seen;
    logic        read_ack;
    logic [63:0] core_read_data;

    rtmr_sync_bit u_core_reset_seen (
        .clk(hclk),
        .d(core_rst_n_async),
        .q(core_alive)
    );

    rtmr_sync_bit u_transfer_ack_seen (
        .clk(hclk),
        .d(transfer_ack),
        .q(transfer_ack_synchronized)
    );

    rtmr_sync_bit u_read_ack_seen (
        .clk(hclk),
        .d(read_ack),
        .q(read_ack_synchronized)
    );

    // Each acknowledge takes one more register, so that the core reset status is seen no later
    // than it and a waiting access answers ERROR. The core's reset clears the acknowledges,
    // which ends a handshake whose request is 0, and the raw reset may reach u_core_reset_seen
    // up to 800 ps after that change reaches the acknowledge's synchronizer, one hclk edge late.
    always_ff @(posedge hclk) begin
        transfer_ack_seen <= transfer_ack_synchronized;
        read_ack_seen <= read_ack_synchronized;
    end

    rtmr_sync_bit u_transfer_request_seen (
        .clk(core_clk),
        .d(transfer_request),
        .q(transfer_request_seen)
    );

    rtmr_sync_bit u_read_request_seen (
        .clk(core_clk),
        .d(read_request),
        .q(read_request_seen)
    );

    assign core_in_reset = !core_alive;
    assign transfer_busy = transfer_request != transfer_ack_seen;
    assign read_busy = read_request != read_ack_seen;

    // Address phase decode
    logic [9:0]  index;
    logic        accept;
    logic        is_fabric;
    logic        is_config;
    logic        is_trace_address;
    logic        is_trace_high;
    logic        is_core;
    logic        bus_error;

    assign index = haddr[11:2];
    assign accept = hsel && htrans[1] && hready;

    always_comb begin
        is_fabric = index == INDEX_ID || index == INDEX_RESET_STATUS;
        is_config = index >= INDEX_CTRL && index <= INDEX_TRACE_CTRL;
        is_trace_address = index == INDEX_TRACE_ADDR;
        is_trace_high = index == INDEX_TRACE_DATA_HI;
        is_core = index == INDEX_LANE_STATUS || index == INDEX_EQ_STATUS || index == INDEX_EVENTS
            || index == INDEX_TRACE_STATUS || index == INDEX_TRACE_DATA_LO
            || index[9:4] == INDEX_TRACE_PTR;
        bus_error = hsize != 3'b010;
        if (!is_fabric && !is_config && !is_trace_address && !is_trace_high && !is_core) begin
            bus_error = 1'b1;
        end
        if (core_in_reset && !is_fabric) begin
            bus_error = 1'b1;
        end
    end

    // Data phase of a write
    bus_state_t  bus_state;
    logic        data_write;
    logic [4:0]  write_index;
    logic        commit;
    logic        commit_config;
    logic        config_write_open;
    logic        resend_go;

    assign commit = (bus_state == BUS_READY && data_write)
        || (bus_state == BUS_WRITE_WAIT && !transfer_busy && !core_in_reset);
    assign commit_config = commit && write_index != INDEX_TRACE_ADDR[4:0];

    // A resend waits while a config write is open, which then carries the whole vector
    assign config_write_open = (bus_state == BUS_READY && data_write) || bus_state == BUS_WRITE_WAIT
        || (accept && hwrite && is_config);
    assign resend_go = resend && !transfer_busy && !core_in_reset && !config_write_open;

    // Fabric registers as they stand after this cycle, which a read in the same cycle returns
    logic        next_dn_enable;
    logic        next_up_enable;
    logic        next_rate;
    logic [2:0]  next_alt_mask;
    logic [7:0]  next_vendor;
    logic        next_vendor_override;
    logic [21:0] next_eq;
    logic        next_skp_filter;
    logic        next_repeat_filter;
    logic        next_event_trigger;
    logic [1:0]  next_trigger_ec;
    logic [2:0]  next_trigger_kind;
    logic        next_mismatch_trigger;
    logic [3:0]  next_trace_sram;
    logic [6:0]  next_trace_entry;

    always_comb begin
        next_dn_enable = fabric_dn_enable;
        next_up_enable = fabric_up_enable;
        next_rate = fabric_rate;
        next_alt_mask = fabric_alt_mask;
        next_vendor = fabric_vendor;
        next_vendor_override = fabric_vendor_override;
        next_eq = fabric_eq;
        next_skp_filter = fabric_skp_filter;
        next_repeat_filter = fabric_repeat_filter;
        next_event_trigger = fabric_event_trigger;
        next_trigger_ec = fabric_trigger_ec;
        next_trigger_kind = fabric_trigger_kind;
        next_mismatch_trigger = fabric_mismatch_trigger;
        next_trace_sram = fabric_trace_sram;
        next_trace_entry = fabric_trace_entry;
        if (commit) begin
            case (write_index)
                INDEX_CTRL[4:0]: begin
                    next_dn_enable = hwdata[0];
                    next_up_enable = hwdata[1];
                    next_rate = hwdata[2];
                end
                INDEX_ALT_MASK[4:0]: begin
                    next_alt_mask = hwdata[2:0];
                end
                INDEX_VENDOR[4:0]: begin
                    next_vendor = hwdata[7:0];
                    next_vendor_override = hwdata[8];
                end
                INDEX_EQ[4:0]: begin
                    next_eq = hwdata[21:0];
                end
                INDEX_TRACE_CTRL[4:0]: begin
                    next_skp_filter = hwdata[2];
                    next_repeat_filter = hwdata[3];
                    next_event_trigger = hwdata[4];
                    next_trigger_ec = hwdata[6:5];
                    next_trigger_kind = hwdata[9:7];
                    next_mismatch_trigger = hwdata[10];
                end
                // TRACE_ADDR
                default: begin
                    next_trace_sram = hwdata[11:8];
                    next_trace_entry = hwdata[6:0];
                end
            endcase
        end
    end

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            fabric_dn_enable <= 1'b1;
            fabric_up_enable <= 1'b1;
            fabric_rate <= 1'b0;
            fabric_alt_mask <= 3'b111;
            fabric_vendor <= '0;
            fabric_vendor_override <= 1'b0;
            fabric_eq <= '0;
            fabric_skp_filter <= 1'b0;
            fabric_repeat_filter <= 1'b0;
            fabric_event_trigger <= 1'b0;
            fabric_trigger_ec <= '0;
            fabric_trigger_kind <= '0;
            fabric_mismatch_trigger <= 1'b0;
            fabric_trace_sram <= '0;
            fabric_trace_entry <= '0;
        end else begin
            fabric_dn_enable <= next_dn_enable;
            fabric_up_enable <= next_up_enable;
            fabric_rate <= next_rate;
            fabric_alt_mask <= next_alt_mask;
            fabric_vendor <= next_vendor;
            fabric_vendor_override <= next_vendor_override;
            fabric_eq <= next_eq;
            fabric_skp_filter <= next_skp_filter;
            fabric_repeat_filter <= next_repeat_filter;
            fabric_event_trigger <= next_event_trigger;
            fabric_trigger_ec <= next_trigger_ec;
            fabric_trigger_kind <= next_trigger_kind;
            fabric_mismatch_trigger <= next_mismatch_trigger;
            fabric_trace_sram <= next_trace_sram;
            fabric_trace_entry <= next_trace_entry;
        end
    end

    // Read value of a fabric register, taken in the address phase. A transfer that starts in
    // this cycle already counts as in flight.
    logic [31:0] fabric_read_value;
    logic        in_flight;

    assign in_flight = transfer_busy || resend || commit_config;

    always_comb begin
        case (index)
            INDEX_ID: fabric_read_value = ID_VALUE;
            INDEX_RESET_STATUS: begin
                fabric_read_value = {30'b0, in_flight, core_in_reset};
            end
            INDEX_CTRL: fabric_read_value = {29'b0, next_rate, next_up_enable, next_dn_enable};
            INDEX_ALT_MASK: fabric_read_value = {29'b0, next_alt_mask};
            INDEX_VENDOR: fabric_read_value = {23'b0, next_vendor_override, next_vendor};
            INDEX_EQ: fabric_read_value = {10'b0, next_eq};
            INDEX_TRACE_CTRL: fabric_read_value = {21'b0, next_mismatch_trigger, next_trigger_kind, next_trigger_ec,
                next_event_trigger, next_repeat_filter, next_skp_filter, 2'b00};
            INDEX_TRACE_ADDR: fabric_read_value = {20'b0, next_trace_sram, 1'b0, next_trace_entry};
            INDEX_TRACE_DATA_HI: fabric_read_value = trace_high;
            default: fabric_read_value = '0;
        endcase
    end

    // Configuration transfer. The core's acknowledge resets to 0 with the core, so the request
    // is put back to 0 while the core is seen in reset, and the vector is sent again after.
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            transfer_request <= 1'b0;
            resend <= 1'b1;
            command_dn_arm <= 1'b0;
            command_up_arm <= 1'b0;
            command_trace_arm <= 1'b0;
            command_trigger <= 1'b0;
        end else if (core_in_reset) begin
            transfer_request <= 1'b0;
            resend <= 1'b1;
            command_dn_arm <= 1'b0;
            command_up_arm <= 1'b0;
            command_trace_arm <= 1'b0;
            command_trigger <= 1'b0;
        end else begin
            if (commit_config || resend_go) begin
                transfer_request <= !transfer_request;
                resend <= 1'b0;
            end
            if (commit_config) begin
                command_dn_arm <= write_index == INDEX_CTRL[4:0] && hwdata[8];
                command_up_arm <= write_index == INDEX_CTRL[4:0] && hwdata[9];
                command_trace_arm <= write_index == INDEX_TRACE_CTRL[4:0] && hwdata[0];
                command_trigger <= write_index == INDEX_TRACE_CTRL[4:0] && hwdata[1];
            end else if (!transfer_busy) begin
                command_dn_arm <= 1'b0;
                command_up_arm <= 1'b0;
                command_trace_arm <= 1'b0;
                command_trigger <= 1'b0;
            end
        end
    end

    // Bus responses, all from registers
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            bus_state <= BUS_READY;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            hrdata <= '0;
            data_write <= 1'b0;
            write_index <= '0;
            read_request <= 1'b0;
            read_started <= 1'b0;
            read_index <= '0;
            trace_high <= '0;
        end else begin
            hrdata <= '0;
            data_write <= 1'b0;
            if (core_in_reset) begin
                read_request <= 1'b0;
            end

            case (bus_state)
                BUS_READY, BUS_ERROR_SECOND: begin
                    bus_state <= BUS_READY;
                    hreadyout <= 1'b1;
                    hresp <= 1'b0;
                    if (accept) begin
                        if (bus_error) begin
                            bus_state <= BUS_ERROR_FIRST;
                            hreadyout <= 1'b0;
                            hresp <= 1'b1;
                        end else if (hwrite) begin
                            write_index <= index[4:0];
                            if (is_config && (transfer_busy || commit_config)) begin
                                bus_state <= BUS_WRITE_WAIT;
                                hreadyout <= 1'b0;
                            end else begin
                                data_write <= is_config || is_trace_address;
                            end
                        end else if (is_core) begin
                            bus_state <= BUS_READ_WAIT;
                            hreadyout <= 1'b0;
                            read_started <= 1'b0;
                            read_index <= index[5:0];
                        end else begin
                            hrdata <= fabric_read_value;
                        end
                    end
                end

                BUS_WRITE_WAIT: begin
                    if (core_in_reset) begin
                        bus_state <= BUS_ERROR_FIRST;
                        hresp <= 1'b1;
                    end else if (!transfer_busy) begin
                        bus_state <= BUS_READY;
                        hreadyout <= 1'b1;
                    end
                end

                BUS_READ_WAIT: begin
                    if (core_in_reset) begin
                        bus_state <= BUS_ERROR_FIRST;
                        hresp <= 1'b1;
                    end else if (!read_busy) begin
                        if (!read_started) begin
                            read_request <= !read_request;
                            read_started <= 1'b1;
                        end else begin
                            bus_state <= BUS_READY;
                            hreadyout <= 1'b1;
                            hrdata <= core_read_data[31:0];
                            if (read_index == INDEX_TRACE_DATA_LO[5:0]) begin
                                trace_high <= core_read_data[63:32];
                            end
                        end
                    end
                end

                // BUS_ERROR_FIRST
                default: begin
                    bus_state <= BUS_ERROR_SECOND;
                    hreadyout <= 1'b1;
                    hresp <= 1'b1;
                end
            endcase
        end
    end

    // Core copy of the configuration, loaded when a new request is seen
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            transfer_ack <= 1'b0;
            dn_enable <= 1'b1;
            up_enable <= 1'b1;
            rate <= 1'b0;
            alt_mask <= 3'b111;
            vendor <= '0;
            vendor_override <= 1'b0;
            eq <= '0;
            trace_skp_filter <= 1'b0;
            trace_repeat_filter <= 1'b0;
            trace_event_trigger <= 1'b0;
            trace_trigger_ec <= '0;
            trace_trigger_kind <= '0;
            trace_mismatch_trigger <= 1'b0;
            dn_arm <= 1'b0;
            up_arm <= 1'b0;
            trace_arm <= 1'b0;
            trace_trigger <= 1'b0;
        end else begin
            dn_arm <= 1'b0;
            up_arm <= 1'b0;
            trace_arm <= 1'b0;
            trace_trigger <= 1'b0;
            if (transfer_request_seen != transfer_ack) begin
                transfer_ack <= transfer_request_seen;
                dn_enable <= fabric_dn_enable;
                up_enable <= fabric_up_enable;
                rate <= fabric_rate;
                alt_mask <= fabric_alt_mask;
                vendor <= fabric_vendor;
                vendor_override <= fabric_vendor_override;
                eq <= fabric_eq;
                trace_skp_filter <= fabric_skp_filter;
                trace_repeat_filter <= fabric_repeat_filter;
                trace_event_trigger <= fabric_event_trigger;
                trace_trigger_ec <= fabric_trigger_ec;
                trace_trigger_kind <= fabric_trigger_kind;
                trace_mismatch_trigger <= fabric_mismatch_trigger;
                dn_arm <= command_dn_arm;
                up_arm <= command_up_arm;
                trace_arm <= command_trace_arm;
                trace_trigger <= command_trigger;
            end
        end
    end

    // Core side of register reads. Status words take two cycles through their multiplexer,
    // and a trace read waits for the trace port.
    serve_state_t serve_state;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            serve_state <= SERVE_IDLE;
            read_ack <= 1'b0;
            trace_read_request <= 1'b0;
        end else begin
            trace_read_request <= 1'b0;
            case (serve_state)
                SERVE_IDLE: begin
                    if (read_request_seen != read_ack) begin
                        serve_state <= SERVE_SELECT;
                    end
                end

                SERVE_SELECT: begin
                    if (status_index == INDEX_TRACE_DATA_LO[5:0]) begin
                        serve_state <= SERVE_TRACE;
                        trace_read_request <= 1'b1;
                    end else begin
                        serve_state <= SERVE_STATUS_FIRST;
                    end
                end

                SERVE_STATUS_FIRST: begin
                    serve_state <= SERVE_STATUS_SECOND;
                end

                SERVE_STATUS_SECOND: begin
                    serve_state <= SERVE_IDLE;
                    read_ack <= !read_ack;
                end

                // SERVE_TRACE
                default: begin
                    if (trace_read_done) begin
                        serve_state <= SERVE_IDLE;
                        read_ack <= !read_ack;
                    end
                end
            endcase
        end
    end

    // Held read request and the data returned with the acknowledge
    always_ff @(posedge core_clk) begin
        if (serve_state == SERVE_IDLE && read_request_seen != read_ack) begin
            status_index <= read_index;
            trace_read_sram <= fabric_trace_sram;
            trace_read_entry <= fabric_trace_entry;
        end
        if (serve_state == SERVE_STATUS_SECOND) begin
            core_read_data <= {32'b0, status_data};
        end
        if (serve_state == SERVE_TRACE && trace_read_done) begin
            core_read_data <= trace_read_data;
        end
    end

endmodule
