// Training trace. While armed and not frozen, every record that reaches the column is written
// with its timestamp into the SRAM of its lane-direction, unless the SKP or repeat filter
// leaves it out. A trigger freezes all sixteen SRAMs from the next cycle; a tag mismatch is a
// trigger when enabled, one cycle after its records were written. One read at a time is served
// in a cycle in which its SRAM is not written, and the whole entry is held.
module rtmr_trace (
    input  logic               clk,
    input  logic               rst_n,

    input  logic [15:0][47:0]  record,

    input  logic               arm_command,
    input  logic               trigger_command,
    input  logic               skp_filter,
    input  logic               repeat_filter,
    input  logic               event_trigger,
    input  logic [1:0]         trigger_ec,
    input  logic [2:0]         trigger_kind,
    input  logic               mismatch_trigger,
    input  logic [1:0]         mismatch,

    output logic               armed,
    output logic               frozen,
    output logic               mismatch_frozen,
    output logic [15:0][6:0]   write_ptr,
    output logic [15:0]        wrapped,

    input  logic               read_request,
    input  logic [3:0]         read_sram,
    input  logic [6:0]         read_entry,
    output logic               read_done,
    output logic [63:0]        read_data,

    output logic [15:0]        sram_ce,
    output logic [15:0]        sram_we,
    output logic [15:0][6:0]   sram_addr,
    output logic [15:0][63:0]  sram_wd,
    input  logic [15:0][63:0]  sram_rd
);

    localparam logic [2:0] KIND_SKP = 3'd4;

    logic [15:0]       timestamp;
    logic              capturing;
    logic [15:0]       capture;
    logic [15:0]       trigger_hit;
    logic [15:0][47:0] last_record;
    logic [15:0]       last_valid;
    logic [15:0]       write_pending;
    logic [15:0][6:0]  write_address;
    logic              arm_previous;
    logic              mismatch_hit;

    assign capturing = armed && !frozen && !arm_command;

    // A mismatch is reported a cycle after its records came, which were not written if that
    // was the cycle of an arm
    assign mismatch_hit = mismatch_trigger && mismatch != 2'b00 && !arm_previous;

    // Filters and event trigger
    always_comb begin
        for (int s = 0; s < 16; s++) begin
            capture[s] = capturing && record[s][47];
            if (skp_filter && record[s][46:44] == KIND_SKP) begin
                capture[s] = 1'b0;
            end
            if (repeat_filter && last_valid[s] && record[s] == last_record[s]) begin
                capture[s] = 1'b0;
            end

            trigger_hit[s] = event_trigger && record[s][47] && record[s][46:44] == trigger_kind;
            if (!record[s][46] && record[s][40:39] != trigger_ec) begin
                trigger_hit[s] = 1'b0;
            end
        end
    end

    // Capture state and write pointers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            timestamp <= '0;
            armed <= 1'b0;
            frozen <= 1'b0;
            mismatch_frozen <= 1'b0;
            arm_previous <= 1'b0;
            write_ptr <= '0;
            wrapped <= '0;
            last_valid <= '0;
            write_pending <= '0;
        end else begin
            timestamp <= timestamp + 16'd1;
            write_pending <= capture;
            arm_previous <= arm_command;
            if (arm_command) begin
                armed <= 1'b1;
                frozen <= 1'b0;
                mismatch_frozen <= 1'b0;
                write_ptr <= '0;
                wrapped <= '0;
                last_valid <= '0;
            end else begin
                if (capturing && (trigger_command || trigger_hit != 16'b0 || mismatch_hit)) begin
                    frozen <= 1'b1;
                end
                if (capturing && mismatch_hit) begin
                    mismatch_frozen <= 1'b1;
                end
                for (int s = 0; s < 16; s++) begin
                    if (capture[s]) begin
                        write_ptr[s] <= write_ptr[s] + 7'd1;
                        last_valid[s] <= 1'b1;
                        if (write_ptr[s] == 7'd127) begin
                            wrapped[s] <= 1'b1;
                        end
                    end
                end
            end
        end
    end

    // The last record written is also the write data of the next cycle
    always_ff @(posedge clk) begin
        for (int s = 0; s < 16; s++) begin
            write_address[s] <= write_ptr[s];
            if (capture[s]) begin
                last_record[s] <= record[s];
            end
        end
    end

    // Read port
    logic              read_pending;
    logic [15:0]       read_select;
    logic [3:0]        read_index;
    logic [6:0]        read_address;
    logic [15:0]       read_now;
    logic              read_issued;

    always_comb begin
        for (int s = 0; s < 16; s++) begin
            read_now[s] = read_pending && read_select[s] && !write_pending[s];
            sram_ce[s] = write_pending[s] || read_now[s];
            sram_we[s] = write_pending[s];
            sram_addr[s] = write_pending[s] ? write_address[s] : read_address;
            // A write comes a cycle after its record, so its timestamp is one behind
            sram_wd[s] = {last_record[s], timestamp - 16'd1};
        end
    end

    always_ff @(posedge clk) begin
        if (read_request) begin
            read_index <= read_sram;
            read_address <= read_entry;
            for (int s = 0; s < 16; s++) begin
                read_select[s] <= read_sram == 4'(s);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_issued <= 1'b0;
            read_done <= 1'b0;
            read_data <= '0;
        end else begin
            read_issued <= read_now != 16'b0;
            read_done <= read_issued;
            if (read_request) begin
                read_pending <= 1'b1;
            end else if (read_now != 16'b0) begin
                read_pending <= 1'b0;
            end
            if (read_issued) begin
                read_data <= sram_rd[read_index];
            end
        end
    end

endmodule
