// ============================================================================
// cat_ecc_encode.sv    Hamming (128,120) SEC-DED check bit generator
// ============================================================================

module cat_ecc_encode (
    input  logic [119:0] data,
    output logic [7:0]   check
);

    // Data bits fill the positions that are not powers of two, from 3 upward.
    // Check bit j sits at position 2^j and the overall parity is check[7].
    always_comb begin
        int position;
        check    = '0;
        position = 2;
        for (int i = 0; i < 120; i++) begin
            position = position + 1;
            if ((position & (position - 1)) == 0) begin
                position = position + 1;
            end
            for (int j = 0; j < 7; j++) begin
                if (position[j]) begin
                    check[j] = check[j] ^ data[i];
                end
            end
        end
        check[7] = ^{check[6:0], data};
    end

endmodule
