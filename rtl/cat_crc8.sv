// ============================================================================
// cat_crc8.sv    CRC-8 row hash of a 60-bit key
// ============================================================================

module cat_crc8 #(
    parameter logic [7:0] POLYNOMIAL = 8'h07
) (
    input  logic [59:0] key,
    input  logic [7:0]  seed,
    output logic [7:0]  row
);

    // The bit-serial loop maps to a 60-deep XOR chain, so each row bit is
    // instead the parity of the seed and key bits that reach it, found at
    // elaboration by running the same loop on masks.
    function automatic logic [67:0] column(input logic [2:0] row_bit);
        logic [67:0] state [8];
        logic [67:0] feedback;
        for (int b = 0; b < 8; b++) begin
            state[b] = 68'd1 << (60 + b);
        end
        for (int i = 59; i >= 0; i--) begin
            feedback = state[7] ^ (68'd1 << i);
            for (int b = 7; b > 0; b--) begin
                state[b] = state[b-1] ^ (POLYNOMIAL[b] ? feedback : 68'd0);
            end
            state[0] = POLYNOMIAL[0] ? feedback : 68'd0;
        end
        return state[row_bit];
    endfunction

    // Key bit 59 enters first, no reflection and no final XOR
    for (genvar b = 0; b < 8; b++) begin : g_row
        localparam logic [67:0] COLUMN = column(b);
        assign row[b] = ^({seed, key} & COLUMN);
    end

endmodule
