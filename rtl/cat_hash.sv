// ============================================================================
// cat_hash.sv    Lookup input register and bucket row hashes
// ============================================================================

module cat_hash (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        lkup_valid,
    input  logic [95:0] lkup_desc,
    input  logic [7:0]  seed0,
    input  logic [7:0]  seed1,
    output logic        lookup_valid,
    output logic [95:0] descriptor,
    output logic [7:0]  row0,
    output logic [7:0]  row1
);

    // ----------------------------------------------------------------------------
    // Input register (E0)
    // ----------------------------------------------------------------------------

    // The capture valid takes the reset pin directly so that nothing is
    // captured at an edge where rst_n is sampled low.
    always_ff @(posedge clk) begin
        lookup_valid <= rst_n && lkup_valid;
    end

    always_ff @(posedge clk) begin
        descriptor <= lkup_desc;
    end

    // ----------------------------------------------------------------------------
    // Row hashes
    // ----------------------------------------------------------------------------

    cat_crc8 #(
        .POLYNOMIAL (8'h07)
    ) u_crc_bank0 (
        .key        (descriptor[59:0]),
        .seed       (seed0),
        .row        (row0)
    );

    cat_crc8 #(
        .POLYNOMIAL (8'h1D)
    ) u_crc_bank1 (
        .key        (descriptor[59:0]),
        .seed       (seed1),
        .row        (row1)
    );

endmodule
