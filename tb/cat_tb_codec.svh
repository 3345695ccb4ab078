// ============================================================================
// cat_tb_codec.svh    Constants, hashes, SEC-DED and field packing
// ============================================================================

// ----------------------------------------------------------------------------
// Field layout
// ----------------------------------------------------------------------------

localparam logic [7:0]  POLY_BANK0      = 8'h07;
localparam logic [7:0]  POLY_BANK1      = 8'h1D;
localparam logic [7:0]  SEED0_DEFAULT   = 8'h5A;
localparam logic [7:0]  SEED1_DEFAULT   = 8'hA5;

localparam logic [2:0]  OP_INSERT       = 3'd1;
localparam logic [2:0]  OP_REROLE       = 3'd2;
localparam logic [2:0]  OP_DELETE       = 3'd3;
localparam logic [2:0]  OP_AGE          = 3'd4;
localparam logic [2:0]  OP_CLEAR        = 3'd5;

localparam logic [3:0]  OUT_INSERTED    = 4'd0;
localparam logic [3:0]  OUT_REFRESHED   = 4'd1;
localparam logic [3:0]  OUT_REROLED     = 4'd2;
localparam logic [3:0]  OUT_DELETED     = 4'd3;
localparam logic [3:0]  OUT_AGED        = 4'd4;
localparam logic [3:0]  OUT_EXPIRED     = 4'd5;
localparam logic [3:0]  OUT_CLEARED     = 4'd6;
localparam logic [3:0]  OUT_TABLE_FULL  = 4'd8;
localparam logic [3:0]  OUT_KEY_ABSENT  = 4'd9;
localparam logic [3:0]  OUT_NOT_VALID   = 4'd10;
localparam logic [3:0]  OUT_INVALID     = 4'd11;

localparam logic [1:0]  ROLE_EMPTY      = 2'd0;
localparam logic [1:0]  ROLE_LOCAL      = 2'd1;
localparam logic [1:0]  ROLE_ANCHOR     = 2'd2;
localparam logic [1:0]  ROLE_FOREIGN    = 2'd3;

// ----------------------------------------------------------------------------
// Register map
// ----------------------------------------------------------------------------

localparam logic [1:0]  RESP_OKAY          = 2'b00;
localparam logic [1:0]  RESP_SLVERR        = 2'b10;

localparam logic [11:0] ADDR_ID            = 12'h000;
localparam logic [11:0] ADDR_CONTROL       = 12'h004;
localparam logic [11:0] ADDR_STATUS        = 12'h008;
localparam logic [11:0] ADDR_SEED0         = 12'h010;
localparam logic [11:0] ADDR_SEED1         = 12'h014;
localparam logic [11:0] ADDR_ACTIVE_SEEDS  = 12'h018;
localparam logic [11:0] ADDR_INJECT        = 12'h020;
localparam logic [11:0] ADDR_CMD_STATUS    = 12'h030;
localparam logic [11:0] ADDR_IND_ADDR      = 12'h040;
localparam logic [11:0] ADDR_IND_CTRL      = 12'h044;
localparam logic [11:0] ADDR_IND_STATUS    = 12'h048;
localparam logic [11:0] ADDR_IND_DATA0     = 12'h050;
localparam logic [11:0] ADDR_COUNTERS      = 12'h100;

localparam logic [31:0] ID_VALUE           = 32'h4341_5401;
localparam int          AXI_TIMEOUT        = 4000;

typedef struct packed {
    logic [119:0] data;
    logic         corrected;
    logic         uncorrectable;
} decoded_t;

// ----------------------------------------------------------------------------
// Codec class
// ----------------------------------------------------------------------------

