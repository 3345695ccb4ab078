// ============================================================================
// cat_counters.sv    Event counters of the core
// ============================================================================

module cat_counters (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        core_reset_q,
    input  logic        axi_reset_q,
    input  logic        counter_clear_toggle,

    // Increment strobes
    input  logic        increment_lookups,
    input  logic        increment_hits,
    input  logic        increment_misses,
    input  logic        increment_corrected,
    input  logic        increment_uncorrectable,
    input  logic        increment_cmd_applied,
    input  logic        increment_cmd_unchanged,

    // Counter values
    output logic [31:0] cnt_lookups,
    output logic [31:0] cnt_hits,
    output logic [31:0] cnt_misses,
    output logic [31:0] cnt_corrected,
    output logic [31:0] cnt_uncorrectable,
    output logic [31:0] cnt_cmd_applied,
    output logic [31:0] cnt_cmd_unchanged
);

    localparam int COUNTERS = 7;

    logic [COUNTERS-1:0] increment;
    logic [COUNTERS-1:0] lower_full;
    logic [31:0]         count [COUNTERS];

    assign increment = {increment_cmd_unchanged,
                        increment_cmd_applied,
                        increment_uncorrectable,
                        increment_corrected,
                        increment_misses,
                        increment_hits,
                        increment_lookups};

    // ------------------------------------------------------------------------
    // Clear request
    // ------------------------------------------------------------------------

    logic clear_copy;
    logic clear_event;
    logic clear_all;

    always_ff @(posedge clk) begin
        if (core_reset_q | axi_reset_q)
            clear_copy <= 1'b0;
        else
            clear_copy <= counter_clear_toggle;
    end

    // The AXI side resets its toggle one clk edge after this copy, so a
    // mismatch while axi_reset_q is high is not a request.
    assign clear_event = (counter_clear_toggle ^ clear_copy) & ~axi_reset_q;
    assign clear_all   = core_reset_q | clear_event;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic lookup_clock;
    logic error_clock;
    logic command_clock;
    logic upper_clock;

    cat_clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (clear_all | (|increment[2:0])),
        .test_enable (scan_en),
        .gated_clk   (lookup_clock)
    );

    cat_clock_gate u_error_gate (
        .clk         (clk),
        .enable      (clear_all | (|increment[4:3])),
        .test_enable (scan_en),
        .gated_clk   (error_clock)
    );

    cat_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (clear_all | (|increment[6:5])),
        .test_enable (scan_en),
        .gated_clk   (command_clock)
    );

    cat_clock_gate u_upper_gate (
        .clk         (clk),
        .enable      (clear_all | (|(increment & lower_full))),
        .test_enable (scan_en),
        .gated_clk   (upper_clock)
    );

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // Each counter is two 16-bit halves. The upper half steps on a registered
    // flag that the lower half holds 0xFFFF, so no path is longer than a
    // 16-bit increment and the 32-bit value read is exact in every cycle.
    logic [COUNTERS-1:0] group_clock;

    assign group_clock = {{2{command_clock}}, {2{error_clock}}, {3{lookup_clock}}};

    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
        logic [15:0] lower;
        logic        full;
        logic [15:0] upper;

        always_ff @(posedge group_clock[i]) begin
            if (clear_all) begin
                lower <= 16'd0;
                full  <= 1'b0;
            end
            else if (increment[i]) begin
                lower <= lower + 16'd1;
                full  <= (lower == 16'hFFFE);
            end
        end

        always_ff @(posedge upper_clock) begin
            if (clear_all)
                upper <= 16'd0;
            else if (increment[i] & full)
                upper <= upper + 16'd1;
        end

        assign lower_full[i] = full;
        assign count[i]      = {upper, lower};
    end

    assign cnt_lookups       = count[0];
    assign cnt_hits          = count[1];
    assign cnt_misses        = count[2];
    assign cnt_corrected     = count[3];
    assign cnt_uncorrectable = count[4];
    assign cnt_cmd_applied   = count[5];
    assign cnt_cmd_unchanged = count[6];

endmodule
