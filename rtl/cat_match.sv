// ============================================================================
// cat_match.sv    Key compare and pre-select of one channel
// ============================================================================

module cat_match (
    input  logic                 clk,
    input  logic [1:0]           way_valid,
    input  logic [1:0][119:0]    way_data,
    input  logic [1:0][7:0]      way_check,
    input  logic [1:0]           way_corrected,
    input  logic [1:0]           way_uncorrectable,
    input  logic [59:0]          key,
    input  logic                 named,
    input  logic                 named_way,
    output logic [1:0]           hit,
    output logic [1:0]           empty,
    output logic [1:0]           corrected,
    output logic [1:0]           uncorrectable,
    output logic [127:0]         word,
    output logic                 word_corrected,
    output logic                 word_uncorrectable
);

    logic [1:0] hit_next;
    logic [1:0] empty_next;
    logic [1:0] corrected_next;
    logic [1:0] uncorrectable_next;
    logic       second;

    // ----------------------------------------------------------------------------
    // Per-way flags
    // ----------------------------------------------------------------------------

    // A word with a double error neither hits nor counts as empty.
    for (genvar w = 0; w < 2; w++) begin : g_way
        logic usable;

        assign usable                = way_valid[w] && !way_uncorrectable[w];
        assign corrected_next[w]     = way_valid[w] && way_corrected[w];
        assign uncorrectable_next[w] = way_valid[w] && way_uncorrectable[w];
        assign hit_next[w]           = usable && (way_data[w][61:60] != 2'd0) && (way_data[w][59:0] == key);
        assign empty_next[w]         = usable && (way_data[w][61:60] == 2'd0);
    end

    // ----------------------------------------------------------------------------
    // Pre-select (E5)
    // ----------------------------------------------------------------------------

    assign second = named ? named_way : !hit_next[0];

    always_ff @(posedge clk) begin
        hit                <= hit_next;
        empty              <= empty_next;
        corrected          <= corrected_next;
        uncorrectable      <= uncorrectable_next;
        word               <= {way_check[second], way_data[second]};
        word_corrected     <= corrected_next[second];
        word_uncorrectable <= uncorrectable_next[second];
    end

endmodule
