// ============================================================================
// cat_ecc_encode.sv    Hamming (128,120) SEC-DED check bit generator
// ============================================================================

module cat_ecc_encode (
    input  logic [119:0] data,
    output logic [7:0]   check
);

    // Data bits fill the positions that are not powers of two, from 3 upward.
    // Check bit j sits at position 2^j and covers the data bits whose position
    // has bit j set.
    function automatic logic [119:0] coverage(input logic [2:0] check_bit);
        logic [6:0] position;
        coverage = '0;
        position = 7'd2;
        for (int i = 0; i < 120; i++) begin
            position = position + 7'd1;
            if ((position & (position - 7'd1)) == 7'd0) begin
                position = position + 7'd1;
            end
            coverage[i] = position[check_bit];
        end
    endfunction

    // Hamming check bits
    for (genvar j = 0; j < 7; j++) begin : g_check
        localparam logic [119:0] COVERED = coverage(j);
        assign check[j] = ^(data & COVERED);
    end

    // Overall parity over data and check bits, written as one parity of data
    // bits so that it does not wait for the Hamming bits.
    localparam logic [119:0] PARITY_COVERED = ~(coverage(0) ^ coverage(1) ^ coverage(2) ^ coverage(3) ^
                                                coverage(4) ^ coverage(5) ^ coverage(6));

    assign check[7] = ^(data & PARITY_COVERED);

endmodule
