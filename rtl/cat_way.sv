// ============================================================================
// cat_way.sv    Read register and SEC-DED correction of one way
// ============================================================================

module cat_way (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         core_reset,
    input  logic         chip_enable,
    input  logic         write_enable,
    input  logic [127:0] read_word,
    output logic         valid,
    output logic [119:0] data,
    output logic [7:0]   check,
    output logic         corrected,
    output logic         uncorrectable
);

    logic         read_e2;
    logic         read_e3;
    logic         read_clock;
    logic         correct_clock;
    logic [127:0] word_e3;
    logic [119:0] decoded_data;
    logic         decoded_corrected;
    logic         decoded_uncorrectable;

    // ----------------------------------------------------------------------------
    // Read flags
    // ----------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (core_reset) begin
            read_e2 <= 1'b0;
            read_e3 <= 1'b0;
            valid   <= 1'b0;
        end else begin
            read_e2 <= chip_enable && !write_enable;
            read_e3 <= read_e2;
            valid   <= read_e3;
        end
    end

    // ----------------------------------------------------------------------------
    // Read register (E3)
    // ----------------------------------------------------------------------------

    cat_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_e2 || core_reset),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
        word_e3 <= read_word;
    end

    // ----------------------------------------------------------------------------
    // Correction (E4)
    // ----------------------------------------------------------------------------

    cat_ecc_decode u_decode (
        .word          (word_e3),
        .data          (decoded_data),
        .corrected     (decoded_corrected),
        .uncorrectable (decoded_uncorrectable)
    );

    cat_clock_gate u_correct_gate (
        .clk         (clk),
        .enable      (read_e3 || core_reset),
        .test_enable (scan_en),
        .gated_clk   (correct_clock)
    );

    always_ff @(posedge correct_clock) begin
        data          <= decoded_data;
        check         <= word_e3[127:120];
        corrected     <= decoded_corrected;
        uncorrectable <= decoded_uncorrectable;
    end

endmodule
