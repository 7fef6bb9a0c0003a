// Control outputs of rtmr_top after reset, in four states
module reset_outputs_tb;

    localparam int LANES = 8;
    localparam real RESET_NS = 40.0;
    localparam real WATCH_NS = 400.0;
    localparam real SAMPLE_NS = 0.05;

    // Clocks
    // Every functional clock runs through reset, and the receive clocks of the lanes start at
    // different phases. The test clock is stopped.
    logic core_clk = 1'b0;
    logic tx_clk = 1'b0;
    logic hclk = 1'b0;
    logic [LANES-1:0] us_rx_clk = '0;
    logic [LANES-1:0] ds_rx_clk = '0;
    always #0.4444 core_clk = ~core_clk;
    always #0.5 tx_clk = ~tx_clk;
    always #2.0 hclk = ~hclk;
    for (genvar lane = 0; lane < LANES; lane++) begin : g_receive_clock
        initial begin
            #(0.11 * lane);
            forever #0.4986 us_rx_clk[lane] = ~us_rx_clk[lane];
        end
        initial begin
            #(0.07 * lane);
            forever #0.5014 ds_rx_clk[lane] = ~ds_rx_clk[lane];
        end
    end

    // Resets
    logic core_rst_n = 1'b0;
    logic tx_rst_n = 1'b0;
    logic hresetn = 1'b0;
    logic [LANES-1:0] us_rx_rst_n = '0;
    logic [LANES-1:0] ds_rx_rst_n = '0;

    // Outputs
    logic [LANES-1:0] us_tx_valid;
    logic [LANES-1:0] ds_tx_valid;
    logic [LANES-1:0] us_tx_block_start;
    logic [LANES-1:0] ds_tx_block_start;
    logic [1:0] us_tx_sync_header [LANES];
    logic [1:0] ds_tx_sync_header [LANES];
    logic [63:0] us_tx_data [LANES];
    logic [63:0] ds_tx_data [LANES];
    logic [31:0] hrdata;
    logic hreadyout;
    logic hresp;
    logic [267:0] scan_out;

    // Idle inputs: no valid word from any PHY, no AHB transfer
`define LANE_PORTS(n) \
        .us_rx_clk_``n (us_rx_clk[n]), \
        .us_rx_rst_n_``n (us_rx_rst_n[n]), \
        .us_rx_data_``n ('0), \
        .us_rx_sync_header_``n ('0), \
        .us_rx_block_start_``n (1'b0), \
        .us_rx_valid_``n (1'b0), \
        .ds_rx_clk_``n (ds_rx_clk[n]), \
        .ds_rx_rst_n_``n (ds_rx_rst_n[n]), \
        .ds_rx_data_``n ('0), \
        .ds_rx_sync_header_``n ('0), \
        .ds_rx_block_start_``n (1'b0), \
        .ds_rx_valid_``n (1'b0), \
        .us_tx_data_``n (us_tx_data[n]), \
        .us_tx_sync_header_``n (us_tx_sync_header[n]), \
        .us_tx_block_start_``n (us_tx_block_start[n]), \
        .us_tx_valid_``n (us_tx_valid[n]), \
        .ds_tx_data_``n (ds_tx_data[n]), \
        .ds_tx_sync_header_``n (ds_tx_sync_header[n]), \
        .ds_tx_block_start_``n (ds_tx_block_start[n]), \
        .ds_tx_valid_``n (ds_tx_valid[n]),

    rtmr_top u_top (
        .core_clk(core_clk),
        .tx_clk(tx_clk),
        .hclk(hclk),
        .test_clk(1'b0),
        .core_rst_n(core_rst_n),
        .tx_rst_n(tx_rst_n),
        .hresetn(hresetn),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in('0),
        .scan_out(scan_out),
        `LANE_PORTS(0)
        `LANE_PORTS(1)
        `LANE_PORTS(2)
        `LANE_PORTS(3)
        `LANE_PORTS(4)
        `LANE_PORTS(5)
        `LANE_PORTS(6)
        `LANE_PORTS(7)
        .hsel(1'b0),
        .haddr('0),
        .htrans('0),
        .hwrite(1'b0),
        .hsize('0),
        .hburst('0),
        .hprot('0),
        .hwdata('0),
        .hready(1'b1),
        .hrdata(hrdata),
        .hreadyout(hreadyout),
        .hresp(hresp)
    );

    // Checks
    // Every control output is sampled throughout the watch after the resets end. The first
    // unknown value of each output is reported.
    int unknown = 0;
    int samples = 0;
    string seen [string];

    function automatic void watch(string name, logic [1:0] value);
        samples++;
        if (!$isunknown(value) || seen.exists(name)) return;
        seen[name] = name;
        unknown++;
        $error("%s is unknown at %0.2f ns, %0.2f ns after reset", name, $realtime, $realtime - RESET_NS);
    endfunction

    initial begin
        #(RESET_NS);
        core_rst_n = 1'b1;
        tx_rst_n = 1'b1;
        hresetn = 1'b1;
        us_rx_rst_n = '1;
        ds_rx_rst_n = '1;
        repeat (int'(WATCH_NS / SAMPLE_NS)) begin
            for (int lane = 0; lane < LANES; lane++) begin
                watch($sformatf("us_tx_valid_%0d", lane), us_tx_valid[lane]);
                watch($sformatf("ds_tx_valid_%0d", lane), ds_tx_valid[lane]);
                watch($sformatf("us_tx_block_start_%0d", lane), us_tx_block_start[lane]);
                watch($sformatf("ds_tx_block_start_%0d", lane), ds_tx_block_start[lane]);
                watch($sformatf("us_tx_sync_header_%0d", lane), us_tx_sync_header[lane]);
                watch($sformatf("ds_tx_sync_header_%0d", lane), ds_tx_sync_header[lane]);
            end
            watch("hreadyout", hreadyout);
            watch("hresp", hresp);
            #(SAMPLE_NS);
        end
        if (unknown == 0) begin
            $display("RESET OUTPUTS KNOWN: %0d control outputs, %0d samples over %0.0f ns after reset", 6 * LANES + 2,
                samples, WATCH_NS);
        end else begin
            $display("RESET OUTPUTS UNKNOWN: %0d of %0d control outputs", unknown, 6 * LANES + 2);
        end
        $finish;
    end

endmodule
