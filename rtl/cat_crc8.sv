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

    // Key bit 59 enters first, no reflection and no final XOR
    always_comb begin
        logic [7:0] state;
        logic       feedback;
        state = seed;
        for (int i = 59; i >= 0; i--) begin
            feedback = state[7] ^ key[i];
            state    = {state[6:0], 1'b0} ^ (POLYNOMIAL & {8{feedback}});
        end
        row = state;
    end

endmodule
