// ============================================================================
// cat_ecc_decode.sv    Hamming (128,120) SEC-DED syndrome and correction
// ============================================================================

module cat_ecc_decode (
    input  logic [127:0] word,
    output logic [119:0] data,
    output logic         corrected,
    output logic         uncorrectable
);

    // Code position of data bit i: the positions that are not powers of two,
    // from 3 upward
    function automatic logic [6:0] position_of(input int data_bit);
        int position;
        position = 2;
        for (int i = 0; i <= data_bit; i++) begin
            position = position + 1;
            if ((position & (position - 1)) == 0) begin
                position = position + 1;
            end
        end
        return position[6:0];
    endfunction

    function automatic logic [119:0] coverage(input logic [2:0] check_bit);
        logic [6:0] position;
        for (int i = 0; i < 120; i++) begin
            position    = position_of(i);
            coverage[i] = position[check_bit];
        end
    endfunction

    logic [6:0] syndrome;
    logic       parity;

    // Syndrome and overall parity
    for (genvar j = 0; j < 7; j++) begin : g_syndrome
        localparam logic [119:0] COVERED = coverage(j);
        assign syndrome[j] = word[120 + j] ^ (^(word[119:0] & COVERED));
    end

    assign parity = ^word;

    // Single-bit correction
    for (genvar i = 0; i < 120; i++) begin : g_correct
        localparam logic [6:0] POSITION = position_of(i);
        assign data[i] = word[i] ^ (parity && (syndrome == POSITION));
    end

    assign corrected     = parity;
    assign uncorrectable = !parity && (syndrome != 7'd0);

endmodule