class cat_codec;

    function new();
        random_state = 64'h9E37_79B9_7F4A_7C15;
        build_ecc_tables();
    endfunction

    function logic [59:0]  entry_key(input logic [119:0] data);          return data[59:0];    endfunction
    function logic [1:0]   entry_role(input logic [119:0] data);         return data[61:60];   endfunction
    function logic [7:0]   entry_tunnel(input logic [119:0] data);       return data[69:62];   endfunction
    function logic [11:0]  entry_egress_vlan(input logic [119:0] data);  return data[81:70];   endfunction
    function logic [15:0]  entry_home_port(input logic [119:0] data);    return data[97:82];   endfunction
    function logic [9:0]   entry_policy(input logic [119:0] data);       return data[107:98];  endfunction
    function logic [11:0]  entry_age(input logic [119:0] data);          return data[119:108]; endfunction

    function logic [119:0] make_entry(input logic [59:0] key,
                                      input logic [1:0]  role,
                                      input logic [7:0]  tunnel,
                                      input logic [11:0] egress_vlan,
                                      input logic [15:0] home_port,
                                      input logic [9:0]  policy,
                                      input logic [11:0] age);
        return {age, policy, home_port, egress_vlan, tunnel, role, key};
    endfunction

    function logic [143:0] make_command(input logic [2:0]   opcode,
                                        input logic [119:0] data,
                                        input logic         bank,
                                        input logic [7:0]   row,
                                        input logic [1:0]   way,
                                        input logic [9:0]   sequence_number);
        return {sequence_number, way, row, bank, opcode, data};
    endfunction

    function logic [95:0] make_descriptor(input logic [59:0] key,
                                          input logic [15:0] port,
                                          input logic [19:0] tag);
        return {tag, port, key};
    endfunction

    // ----------------------------------------------------------------------------
    // CRC-8 row hash
    // ----------------------------------------------------------------------------

    function logic [7:0] crc8(input logic [59:0] key, input logic [7:0] seed, input logic [7:0] poly);
        logic [7:0] crc;
        logic       feedback;
        crc = seed;
        for (int i = 59; i >= 0; i--) begin
            feedback = crc[7] ^ key[i];
            crc      = {crc[6:0], 1'b0};
            if (feedback)
                crc = crc ^ poly;
        end
        return crc;
    endfunction

    // ----------------------------------------------------------------------------
    // SEC-DED (128,120)
    // ----------------------------------------------------------------------------

    int          ecc_position [120];
    int          ecc_data_index [128];

    function bit is_power_of_two(input int value);
        return value != 0 && (value & (value - 1)) == 0;
    endfunction

    function void build_ecc_tables();
        int position;
        position = 1;
        for (int i = 0; i < 128; i++)
            ecc_data_index[i] = -1;
        for (int i = 0; i < 120; i++) begin
            position++;
            while (is_power_of_two(position))
                position++;
            ecc_position[i]           = position;
            ecc_data_index[position]  = i;
        end
    endfunction

    function logic [127:0] ecc_encode(input logic [119:0] data);
        logic [6:0] check;
        check = '0;
        for (int i = 0; i < 120; i++)
            if (data[i])
                check = check ^ 7'(ecc_position[i]);
        return {^{check, data}, check, data};
    endfunction

    function decoded_t ecc_decode(input logic [127:0] stored);
        decoded_t   result;
        logic [6:0] syndrome;
        int         index;
        syndrome = '0;
        for (int i = 0; i < 120; i++)
            if (stored[i])
                syndrome = syndrome ^ 7'(ecc_position[i]);
        for (int j = 0; j < 7; j++)
            if (stored[120 + j])
                syndrome = syndrome ^ 7'(1 << j);
        result.data          = stored[119:0];
        result.corrected     = 1'b0;
        result.uncorrectable = 1'b0;
        if (^stored) begin
            result.corrected = 1'b1;
            index = ecc_data_index[syndrome];
            if (syndrome != 0 && index >= 0)
                result.data[index] = ~result.data[index];
        end else if (syndrome != 0) begin
            result.uncorrectable = 1'b1;
        end
        return result;
    endfunction

    // ----------------------------------------------------------------------------
    // Pseudo-random source
    // ----------------------------------------------------------------------------

    // A private generator keeps the stimulus identical when the simulator reseeds $urandom.
    logic [63:0] random_state;

    function logic [63:0] random64();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state;
    endfunction

    function int unsigned random_below(input int unsigned limit);
        return int'(random64() % 64'(limit));
    endfunction

endclass
