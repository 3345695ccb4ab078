// ============================================================================
// cat_update_engine.sv    Roam update engine and slot arbitration
// ============================================================================

module cat_update_engine #(
    parameter int DEPTH       = 8,
    parameter int INDEX_WIDTH = 3
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   core_reset,
    input  logic                   axi_reset,

    // Command port
    input  logic                   cmd_valid,
    input  logic [143:0]           cmd_data,
    output logic                   cmd_ready,

    // Table state
    input  logic [7:0]             seed0,
    input  logic [7:0]             seed1,
    input  logic                   clear_running,
    input  logic                   clear_busy_next,
    output logic                   window_empty,

    // Owner of slot t
    input  logic                   lookup_e0,
    input  logic                   indirect_pending,
    input  logic [7:0]             indirect_row,
    output logic                   grant_write,
    output logic                   grant_indirect,
    output logic                   grant_read,
    output logic [INDEX_WIDTH-1:0] grant_index,
    output logic [59:0]            read_key,
    output logic                   read_named,
    output logic                   read_bank,
    output logic [1:0]             read_way,
    output logic [7:0]             read_row0,
    output logic [7:0]             read_row1,
    output logic                   write_bank,
    output logic [1:0]             write_way,
    output logic [7:0]             write_row,
    output logic [119:0]           write_data,
    output logic                   write_inject,
    output logic [6:0]             write_inject_bit_a,
    output logic [6:0]             write_inject_bit_b,
    output logic                   write_inject_double,

    // Read results at E5 and retirement at E4
    input  logic                   engine_read_e5,
    input  logic [INDEX_WIDTH-1:0] index_e5,
    input  logic [7:0]             hit,
    input  logic [7:0]             empty,
    input  logic [119:0]           addressed_data,
    input  logic                   addressed_uncorrectable,
    input  logic                   write_e4,
    input  logic [INDEX_WIDTH-1:0] index_e4,

    // Forwarding to lookups
    input  logic                   lookup_e5,
    input  logic [59:0]            key_e4,
    input  logic [59:0]            key_e5,
    output logic                   forward_hit,
    output logic [47:0]            forward_fields,

    // Error injection
    input  logic                   inject_arm_toggle,
    input  logic [6:0]             inject_bit_a,
    input  logic [6:0]             inject_bit_b,
    input  logic                   inject_double,
    output logic                   inject_armed,

    // Status
    output logic [31:0]            cmd_status,
    output logic                   count_applied,
    output logic                   count_unchanged
);

    localparam logic [2:0] INSERT         = 3'd1;
    localparam logic [2:0] REROLE         = 3'd2;
    localparam logic [2:0] DELETE         = 3'd3;
    localparam logic [2:0] AGE            = 3'd4;
    localparam logic [2:0] CLEAR_LOCATION = 3'd5;

    localparam logic [3:0] INSERTED       = 4'd0;
    localparam logic [3:0] REFRESHED      = 4'd1;
    localparam logic [3:0] REROLED        = 4'd2;
    localparam logic [3:0] DELETED        = 4'd3;
    localparam logic [3:0] AGED           = 4'd4;
    localparam logic [3:0] EXPIRED        = 4'd5;
    localparam logic [3:0] CLEARED        = 4'd6;
    localparam logic [3:0] TABLE_FULL     = 4'd8;
    localparam logic [3:0] KEY_ABSENT     = 4'd9;
    localparam logic [3:0] NOT_VALID      = 4'd10;
    localparam logic [3:0] INVALID        = 4'd11;

    logic                   accept;
    logic                   command_clock;
    logic [143:0]           command;
    logic                   fill;
    logic [INDEX_WIDTH-1:0] fill_index;
    logic [INDEX_WIDTH-1:0] allocate_index;
    logic                   free_next;
    logic [7:0]             hash_row0;
    logic [7:0]             hash_row1;
    logic                   fill_named;

    logic                   queued_valid;
    logic [INDEX_WIDTH-1:0] queued_index;
    logic [2:0]             queued_opcode;
    logic                   queued_blocked;
    logic                   indirect_blocked;
    logic                   committed_valid;
    logic [INDEX_WIDTH-1:0] committed_index;
    logic [119:0]           committed_data;
    logic                   committed_bank;
    logic [1:0]             committed_way;
    logic [7:0]             committed_row;

    logic [119:60]          image;
    logic [2:0]             opcode;
    logic                   named_bank;
    logic [1:0]             named_way;
    logic [7:0]             entry_row0;
    logic [7:0]             entry_row1;
    logic [9:0]             sequence_number;

    logic                   any_hit;
    logic                   any_empty;
    logic [2:0]             hit_location;
    logic [2:0]             empty_location;
    logic                   changes;
    logic                   forward;
    logic [119:0]           new_data;
    logic                   new_bank;
    logic [1:0]             new_way;
    logic [3:0]             outcome;
    logic [11:0]            old_age;
    logic [11:0]            step;

    logic                   slot_idle;
    logic [INDEX_WIDTH-1:0] write_index;
    logic                   write_wanted;
    logic                   indirect_ready;
    logic                   read_ready;
    logic                   indirect_last;
    logic                   arm_seen;
    logic                   arm_event;
    logic                   status_clock;
    logic                   inject_clock;

    // ----------------------------------------------------------------------------
    // Command register
    // ----------------------------------------------------------------------------

    assign accept = cmd_valid && cmd_ready;

    cat_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (accept || core_reset),
        .test_enable (scan_en),
        .gated_clk   (command_clock)
    );

    always_ff @(posedge command_clock) begin
        command    <= cmd_data;
        fill_index <= allocate_index;
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            fill <= 1'b0;
        end else begin
            fill <= accept;
        end
    end

    // The ready flop takes the pin reset. A command that transfers at the first
    // edge of a reset lands in live logic and is then lost with the window.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmd_ready <= 1'b0;
        end else begin
            cmd_ready <= !core_reset && !clear_busy_next && free_next;
        end
    end

    // ----------------------------------------------------------------------------
    // Command hash
    // ----------------------------------------------------------------------------

    cat_crc8 #(
        .POLYNOMIAL (8'h07)
    ) u_crc_bank0 (
        .key  (command[59:0]),
        .seed (seed0),
        .row  (hash_row0)
    );

    cat_crc8 #(
        .POLYNOMIAL (8'h1D)
    ) u_crc_bank1 (
        .key  (command[59:0]),
        .seed (seed1),
        .row  (hash_row1)
    );

    assign fill_named = (command[122:120] == AGE) || (command[122:120] == CLEAR_LOCATION);

    // ----------------------------------------------------------------------------
    // Window
    // ----------------------------------------------------------------------------

    cat_window #(
        .DEPTH       (DEPTH),
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_window (
        .clk                (clk),
        .scan_en            (scan_en),
        .rst_n              (rst_n),
        .core_reset         (core_reset),
        .allocate           (accept),
        .allocate_index     (allocate_index),
        .free_next          (free_next),
        .empty              (window_empty),
        .fill               (fill),
        .fill_index         (fill_index),
        .fill_data          (command[119:0]),
        .fill_opcode        (command[122:120]),
        .fill_bank          (command[123]),
        .fill_way           (command[133:132]),
        .fill_row0          (fill_named ? command[131:124] : hash_row0),
        .fill_row1          (fill_named ? command[131:124] : hash_row1),
        .fill_sequence      (command[143:134]),
        .queued_valid       (queued_valid),
        .queued_index       (queued_index),
        .queued_key         (read_key),
        .queued_opcode      (queued_opcode),
        .queued_bank        (read_bank),
        .queued_way         (read_way),
        .queued_row0        (read_row0),
        .queued_row1        (read_row1),
        .queued_blocked     (queued_blocked),
        .read_issue         (grant_read),
        .indirect_row       (indirect_row),
        .indirect_blocked   (indirect_blocked),
        .decide             (engine_read_e5),
        .decide_index       (index_e5),
        .decided_attributes (image),
        .decided_opcode     (opcode),
        .decided_bank       (named_bank),
        .decided_way        (named_way),
        .decided_row0       (entry_row0),
        .decided_row1       (entry_row1),
        .decided_sequence   (sequence_number),
        .decide_changes     (changes),
        .decide_forward     (forward),
        .commit_data        (new_data),
        .commit_bank        (new_bank),
        .commit_way         (new_way),
        .committed_valid    (committed_valid),
        .committed_index    (committed_index),
        .committed_data     (committed_data),
        .committed_bank     (committed_bank),
        .committed_way      (committed_way),
        .committed_row      (committed_row),
        .write_issue        (grant_write),
        .write_index        (write_index),
        .retire             (write_e4),
        .retire_index       (index_e4),
        .lookup_e5          (lookup_e5),
        .key_e4             (key_e4),
        .key_e5             (key_e5),
        .forward_hit        (forward_hit),
        .forward_fields     (forward_fields)
    );

    assign read_named = (queued_opcode == AGE) || (queued_opcode == CLEAR_LOCATION);

    // ----------------------------------------------------------------------------
    // Decision (E5 to E6)
    // ----------------------------------------------------------------------------

    // First hit and first empty way, bank 0 ways 0..3 then bank 1
    always_comb begin
        hit_location   = '0;
        empty_location = '0;
        for (int w = 7; w >= 0; w--) begin
            if (hit[w]) begin
                hit_location = 3'(w);
            end
            if (empty[w]) begin
                empty_location = 3'(w);
            end
        end
    end

    assign any_hit   = |hit;
    assign any_empty = |empty;
    assign old_age   = addressed_data[119:108];
    assign step      = image[119:108];

    always_comb begin
        changes  = 1'b0;
        forward  = 1'b1;
        new_data = addressed_data;
        new_bank = hit_location[2];
        new_way  = hit_location[1:0];
        outcome  = INVALID;

        if (opcode == INSERT && image[61:60] != 2'd0) begin
            new_data = {image, key_e5};
            if (any_hit) begin
                changes = 1'b1;
                outcome = REFRESHED;
            end else if (any_empty) begin
                changes  = 1'b1;
                new_bank = empty_location[2];
                new_way  = empty_location[1:0];
                outcome  = INSERTED;
            end else begin
                outcome = TABLE_FULL;
            end
        end

        if (opcode == REROLE && image[61:60] != 2'd0) begin
            new_data[61:60] = image[61:60];
            new_data[69:62] = image[69:62];
            new_data[97:82] = image[97:82];
            if (any_hit) begin
                changes = 1'b1;
                outcome = REROLED;
            end else begin
                outcome = KEY_ABSENT;
            end
        end

        if (opcode == DELETE) begin
            new_data[61:60] = 2'd0;
            if (any_hit) begin
                changes = 1'b1;
                outcome = DELETED;
            end else begin
                outcome = KEY_ABSENT;
            end
        end

        if (opcode == AGE) begin
            new_bank = named_bank;
            new_way  = named_way;
            if (addressed_uncorrectable || addressed_data[61:60] == 2'd0) begin
                outcome = NOT_VALID;
            end else if (old_age <= step) begin
                changes           = 1'b1;
                new_data[61:60]   = 2'd0;
                new_data[119:108] = 12'd0;
                outcome           = EXPIRED;
            end else begin
                changes           = 1'b1;
                new_data[119:108] = old_age - step;
                outcome           = AGED;
            end
        end

        // Only a valid word is forwarded. A damaged key cannot be trusted, and an
        // empty way still holds the key of its last delete, which would hide a
        // live copy of that key in another way until the write retires.
        if (opcode == CLEAR_LOCATION) begin
            changes  = 1'b1;
            new_bank = named_bank;
            new_way  = named_way;
            new_data = {60'd0, addressed_data[59:0]};
            forward  = !addressed_uncorrectable && addressed_data[61:60] != 2'd0;
            outcome  = CLEARED;
            if (addressed_uncorrectable) begin
                new_data = '0;
            end
        end
    end

    // ----------------------------------------------------------------------------
    // Slot arbitration
    // ----------------------------------------------------------------------------

    // The update decided in this cycle may take this slot for its own write.
    // An indirect read gives way to a ready engine read when the last read slot
    // went to an indirect read, so AXI reads cannot hold commands off.
    assign slot_idle      = !lookup_e0 && !clear_running && !core_reset;
    assign write_wanted   = committed_valid || (engine_read_e5 && changes);
    assign indirect_ready = indirect_pending && !indirect_blocked;
    assign read_ready     = queued_valid && !queued_blocked;
    assign grant_write    = slot_idle && write_wanted;
    assign grant_indirect = slot_idle && !write_wanted && indirect_ready && !(indirect_last && read_ready);
    assign grant_read     = slot_idle && !write_wanted && read_ready && !(indirect_ready && !indirect_last);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            indirect_last <= 1'b0;
        end else if (grant_indirect) begin
            indirect_last <= 1'b1;
        end else if (grant_read) begin
            indirect_last <= 1'b0;
        end
    end

    // The oldest committed update goes first. Otherwise the write, if any, is
    // the update decided in this cycle.
    always_comb begin
        if (committed_valid) begin
            write_index = committed_index;
            write_data  = committed_data;
            write_bank  = committed_bank;
            write_way   = committed_way;
            write_row   = committed_row;
        end else begin
            write_index = index_e5;
            write_data  = new_data;
            write_bank  = new_bank;
            write_way   = new_way;
            write_row   = new_bank ? entry_row1 : entry_row0;
        end
    end

    assign grant_index = grant_write ? write_index : queued_index;

    // ----------------------------------------------------------------------------
    // Error injection
    // ----------------------------------------------------------------------------

    assign arm_event    = (inject_arm_toggle != arm_seen) && !core_reset && !axi_reset;
    assign write_inject = grant_write && inject_armed;

    always_ff @(posedge clk) begin
        if (core_reset || axi_reset) begin
            arm_seen     <= 1'b0;
            inject_armed <= 1'b0;
        end else if (arm_event) begin
            arm_seen     <= inject_arm_toggle;
            inject_armed <= 1'b1;
        end else if (grant_write) begin
            inject_armed <= 1'b0;
        end
    end

    // Positions are held from the arm event, so a later register write
    // cannot move a flip that is already armed.
    cat_clock_gate u_inject_gate (
        .clk         (clk),
        .enable      (arm_event || core_reset),
        .test_enable (scan_en),
        .gated_clk   (inject_clock)
    );

    always_ff @(posedge inject_clock) begin
        write_inject_bit_a  <= inject_bit_a;
        write_inject_bit_b  <= inject_bit_b;
        write_inject_double <= inject_double;
    end

    // ----------------------------------------------------------------------------
    // Status
    // ----------------------------------------------------------------------------

    assign count_applied   = engine_read_e5 && changes;
    assign count_unchanged = engine_read_e5 && !changes;

    cat_clock_gate u_status_gate (
        .clk         (clk),
        .enable      (engine_read_e5 || core_reset),
        .test_enable (scan_en),
        .gated_clk   (status_clock)
    );

    always_ff @(posedge status_clock) begin
        if (core_reset) begin
            cmd_status <= '0;
        end else begin
            cmd_status <= {1'b1, 15'd0, outcome, 2'd0, sequence_number};
        end
    end

endmodule
