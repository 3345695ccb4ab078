// ============================================================================
// cat_ecc_decode.sv    Hamming (128,120) SEC-DED syndrome and correction
// ============================================================================

module cat_ecc_decode (
    input  logic [127:0] word,
    output logic [119:0] data,
    output logic         corrected,
    output logic         uncorrectable
);

    logic [6:0] syndrome;
    logic       parity;

    // Syndrome and overall parity
    always_comb begin
        int position;
        syndrome = word[126:120];
        position = 2;
        for (int i = 0; i < 120; i++) begin
            position = position + 1;
            if ((position & (position - 1)) == 0) begin
                position = position + 1;
            end
            for (int j = 0; j < 7; j++) begin
                if (position[j]) begin
                    syndrome[j] = syndrome[j] ^ word[i];
                end
            end
        end
        parity = ^word;
    end

    // Single-bit correction
    always_comb begin
        int position;
        position = 2;
        for (int i = 0; i < 120; i++) begin
            position = position + 1;
            if ((position & (position - 1)) == 0) begin
                position = position + 1;
            end
            data[i] = word[i] ^ (parity && (syndrome == position[6:0]));
        end
    end

    assign corrected     = parity;
    assign uncorrectable = !parity && (syndrome != 7'd0);

endmodule
