// ============================================================================
// cat_clear.sv    Table clear sequencer and active hash seeds
// ============================================================================

module cat_clear (
    input  logic       clk,
    input  logic       core_reset,
    input  logic       axi_reset,
    input  logic       clear_request_toggle,
    input  logic       window_empty,
    input  logic [7:0] seed0,
    input  logic [7:0] seed1,
    output logic [7:0] active_seed0,
    output logic [7:0] active_seed1,
    output logic       running,
    output logic       busy,
    output logic       busy_next,
    output logic       tunnel,
    output logic [7:0] row
);

    logic requested;
    logic pending;
    logic request_seen;
    logic request_event;
    logic start;
    logic requested_next;
    logic pending_next;
    logic running_next;

    // ----------------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------------

    // A request that arrives while a clear is requested or running waits in
    // pending and is requested once that clear has ended. busy covers the
    // waiting request, so cmd_ready and STATUS[0] do not change between the
    // two clears.
    assign request_event  = (clear_request_toggle != request_seen) && !core_reset && !axi_reset;
    assign start          = requested && window_empty;
    assign requested_next = (requested && !window_empty) || (!requested && !running && (request_event || pending));
    assign pending_next   = (requested || running) && (pending || request_event);
    assign running_next   = start || (running && row != 8'd255);
    assign busy           = requested || pending || running;
    assign busy_next      = requested_next || pending_next || running_next;

    // The core reset leaves the sequencer running from row 0 with the tunnel
    // rows included, which is the clear that follows every core reset.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            requested <= 1'b0;
            pending   <= 1'b0;
            running   <= 1'b1;
            tunnel    <= 1'b1;
            row       <= 8'd0;
        end else begin
            requested <= requested_next;
            pending   <= pending_next;
            running   <= running_next;
            tunnel    <= tunnel && running_next;
            row       <= running ? row + 8'd1 : 8'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset || axi_reset) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= clear_request_toggle;
        end
    end

    // ----------------------------------------------------------------------------
    // Active seeds
    // ----------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (core_reset || start) begin
            active_seed0 <= seed0;
            active_seed1 <= seed1;
        end
    end

endmodule
