// ============================================================================
// cat_tb_model.svh    Reference model of table, engine and results
// ============================================================================

localparam longint NEVER          = 64'h7FFF_FFFF_FFFF_FFFF;
localparam int     LATENCY        = 10;
localparam int     CLEAR_CYCLES   = 256;

localparam int     CNT_LOOKUPS       = 0;
localparam int     CNT_HITS          = 1;
localparam int     CNT_MISSES        = 2;
localparam int     CNT_CORRECTED     = 3;
localparam int     CNT_UNCORRECTABLE = 4;
localparam int     CNT_APPLIED       = 5;
localparam int     CNT_UNCHANGED     = 6;

typedef struct {
    int           id;
    logic [143:0] command;
    longint       accept_edge;
    logic [7:0]   row0;
    logic [7:0]   row1;
} queued_command_t;

typedef struct {
    int           id;
    logic [9:0]   sequence_number;
    logic [3:0]   outcome;
    longint       read_slot;
    logic [7:0]   row0;
    logic [7:0]   row1;
    bit           changes;
    bit           forward;
    logic         bank;
    logic [7:0]   row;
    logic [1:0]   way;
    logic [119:0] data;
    bit           written;
    longint       write_slot;
    longint       release_edge;
} update_t;

typedef struct {
    logic [9:0]   sequence_number;
    logic [3:0]   outcome;
    longint       earliest;
    longint       latest;
} completion_t;

typedef struct {
    longint       capture_edge;
    logic [59:0]  key;
    logic [111:0] expected;
    bit           hit;
    logic [7:0]   tunnel_index;
    bit           clear_alternative;
} expected_lookup_t;

// ----------------------------------------------------------------------------
// Model class
// ----------------------------------------------------------------------------

