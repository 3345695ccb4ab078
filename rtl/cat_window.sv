// ============================================================================
// cat_window.sv    Pending-update window with key forwarding
// ============================================================================

module cat_window #(
    parameter int DEPTH       = 8,
    parameter int INDEX_WIDTH = 3
) (
    input  logic                   clk,
    input  logic                   scan_en,
    input  logic                   rst_n,
    input  logic                   core_reset,

    // Reservation at acceptance
    input  logic                   allocate,
    output logic [INDEX_WIDTH-1:0] allocate_index,
    output logic                   free_next,
    output logic                   empty,

    // Command image one edge later
    input  logic                   fill,
    input  logic [INDEX_WIDTH-1:0] fill_index,
    input  logic [119:0]           fill_data,
    input  logic [2:0]             fill_opcode,
    input  logic                   fill_bank,
    input  logic [1:0]             fill_way,
    input  logic [7:0]             fill_row0,
    input  logic [7:0]             fill_row1,
    input  logic [9:0]             fill_sequence,

    // Oldest command not yet read
    output logic                   queued_valid,
    output logic [INDEX_WIDTH-1:0] queued_index,
    output logic [59:0]            queued_key,
    output logic [2:0]             queued_opcode,
    output logic                   queued_bank,
    output logic [1:0]             queued_way,
    output logic [7:0]             queued_row0,
    output logic [7:0]             queued_row1,
    output logic                   queued_blocked,
    input  logic                   read_issue,

    // Row check of an indirect read
    input  logic [7:0]             indirect_row,
    output logic                   indirect_blocked,

    // Entry decided at E5
    input  logic                   decide,
    input  logic [INDEX_WIDTH-1:0] decide_index,
    output logic [119:60]          decided_attributes,
    output logic [2:0]             decided_opcode,
    output logic                   decided_bank,
    output logic [1:0]             decided_way,
    output logic [7:0]             decided_row0,
    output logic [7:0]             decided_row1,
    output logic [9:0]             decided_sequence,
    input  logic                   decide_changes,
    input  logic                   decide_forward,
    input  logic [119:0]           commit_data,
    input  logic                   commit_bank,
    input  logic [1:0]             commit_way,

    // Oldest update waiting for its write
    output logic                   committed_valid,
    output logic [INDEX_WIDTH-1:0] committed_index,
    output logic [119:0]           committed_data,
    output logic                   committed_bank,
    output logic [1:0]             committed_way,
    output logic [7:0]             committed_row,
    input  logic                   write_issue,
    input  logic [INDEX_WIDTH-1:0] write_index,

    // Release once the write has passed E5
    input  logic                   retire,
    input  logic [INDEX_WIDTH-1:0] retire_index,

    // Forwarding to lookups
    input  logic                   lookup_e5,
    input  logic [59:0]            key_e4,
    input  logic [59:0]            key_e5,
    output logic                   forward_hit,
    output logic [47:0]            forward_fields
);

    localparam logic [2:0] FREE      = 3'd0;
    localparam logic [2:0] RESERVED  = 3'd1;
    localparam logic [2:0] QUEUED    = 3'd2;
    localparam logic [2:0] READING   = 3'd3;
    localparam logic [2:0] COMMITTED = 3'd4;
    localparam logic [2:0] WRITTEN   = 3'd5;

    localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

    logic [DEPTH-1:0][2:0]   state;
    logic [DEPTH-1:0][2:0]   state_next;
    logic [DEPTH-1:0]        forward;
    logic [DEPTH-1:0][119:0] data;
    logic [DEPTH-1:0][59:0]  key;
    logic [DEPTH-1:0][47:0]  fields;
    logic [DEPTH-1:0][59:0]  attributes;
    logic [DEPTH-1:0][2:0]   opcode;
    logic [DEPTH-1:0]        bank;
    logic [DEPTH-1:0][1:0]   way;
    logic [DEPTH-1:0][7:0]   row0;
    logic [DEPTH-1:0][7:0]   row1;
    logic [DEPTH-1:0][9:0]   sequence_number;

    logic [DEPTH-1:0]        is_free;
    logic [DEPTH-1:0]        is_queued;
    logic [DEPTH-1:0]        is_active;
    logic [DEPTH-1:0]        is_committed;
    logic [DEPTH-1:0]        is_forwardable;
    logic [DEPTH-1:0]        allocate_select;
    logic [DEPTH-1:0]        queued_select;
    logic [DEPTH-1:0]        committed_select;
    logic [DEPTH-1:0]        fill_select;
    logic [DEPTH-1:0]        decide_select;
    logic [DEPTH-1:0]        write_select;
    logic [DEPTH-1:0]        retire_select;
    logic [DEPTH-1:0]        key_match;
    logic [DEPTH-1:0]        newest_match;
    logic [DEPTH-1:0]        match_e5;
    logic                    fresh_valid;
    logic                    fresh_clock;
    logic [DEPTH-1:0]        older [DEPTH];
    logic [PAIRS-1:0]        first;
    logic                    order_clock;
    logic [59:0]             fresh_key;
    logic                    fresh_hit;
    logic [47:0]             fresh_fields;
    logic [47:0]             match_fields;

    function automatic int pair(input int lower, input int upper);
        return lower * DEPTH - lower * (lower + 1) / 2 + upper - lower - 1;
    endfunction

    // ----------------------------------------------------------------------------
    // Entry status
    // ----------------------------------------------------------------------------

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            is_free[i]        = state[i] == FREE;
            is_queued[i]      = state[i] == QUEUED;
            is_active[i]      = (state[i] == READING) || (state[i] == COMMITTED);
            is_committed[i]   = state[i] == COMMITTED;
            is_forwardable[i] = forward[i] && ((state[i] == COMMITTED) || (state[i] == WRITTEN));
            fill_select[i]    = fill && (fill_index == INDEX_WIDTH'(i));
            decide_select[i]  = decide && (decide_index == INDEX_WIDTH'(i));
            write_select[i]   = write_issue && (write_index == INDEX_WIDTH'(i));
            retire_select[i]  = retire && (retire_index == INDEX_WIDTH'(i));
        end
    end

    assign empty = &is_free;

    // ----------------------------------------------------------------------------
    // Age order
    // ----------------------------------------------------------------------------

    // older[i][j] is set when entry i was reserved before entry j. Only the
    // upper triangle is stored, and a new entry becomes younger than every other.
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            for (int j = 0; j < DEPTH; j++) begin
                if (i < j) begin
                    older[i][j] = first[pair(i, j)];
                end else if (i > j) begin
                    older[i][j] = !first[pair(j, i)];
                end else begin
                    older[i][j] = 1'b0;
                end
            end
        end
    end

    cat_clock_gate u_order_gate (
        .clk         (clk),
        .enable      (allocate || core_reset),
        .test_enable (scan_en),
        .gated_clk   (order_clock)
    );

    for (genvar i = 0; i < DEPTH; i++) begin : g_order
        for (genvar j = i + 1; j < DEPTH; j++) begin : g_pair
            always_ff @(posedge order_clock) begin
                if (allocate_select[j]) begin
                    first[pair(i, j)] <= 1'b1;
                end else if (allocate_select[i]) begin
                    first[pair(i, j)] <= 1'b0;
                end
            end
        end
    end

    // ----------------------------------------------------------------------------
    // Reservation
    // ----------------------------------------------------------------------------

    always_comb begin
        allocate_select = '0;
        allocate_index  = '0;
        for (int i = DEPTH - 1; i >= 0; i--) begin
            if (is_free[i]) begin
                allocate_select    = '0;
                allocate_select[i] = allocate;
                allocate_index     = INDEX_WIDTH'(i);
            end
        end
    end

    // ----------------------------------------------------------------------------
    // Oldest queued command and row rule
    // ----------------------------------------------------------------------------

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            queued_select[i] = is_queued[i];
            for (int j = 0; j < DEPTH; j++) begin
                if (is_queued[j] && older[j][i]) begin
                    queued_select[i] = 1'b0;
                end
            end
        end
    end

    always_comb begin
        queued_index  = '0;
        queued_key    = '0;
        queued_opcode = '0;
        queued_bank   = '0;
        queued_way    = '0;
        queued_row0   = '0;
        queued_row1   = '0;
        for (int i = 0; i < DEPTH; i++) begin
            queued_index  = queued_index  | (INDEX_WIDTH'(i) & {INDEX_WIDTH{queued_select[i]}});
            queued_key    = queued_key    | (key[i]          & {60{queued_select[i]}});
            queued_opcode = queued_opcode | (opcode[i]       & {3{queued_select[i]}});
            queued_bank   = queued_bank   | (bank[i]         & queued_select[i]);
            queued_way    = queued_way    | (way[i]          & {2{queued_select[i]}});
            queued_row0   = queued_row0   | (row0[i]         & {8{queued_select[i]}});
            queued_row1   = queued_row1   | (row1[i]         & {8{queued_select[i]}});
        end
    end

    assign queued_valid = |is_queued;

    // An update blocks a later read of either of its rows from its own read
    // slot until it is written, or until E5 when it changes nothing.
    always_comb begin
        queued_blocked   = 1'b0;
        indirect_blocked = 1'b0;
        for (int j = 0; j < DEPTH; j++) begin
            if (is_active[j] && ((row0[j] == queued_row0) || (row1[j] == queued_row1))) begin
                queued_blocked = 1'b1;
            end
            if (is_active[j] && ((row0[j] == indirect_row) || (row1[j] == indirect_row))) begin
                indirect_blocked = 1'b1;
            end
        end
    end

    // ----------------------------------------------------------------------------
    // Decided entry
    // ----------------------------------------------------------------------------

    // The key is not needed here. It is the read key, which the slot pipeline
    // carries to E5.
    always_comb begin
        decided_attributes = '0;
        decided_opcode     = '0;
        decided_bank       = '0;
        decided_way        = '0;
        decided_row0       = '0;
        decided_row1       = '0;
        decided_sequence   = '0;
        for (int i = 0; i < DEPTH; i++) begin
            if (decide_index == INDEX_WIDTH'(i)) begin
                decided_attributes = attributes[i];
                decided_opcode     = opcode[i];
                decided_bank       = bank[i];
                decided_way        = way[i];
                decided_row0       = row0[i];
                decided_row1       = row1[i];
                decided_sequence   = sequence_number[i];
            end
        end
    end

    // ----------------------------------------------------------------------------
    // Oldest committed update
    // ----------------------------------------------------------------------------

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            committed_select[i] = is_committed[i];
            for (int j = 0; j < DEPTH; j++) begin
                if (is_committed[j] && older[j][i]) begin
                    committed_select[i] = 1'b0;
                end
            end
        end
    end

    always_comb begin
        committed_index = '0;
        committed_data  = '0;
        committed_bank  = '0;
        committed_way   = '0;
        committed_row   = '0;
        for (int i = 0; i < DEPTH; i++) begin
            committed_index = committed_index | (INDEX_WIDTH'(i) & {INDEX_WIDTH{committed_select[i]}});
            committed_data  = committed_data  | (data[i] & {120{committed_select[i]}});
            committed_bank  = committed_bank  | (bank[i] & committed_select[i]);
            committed_way   = committed_way   | (way[i]  & {2{committed_select[i]}});
            committed_row   = committed_row   | ((bank[i] ? row1[i] : row0[i]) & {8{committed_select[i]}});
        end
    end

    assign committed_valid = |is_committed;

    // ----------------------------------------------------------------------------
    // Entry state
    // ----------------------------------------------------------------------------

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            state_next[i] = state[i];
            if (state[i] == FREE && allocate_select[i]) begin
                state_next[i] = RESERVED;
            end
            if (state[i] == RESERVED && fill_select[i]) begin
                state_next[i] = QUEUED;
            end
            if (state[i] == QUEUED && read_issue && queued_select[i]) begin
                state_next[i] = READING;
            end
            if (state[i] == READING && decide_select[i]) begin
                if (!decide_changes) begin
                    state_next[i] = FREE;
                end else if (write_select[i]) begin
                    state_next[i] = WRITTEN;
                end else begin
                    state_next[i] = COMMITTED;
                end
            end
            if (state[i] == COMMITTED && write_select[i]) begin
                state_next[i] = WRITTEN;
            end
            if (state[i] == WRITTEN && retire_select[i]) begin
                state_next[i] = FREE;
            end
        end
    end

    always_comb begin
        free_next = 1'b0;
        for (int i = 0; i < DEPTH; i++) begin
            if (state_next[i] == FREE) begin
                free_next = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (core_reset) begin
                state[i]   <= FREE;
                forward[i] <= 1'b0;
            end else begin
                state[i] <= state_next[i];
                if (decide_select[i]) begin
                    forward[i] <= decide_forward;
                end
            end
        end
    end

    // ----------------------------------------------------------------------------
    // Entry contents
    // ----------------------------------------------------------------------------

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic [119:0] entry_data;
        logic [2:0]   entry_opcode;
        logic         entry_bank;
        logic [1:0]   entry_way;
        logic [7:0]   entry_row0;
        logic [7:0]   entry_row1;
        logic [9:0]   entry_sequence;

        logic         fill_clock;
        logic         data_clock;

        // Fields fixed at acceptance
        cat_clock_gate u_fill_gate (
            .clk         (clk),
            .enable      (fill_select[i] || core_reset),
            .test_enable (scan_en),
            .gated_clk   (fill_clock)
        );

        always_ff @(posedge fill_clock) begin
            entry_opcode   <= fill_opcode;
            entry_row0     <= fill_row0;
            entry_row1     <= fill_row1;
            entry_sequence <= fill_sequence;
        end

        // Command image, then the committed word and its location
        cat_clock_gate u_data_gate (
            .clk         (clk),
            .enable      (fill_select[i] || (decide_select[i] && decide_changes) || core_reset),
            .test_enable (scan_en),
            .gated_clk   (data_clock)
        );

        always_ff @(posedge data_clock) begin
            entry_data <= fill_select[i] ? fill_data : commit_data;
            entry_bank <= fill_select[i] ? fill_bank : commit_bank;
            entry_way  <= fill_select[i] ? fill_way  : commit_way;
        end

        assign data[i]            = entry_data;
        assign key[i]             = entry_data[59:0];
        assign fields[i]          = entry_data[107:60];
        assign attributes[i]      = entry_data[119:60];
        assign opcode[i]          = entry_opcode;
        assign bank[i]            = entry_bank;
        assign way[i]             = entry_way;
        assign row0[i]            = entry_row0;
        assign row1[i]            = entry_row1;
        assign sequence_number[i] = entry_sequence;
    end

    // ----------------------------------------------------------------------------
    // Forwarding
    // ----------------------------------------------------------------------------

    // Entries already committed are compared from E4 to E5. The entry committed
    // at the lookup's own E5 edge is compared from E5 to E6 and wins, because
    // it is the newest.
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            key_match[i] = is_forwardable[i] && (key[i] == key_e4);
        end
        for (int i = 0; i < DEPTH; i++) begin
            newest_match[i] = key_match[i];
            for (int j = 0; j < DEPTH; j++) begin
                if (key_match[j] && older[i][j]) begin
                    newest_match[i] = 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            match_e5    <= '0;
            fresh_valid <= 1'b0;
        end else begin
            match_e5    <= newest_match;
            fresh_valid <= decide && decide_changes && decide_forward;
        end
    end

    // Copy of the word committed at the last edge
    cat_clock_gate u_fresh_gate (
        .clk         (clk),
        .enable      ((decide && decide_changes && decide_forward) || core_reset),
        .test_enable (scan_en),
        .gated_clk   (fresh_clock)
    );

    always_ff @(posedge fresh_clock) begin
        fresh_key    <= commit_data[59:0];
        fresh_fields <= commit_data[107:60];
    end

    always_comb begin
        match_fields = '0;
        for (int i = 0; i < DEPTH; i++) begin
            match_fields = match_fields | (fields[i] & {48{match_e5[i]}});
        end
    end

    assign fresh_hit      = fresh_valid && (fresh_key == key_e5);
    assign forward_hit    = fresh_hit || (|match_e5);
    assign forward_fields = fresh_hit ? fresh_fields : match_fields;

    // ----------------------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------------------

    // The pin keeps the checks off until the registered reset has acted, so a
    // simulation from a random start does not fire them at the first edge.

    // A lookup is never forwarded from an entry that has been released.
    for (genvar i = 0; i < DEPTH; i++) begin : g_check
        assert property (@(posedge clk) disable iff (core_reset || !rst_n)
            !(lookup_e5 && match_e5[i]) || (state[i] != FREE));
    end

    assert property (@(posedge clk) disable iff (core_reset || !rst_n)
        !allocate || (|is_free));

    assert property (@(posedge clk) disable iff (core_reset || !rst_n)
        (match_e5 & (match_e5 - DEPTH'(1))) == '0);

endmodule
