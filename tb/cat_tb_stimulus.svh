// ============================================================================
// cat_tb_stimulus.svh    Port drivers, traffic patterns and command builders
// ============================================================================

localparam int TRAFFIC_OFF      = 0;
localparam int TRAFFIC_FULL     = 1;
localparam int TRAFFIC_PERIODIC = 2;
localparam int TRAFFIC_WORKLOAD = 3;

typedef struct {
    bit           valid;
    logic [95:0]  descriptor;
} scripted_lookup_t;

// ----------------------------------------------------------------------------
// Stimulus class
// ----------------------------------------------------------------------------

class cat_stimulus extends cat_model;

    // ----------------------------------------------------------------------------
    // Stimulus state
    // ----------------------------------------------------------------------------

    int            traffic_mode        = TRAFFIC_OFF;
    int            traffic_period      = 3;
    int            traffic_idle_run    = 1;
    int            known_key_percent   = 90;
    longint        traffic_slot        = 0;
    bit            workload_idle [50];
    logic [19:0]   frame_tag           = '0;

    bit            focus_enabled       = 1'b0;
    logic [59:0]   focus_key           = '0;
    logic [59:0]   client_keys [$];
    logic [59:0]   lookup_pool [$];

    scripted_lookup_t lookup_script [$];
    logic [143:0]  command_stream [$];
    logic [9:0]    next_sequence       = '0;
    longint        transfers           = 0;
    longint        watchdog_edges      = 40000;

    int            core_reset_remaining = 0;
    int            axi_reset_remaining  = 0;
    int            read_reset_length    = 0;
    int            read_reset_offset    = 1;
    bit            read_at_core_release = 1'b0;
    bit            read_at_axi_release  = 1'b0;
    logic [11:0]   release_read_address = '0;

    logic [59:0]   kernel_vectors [$];

    // ----------------------------------------------------------------------------
    // Keys
    // ----------------------------------------------------------------------------

    function logic [59:0] random_key();
        return 60'(random64());
    endfunction

    // Key differences that leave both rows unchanged under any seeds, because each CRC is linear in the key.
    function void build_kernel();
        logic [15:0] basis_image [16];
        logic [59:0] basis_key [16];
        bit          basis_valid [16];
        logic [15:0] image;
        logic [59:0] key;
        int          pivot;
        for (int p = 0; p < 16; p++)
            basis_valid[p] = 1'b0;
        kernel_vectors.delete();
        for (int i = 0; i < 60; i++) begin
            key   = 60'd1 << i;
            image = {crc8(key, 8'h00, POLY_BANK1), crc8(key, 8'h00, POLY_BANK0)};
            for (int p = 15; p >= 0; p--)
                if (image[p] && basis_valid[p]) begin
                    image = image ^ basis_image[p];
                    key   = key ^ basis_key[p];
                end
            if (image == '0) begin
                kernel_vectors.push_back(key);
            end else begin
                pivot = 15;
                while (!image[pivot])
                    pivot--;
                basis_image[pivot] = image;
                basis_key[pivot]   = key;
                basis_valid[pivot] = 1'b1;
            end
        end
    endfunction

    function logic [59:0] sibling_key(input logic [59:0] base, input int number);
        return base ^ kernel_vectors[number];
    endfunction

    function bit rows_taken(input logic [59:0] key, input logic [59:0] others [$]);
        foreach (others[i])
            if (row_of(key, 0) == row_of(others[i], 0) || row_of(key, 1) == row_of(others[i], 1))
                return 1'b1;
        return 1'b0;
    endfunction

    // Random key none of whose rows is a row of any key given, in either bank
    function logic [59:0] key_far(input logic [59:0] others [$]);
        logic [59:0] key;
        logic [7:0]  rows [2];
        logic [7:0]  other_rows [2];
        bit          near;
        do begin
            key     = random_key();
            rows[0] = row_of(key, 0);
            rows[1] = row_of(key, 1);
            near    = 1'b0;
            foreach (others[i]) begin
                other_rows[0] = row_of(others[i], 0);
                other_rows[1] = row_of(others[i], 1);
                for (int a = 0; a < 2; a++)
                    for (int b = 0; b < 2; b++)
                        if (rows[a] == other_rows[b])
                            near = 1'b1;
            end
        end while (near);
        return key;
    endfunction

    // Random key whose rows differ from those of every key given
    function logic [59:0] key_apart(input logic [59:0] others [$]);
        logic [59:0] key;
        do
            key = random_key();
        while (rows_taken(key, others));
        return key;
    endfunction

    // ----------------------------------------------------------------------------
    // Commands
    // ----------------------------------------------------------------------------

    function logic [9:0] take_sequence();
        next_sequence = next_sequence + 10'd1;
        return next_sequence;
    endfunction

    function logic [119:0] random_entry(input logic [59:0] key, input logic [1:0] role, input logic [7:0] tunnel);
        return make_entry(key, role, tunnel, 12'(random64()), 16'(1 + random_below(4)),
                          10'(random64()), 12'(1 + random_below(4000)));
    endfunction

    function logic [143:0] insert_command(input logic [119:0] entry);
        return make_command(OP_INSERT, entry, 1'(random64()), 8'(random64()), 2'(random64()), take_sequence());
    endfunction

    function logic [143:0] rerole_command(input logic [59:0] key, input logic [1:0] role,
                                          input logic [7:0] tunnel, input logic [15:0] home_port);
        logic [119:0] image;
        image        = 120'(random64()) ^ {56'(random64()), 64'd0};
        image[59:0]  = key;
        image[61:60] = role;
        image[69:62] = tunnel;
        image[97:82] = home_port;
        return make_command(OP_REROLE, image, 1'(random64()), 8'(random64()), 2'(random64()), take_sequence());
    endfunction

    function logic [143:0] delete_command(input logic [59:0] key);
        logic [119:0] image;
        image       = {56'(random64()), random64()};
        image[59:0] = key;
        return make_command(OP_DELETE, image, 1'(random64()), 8'(random64()), 2'(random64()), take_sequence());
    endfunction

    function logic [143:0] age_command(input logic bank, input logic [7:0] row, input logic [1:0] way,
                                       input logic [11:0] step);
        logic [119:0] image;
        image          = {56'(random64()), random64()};
        image[119:108] = step;
        return make_command(OP_AGE, image, bank, row, way, take_sequence());
    endfunction

    function logic [143:0] clear_location_command(input logic bank, input logic [7:0] row, input logic [1:0] way);
        return make_command(OP_CLEAR, {56'(random64()), random64()}, bank, row, way, take_sequence());
    endfunction

    function void send(input logic [143:0] command);
        command_stream.push_back(command);
    endfunction

    function void insert_client(input logic [59:0] key, input logic [1:0] role, input logic [7:0] tunnel);
        send(insert_command(random_entry(key, role, tunnel)));
        client_keys.push_back(key);
    endfunction

    function void insert_clients(input int count, input int tunnels);
        for (int i = 0; i < count; i++)
            insert_client(random_key(), 2'(1 + random_below(3)), 8'(random_below(tunnels)));
    endfunction

    // ----------------------------------------------------------------------------
    // Traffic
    // ----------------------------------------------------------------------------

    function void plan_workload_block();
        int  layout;
        int  start;
        int  placed;
        int  length;
        bit  clash;
        for (int i = 0; i < 50; i++)
            workload_idle[i] = 1'b0;
        layout = random_below(3);
        placed = 0;
        while (placed < 5) begin
            length = layout == 0 ? 5 : layout == 1 ? (placed == 0 ? 2 : 3) : 1;
            start  = random_below(50 - length + 1);
            clash  = 1'b0;
            for (int i = start - 1; i <= start + length; i++)
                if (i >= 0 && i < 50 && workload_idle[i])
                    clash = 1'b1;
            if (!clash) begin
                for (int i = start; i < start + length; i++)
                    workload_idle[i] = 1'b1;
                placed += length;
            end
        end
    endfunction

    function bit traffic_busy();
        bit busy;
        case (traffic_mode)
            TRAFFIC_FULL:     busy = 1'b1;
            TRAFFIC_PERIODIC: busy = (traffic_slot % traffic_period) >= traffic_idle_run;
            TRAFFIC_WORKLOAD: begin
                if (traffic_slot % 50 == 0)
                    plan_workload_block();
                busy = !workload_idle[traffic_slot % 50];
            end
            default:          busy = 1'b0;
        endcase
        traffic_slot++;
        return busy;
    endfunction

    function logic [95:0] next_descriptor();
        logic [59:0] key;
        if (focus_enabled)
            key = focus_key;
        else if (lookup_pool.size() != 0 && random_below(100) < known_key_percent)
            key = lookup_pool[random_below(lookup_pool.size())];
        else if (client_keys.size() != 0 && random_below(100) < known_key_percent)
            key = client_keys[random_below(client_keys.size())];
        else
            key = random_key();
        frame_tag = frame_tag + 20'd1;
        return make_descriptor(key, 16'(1 + random_below(4)), frame_tag);
    endfunction

endclass

// ----------------------------------------------------------------------------
// Port drivers
// ----------------------------------------------------------------------------

cat_stimulus bench;

task automatic drive_idle_inputs();
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    lkup_valid    = 1'b0;
    lkup_desc     = '0;
    cmd_valid     = 1'b0;
    cmd_data      = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_awprot  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arprot  = '0;
    s_axi_rready  = 1'b1;
    scan_en       = 1'b0;
    scan_in       = '0;
endtask

// Resets, lookups and commands change together at the falling edge, so one block sets all of them.
always @(negedge clk) begin : drivers
    scripted_lookup_t scripted;

    // Core reset first sampled at a chosen edge after an engine read slot
    if (bench.read_reset_length > 0 && bench.last_read_slot + bench.read_reset_offset - 1 == bench.edge_number) begin
        bench.core_reset_remaining = bench.read_reset_length;
        bench.read_reset_length    = 0;
    end

    if (bench.core_reset_remaining > 0) begin
        rst_n = 1'b0;
        bench.core_reset_remaining--;
    end else if (!rst_n) begin
        rst_n = 1'b1;
        if (bench.read_at_core_release) begin
            s_axi_arvalid = 1'b1;
            s_axi_araddr  = bench.release_read_address;
            axi_read_outstanding++;
            bench.read_at_core_release = 1'b0;
        end
    end

    if (bench.axi_reset_remaining > 0) begin
        s_axi_aresetn = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_arvalid = 1'b0;
        bench.axi_reset_remaining--;
    end else if (!s_axi_aresetn) begin
        s_axi_aresetn = 1'b1;
        if (bench.read_at_axi_release) begin
            s_axi_arvalid = 1'b1;
            s_axi_araddr  = bench.release_read_address;
            axi_read_outstanding++;
            bench.read_at_axi_release  = 1'b0;
        end
    end

    if (bench.lookup_script.size() != 0) begin
        scripted   = bench.lookup_script.pop_front();
        lkup_valid = scripted.valid;
        lkup_desc  = scripted.valid ? scripted.descriptor : {32'(bench.random64()), bench.random64()};
    end else if (bench.traffic_busy()) begin
        lkup_valid = 1'b1;
        lkup_desc  = bench.next_descriptor();
    end else begin
        lkup_valid = 1'b0;
        lkup_desc  = {32'(bench.random64()), bench.random64()};
    end

    if (bench.traffic_mode == TRAFFIC_WORKLOAD && bench.measure_start == NEVER)
        bench.measure_start = bench.edge_number + 1;
    if (bench.traffic_mode != TRAFFIC_WORKLOAD && bench.measure_start != NEVER && bench.measure_end == NEVER)
        bench.measure_end = bench.edge_number + 1;

    cmd_valid = bench.command_stream.size() != 0;
    cmd_data  = cmd_valid ? bench.command_stream[0] : {16'(bench.random64()), bench.random64(), bench.random64()};
end

always @(posedge clk) begin : model_clock
    bit transferred;
    transferred = bench.model_edge(rst_n, lkup_valid, lkup_desc, cmd_valid, cmd_data, cmd_ready, res_valid, res_data);
    if (transferred) begin
        void'(bench.command_stream.pop_front());
        bench.transfers++;
    end
    if (bench.edge_number > bench.watchdog_edges) begin
        bench.report_failure("watchdog expired");
        $display("BENCH FAIL watchdog");
        $finish;
    end
end

// ----------------------------------------------------------------------------
// Waiting
// ----------------------------------------------------------------------------

task automatic wait_cycles(input int count);
    repeat (count)
        @(posedge clk);
endtask

task automatic wait_engine_idle(input int limit = 20000);
    int waited;
    waited = 0;
    while (bench.command_stream.size() != 0 || bench.command_queue.size() != 0 || bench.window_occupancy(bench.edge_number) != 0) begin
        @(posedge clk);
        if (++waited > limit) begin
            bench.report_failure($sformatf("commands not done: %0d to send, %0d queued, %0d window entries",
                                     bench.command_stream.size(), bench.command_queue.size(), bench.window_occupancy(bench.edge_number)));
            return;
        end
    end
endtask

task automatic wait_results();
    while (bench.expected_lookups.size() != 0 || bench.lookup_script.size() != 0)
        @(posedge clk);
endtask

task automatic quiesce();
    bench.traffic_mode  = TRAFFIC_OFF;
    bench.focus_enabled = 1'b0;
    wait_engine_idle();
    wait_results();
    wait_cycles(12);
endtask

task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    do begin
        @(posedge clk);
        waited++;
    end while (!(cmd_ready && !bench.post_reset_clear && !bench.clear_requested) && waited < limit);
    if (waited >= limit)
        bench.report_failure("cmd_ready did not rise");
endtask

// ----------------------------------------------------------------------------
// Resets
// ----------------------------------------------------------------------------

task automatic power_on_reset();
    @(posedge clk);
    bench.core_reset_remaining = 8;
    bench.axi_reset_remaining  = 8;
    wait_cycles(10);
    wait_ready(CLEAR_CYCLES + 100);
endtask

task automatic assert_core_reset(input int cycles);
    @(posedge clk);
    bench.core_reset_remaining = cycles;
endtask

task automatic assert_axi_reset(input int cycles);
    @(posedge clk);
    bench.axi_reset_remaining   = cycles;
    axi_write_outstanding = 0;
    bench.reset_axi_images();
    bench.inject_armed = 1'b0;
endtask

// ----------------------------------------------------------------------------
// Injection
// ----------------------------------------------------------------------------

task automatic arm_injection(input logic [6:0] bit_a, input logic [6:0] bit_b, input bit double_flip);
    logic [31:0] value;
    int          polls;
    write_register(ADDR_INJECT, {1'b1, 14'd0, double_flip, 1'b0, bit_b, 1'b0, bit_a});
    polls = 0;
    do begin
        read_register(ADDR_INJECT, value);
        polls++;
    end while (!value[31] && polls < 20);
    if (!value[31])
        bench.report_failure("INJECT does not read armed");
    bench.inject_armed  = 1'b1;
    bench.inject_bit_a  = bit_a;
    bench.inject_bit_b  = bit_b;
    bench.inject_double = double_flip;
endtask