class cat_model extends cat_codec;

    // ----------------------------------------------------------------------------
    // Model state
    // ----------------------------------------------------------------------------

    int unsigned  window_depth = 8;
    longint       edge_number  = 0;
    bit           checks_on    = 1'b0;
    int           error_count  = 0;
    bit           sampled_result_valid;
    logic [111:0] sampled_result;

    logic [127:0] table_word [2][4][256];
    logic [63:0]  tunnel_value [256];
    logic [63:0]  tunnel_previous [256];
    longint       tunnel_change_start [256];
    longint       tunnel_change_end [256];

    logic [7:0]   active_seed0;
    logic [7:0]   active_seed1;

    // AXI register images
    logic [7:0]   shadow_seed0;
    logic [7:0]   shadow_seed1;
    logic [6:0]   shadow_inject_a;
    logic [6:0]   shadow_inject_b;
    logic         shadow_inject_double;
    logic [10:0]  shadow_ind_address;
    logic [31:0]  shadow_ind_data [4];
    logic [1:0]   shadow_ind_status;
    int           indirect_launches;

    // Core injection flag
    logic         inject_armed;
    logic [6:0]   inject_bit_a;
    logic [6:0]   inject_bit_b;
    logic         inject_double;

    logic [31:0]  model_count [7];
    bit           counters_ambiguous;

    queued_command_t   command_queue [$];
    update_t           updates [$];
    completion_t       completions [$];
    expected_lookup_t  expected_lookups [$];
    longint            window_release [int];
    int                next_command_id = 0;
    logic              last_update_bank;
    logic [7:0]        last_update_row;
    logic [1:0]        last_update_way;
    longint            last_read_slot = -1000;

    // Clear and reset tracking
    bit           core_in_reset;
    bit           post_reset_clear;
    longint       core_release_edge;
    bit           clear_requested;
    bit           clear_saw_low;
    longint       clear_low_edge;
    longint       clear_request_edge;
    longint       clear_done_edge;
    int           clear_miss_count;
    int           clear_old_count;
    longint       clear_first_miss_edge;

    // Indirect table read that the core is known to hold
    bit           indirect_known;
    bit           indirect_done;
    logic         indirect_bank;
    logic [7:0]   indirect_row;
    logic [1:0]   indirect_way;
    logic [127:0] indirect_word;
    longint       indirect_slot;

    // Owner of the last read slot, and indirect reads taken ahead of a ready command
    bit           last_read_indirect;
    int           indirect_reads_passed;
    int           engine_reads;
    int           indirect_reads;

    // Result statistics
    int           latency_min      = 1000;
    int           latency_max      = 0;
    int           lost_lookups     = 0;
    int           dropped_lookups  = 0;
    longint       answered_lookups = 0;
    longint       measure_start    = NEVER;
    longint       measure_end      = NEVER;
    longint       measured_answers = 0;
    int           occupancy_history [4];
    longint       ready_low_since;

    // Focus-key trace for the effect-point runs
    bit           trace_enabled;
    logic [59:0]  trace_key;
    bit           trace_lookup [longint];
    int           trace_hits;
    int           trace_misses;
    longint       trace_read_slot [$];
    longint       trace_write_slot [$];

    // ----------------------------------------------------------------------------
    // Failure reporting
    // ----------------------------------------------------------------------------

    function void report_failure(input string reason);
        error_count++;
        $display("BENCH FAIL %s (clk edge %0d)", reason, edge_number);
        if (error_count >= 8)
            $fatal(1, "too many failures");
        else
            $error("%s", reason);
    endfunction

    // ----------------------------------------------------------------------------
    // Model reset
    // ----------------------------------------------------------------------------

    function void clear_table_words();
        for (int b = 0; b < 2; b++)
            for (int w = 0; w < 4; w++)
                for (int r = 0; r < 256; r++)
                    table_word[b][w][r] = '0;
    endfunction

    function void reset_axi_images();
        shadow_seed0         = SEED0_DEFAULT;
        shadow_seed1         = SEED1_DEFAULT;
        shadow_inject_a      = '0;
        shadow_inject_b      = '0;
        shadow_inject_double = 1'b0;
        shadow_ind_address   = '0;
        shadow_ind_status    = '0;
        indirect_launches    = 0;
        for (int i = 0; i < 4; i++)
            shadow_ind_data[i] = '0;
    endfunction

    function void reset_core_model();
        clear_table_words();
        for (int i = 0; i < 256; i++) begin
            tunnel_value[i]        = '0;
            tunnel_previous[i]     = '0;
            tunnel_change_start[i] = NEVER;
            tunnel_change_end[i]   = NEVER;
        end
        for (int i = 0; i < 7; i++)
            model_count[i] = '0;
        command_queue.delete();
        updates.delete();
        completions.delete();
        window_release.delete();
        inject_armed      = 1'b0;
        indirect_launches = 0;
        clear_requested   = 1'b0;
        clear_saw_low     = 1'b0;
        indirect_known    = 1'b0;
        indirect_done     = 1'b0;
        last_read_indirect    = 1'b0;
        indirect_reads_passed = 0;
        for (int i = 0; i < 4; i++)
            occupancy_history[i] = 0;
    endfunction

    function new();
        super.new();
        active_seed0       = SEED0_DEFAULT;
        active_seed1       = SEED1_DEFAULT;
        core_in_reset      = 1'b1;
        post_reset_clear   = 1'b0;
        core_release_edge  = 0;
        counters_ambiguous = 1'b0;
        clear_done_edge    = -1000;
        clear_miss_count   = 0;
        clear_old_count    = 0;
        clear_first_miss_edge = NEVER;
        trace_enabled      = 1'b0;
        trace_key          = '0;
        trace_hits         = 0;
        trace_misses       = 0;
        engine_reads       = 0;
        indirect_reads     = 0;
        ready_low_since    = 0;
        reset_axi_images();
        reset_core_model();
    endfunction

    // ----------------------------------------------------------------------------
    // Table views
    // ----------------------------------------------------------------------------

    function logic [7:0] row_of(input logic [59:0] key, input bit bank);
        return bank ? crc8(key, active_seed1, POLY_BANK1) : crc8(key, active_seed0, POLY_BANK0);
    endfunction

    // Newest decided, unwritten update of one location, as the window forwards it.
    function int pending_update(input bit bank, input logic [7:0] row, input logic [1:0] way);
        int found;
        found = -1;
        foreach (updates[i])
            if (updates[i].changes && !updates[i].written &&
                updates[i].bank == bank && updates[i].row == row && updates[i].way == way)
                found = i;
        return found;
    endfunction

    // Word errors of the eight ways at a pair of rows
    function logic [1:0] row_flags(input logic [7:0] row0, input logic [7:0] row1);
        decoded_t   decoded;
        logic [1:0] flags;
        flags = '0;
        for (int b = 0; b < 2; b++)
            for (int w = 0; w < 4; w++) begin
                decoded  = ecc_decode(table_word[b][w][b ? row1 : row0]);
                flags[0] = flags[0] | decoded.corrected;
                flags[1] = flags[1] | decoded.uncorrectable;
            end
        return flags;
    endfunction

    // Errors in the named row other than the named word make the read-slot counters depend on how many words a
    // location access reads, so such a case is flagged instead of counted.
    function void note_location_read(input bit bank, input logic [7:0] row, input logic [1:0] way);
        decoded_t decoded;
        logic [1:0] flags;
        for (int b = 0; b < 2; b++)
            for (int w = 0; w < 4; w++) begin
                decoded = ecc_decode(table_word[b][w][row]);
                if ((b != bank || w != way) && (decoded.corrected || decoded.uncorrectable))
                    counters_ambiguous = 1'b1;
            end
        flags = row_flags(row, row);
        if (flags[0])
            model_count[CNT_CORRECTED]++;
        if (flags[1])
            model_count[CNT_UNCORRECTABLE]++;
    endfunction

    // Logical state of a key for a lookup captured now, with the bucket position where it stands
    function bit find_entry(input logic [59:0] key, output logic [119:0] data,
                            output logic bank, output logic [7:0] row, output logic [1:0] way);
        decoded_t   decoded;
        logic [7:0] rows [2];
        logic [119:0] word;
        bit         usable;
        int         pending;
        rows[0] = row_of(key, 0);
        rows[1] = row_of(key, 1);
        data    = '0;
        bank    = 1'b0;
        row     = '0;
        way     = '0;
        for (int b = 0; b < 2; b++)
            for (int w = 0; w < 4; w++) begin
                decoded = ecc_decode(table_word[b][w][rows[b]]);
                word    = decoded.data;
                usable  = !decoded.uncorrectable;
                pending = pending_update(b[0], rows[b], w[1:0]);
                if (pending >= 0 && updates[pending].forward) begin
                    word   = updates[pending].data;
                    usable = 1'b1;
                end
                if (usable && entry_role(word) != ROLE_EMPTY && entry_key(word) == key) begin
                    data = word;
                    bank = b[0];
                    row  = rows[b];
                    way  = w[1:0];
                    return 1'b1;
                end
            end
        return 1'b0;
    endfunction

    // ----------------------------------------------------------------------------
    // Lookups
    // ----------------------------------------------------------------------------

    function void capture_lookup(input logic [95:0] descriptor);
        expected_lookup_t entry;
        logic [119:0]     data;
        logic             bank;
        logic [7:0]       row;
        logic [1:0]       way;
        logic [1:0]       flags;
        logic [59:0]      key;
        logic [15:0]      port;
        bit               hit;
        key  = descriptor[59:0];
        port = descriptor[75:60];
        hit  = find_entry(key, data, bank, row, way);
        flags = row_flags(row_of(key, 0), row_of(key, 1));
        entry.capture_edge      = edge_number;
        entry.key               = key;
        entry.hit               = hit;
        entry.tunnel_index      = hit ? entry_tunnel(data) : 8'd0;
        entry.clear_alternative = clear_requested;
        entry.expected          = '0;
        entry.expected[111:92]  = descriptor[95:76];
        entry.expected[90]      = flags[0];
        entry.expected[91]      = flags[1];
        if (hit) begin
            entry.expected[75:64] = entry_egress_vlan(data);
            entry.expected[85:76] = entry_policy(data);
            entry.expected[87:86] = entry_role(data);
            entry.expected[88]    = 1'b1;
            entry.expected[89]    = entry_home_port(data) != port;
        end
        expected_lookups.push_back(entry);
        model_count[CNT_LOOKUPS]++;
        if (trace_enabled && key == trace_key) begin
            trace_lookup[edge_number] = 1'b1;
            if (hit)
                trace_hits++;
            else
                trace_misses++;
        end
    endfunction

    function logic [63:0] tunnel_at(input logic [7:0] index, input longint at_edge, output bit either);
        either = 1'b0;
        if (at_edge < tunnel_change_start[index])
            return tunnel_previous[index];
        if (at_edge <= tunnel_change_end[index])
            either = 1'b1;
        return tunnel_value[index];
    endfunction

    function string describe_result(input logic [111:0] result);
        return $sformatf("tag %05h unc %0d cor %0d mis %0d hit %0d role %0d policy %03h vlan %03h tunnel %016h",
                         result[111:92], result[91], result[90], result[89], result[88], result[87:86],
                         result[85:76], result[75:64], result[63:0]);
    endfunction

    function void check_result();
        expected_lookup_t entry;
        logic [111:0]     expected;
        logic [111:0]     previous;
        logic [111:0]     alternative;
        bit               either;
        bit               matches_old;
        bit               matches_clear;
        int               latency;

        if (expected_lookups.size() != 0 && expected_lookups[0].capture_edge + LATENCY + 1 < edge_number) begin
            lost_lookups++;
            report_failure($sformatf("lookup captured at edge %0d got no result", expected_lookups[0].capture_edge));
            void'(expected_lookups.pop_front());
        end

        if (!sampled_result_valid) begin
            if (sampled_result != '0)
                report_failure($sformatf("sampled_result %028h while sampled_result_valid is low", sampled_result));
            if (expected_lookups.size() != 0 && expected_lookups[0].capture_edge + LATENCY + 1 == edge_number) begin
                lost_lookups++;
                report_failure($sformatf("lookup captured at edge %0d got no result", expected_lookups[0].capture_edge));
                void'(expected_lookups.pop_front());
            end
            return;
        end

        if (expected_lookups.size() == 0) begin
            report_failure("sampled_result_valid without a captured lookup");
            return;
        end

        entry   = expected_lookups.pop_front();
        latency = int'(edge_number - 1 - entry.capture_edge);
        if (latency < latency_min)
            latency_min = latency;
        if (latency > latency_max)
            latency_max = latency;
        answered_lookups++;
        if (entry.capture_edge >= measure_start && entry.capture_edge < measure_end)
            measured_answers++;
        if (latency != LATENCY)
            report_failure($sformatf("lookup captured at edge %0d answered after %0d cycles", entry.capture_edge, latency));

        expected = entry.expected;
        previous = entry.expected;
        if (entry.hit) begin
            expected[63:0] = tunnel_at(entry.tunnel_index, entry.capture_edge + 7, either);
            previous[63:0] = either ? tunnel_previous[entry.tunnel_index] : expected[63:0];
        end
        alternative          = '0;
        alternative[111:92]  = expected[111:92];
        matches_old          = (sampled_result == expected) || (sampled_result == previous);
        matches_clear        = entry.clear_alternative && sampled_result == alternative;

        if (!matches_old && !matches_clear) begin
            report_failure($sformatf("result of lookup key %015h captured at edge %0d differs", entry.key, entry.capture_edge));
            $display("    expected %s", describe_result(expected));
            if (either)
                $display("    or       %s", describe_result(previous));
            if (entry.clear_alternative)
                $display("    or       %s", describe_result(alternative));
            $display("    actual   %s", describe_result(sampled_result));
        end else if (entry.clear_alternative) begin
            if (matches_clear && !matches_old) begin
                clear_miss_count++;
                if (entry.capture_edge < clear_first_miss_edge)
                    clear_first_miss_edge = entry.capture_edge;
            end else if (matches_old && !matches_clear) begin
                clear_old_count++;
                if (entry.capture_edge > clear_first_miss_edge)
                    report_failure($sformatf("lookup captured at edge %0d saw the table after clear misses began", entry.capture_edge));
            end
        end

        if (sampled_result[88])
            model_count[CNT_HITS]++;
        else
            model_count[CNT_MISSES]++;
        if (sampled_result[90])
            model_count[CNT_CORRECTED]++;
        if (sampled_result[91])
            model_count[CNT_UNCORRECTABLE]++;
    endfunction

    // ----------------------------------------------------------------------------
    // Update engine
    // ----------------------------------------------------------------------------

    function bit row_blocked(input logic [7:0] row0, input logic [7:0] row1, input longint slot);
        foreach (updates[i])
            if ((updates[i].row0 == row0 || updates[i].row1 == row1) &&
                (slot <= updates[i].read_slot + 5 || (updates[i].changes && !updates[i].written)))
                return 1'b1;
        return 1'b0;
    endfunction

    function void command_rows(input logic [143:0] command, output logic [7:0] row0, output logic [7:0] row1);
        logic [2:0] opcode;
        opcode = command[122:120];
        if (opcode == OP_AGE || opcode == OP_CLEAR) begin
            row0 = command[131:124];
            row1 = command[131:124];
        end else begin
            row0 = row_of(command[59:0], 0);
            row1 = row_of(command[59:0], 1);
        end
    endfunction

    function void accept_command(input logic [143:0] command);
        queued_command_t entry;
        entry.id          = next_command_id++;
        entry.command     = command;
        entry.accept_edge = edge_number;
        command_rows(command, entry.row0, entry.row1);
        command_queue.push_back(entry);
        window_release[entry.id] = NEVER;
    endfunction

    function void decide_command(input queued_command_t queued);
        update_t      update;
        decoded_t     decoded [2][4];
        logic [7:0]   rows [2];
        logic [119:0] image;
        logic [2:0]   opcode;
        logic [1:0]   role;
        logic [1:0]   flags;
        logic [11:0]  age;
        logic [11:0]  step;
        int           hit_bank;
        int           hit_way;
        int           empty_bank;
        int           empty_way;
        bit           role_valid;

        image   = queued.command[119:0];
        opcode  = queued.command[122:120];
        role    = image[61:60];
        rows[0] = queued.row0;
        rows[1] = queued.row1;
        role_valid = role != ROLE_EMPTY;

        update.id              = queued.id;
        update.sequence_number = queued.command[143:134];
        update.read_slot       = edge_number;
        last_read_slot         = edge_number;
        update.row0            = queued.row0;
        update.row1            = queued.row1;
        update.changes         = 1'b0;
        update.forward         = 1'b1;
        update.bank            = 1'b0;
        update.row             = '0;
        update.way             = '0;
        update.data            = '0;
        update.written         = 1'b0;
        update.write_slot      = NEVER;
        update.release_edge    = NEVER;
        update.outcome         = OUT_INVALID;

        // Eight words of the read
        hit_bank   = -1;
        hit_way    = -1;
        empty_bank = -1;
        empty_way  = -1;
        for (int b = 0; b < 2; b++)
            for (int w = 0; w < 4; w++) begin
                decoded[b][w] = ecc_decode(table_word[b][w][rows[b]]);
                if (!decoded[b][w].uncorrectable && hit_bank < 0 &&
                    entry_role(decoded[b][w].data) != ROLE_EMPTY && entry_key(decoded[b][w].data) == image[59:0]) begin
                    hit_bank = b;
                    hit_way  = w;
                end
                if (!decoded[b][w].uncorrectable && empty_bank < 0 && entry_role(decoded[b][w].data) == ROLE_EMPTY) begin
                    empty_bank = b;
                    empty_way  = w;
                end
            end

        // Read-slot error counters
        if (opcode == OP_AGE || opcode == OP_CLEAR) begin
            note_location_read(queued.command[123], queued.command[131:124], queued.command[133:132]);
        end else begin
            flags = row_flags(rows[0], rows[1]);
            if (flags[0])
                model_count[CNT_CORRECTED]++;
            if (flags[1])
                model_count[CNT_UNCORRECTABLE]++;
            if (flags != 2'b00 && !(opcode inside {OP_INSERT, OP_REROLE, OP_DELETE} && (role_valid || opcode == OP_DELETE)))
                counters_ambiguous = 1'b1;
        end

        case (opcode)
            OP_INSERT: begin
                if (!role_valid) begin
                    update.outcome = OUT_INVALID;
                end else if (hit_bank >= 0) begin
                    update.outcome = OUT_REFRESHED;
                    update.changes = 1'b1;
                    update.bank    = hit_bank[0];
                    update.way     = hit_way[1:0];
                    update.data    = image;
                end else if (empty_bank >= 0) begin
                    update.outcome = OUT_INSERTED;
                    update.changes = 1'b1;
                    update.bank    = empty_bank[0];
                    update.way     = empty_way[1:0];
                    update.data    = image;
                end else begin
                    update.outcome = OUT_TABLE_FULL;
                end
            end
            OP_REROLE: begin
                if (!role_valid) begin
                    update.outcome = OUT_INVALID;
                end else if (hit_bank >= 0) begin
                    update.outcome = OUT_REROLED;
                    update.changes = 1'b1;
                    update.bank    = hit_bank[0];
                    update.way     = hit_way[1:0];
                    update.data    = decoded[hit_bank][hit_way].data;
                    update.data[61:60] = role;
                    update.data[69:62] = image[69:62];
                    update.data[97:82] = image[97:82];
                end else begin
                    update.outcome = OUT_KEY_ABSENT;
                end
            end
            OP_DELETE: begin
                if (hit_bank >= 0) begin
                    update.outcome = OUT_DELETED;
                    update.changes = 1'b1;
                    update.bank    = hit_bank[0];
                    update.way     = hit_way[1:0];
                    update.data    = decoded[hit_bank][hit_way].data;
                    update.data[61:60] = ROLE_EMPTY;
                end else begin
                    update.outcome = OUT_KEY_ABSENT;
                end
            end
            OP_AGE: begin
                update.bank = queued.command[123];
                update.way  = queued.command[133:132];
                if (decoded[update.bank][update.way].uncorrectable ||
                    entry_role(decoded[update.bank][update.way].data) == ROLE_EMPTY) begin
                    update.outcome = OUT_NOT_VALID;
                end else begin
                    update.changes = 1'b1;
                    update.data    = decoded[update.bank][update.way].data;
                    age            = entry_age(update.data);
                    step           = image[119:108];
                    if (age <= step) begin
                        update.outcome       = OUT_EXPIRED;
                        update.data[61:60]   = ROLE_EMPTY;
                        update.data[119:108] = '0;
                    end else begin
                        update.outcome       = OUT_AGED;
                        update.data[119:108] = age - step;
                    end
                end
            end
            OP_CLEAR: begin
                update.bank    = queued.command[123];
                update.way     = queued.command[133:132];
                update.changes = 1'b1;
                update.outcome = OUT_CLEARED;
                update.data    = '0;
                if (!decoded[update.bank][update.way].uncorrectable)
                    update.data[59:0] = entry_key(decoded[update.bank][update.way].data);

                // An empty way keeps the key of its delete, so forwarding it would hide a live copy elsewhere
                update.forward = !decoded[update.bank][update.way].uncorrectable &&
                                 entry_role(decoded[update.bank][update.way].data) != ROLE_EMPTY;
            end
            default: update.outcome = OUT_INVALID;
        endcase
        if (opcode == OP_AGE || opcode == OP_CLEAR)
            update.row = queued.command[131:124];
        else
            update.row = rows[update.bank];

        if (update.changes) begin
            last_update_bank = update.bank;
            last_update_row  = update.row;
            last_update_way  = update.way;
        end
        if (update.changes)
            model_count[CNT_APPLIED]++;
        else
            model_count[CNT_UNCHANGED]++;
        if (!update.changes) begin
            update.release_edge       = edge_number + 6;
            window_release[update.id] = edge_number + 6;
        end
        updates.push_back(update);
        if (trace_enabled && entry_key(update.data) == trace_key && update.changes)
            trace_read_slot.push_back(edge_number);
    endfunction

    function void write_update(input int index);
        logic [127:0] stored;
        stored = ecc_encode(updates[index].data);
        if (inject_armed) begin
            stored[inject_bit_a] = ~stored[inject_bit_a];
            if (inject_double)
                stored[inject_bit_b] = ~stored[inject_bit_b];
            inject_armed = 1'b0;
        end
        table_word[updates[index].bank][updates[index].way][updates[index].row] = stored;
        updates[index].written      = 1'b1;
        updates[index].write_slot   = edge_number;
        updates[index].release_edge = edge_number + 5;
        window_release[updates[index].id] = edge_number + 5;
        if (trace_enabled && entry_key(updates[index].data) == trace_key)
            trace_write_slot.push_back(edge_number);
    endfunction

    function void note_indirect_read();
        last_read_indirect = 1'b1;
        indirect_reads++;
    endfunction

    // Writes first, then an indirect read, except that an indirect read gives way to a ready command when it
    // also took the last read slot.
    function void run_idle_slot();
        int oldest;
        bit indirect_ready;
        bit read_ready;
        oldest = -1;
        foreach (updates[i])
            if (oldest < 0 && updates[i].changes && !updates[i].written && updates[i].read_slot + 5 <= edge_number)
                oldest = i;
        if (oldest >= 0) begin
            write_update(oldest);
            return;
        end

        indirect_ready = indirect_known && !indirect_done && !row_blocked(indirect_row, indirect_row, edge_number);
        read_ready     = command_queue.size() != 0 && command_queue[0].accept_edge + 1 <= edge_number &&
                         !row_blocked(command_queue[0].row0, command_queue[0].row1, edge_number);
        if (indirect_ready && !(last_read_indirect && read_ready)) begin
            indirect_done = 1'b1;
            indirect_word = table_word[indirect_bank][indirect_way][indirect_row];
            indirect_slot = edge_number;
            note_location_read(indirect_bank, indirect_row, indirect_way);
            note_indirect_read();
            if (read_ready)
                indirect_reads_passed++;
            if (indirect_reads_passed > 1)
                report_failure($sformatf("command accepted at edge %0d waited behind %0d indirect reads",
                                         command_queue[0].accept_edge, indirect_reads_passed));
            return;
        end
        if (read_ready) begin
            last_read_indirect    = 1'b0;
            indirect_reads_passed = 0;
            engine_reads++;
            decide_command(command_queue.pop_front());
        end
    endfunction

    function int window_occupancy(input longint after_edge);
        int count;
        count = 0;
        foreach (window_release[id])
            if (window_release[id] > after_edge)
                count++;
        return count;
    endfunction

    function completion_t completion_of(input update_t update);
        completion_t completion;
        completion.sequence_number = update.sequence_number;
        completion.outcome         = update.outcome;
        completion.earliest        = update.read_slot + 5;
        completion.latest          = !update.changes ? update.read_slot + 7 :
                                     update.written ? update.write_slot + 6 : NEVER;
        return completion;
    endfunction

    function void retire_updates();
        while (updates.size() != 0 && updates[0].release_edge < edge_number - 8) begin
            completions.push_back(completion_of(updates[0]));
            if (completions.size() > 64)
                void'(completions.pop_front());
            window_release.delete(updates[0].id);
            void'(updates.pop_front());
        end
    endfunction

    // CMD_STATUS may show any completed command that can still be the latest to complete, since a write and the
    // release of a later command that changes nothing may land in either order.
    function bit command_status_matches(input logic [31:0] value, output string expected);
        completion_t candidates [$];
        longint      newest;
        bit          matched;
        candidates = completions;
        foreach (updates[i])
            candidates.push_back(completion_of(updates[i]));
        if (candidates.size() == 0) begin
            expected = "0";
            return value === 32'd0;
        end
        newest = 0;
        foreach (candidates[i])
            if (candidates[i].earliest > newest)
                newest = candidates[i].earliest;
        matched  = 1'b0;
        expected = "";
        foreach (candidates[i])
            if (candidates[i].latest >= newest) begin
                expected = {expected, $sformatf(" %08h", {1'b1, 15'd0, candidates[i].outcome, 2'd0, candidates[i].sequence_number})};
                if (value === {1'b1, 15'd0, candidates[i].outcome, 2'd0, candidates[i].sequence_number})
                    matched = 1'b1;
            end
        return matched;
    endfunction

    // ----------------------------------------------------------------------------
    // Clock edge
    // ----------------------------------------------------------------------------

    // Takes the port values sampled at one rising clk edge and returns whether a command transferred there
    function bit model_edge(input bit          reset_n,
                            input bit          lookup_valid,
                            input logic [95:0] lookup_descriptor,
                            input bit          command_valid,
                            input logic [143:0] command,
                            input bit          command_ready,
                            input bit          result_valid,
                            input logic [111:0] result);
        int occupancy;
        bit accepted;
        bit transferred;

        edge_number    = edge_number + 1;
        sampled_result_valid = result_valid;
        sampled_result       = result;
        transferred    = command_valid && command_ready;
        accepted       = transferred;
        if (checks_on)
            check_result();

        // Ready must be low after any reset edge and through the clear that follows it
        if (checks_on && command_ready && (core_in_reset || (post_reset_clear && edge_number <= core_release_edge + CLEAR_CYCLES - 1)))
            report_failure("cmd_ready high during core reset or its clear");

        if (!reset_n) begin
            if (!core_in_reset)
                $display("core reset at clk edge %0d", edge_number);
            dropped_lookups += expected_lookups.size();
            expected_lookups.delete();
            reset_core_model();
            core_in_reset    = 1'b1;
            post_reset_clear = 1'b0;
            checks_on        = 1'b1;
            return transferred;
        end

        if (core_in_reset) begin
            core_in_reset     = 1'b0;
            post_reset_clear  = 1'b1;
            core_release_edge = edge_number;
            active_seed0      = shadow_seed0;
            active_seed1      = shadow_seed1;
        end

        if (post_reset_clear && command_ready)
            post_reset_clear = 1'b0;
        if (post_reset_clear && !clear_requested && edge_number > core_release_edge + CLEAR_CYCLES + 64) begin
            report_failure("cmd_ready did not rise after the clear that follows a core reset");
            post_reset_clear = 1'b0;
        end

        // Requested clear
        if (clear_requested) begin
            if (!command_ready && !clear_saw_low) begin
                clear_saw_low  = 1'b1;
                clear_low_edge = edge_number;
            end
            if (command_ready && clear_saw_low) begin
                if (edge_number - clear_low_edge < CLEAR_CYCLES)
                    report_failure($sformatf("cmd_ready low for only %0d cycles around a table clear", edge_number - clear_low_edge));
                if (window_occupancy(edge_number - 1) != 0)
                    report_failure("table clear ended before accepted commands were written");
                clear_table_words();
                active_seed0    = shadow_seed0;
                active_seed1    = shadow_seed1;
                clear_requested = 1'b0;
                clear_done_edge = edge_number;
                $display("table clear ended at clk edge %0d", edge_number);
            end
            if (clear_requested && edge_number > clear_request_edge + CLEAR_CYCLES + 600) begin
                report_failure("requested table clear did not end");
                clear_requested = 1'b0;
            end
        end

        // After a clear only a full window may hold cmd_ready low, so a fall right after the rise means that
        // a request held over from the clear started another one
        if (checks_on && !command_ready && !clear_requested && !post_reset_clear &&
            ready_low_since == edge_number - 1 && edge_number <= clear_done_edge + 4 &&
            occupancy_history[0] < int'(window_depth) && occupancy_history[1] < int'(window_depth))
            report_failure($sformatf("cmd_ready fell %0d cycles after a table clear ended", edge_number - clear_done_edge));

        // Slot of this edge
        if (lookup_valid)
            capture_lookup(lookup_descriptor);
        else
            run_idle_slot();

        // Command port
        if (accepted) begin
            occupancy = 0;
            foreach (window_release[id])
                if (window_release[id] > edge_number)
                    occupancy++;
            if (occupancy >= int'(window_depth))
                report_failure($sformatf("command accepted with %0d window entries in use", occupancy));
            accept_command(command);
        end
        retire_updates();

        // Ready may lag a release by a couple of cycles, never more
        for (int i = 3; i > 0; i--)
            occupancy_history[i] = occupancy_history[i - 1];
        occupancy_history[0] = window_occupancy(edge_number);
        if (command_ready)
            ready_low_since = edge_number;
        if (checks_on && !command_ready && !post_reset_clear && !clear_requested &&
            edge_number > clear_done_edge + 4 && edge_number > core_release_edge + 4 &&
            occupancy_history[1] < int'(window_depth) && occupancy_history[2] < int'(window_depth) &&
            occupancy_history[3] < int'(window_depth) && edge_number - ready_low_since > 3)
            report_failure($sformatf("cmd_ready low with %0d window entries in use", occupancy_history[1]));
        return transferred;
    endfunction

    // ----------------------------------------------------------------------------
    // Register images
    // ----------------------------------------------------------------------------

    function logic [31:0] strobe_mask(input logic [3:0] strobe);
        return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    endfunction

    function void apply_register_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
        logic [31:0] mask;
        logic [31:0] merged;
        logic [7:0]  index;
        mask = strobe_mask(strobe);
        case (address)
            ADDR_SEED0: begin
                merged       = ({24'd0, shadow_seed0} & ~mask) | (data & mask);
                shadow_seed0 = merged[7:0];
            end
            ADDR_SEED1: begin
                merged       = ({24'd0, shadow_seed1} & ~mask) | (data & mask);
                shadow_seed1 = merged[7:0];
            end
            ADDR_INJECT: begin
                merged = ({15'd0, shadow_inject_double, 1'b0, shadow_inject_b, 1'b0, shadow_inject_a} & ~mask) | (data & mask);
                shadow_inject_a      = merged[6:0];
                shadow_inject_b      = merged[14:8];
                shadow_inject_double = merged[16];
            end
            ADDR_IND_ADDR: begin
                merged             = ({21'd0, shadow_ind_address} & ~mask) | (data & mask);
                shadow_ind_address = merged[10:0];
            end
            ADDR_IND_DATA0, ADDR_IND_DATA0 + 12'h4, ADDR_IND_DATA0 + 12'h8, ADDR_IND_DATA0 + 12'hC: begin
                index = 8'((address - ADDR_IND_DATA0) >> 2);
                shadow_ind_data[index] = (shadow_ind_data[index] & ~mask) | (data & mask);
            end
            ADDR_CONTROL: begin
                // A request that meets a clear already under way adds one clear or none (order free), so the
                // low period of cmd_ready is still counted from its start
                if (strobe[0] && data[0] && !core_in_reset) begin
                    if (post_reset_clear) begin
                        clear_saw_low  = 1'b1;
                        clear_low_edge = core_release_edge;
                    end else if (!clear_requested) begin
                        clear_saw_low         = 1'b0;
                        clear_miss_count      = 0;
                        clear_old_count       = 0;
                        clear_first_miss_edge = NEVER;
                    end
                    clear_requested    = 1'b1;
                    clear_request_edge = edge_number;
                end
                if (strobe[0] && data[1])
                    for (int i = 0; i < 7; i++)
                        model_count[i] = '0;
            end
            ADDR_IND_CTRL: begin
                if (strobe[0] && !(data[0] && !data[1]) && !core_in_reset)
                    indirect_launches++;
                if (strobe[0] && data[0] && data[1]) begin
                    index = shadow_ind_address[7:0];
                    tunnel_previous[index]     = tunnel_value[index];
                    tunnel_value[index]        = {shadow_ind_data[1], shadow_ind_data[0]};
                    tunnel_change_start[index] = edge_number;
                    tunnel_change_end[index]   = NEVER;
                end
            end
            default: ;
        endcase
    endfunction

    function logic [31:0] expected_register(input logic [11:0] address);
        case (address)
            ADDR_ID:            return ID_VALUE;
            ADDR_SEED0:         return {24'd0, shadow_seed0};
            ADDR_SEED1:         return {24'd0, shadow_seed1};
            ADDR_ACTIVE_SEEDS:  return {16'd0, active_seed1, active_seed0};
            ADDR_INJECT:        return {inject_armed, 14'd0, shadow_inject_double, 1'b0, shadow_inject_b, 1'b0, shadow_inject_a};
            ADDR_IND_ADDR:      return {21'd0, shadow_ind_address};
            ADDR_IND_STATUS:    return {30'd0, shadow_ind_status[1], shadow_ind_status[0]};
            ADDR_IND_DATA0:     return shadow_ind_data[0];
            ADDR_IND_DATA0 + 4: return shadow_ind_data[1];
            ADDR_IND_DATA0 + 8: return shadow_ind_data[2];
            ADDR_IND_DATA0 + 12: return shadow_ind_data[3];
            default:            return 32'd0;
        endcase
    endfunction

    function bit is_mapped(input logic [11:0] address);
        return address inside {ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_SEED0, ADDR_SEED1, ADDR_ACTIVE_SEEDS,
                               ADDR_INJECT, ADDR_CMD_STATUS, ADDR_IND_ADDR, ADDR_IND_CTRL, ADDR_IND_STATUS,
                               ADDR_IND_DATA0, ADDR_IND_DATA0 + 12'h4, ADDR_IND_DATA0 + 12'h8, ADDR_IND_DATA0 + 12'hC} ||
               (address >= ADDR_COUNTERS && address <= ADDR_COUNTERS + 12'h18 && address[1:0] == 2'b00);
    endfunction

endclass
