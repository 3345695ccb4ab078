// ============================================================================
// cat_lookup_pipe.sv    Slot owner and descriptor pipeline, E1 to E6
// ============================================================================

module cat_lookup_pipe #(
    parameter int INDEX_WIDTH = 3
) (
    input  logic                   clk,
    input  logic                   rst_n,

    // Owner of slot t
    input  logic                   lookup,
    input  logic                   engine_read,
    input  logic                   indirect_read,
    input  logic                   write,
    input  logic [INDEX_WIDTH-1:0] index,
    input  logic                   named,
    input  logic                   named_bank,
    input  logic [1:0]             named_way,
    input  logic [59:0]            key,
    input  logic [15:0]            port,
    input  logic [19:0]            tag,

    // Compare and pre-select
    output logic [59:0]            key_e4,
    output logic                   named_e4,
    output logic                   named_way_e4,

    // Select, decision and retirement
    output logic                   lookup_e5,
    output logic                   engine_read_e5,
    output logic                   indirect_read_e5,
    output logic [INDEX_WIDTH-1:0] index_e5,
    output logic                   named_e5,
    output logic                   named_bank_e5,
    output logic                   named_pair_e5,
    output logic [59:0]            key_e5,
    output logic                   write_e4,
    output logic [INDEX_WIDTH-1:0] index_e4,

    // Result side
    output logic                   lookup_e6,
    output logic [15:0]            port_e6,
    output logic [19:0]            tag_e6
);

    logic [6:1]                   lookup_q;
    logic [5:1]                   engine_read_q;
    logic [5:1]                   indirect_read_q;
    logic [4:1]                   write_q;
    logic [5:1][INDEX_WIDTH-1:0]  index_q;
    logic [5:1]                   named_q;
    logic [5:1]                   named_bank_q;
    logic [4:1][1:0]              named_way_q;
    logic                         named_pair_q;
    logic [5:1][59:0]             key_q;
    logic [6:1][15:0]             port_q;
    logic [6:1][19:0]             tag_q;

    // ----------------------------------------------------------------------------
    // Slot owner
    // ----------------------------------------------------------------------------

    // Every owner bit is cleared at an edge where rst_n is sampled low, which
    // drops each lookup in flight.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup_q        <= '0;
            engine_read_q   <= '0;
            indirect_read_q <= '0;
            write_q         <= '0;
        end else begin
            lookup_q        <= {lookup_q[5:1], lookup};
            engine_read_q   <= {engine_read_q[4:1], engine_read};
            indirect_read_q <= {indirect_read_q[4:1], indirect_read};
            write_q         <= {write_q[3:1], write};
        end
    end

    // ----------------------------------------------------------------------------
    // Key, location and descriptor
    // ----------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        index_q      <= {index_q[4:1], index};
        named_q      <= {named_q[4:1], named};
        named_bank_q <= {named_bank_q[4:1], named_bank};
        named_way_q  <= {named_way_q[3:1], named_way};
        named_pair_q <= named_way_q[4][1];
        key_q        <= {key_q[4:1], key};
        port_q       <= {port_q[5:1], port};
        tag_q        <= {tag_q[5:1], tag};
    end

    // ----------------------------------------------------------------------------
    // Stage outputs
    // ----------------------------------------------------------------------------

    assign key_e4           = key_q[4];
    assign named_e4         = named_q[4];
    assign named_way_e4     = named_way_q[4][0];
    assign lookup_e5        = lookup_q[5];
    assign engine_read_e5   = engine_read_q[5];
    assign indirect_read_e5 = indirect_read_q[5];
    assign index_e5         = index_q[5];
    assign named_e5         = named_q[5];
    assign named_bank_e5    = named_bank_q[5];
    assign named_pair_e5    = named_pair_q;
    assign key_e5           = key_q[5];
    assign write_e4         = write_q[4];
    assign index_e4         = index_q[4];
    assign lookup_e6        = lookup_q[6];
    assign port_e6          = port_q[6];
    assign tag_e6           = tag_q[6];

endmodule
