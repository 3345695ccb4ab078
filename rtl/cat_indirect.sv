// ============================================================================
// cat_indirect.sv    Core side of indirect table and tunnel access
// ============================================================================

module cat_indirect (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         core_reset,
    input  logic         axi_reset,
    input  logic         clear_busy,

    // Request from the AXI side, held until the access ends
    input  logic         ind_request_toggle,
    input  logic         ind_write,
    input  logic         ind_tunnel,

    // Table read
    output logic         table_pending,
    input  logic         table_grant,
    input  logic         indirect_read_e5,
    input  logic [127:0] table_word,
    input  logic         table_corrected,
    input  logic         table_uncorrectable,

    // Tunnel access
    output logic         tunnel_pending,
    input  logic         tunnel_grant,
    input  logic         tunnel_done,
    input  logic [63:0]  tunnel_read_data,

    // Completion
    output logic         ind_running,
    output logic         ind_done_toggle,
    output logic         ind_error,
    output logic [127:0] ind_read_data,
    output logic         ind_corrected,
    output logic         ind_uncorrectable
);

    logic request_seen;
    logic request_event;
    logic busy;
    logic issued;
    logic dropped;
    logic table_write;
    logic finish;
    logic result_clock;

    // ----------------------------------------------------------------------------
    // Access
    // ----------------------------------------------------------------------------

    assign request_event  = (ind_request_toggle != request_seen) && !busy && !core_reset && !axi_reset;
    assign ind_running    = busy;
    assign table_write    = ind_write && !ind_tunnel;
    assign table_pending  = busy && !issued && !ind_tunnel && !ind_write && !clear_busy;
    assign tunnel_pending = busy && !issued && ind_tunnel && !clear_busy;

    // Table writes are refused by the AXI side. One that arrives anyway ends
    // at once with an error.
    assign finish = (busy && table_write)
                 || (issued && !ind_tunnel && indirect_read_e5)
                 || (issued && ind_tunnel && tunnel_done);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            busy    <= 1'b0;
            issued  <= 1'b0;
            dropped <= 1'b0;
        end else if (request_event) begin
            busy    <= 1'b1;
            issued  <= 1'b0;
            dropped <= 1'b0;
        end else begin
            if (finish) begin
                busy   <= 1'b0;
                issued <= 1'b0;
            end else if (table_grant || tunnel_grant) begin
                issued <= 1'b1;
            end
            if (axi_reset) begin
                dropped <= 1'b1;
            end
        end
    end

    // ----------------------------------------------------------------------------
    // Completion
    // ----------------------------------------------------------------------------

    // An access that met an AXI reset completes here without a toggle, so the
    // AXI side, reset meanwhile, never sees a stray event.
    always_ff @(posedge clk) begin
        if (core_reset || axi_reset) begin
            request_seen    <= 1'b0;
            ind_done_toggle <= 1'b0;
            ind_error       <= 1'b0;
        end else begin
            if (request_event) begin
                request_seen <= ind_request_toggle;
            end
            if (finish && !dropped) begin
                ind_done_toggle <= !ind_done_toggle;
                ind_error       <= table_write;
            end
        end
    end

    // Loaded at every completion. The AXI side takes the data of reads only.
    cat_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (finish || core_reset),
        .test_enable (scan_en),
        .gated_clk   (result_clock)
    );

    always_ff @(posedge result_clock) begin
        ind_read_data     <= ind_tunnel ? {64'd0, tunnel_read_data} : table_word;
        ind_corrected     <= table_corrected && !ind_tunnel && !core_reset;
        ind_uncorrectable <= table_uncorrectable && !ind_tunnel && !core_reset;
    end

endmodule
