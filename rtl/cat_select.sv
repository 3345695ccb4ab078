// ============================================================================
// cat_select.sv    Eight-way select and forwarding override
// ============================================================================

module cat_select (
    input  logic                clk,

    // Channels at E5
    input  logic [3:0][1:0]     channel_hit,
    input  logic [3:0][1:0]     channel_empty,
    input  logic [3:0][1:0]     channel_corrected,
    input  logic [3:0][1:0]     channel_uncorrectable,
    input  logic [3:0][127:0]   channel_word,
    input  logic [3:0]          channel_word_corrected,
    input  logic [3:0]          channel_word_uncorrectable,

    // Slot at E5
    input  logic                named,
    input  logic                named_bank,
    input  logic                named_pair,
    input  logic                forward_hit,
    input  logic [47:0]         forward_fields,

    // Engine and indirect reads
    output logic [7:0]          hit,
    output logic [7:0]          empty,
    output logic [127:0]        addressed_word,
    output logic                addressed_corrected,
    output logic                addressed_uncorrectable,

    // Selected entry (E6)
    output logic                hit_e6,
    output logic [47:0]         fields_e6,
    output logic                corrected_e6,
    output logic                uncorrectable_e6
);

    logic [1:0]  channel;
    logic        memory_hit;
    logic        entry_hit;
    logic [47:0] entry_fields;

    // ----------------------------------------------------------------------------
    // Channel select
    // ----------------------------------------------------------------------------

    assign hit   = channel_hit;
    assign empty = channel_empty;

    // First hit in order bank 0 ways 0..3 then bank 1, or the named location
    always_comb begin
        channel = 2'd0;
        for (int c = 3; c >= 0; c--) begin
            if (|channel_hit[c]) begin
                channel = 2'(c);
            end
        end
        if (named) begin
            channel = {named_bank, named_pair};
        end
    end

    assign addressed_word          = channel_word[channel];
    assign addressed_corrected     = channel_word_corrected[channel];
    assign addressed_uncorrectable = channel_word_uncorrectable[channel];
    assign memory_hit              = |channel_hit;

    // ----------------------------------------------------------------------------
    // Forwarding override
    // ----------------------------------------------------------------------------

    // A forwarded entry with role 0 is a delete or an expiry and reads as a miss.
    always_comb begin
        if (forward_hit) begin
            entry_hit    = forward_fields[1:0] != 2'd0;
            entry_fields = forward_fields;
        end else begin
            entry_hit    = memory_hit;
            entry_fields = addressed_word[107:60];
        end
    end

    always_ff @(posedge clk) begin
        hit_e6           <= entry_hit;
        fields_e6        <= entry_fields & {48{entry_hit}};
        corrected_e6     <= |channel_corrected;
        uncorrectable_e6 <= |channel_uncorrectable;
    end

endmodule
