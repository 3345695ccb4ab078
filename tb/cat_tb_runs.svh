// ============================================================================
// cat_tb_runs.svh    The bench runs selected by +test
// ============================================================================

// ----------------------------------------------------------------------------
// Shared steps
// ----------------------------------------------------------------------------

task automatic start_run(input longint limit);
    bench.watchdog_edges = limit;
    power_on_reset();
endtask

task automatic finish_run();
    quiesce();
    check_counters();
    check_command_status();
    if (bench.lost_lookups != 0)
        bench.report_failure($sformatf("%0d lookups lost", bench.lost_lookups));
    $display("lookups answered %0d, dropped by reset %0d, latency %0d to %0d cycles, %0d clk edges",
             bench.answered_lookups, bench.dropped_lookups, bench.latency_min, bench.latency_max, bench.edge_number);
    if (bench.error_count == 0)
        $display("BENCH PASS");
    else
        $display("BENCH FAIL %0d mismatches", bench.error_count);
    $finish;
endtask

task automatic step(input string name);
    $display("clk edge %0d: %s", bench.edge_number, name);
endtask

task automatic setup_tunnels(input int count);
    for (int i = 0; i < count; i++)
        tunnel_write(8'(i), bench.random64());
endtask

task automatic location_of(input logic [59:0] key, output logic bank, output logic [7:0] row, output logic [1:0] way);
    logic [119:0] data;
    if (!bench.find_entry(key, data, bank, row, way))
        bench.report_failure($sformatf("bench: key %015h is not in the model table", key));
endtask

task automatic check_lookup_trace();
    int checked;
    checked = 0;
    foreach (bench.trace_read_slot[i]) begin
        if (!bench.trace_lookup.exists(bench.trace_read_slot[i] - 1) || !bench.trace_lookup.exists(bench.trace_read_slot[i] + 1))
            bench.report_failure($sformatf("bench: no lookup beside read slot %0d of the traced key", bench.trace_read_slot[i]));
        checked++;
    end
    foreach (bench.trace_write_slot[i])
        if (!bench.trace_lookup.exists(bench.trace_write_slot[i] - 1) || !bench.trace_lookup.exists(bench.trace_write_slot[i] + 1))
            bench.report_failure($sformatf("bench: no lookup beside write slot %0d of the traced key", bench.trace_write_slot[i]));
    $display("traced key: %0d updates, %0d writes, %0d lookups", checked, bench.trace_write_slot.size(), bench.trace_lookup.num());
    if (checked == 0)
        bench.report_failure("bench: traced key was never updated");
endtask

task automatic wait_clear_done(input int limit);
    int waited;
    waited = 0;
    while (bench.clear_requested && waited < limit) begin
        @(posedge clk);
        waited++;
    end
    if (bench.clear_requested)
        bench.report_failure("table clear did not end");
endtask

// ----------------------------------------------------------------------------
// smoke
// ----------------------------------------------------------------------------

task automatic run_smoke();
    logic [59:0] keys [$];
    logic        bank;
    logic [7:0]  row;
    logic [1:0]  way;

    start_run(12000);
    check_static_register(ADDR_ID);
    setup_tunnels(8);
    for (int i = 0; i < 4; i++)
        keys.push_back(bench.key_apart(keys));
    bench.lookup_pool       = keys;
    bench.known_key_percent = 80;
    bench.traffic_period    = 3;
    bench.traffic_idle_run  = 1;
    bench.traffic_mode      = TRAFFIC_PERIODIC;

    step("inserts and hits");
    bench.insert_client(keys[0], ROLE_LOCAL, 8'd1);
    bench.insert_client(keys[1], ROLE_ANCHOR, 8'd2);
    bench.insert_client(keys[2], ROLE_FOREIGN, 8'd5);
    bench.insert_client(keys[3], ROLE_LOCAL, 8'd3);
    wait_engine_idle();
    wait_cycles(60);

    step("roam and delete");
    bench.send(bench.rerole_command(keys[2], ROLE_ANCHOR, 8'd2, 16'd3));
    bench.send(bench.delete_command(keys[1]));
    wait_engine_idle();
    wait_cycles(60);

    step("roam back and reinsert");
    bench.send(bench.rerole_command(keys[2], ROLE_FOREIGN, 8'd5, 16'd1));
    bench.send(bench.insert_command(bench.random_entry(keys[1], ROLE_LOCAL, 8'd7)));
    wait_engine_idle();
    wait_cycles(60);

    quiesce();
    location_of(keys[2], bank, row, way);
    table_read_check(bank, row, way);
    tunnel_read_check(8'd5);
endtask

// ----------------------------------------------------------------------------
// workload
// ----------------------------------------------------------------------------

bit          workload_running = 1'b0;
logic [59:0] deleted_keys [$];

function automatic logic [143:0] roam_command();
    logic [59:0]  key;
    logic         bank;
    logic [7:0]   row;
    logic [1:0]   way;
    logic [119:0] data;
    int           choice;
    int           index;
    index  = bench.random_below(bench.client_keys.size());
    key    = bench.client_keys[index];
    choice = bench.random_below(100);
    if (choice < 60)
        return bench.rerole_command(key, 2'(1 + bench.random_below(3)), 8'(bench.random_below(32)), 16'(1 + bench.random_below(4)));
    if (choice < 70) begin
        bench.client_keys.delete(index);
        deleted_keys.push_back(key);
        return bench.delete_command(key);
    end
    if (choice < 80) begin
        if (deleted_keys.size() != 0 && bench.random_below(2) == 0) begin
            key = deleted_keys.pop_front();
        end else begin
            key = bench.random_key();
        end
        bench.client_keys.push_back(key);
        return bench.insert_command(bench.random_entry(key, 2'(1 + bench.random_below(3)), 8'(bench.random_below(32))));
    end
    if (choice < 90)
        return bench.insert_command(bench.random_entry(key, 2'(1 + bench.random_below(3)), 8'(bench.random_below(32))));
    if (bench.find_entry(key, data, bank, row, way))
        return bench.age_command(bank, row, way, 12'(bench.random_below(2048)));
    return bench.delete_command(key);
endfunction

task automatic run_workload();
    longint window;
    real    rate;

    start_run(20000);
    setup_tunnels(32);
    bench.insert_clients(384, 32);
    wait_engine_idle();

    step("measured window, 45 lookups in every 50 slots");
    bench.known_key_percent = 92;
    workload_running  = 1'b1;
    fork
        while (workload_running) begin
            if (bench.command_stream.size() < 2)
                repeat (6 + bench.random_below(7))
                    bench.send(roam_command());
            @(posedge clk);
        end
    join_none
    @(posedge clk);
    bench.traffic_slot = 0;
    bench.traffic_mode = TRAFFIC_WORKLOAD;
    wait_cycles(4000);
    bench.traffic_mode = TRAFFIC_OFF;
    workload_running = 1'b0;
    wait_engine_idle();
    wait_results();

    window = bench.measure_end - bench.measure_start;
    rate   = real'(bench.measured_answers) * 1000.0 / real'(window);
    $display("measured %0d lookups answered in %0d cycles, %0d commands accepted", bench.measured_answers, window, bench.transfers);
    $display("FIGURE lookup_rate_mlps %0.1f", rate);
    $display("FIGURE latency_min_cycles %0d", bench.latency_min);
    $display("FIGURE latency_max_cycles %0d", bench.latency_max);
    $display("FIGURE lost_lookups %0d", bench.lost_lookups);
    if (rate < 893.0)
        bench.report_failure($sformatf("lookup rate %0.1f M/s below 893", rate));
endtask

// ----------------------------------------------------------------------------
// saturation
// ----------------------------------------------------------------------------

task automatic run_saturation();
    logic [59:0] hot [$];
    longint      accepted_before;
    longint      taken;

    start_run(15000);
    setup_tunnels(16);
    bench.insert_clients(64, 16);
    wait_engine_idle();
    for (int i = 0; i < 16; i++)
        hot.push_back(bench.client_keys[i]);
    bench.lookup_pool       = hot;
    bench.known_key_percent = 95;

    step("lookups in every slot");
    @(posedge clk);
    bench.traffic_mode = TRAFFIC_FULL;
    wait_cycles(20);
    accepted_before = bench.transfers;
    for (int i = 0; i < 20; i++) begin
        if (i % 5 == 4)
            bench.send(bench.delete_command(hot[i % 16]));
        else
            bench.send(bench.rerole_command(hot[i % 16], 2'(1 + bench.random_below(3)), 8'(bench.random_below(16)), 16'(1 + bench.random_below(4))));
    end
    wait_cycles(300);
    taken = bench.transfers - accepted_before;
    if (taken != bench.window_depth)
        bench.report_failure($sformatf("%0d commands accepted with no idle slot, window depth %0d", taken, bench.window_depth));

    step("four reads committed, writes held");
    for (int i = 0; i < 4; i++)
        bench.lookup_script.push_back('{1'b0, '0});
    wait_cycles(400);
    if (bench.transfers - accepted_before != bench.window_depth)
        bench.report_failure($sformatf("%0d commands accepted before any write, window depth %0d", bench.transfers - accepted_before, bench.window_depth));

    step("backlog drains");
    @(posedge clk);
    bench.traffic_period   = 4;
    bench.traffic_idle_run = 1;
    bench.traffic_mode     = TRAFFIC_PERIODIC;
    wait_engine_idle();
    if (bench.transfers - accepted_before != 20)
        bench.report_failure($sformatf("only %0d of 20 commands accepted", bench.transfers - accepted_before));
    wait_cycles(100);

    // 65,600 lookups take the counts past 16 bits
    step("lookup counter carries into its upper half");
    bench.watchdog_edges = bench.edge_number + 80000;
    @(posedge clk);
    bench.traffic_mode = TRAFFIC_FULL;
    while (bench.model_count[CNT_LOOKUPS] < 32'h0001_0040)
        wait_cycles(64);
    quiesce();
    check_counters();
endtask

// ----------------------------------------------------------------------------
// roam
// ----------------------------------------------------------------------------

task automatic run_roam();
    logic [59:0] others [$];
    logic [59:0] roaming;
    logic [59:0] returning;
    logic [59:0] twin;
    logic [1:0]  roles [4];
    logic [7:0]  tunnels [4];
    logic        bank;
    logic [7:0]  row;
    logic [1:0]  way;
    logic        deleted_bank;
    logic [7:0]  deleted_row;
    logic [1:0]  deleted_way;

    start_run(15000);
    tunnel_write(8'd2, 64'h0000_0002_A2A2_0002);
    tunnel_write(8'd5, 64'h0000_0005_5555_0005);
    tunnel_write(8'd7, 64'h0000_0007_7777_0007);
    tunnel_write(8'd9, 64'h0000_0009_9999_0009);
    bench.insert_clients(32, 10);
    roaming = bench.key_apart(bench.client_keys);
    others.push_back(roaming);
    for (int i = 0; i < 10; i++)
        others.push_back(bench.key_apart(others));
    for (int i = 1; i < 11; i++)
        bench.insert_client(others[i], ROLE_LOCAL, 8'(i));
    bench.insert_client(roaming, ROLE_FOREIGN, 8'd5);
    wait_engine_idle();

    step("isolated idle slots, roaming key only");
    @(posedge clk);
    bench.trace_key        = roaming;
    bench.trace_enabled    = 1'b1;
    bench.focus_key        = roaming;
    bench.focus_enabled    = 1'b1;
    bench.traffic_period   = 3;
    bench.traffic_idle_run = 1;
    bench.traffic_mode     = TRAFFIC_PERIODIC;
    wait_cycles(12);
    roles   = '{ROLE_ANCHOR, ROLE_FOREIGN, ROLE_ANCHOR, ROLE_LOCAL};
    tunnels = '{8'd2, 8'd5, 8'd2, 8'd7};
    for (int i = 0; i < 4; i++) begin
        bench.send(bench.rerole_command(roaming, roles[i], tunnels[i], 16'(1 + i)));
        for (int j = 0; j < 3; j++)
            bench.send(bench.rerole_command(others[1 + (3 * i + j) % 10], 2'(1 + bench.random_below(3)), 8'(bench.random_below(10)),
                                16'(1 + bench.random_below(4))));
    end
    bench.send(bench.delete_command(roaming));
    bench.send(bench.insert_command(bench.random_entry(roaming, ROLE_FOREIGN, 8'd9)));
    wait_engine_idle();
    wait_cycles(20);
    check_lookup_trace();
    bench.trace_enabled = 1'b0;

    step("runs of idle slots");
    @(posedge clk);
    bench.focus_enabled     = 1'b0;
    bench.lookup_pool       = others;
    bench.known_key_percent = 100;
    bench.traffic_period    = 7;
    bench.traffic_idle_run  = 3;
    for (int i = 0; i < 14; i++)
        bench.send(bench.rerole_command(others[i % 11], 2'(1 + bench.random_below(3)), 8'(bench.random_below(10)), 16'(1 + bench.random_below(4))));
    wait_engine_idle();
    wait_cycles(40);

    step("key reinserted beside its deleted way");
    returning = bench.key_apart(bench.client_keys);
    twin      = bench.sibling_key(returning, 0);
    bench.insert_client(twin, ROLE_LOCAL, 8'd7);
    bench.insert_client(returning, ROLE_ANCHOR, 8'd2);
    wait_engine_idle();
    location_of(returning, deleted_bank, deleted_row, deleted_way);
    bench.send(bench.delete_command(returning));
    bench.send(bench.delete_command(twin));
    wait_engine_idle();
    bench.send(bench.insert_command(bench.random_entry(returning, ROLE_FOREIGN, 8'd9)));
    wait_engine_idle();
    location_of(returning, bank, row, way);
    if (bank == deleted_bank && way == deleted_way)
        bench.report_failure("bench: the key went back into its deleted way");

    // The cleared way still holds the key with role 0, so lookups must keep hitting the live copy.
    step("clear location of the deleted way under lookups");
    @(posedge clk);
    bench.trace_read_slot.delete();
    bench.trace_write_slot.delete();
    bench.trace_lookup.delete();
    bench.trace_hits       = 0;
    bench.trace_misses     = 0;
    bench.trace_key        = returning;
    bench.trace_enabled    = 1'b1;
    bench.focus_key        = returning;
    bench.focus_enabled    = 1'b1;
    bench.traffic_period   = 3;
    bench.traffic_idle_run = 1;
    wait_cycles(12);
    bench.send(bench.clear_location_command(deleted_bank, deleted_row, deleted_way));
    wait_engine_idle();
    wait_cycles(20);
    check_lookup_trace();
    if (bench.trace_misses != 0 || bench.trace_hits < 10)
        bench.report_failure($sformatf("bench: %0d hits and %0d misses expected for the reinserted key", bench.trace_hits, bench.trace_misses));
    bench.trace_enabled = 1'b0;
    bench.focus_enabled = 1'b0;
    quiesce();
    table_read_check(deleted_bank, deleted_row, deleted_way);
    table_read_check(bank, row, way);
endtask

// ----------------------------------------------------------------------------
// core_reset
// ----------------------------------------------------------------------------

task automatic run_core_reset();
    logic [59:0] old_keys [$];
    logic [59:0] lost_key;
    logic [31:0] value;
    logic [1:0]  response;
    longint      accepted_before;

    start_run(15000);
    setup_tunnels(8);
    bench.insert_clients(48, 8);
    wait_engine_idle();
    old_keys          = bench.client_keys;
    bench.lookup_pool       = old_keys[0:15];
    bench.known_key_percent = 95;

    step("window full before the reset");
    @(posedge clk);
    bench.traffic_mode = TRAFFIC_FULL;
    for (int i = 0; i < 12; i++)
        bench.send(bench.rerole_command(old_keys[i], 2'(1 + bench.random_below(3)), 8'(bench.random_below(8)), 16'(1 + bench.random_below(4))));
    wait_cycles(30);
    for (int i = 0; i < 4; i++)
        bench.lookup_script.push_back('{1'b0, '0});
    wait_cycles(30);
    if (bench.window_occupancy(bench.edge_number) != int'(bench.window_depth))
        bench.report_failure($sformatf("bench: %0d window entries in use before the reset", bench.window_occupancy(bench.edge_number)));

    step("core reset in mid-traffic");
    bench.read_at_core_release = 1'b1;
    bench.release_read_address = ADDR_ID;
    assert_core_reset(60);
    wait_cycles(8);
    check_status_bits(4'b0010, 4'b0010);
    write_register(ADDR_IND_ADDR, 32'd3);
    start_indirect(1'b0, 1'b1, RESP_SLVERR);
    wait (rst_n === 1'b1);
    axi_read(ADDR_ID, value, response, 1'b1);
    if (response !== RESP_OKAY || value !== ID_VALUE)
        bench.report_failure($sformatf("ID read at the core release gave %08h, response %0d", value, response));
    check_command_status();

    step("clear after the release");
    wait_ready(CLEAR_CYCLES + 100);
    @(posedge clk);
    bench.traffic_period   = 3;
    bench.traffic_idle_run = 1;
    bench.traffic_mode     = TRAFFIC_PERIODIC;
    wait_engine_idle();
    bench.client_keys.delete();
    bench.insert_clients(16, 8);
    bench.lookup_pool = {old_keys[0:7], bench.client_keys};
    wait_engine_idle();

    step("window entries free again");
    @(posedge clk);
    bench.traffic_mode = TRAFFIC_FULL;
    accepted_before    = bench.transfers;
    for (int i = 0; i < 12; i++)
        bench.send(bench.rerole_command(bench.client_keys[i], ROLE_ANCHOR, 8'(i % 8), 16'd2));
    wait_cycles(60);
    if (bench.transfers - accepted_before != bench.window_depth)
        bench.report_failure($sformatf("%0d commands accepted after the reset, window depth %0d", bench.transfers - accepted_before, bench.window_depth));
    @(posedge clk);
    bench.traffic_period   = 3;
    bench.traffic_idle_run = 1;
    bench.traffic_mode     = TRAFFIC_PERIODIC;
    wait_engine_idle();
    wait_cycles(30);

    step("command at the first reset edge");
    @(posedge clk);
    bench.traffic_mode = TRAFFIC_FULL;
    wait_cycles(20);
    fork
        begin
            write_register(ADDR_IND_ADDR, 32'd4);
            start_indirect(1'b0, 1'b1, RESP_SLVERR);
        end
        begin
            wait_cycles(60);
            lost_key = bench.key_apart(bench.client_keys);
            bench.lookup_pool.push_back(lost_key);
            bench.send(bench.insert_command(bench.random_entry(lost_key, ROLE_LOCAL, 8'd1)));
            bench.core_reset_remaining = 12;
        end
    join
    if (bench.command_stream.size() != 0)
        bench.report_failure("bench: the command meant for the first reset edge did not transfer");
    wait_ready(CLEAR_CYCLES + 100);
    check_command_status();
    @(posedge clk);
    bench.traffic_mode = TRAFFIC_PERIODIC;
    wait_cycles(100);
    tunnel_read_check(8'd4);

    // The shortest reset allowed, two axi_clk cycles, ends before the read would reach its decision.
    step("short core reset right after an engine read");
    bench.client_keys.delete();
    bench.insert_clients(4, 8);
    bench.lookup_pool = bench.client_keys;
    wait_engine_idle();
    wait_cycles(20);
    bench.read_reset_length = 4;
    bench.read_reset_offset = 1;
    bench.send(bench.rerole_command(bench.client_keys[0], ROLE_FOREIGN, 8'd6, 16'd3));
    wait (rst_n === 1'b0);
    $display("core reset first sampled at clk edge %0d, read slot %0d", bench.edge_number + 1, bench.last_read_slot);
    wait (rst_n === 1'b1);
    wait_cycles(6);
    check_command_status();
    wait_ready(CLEAR_CYCLES + 100);
    check_command_status();
    quiesce();
    check_counters();
    check_core_reset_events();
    check_axi_reset_events();
endtask

// ----------------------------------------------------------------------------
// axi_reset
// ----------------------------------------------------------------------------

task automatic run_axi_reset();
    logic [31:0] value;
    logic [1:0]  response;
    logic [59:0] keys [$];
    logic        bank;
    logic [7:0]  row;
    logic [1:0]  way;

    start_run(15000);
    setup_tunnels(8);

    step("active seeds off their defaults");
    write_register(ADDR_SEED0, 32'h33);
    write_register(ADDR_SEED1, 32'hC4);
    write_register(ADDR_CONTROL, 32'h1);
    wait_clear_done(CLEAR_CYCLES + 200);
    check_static_register(ADDR_ACTIVE_SEEDS);
    bench.insert_clients(48, 8);
    wait_engine_idle();
    bench.lookup_pool       = bench.client_keys[0:23];
    bench.known_key_percent = 95;

    step("window full with writes pending");
    @(posedge clk);
    bench.traffic_mode = TRAFFIC_FULL;
    for (int i = 0; i < 12; i++)
        bench.send(bench.rerole_command(bench.client_keys[i], 2'(1 + bench.random_below(3)), 8'(bench.random_below(8)), 16'(1 + bench.random_below(4))));
    wait_cycles(30);
    for (int i = 0; i < 3; i++)
        bench.lookup_script.push_back('{1'b0, '0});
    wait_cycles(20);

    step("injection armed, tunnel read held");
    arm_injection(7'd5, 7'd0, 1'b0);
    check_status_bits(4'b1000, 4'b1000);
    write_register(ADDR_IND_ADDR, 32'd3);
    axi_write(ADDR_IND_CTRL, 32'h2, 4'h1, response, 1'b0);
    wait_cycles(30);

    step("AXI reset in mid-traffic");
    bench.read_at_axi_release  = 1'b1;
    bench.release_read_address = ADDR_SEED0;
    assert_axi_reset(8);
    wait_cycles(4);
    wait (s_axi_aresetn === 1'b1);
    axi_read(ADDR_SEED0, value, response, 1'b1);
    if (response !== RESP_OKAY || value !== 32'h5A)
        bench.report_failure($sformatf("SEED0 read at the AXI release gave %08h, response %0d", value, response));

    step("registers back to defaults");
    check_static_register(ADDR_SEED1);
    check_static_register(ADDR_INJECT);
    check_static_register(ADDR_IND_ADDR);
    check_static_register(ADDR_IND_DATA0);
    check_static_register(ADDR_IND_DATA0 + 12'h4);
    check_static_register(ADDR_IND_STATUS);
    check_static_register(ADDR_ACTIVE_SEEDS);
    check_status_bits(4'b0000, 4'b1001);

    step("pending writes land unflipped");
    @(posedge clk);
    bench.traffic_period   = 3;
    bench.traffic_idle_run = 1;
    bench.traffic_mode     = TRAFFIC_PERIODIC;
    wait_engine_idle();
    wait_cycles(100);
    check_status_bits(4'b0000, 4'b0100);
    tunnel_read_check(8'd6);
    location_of(bench.client_keys[0], bank, row, way);
    quiesce();
    table_read_check(bank, row, way);
    check_counters();
    check_command_status();
endtask

// ----------------------------------------------------------------------------
// ecc
// ----------------------------------------------------------------------------

task automatic run_ecc();
    logic [59:0] keys [$];
    logic        bank;
    logic [7:0]  row;
    logic [1:0]  way;
    logic        second_bank;
    logic [7:0]  second_row;
    logic [1:0]  second_way;
    logic [59:0] group [$];
    logic [59:0] victim;
    logic [59:0] live;
    logic [59:0] base;

    start_run(15000);
    setup_tunnels(8);
    for (int i = 0; i < 5; i++)
        keys.push_back(bench.key_far(keys));
    for (int i = 0; i < 5; i++)
        bench.insert_client(keys[i], ROLE_LOCAL, 8'(i + 1));
    wait_engine_idle();
    bench.lookup_pool       = keys;
    bench.known_key_percent = 100;
    bench.traffic_period    = 3;
    bench.traffic_idle_run  = 1;
    bench.traffic_mode      = TRAFFIC_PERIODIC;
    wait_cycles(20);

    // Seven keys that share both rows fill bank 0 and then bank 1 ways 0 to 2. A
    // location access reads its row in both banks, so row 20 must hold no damaged word.
    step("age and clear of bank 1 row 20 way 2");
    if (bench.row_flags(8'd20, 8'd20) != 2'b00)
        bench.report_failure("bench: row 20 holds a damaged word");
    do
        base = bench.random_key();
    while (bench.row_of(base, 1) != 8'd20 || bench.rows_taken(base, keys));
    group.delete();
    for (int i = 0; i < 7; i++)
        group.push_back(i == 0 ? base : bench.sibling_key(base, i));
    bench.lookup_pool  = group;
    bench.traffic_mode = TRAFFIC_PERIODIC;
    for (int i = 0; i < 7; i++)
        bench.send(bench.insert_command(bench.make_entry(group[i], 2'(1 + i % 3), 8'(i), 12'(bench.random64()),
                                                         16'(1 + i % 4), 10'(bench.random64()), 12'd500)));
    wait_engine_idle();
    location_of(group[6], bank, row, way);
    if (bank != 1'b1 || row != 8'd20 || way != 2'd2)
        bench.report_failure($sformatf("bench: seventh key in bank %0d row %0d way %0d", bank, row, way));
    quiesce();
    table_read_check(1'b1, 8'd20, 2'd2);
    bench.traffic_mode = TRAFFIC_PERIODIC;
    bench.send(bench.age_command(1'b1, 8'd20, 2'd2, 12'd7));
    wait_engine_idle();
    wait_cycles(30);
    quiesce();
    check_command_status();
    table_read_check(1'b1, 8'd20, 2'd2);
    bench.traffic_mode = TRAFFIC_PERIODIC;
    bench.send(bench.clear_location_command(1'b1, 8'd20, 2'd2));
    wait_engine_idle();
    wait_cycles(30);
    quiesce();
    check_command_status();
    table_read_check(1'b1, 8'd20, 2'd2);
    bench.lookup_pool  = keys;
    bench.traffic_mode = TRAFFIC_PERIODIC;
    for (int i = 0; i < 6; i++)
        bench.send(bench.delete_command(group[i]));
    wait_engine_idle();

    step("single flip in the tunnel field");
    arm_injection(7'd64, 7'd0, 1'b0);
    bench.send(bench.rerole_command(keys[0], ROLE_ANCHOR, 8'd4, 16'd2));
    wait_engine_idle();
    wait_cycles(40);
    check_register(ADDR_INJECT, 32'd0, 32'h8000_0000);
    location_of(keys[0], bank, row, way);
    quiesce();
    table_read_check(bank, row, way);

    step("check bit and parity flips");
    bench.traffic_mode = TRAFFIC_PERIODIC;
    arm_injection(7'd122, 7'd3, 1'b0);
    bench.send(bench.rerole_command(keys[1], ROLE_FOREIGN, 8'd6, 16'd1));
    wait_engine_idle();
    arm_injection(7'd127, 7'd0, 1'b0);
    bench.send(bench.insert_command(bench.random_entry(keys[2], ROLE_ANCHOR, 8'd3)));
    wait_engine_idle();
    wait_cycles(40);
    quiesce();
    location_of(keys[1], bank, row, way);
    table_read_check(bank, row, way);
    location_of(keys[2], bank, row, way);
    table_read_check(bank, row, way);

    step("double flip on a new entry");
    bench.traffic_mode = TRAFFIC_PERIODIC;
    keys.push_back(bench.key_far(keys));
    bench.lookup_pool = keys;
    arm_injection(7'd10, 7'd100, 1'b1);
    bench.insert_client(keys[5], ROLE_LOCAL, 8'd2);
    wait_engine_idle();
    bank = bench.last_update_bank;
    row  = bench.last_update_row;
    way  = bench.last_update_way;
    wait_cycles(40);
    quiesce();
    table_read_check(bank, row, way);

    step("age and clear on the damaged word");
    bench.traffic_mode = TRAFFIC_PERIODIC;
    bench.send(bench.age_command(bank, row, way, 12'd1));
    wait_engine_idle();
    bench.send(bench.insert_command(bench.random_entry(keys[5], ROLE_ANCHOR, 8'd7)));
    wait_engine_idle();
    location_of(keys[5], second_bank, second_row, second_way);
    wait_cycles(30);
    bench.send(bench.clear_location_command(bank, row, way));
    wait_engine_idle();
    wait_cycles(30);
    quiesce();
    table_read_check(bank, row, way);
    table_read_check(second_bank, second_row, second_way);

    step("clear location on a good word");
    bench.traffic_mode = TRAFFIC_PERIODIC;
    location_of(keys[3], bank, row, way);
    bench.send(bench.clear_location_command(bank, row, way));
    wait_engine_idle();

    step("aging to expiry");
    location_of(keys[4], bank, row, way);
    bench.send(bench.age_command(bank, row, way, 12'd0));
    bench.send(bench.age_command(bank, row, way, 12'd1));
    wait_engine_idle();
    bench.send(bench.age_command(bank, row, way, 12'hFFF));
    wait_engine_idle();
    wait_cycles(30);
    bench.send(bench.age_command(bank, row, way, 12'd1));
    wait_engine_idle();

    step("bit B without the double flag");
    arm_injection(7'd7, 7'd9, 1'b0);
    bench.send(bench.insert_command(bench.random_entry(keys[3], ROLE_LOCAL, 8'd1)));
    wait_engine_idle();
    wait_cycles(30);
    quiesce();
    location_of(keys[3], bank, row, way);
    table_read_check(bank, row, way);

    // Siblings share both rows, so they fill bank 0 ways 0 to 2 of one row in order.
    step("single flip in bank 0 way 2");
    keys.push_back(bench.key_far(keys));
    for (int i = 0; i < 3; i++)
        group.push_back(i == 0 ? keys[6] : bench.sibling_key(keys[6], i));
    bench.lookup_pool  = group;
    bench.traffic_mode = TRAFFIC_PERIODIC;
    bench.insert_client(group[0], ROLE_LOCAL, 8'd1);
    bench.insert_client(group[1], ROLE_ANCHOR, 8'd2);
    wait_engine_idle();
    arm_injection(7'd90, 7'd0, 1'b0);
    bench.insert_client(group[2], ROLE_FOREIGN, 8'd3);
    wait_engine_idle();
    wait_cycles(40);
    quiesce();
    location_of(group[2], bank, row, way);
    if (bank != 1'b0 || way != 2'd2)
        bench.report_failure($sformatf("bench: third sibling in bank %0d way %0d", bank, way));
    table_read_check(bank, row, way);

    step("check byte and double flip with bit B 127 in bank 0 way 3");
    keys.push_back(bench.key_far(keys));
    group.delete();
    for (int i = 0; i < 4; i++)
        group.push_back(i == 0 ? keys[7] : bench.sibling_key(keys[7], i));
    bench.lookup_pool  = group;
    bench.traffic_mode = TRAFFIC_PERIODIC;
    for (int i = 0; i < 4; i++)
        bench.insert_client(group[i], 2'(1 + i % 3), 8'(i));
    wait_engine_idle();
    quiesce();
    location_of(group[3], bank, row, way);
    if (bank != 1'b0 || way != 2'd3)
        bench.report_failure($sformatf("bench: fourth sibling in bank %0d way %0d", bank, way));
    table_read_check(bank, row, way);
    bench.traffic_mode = TRAFFIC_PERIODIC;
    arm_injection(7'd20, 7'd127, 1'b1);
    bench.send(bench.rerole_command(group[3], ROLE_ANCHOR, 8'd5, 16'd2));
    wait_engine_idle();
    wait_cycles(40);
    quiesce();
    table_read_check(bank, row, way);

    // The two flipped key bits turn the stored key into that of a live client in
    // other rows, so an aged or forwarded copy would send its lookups to tunnel 5.
    step("double flip that makes a key read as a live client's");
    tunnel_write(8'd9, 64'h0909_0909_9999_0009);
    do begin
        victim = bench.key_far(keys);
        live   = victim ^ (60'd1 << 3) ^ (60'd1 << 41);
    end while (bench.rows_taken(live, keys) || bench.rows_taken(live, '{victim}));
    keys.push_back(victim);
    keys.push_back(live);
    bench.lookup_pool  = '{victim, live};
    bench.traffic_mode = TRAFFIC_PERIODIC;
    bench.insert_client(live, ROLE_ANCHOR, 8'd9);
    wait_engine_idle();
    arm_injection(7'd3, 7'd41, 1'b1);
    bench.insert_client(victim, ROLE_LOCAL, 8'd5);
    wait_engine_idle();
    bank = bench.last_update_bank;
    row  = bench.last_update_row;
    way  = bench.last_update_way;
    wait_cycles(30);
    bench.send(bench.age_command(bank, row, way, 12'd1));
    wait_engine_idle();
    wait_cycles(30);
    quiesce();
    check_command_status();
    table_read_check(bank, row, way);
    bench.traffic_mode = TRAFFIC_PERIODIC;
    bench.send(bench.clear_location_command(bank, row, way));
    wait_engine_idle();
    wait_cycles(30);
    quiesce();
    table_read_check(bank, row, way);

    step("double flip in a tunnel index, then an age");
    keys.push_back(bench.key_far(keys));
    bench.lookup_pool  = '{keys[keys.size() - 1], live};
    bench.traffic_mode = TRAFFIC_PERIODIC;
    arm_injection(7'd63, 7'd66, 1'b1);
    bench.insert_client(keys[keys.size() - 1], ROLE_FOREIGN, 8'd5);
    wait_engine_idle();
    bank = bench.last_update_bank;
    row  = bench.last_update_row;
    way  = bench.last_update_way;
    wait_cycles(30);
    bench.send(bench.age_command(bank, row, way, 12'd1));
    wait_engine_idle();
    wait_cycles(30);
    quiesce();
    check_command_status();
    table_read_check(bank, row, way);
endtask

// ----------------------------------------------------------------------------
// failing
// ----------------------------------------------------------------------------

task automatic run_failing();
    logic [59:0] base;
    logic [59:0] siblings [$];
    logic [59:0] strangers [$];
    logic [59:0] good_key;
    logic [2:0]  opcodes [3];
    logic        bank;
    logic [7:0]  row;
    logic [1:0]  way;
    logic [119:0] image;

    start_run(20000);
    setup_tunnels(4);
    base = bench.random_key();
    for (int i = 0; i < 8 + 2 * int'(bench.window_depth); i++)
        siblings.push_back(bench.sibling_key(base, i));

    step("both buckets full");
    for (int i = 0; i < 8; i++)
        bench.insert_client(siblings[i], 2'(1 + i % 3), 8'(i % 4));
    wait_engine_idle();
    strangers.push_back(base);
    for (int i = 0; i < 5 * int'(bench.window_depth); i++)
        strangers.push_back(bench.key_apart(strangers));
    bench.lookup_pool       = {siblings, strangers[0:9]};
    bench.known_key_percent = 100;
    bench.traffic_period    = 3;
    bench.traffic_idle_run  = 1;
    bench.traffic_mode      = TRAFFIC_PERIODIC;

    step("inserts into full buckets");
    for (int i = 0; i <= int'(bench.window_depth); i++)
        bench.send(bench.insert_command(bench.random_entry(siblings[8 + i], 2'(1 + i % 3), 8'd1)));
    wait_engine_idle();
    check_command_status();

    step("absent keys");
    for (int i = 0; i <= int'(bench.window_depth); i++)
        bench.send(bench.rerole_command(strangers[1 + i], ROLE_ANCHOR, 8'd2, 16'd1));
    for (int i = 0; i <= int'(bench.window_depth); i++)
        bench.send(bench.delete_command(strangers[11 + i]));
    wait_engine_idle();
    check_command_status();

    step("invalid opcodes and roles");
    opcodes = '{3'd0, 3'd6, 3'd7};
    for (int i = 0; i <= int'(bench.window_depth); i++) begin
        image = bench.random_entry(strangers[21 + i % 10], 2'(1 + i % 3), 8'd0);
        bench.send(bench.make_command(opcodes[i % 3], image, 1'(bench.random64()), 8'(bench.random64()), 2'(bench.random64()), bench.take_sequence()));
    end
    bench.send(bench.insert_command(bench.random_entry(strangers[30], ROLE_EMPTY, 8'd1)));
    bench.send(bench.rerole_command(siblings[0], ROLE_EMPTY, 8'd2, 16'd1));
    wait_engine_idle();
    check_command_status();

    step("ages of empty locations");
    @(posedge clk);
    bench.traffic_mode = TRAFFIC_FULL;
    for (int i = 0; i <= int'(bench.window_depth); i++)
        bench.send(bench.age_command(1'(i), 8'(bench.random_below(256)), 2'(i), 12'd5));
    wait_cycles(40);
    @(posedge clk);
    bench.traffic_mode = TRAFFIC_PERIODIC;
    wait_engine_idle();
    check_command_status();

    step("good command");
    good_key = bench.key_apart(strangers);
    bench.lookup_pool.push_back(good_key);
    bench.insert_client(good_key, ROLE_FOREIGN, 8'd3);
    wait_engine_idle();
    check_command_status();

    step("freed way reused");
    bench.send(bench.delete_command(siblings[2]));
    bench.send(bench.insert_command(bench.random_entry(siblings[8], ROLE_ANCHOR, 8'd2)));
    wait_engine_idle();
    wait_cycles(30);
    location_of(siblings[8], bank, row, way);
    quiesce();
    table_read_check(bank, row, way);
endtask

// ----------------------------------------------------------------------------
// axi
// ----------------------------------------------------------------------------

function automatic bit row_of_movers(input logic [59:0] movers [$], input logic [7:0] row);
    foreach (movers[i])
        if (bench.row_of(movers[i], 0) == row || bench.row_of(movers[i], 1) == row)
            return 1'b1;
    return 1'b0;
endfunction

task automatic run_axi();
    logic [31:0] value;
    logic [1:0]  response;
    logic        bank;
    logic [7:0]  row;
    logic [1:0]  way;
    longint      indirect_end;
    longint      seed_write_start;
    logic [11:0] unmapped [10];
    logic [59:0] movers [$];
    longint      handshake_before;
    int          reads_before;
    int          indirect_before;
    bit          stream_running;

    start_run(15000);

    step("identification and status");
    check_static_register(ADDR_ID);
    check_register(ADDR_CONTROL, 32'd0);
    check_register(ADDR_STATUS, 32'd0);
    check_register(ADDR_IND_CTRL, 32'd0);
    check_register(ADDR_CMD_STATUS, 32'd0);
    write_register(ADDR_CONTROL, 32'd0);
    axi_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF, response);
    check_static_register(ADDR_ID);

    step("seeds and byte strobes");
    check_static_register(ADDR_SEED0);
    check_static_register(ADDR_SEED1);
    check_static_register(ADDR_ACTIVE_SEEDS);
    write_register(ADDR_SEED0, 32'h1234_5677, 4'h1);
    check_static_register(ADDR_SEED0);
    write_register(ADDR_SEED0, 32'h0000_0011, 4'h0);
    write_register(ADDR_SEED0, 32'hFFFF_FF00, 4'hE);
    check_static_register(ADDR_SEED0);
    write_register(ADDR_SEED1, 32'hABCD_EF3C);
    check_static_register(ADDR_SEED1);
    check_static_register(ADDR_ACTIVE_SEEDS);

    step("injection fields, not armed");
    write_register(ADDR_INJECT, 32'h0001_2A15);
    check_static_register(ADDR_INJECT);
    write_register(ADDR_INJECT, 32'h0000_3300, 4'h2);
    check_static_register(ADDR_INJECT);
    write_register(ADDR_INJECT, 32'h0000_0000);
    check_static_register(ADDR_INJECT);

    step("indirect address and data registers");
    write_register(ADDR_IND_ADDR, 32'hFFFF_FFFF);
    check_static_register(ADDR_IND_ADDR);
    write_register(ADDR_IND_ADDR, 32'h0000_0000, 4'h2);
    check_static_register(ADDR_IND_ADDR);
    for (int i = 0; i < 4; i++) begin
        write_register(ADDR_IND_DATA0 + 12'(4 * i), 32'hA5A5_0000 | i);
        write_register(ADDR_IND_DATA0 + 12'(4 * i), 32'h5A00_7E00, 4'(1 << (i % 4)) | 4'h2);
        check_static_register(ADDR_IND_DATA0 + 12'(4 * i));
    end
    check_static_register(ADDR_IND_STATUS);

    step("unmapped addresses");
    unmapped = '{12'h00C, 12'h01C, 12'h024, 12'h034, 12'h04C, 12'h060, 12'h0FC, 12'h11C, 12'h200, 12'hFFC};
    foreach (unmapped[i])
        check_unmapped(unmapped[i]);
    check_static_register(ADDR_SEED0);

    step("counters and command status");
    setup_tunnels(8);
    bench.insert_clients(32, 8);
    bench.known_key_percent = 85;
    bench.traffic_period    = 3;
    bench.traffic_idle_run  = 1;
    bench.traffic_mode      = TRAFFIC_PERIODIC;
    wait_engine_idle();
    wait_cycles(200);
    bench.send(bench.delete_command(bench.client_keys[5]));
    bench.send(bench.rerole_command(bench.client_keys[6], ROLE_FOREIGN, 8'd200, 16'd4));
    wait_engine_idle();
    quiesce();
    check_counters();
    check_command_status();
    write_register(ADDR_CONTROL, 32'h2);
    wait_cycles(10);
    check_counters();

    step("indirect table reads");
    location_of(bench.client_keys[6], bank, row, way);
    table_read_check(bank, row, way);
    table_read_check(1'b1, 8'd17, 2'd3);
    write_register(ADDR_IND_ADDR, {21'd0, way, bank, row});
    start_indirect(1'b1, 1'b0, RESP_SLVERR);
    check_static_register(ADDR_IND_STATUS);

    step("tunnel write seen by lookups");
    bench.lookup_pool  = bench.client_keys[6:9];
    bench.traffic_mode = TRAFFIC_PERIODIC;
    wait_cycles(40);
    tunnel_write(8'd200, 64'hFEDC_BA98_7654_3210);
    wait_cycles(60);
    tunnel_read_check(8'd200);

    step("writes wait behind an indirect access");
    @(posedge clk);
    bench.traffic_mode = TRAFFIC_FULL;
    wait_cycles(10);
    indirect_end     = 0;
    seed_write_start = 0;
    fork
        begin
            write_register(ADDR_IND_ADDR, 32'd200);
            start_indirect(1'b0, 1'b1, RESP_OKAY);
            indirect_end = bench.edge_number;
        end
        begin
            wait_cycles(60);
            check_status_bits(4'b0100, 4'b0100);
            check_static_register(ADDR_SEED1);
            write_register(ADDR_SEED0, 32'h44);
            seed_write_start = axi_write_handshake_edge;
        end
        begin
            wait_cycles(200);
            bench.traffic_mode = TRAFFIC_PERIODIC;
        end
    join
    if (seed_write_start < indirect_end - 2)
        bench.report_failure($sformatf("write accepted at edge %0d while the indirect access ran until %0d", seed_write_start, indirect_end));
    check_static_register(ADDR_SEED0);
    check_status_bits(4'b0000, 4'b0100);

    step("indirect read behind a pending write");
    quiesce();
    location_of(bench.client_keys[8], bank, row, way);
    @(posedge clk);
    bench.traffic_mode = TRAFFIC_FULL;
    bench.send(bench.rerole_command(bench.client_keys[8], ROLE_FOREIGN, 8'd3, 16'd2));
    wait_cycles(10);
    bench.lookup_script.push_back('{1'b0, '0});
    wait_cycles(20);
    write_register(ADDR_IND_ADDR, {21'd0, way, bank, row});
    fork
        start_indirect(1'b0, 1'b0, RESP_OKAY);
        begin
            wait_cycles(30);
            bench.indirect_bank    = bank;
            bench.indirect_row     = row;
            bench.indirect_way     = way;
            bench.indirect_done    = 1'b0;
            bench.indirect_known   = 1'b1;
            bench.traffic_period   = 3;
            bench.traffic_idle_run = 1;
            bench.traffic_mode     = TRAFFIC_PERIODIC;
        end
    join
    if (!bench.indirect_done)
        bench.report_failure("bench: the indirect read got no slot in the model");
    bench.indirect_known = 1'b0;
    $display("indirect read of row %0d took slot %0d", row, bench.indirect_slot);
    check_table_word(bench.indirect_word, "indirect read after a pending write");

    // Idle slots come one at a time and only while the core is known to hold an indirect read, so without
    // the give-way rule every one of them would go to the AXI side.
    step("indirect reads give way to waiting commands");
    quiesce();
    movers = bench.client_keys[10:15];
    bench.lookup_pool       = movers;
    bench.known_key_percent = 100;
    @(posedge clk);
    bench.traffic_mode = TRAFFIC_FULL;
    foreach (movers[i])
        bench.send(bench.rerole_command(movers[i], 2'(1 + i % 3), 8'(i), 16'(1 + i)));
    reads_before    = bench.engine_reads;
    indirect_before = bench.indirect_reads;
    stream_running  = 1'b1;
    fork
        begin
            for (int i = 0; i < 10; i++) begin
                row = 8'(bench.random64());
                while (row_of_movers(movers, row))
                    row = 8'(bench.random64());
                bank = 1'(i);
                way  = 2'(i >> 1);
                write_register(ADDR_IND_ADDR, {21'd0, way, bank, row});
                handshake_before = axi_write_handshake_edge;
                fork
                    start_indirect(1'b0, 1'b0, RESP_OKAY);
                    begin
                        wait (axi_write_handshake_edge != handshake_before);
                        wait_cycles(16);
                        bench.indirect_bank  = bank;
                        bench.indirect_row   = row;
                        bench.indirect_way   = way;
                        bench.indirect_done  = 1'b0;
                        bench.indirect_known = 1'b1;
                    end
                join
                if (!bench.indirect_done)
                    bench.report_failure("indirect read answered before the bench gave it a slot");
                bench.indirect_known = 1'b0;
                check_table_word(bench.indirect_word, $sformatf("indirect read %0d of the stream", i));
            end
            stream_running = 1'b0;
        end
        while (stream_running) begin
            if (bench.indirect_known && !bench.indirect_done) begin
                bench.lookup_script.push_back('{1'b0, '0});
                wait_cycles(6 + bench.random_below(4));
            end else begin
                @(posedge clk);
            end
        end
    join
    $display("stream of %0d indirect reads let %0d commands through", bench.indirect_reads - indirect_before,
             bench.engine_reads - reads_before);
    if (bench.engine_reads - reads_before != movers.size())
        bench.report_failure($sformatf("only %0d of %0d commands read during the indirect stream",
                                 bench.engine_reads - reads_before, movers.size()));
    @(posedge clk);
    bench.traffic_mode = TRAFFIC_PERIODIC;
    wait_engine_idle();
    check_command_status();

    step("armed flag in STATUS");
    quiesce();
    arm_injection(7'd50, 7'd0, 1'b0);
    check_status_bits(4'b1000, 4'b1000);
    bench.send(bench.rerole_command(bench.client_keys[7], ROLE_ANCHOR, 8'd200, 16'd3));
    wait_engine_idle();
    wait_cycles(10);
    check_status_bits(4'b0000, 4'b1000);
    location_of(bench.client_keys[7], bank, row, way);
    table_read_check(bank, row, way);
endtask

// ----------------------------------------------------------------------------
// clear
// ----------------------------------------------------------------------------

task automatic run_clear();
    logic [59:0] old_keys [$];
    logic        bank;
    logic [7:0]  row;
    logic [1:0]  way;

    start_run(20000);
    clear_twice_cases();
    setup_tunnels(8);
    bench.insert_clients(64, 8);
    wait_engine_idle();
    old_keys = bench.client_keys;

    step("new seeds wait for a clear");
    write_register(ADDR_SEED0, 32'h3C);
    write_register(ADDR_SEED1, 32'h96);
    check_static_register(ADDR_ACTIVE_SEEDS);

    step("clear under lookups");
    bench.lookup_pool       = old_keys;
    bench.known_key_percent = 100;
    bench.traffic_period    = 3;
    bench.traffic_idle_run  = 1;
    bench.traffic_mode      = TRAFFIC_PERIODIC;
    wait_cycles(30);
    write_register(ADDR_CONTROL, 32'h1);
    check_status_bits(4'b0001, 4'b0001);
    wait_cycles(40);
    tunnel_write(8'd9, 64'h0909_0909_CAFE_0009);
    if (bench.clear_requested)
        bench.report_failure("tunnel write answered before the table clear ended");
    wait_clear_done(CLEAR_CYCLES + 300);
    $display("clear: %0d lookups answered from the old table, %0d as clear misses", bench.clear_old_count, bench.clear_miss_count);
    if (bench.clear_miss_count < 150)
        bench.report_failure($sformatf("only %0d lookups answered as misses during the clear", bench.clear_miss_count));
    check_static_register(ADDR_ACTIVE_SEEDS);
    check_status_bits(4'b0000, 4'b0001);
    tunnel_read_check(8'd9);
    wait_cycles(100);

    step("reinsert under the new seeds");
    bench.client_keys.delete();
    for (int i = 0; i < 32; i++)
        bench.insert_client(old_keys[i], 2'(1 + bench.random_below(3)), i == 0 ? 8'd9 : 8'(bench.random_below(8)));
    wait_engine_idle();
    wait_cycles(100);
    quiesce();
    location_of(old_keys[0], bank, row, way);
    table_read_check(bank, row, way);

    step("commands drain before a clear");
    bench.traffic_mode = TRAFFIC_PERIODIC;
    wait_cycles(20);
    for (int i = 0; i < 5; i++)
        bench.send(bench.rerole_command(old_keys[i], ROLE_FOREIGN, 8'd9, 16'd2));
    wait_cycles(3);
    write_register(ADDR_CONTROL, 32'h1);
    wait_clear_done(CLEAR_CYCLES + 300);
    wait_engine_idle();
    wait_cycles(50);
    bench.insert_client(old_keys[40], ROLE_ANCHOR, 8'd9);
    wait_engine_idle();
    wait_cycles(50);
endtask

// ----------------------------------------------------------------------------
// clear_twice
// ----------------------------------------------------------------------------

bit          span_open;
longint      span_rise_edge;
longint      status_edges [$];
logic        status_values [$];

// Samples cmd_ready after every clk edge, from before the first request until it has stayed high for 64
// edges. The commands held at the port here never fill the window, so cmd_ready must stay high once it rises.
task automatic watch_ready(input longint limit);
    bit     fell;
    longint rose_after;
    int     high_edges;

    fell       = 1'b0;
    rose_after = NEVER;
    high_edges = 0;
    while (high_edges < 64) begin
        @(negedge clk);
        if (!cmd_ready) begin
            if (rose_after != NEVER)
                bench.report_failure($sformatf("cmd_ready rose after edge %0d and fell after edge %0d, before the last table clear ended",
                                         rose_after, bench.edge_number));
            fell       = 1'b1;
            rose_after = NEVER;
            high_edges = 0;
        end else if (fell) begin
            if (rose_after == NEVER)
                rose_after = bench.edge_number;
            high_edges++;
        end
        if (bench.edge_number > limit) begin
            bench.report_failure(fell ? "cmd_ready did not stay high after the table clears" : "cmd_ready did not fall after the clear request");
            break;
        end
    end
    span_rise_edge = rose_after == NEVER ? NEVER : rose_after + 1;
    span_open      = 1'b0;
endtask

// Reads STATUS back to back while the span is open, and keeps each value with the clk edge of its AR transfer
task automatic poll_status(input int delay);
    logic [31:0] value;
    logic [1:0]  response;
    bit          taken;
    int          waited;

    status_edges.delete();
    status_values.delete();
    repeat (delay)
        @(posedge axi_clk);
    while (span_open) begin
        @(negedge clk);
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = ADDR_STATUS;
        s_axi_arprot  = 3'(bench.random_below(8));
        axi_read_outstanding++;
        waited = 0;
        do begin
            @(posedge axi_clk);
            taken = s_axi_arready && s_axi_aresetn;
            @(negedge clk);
            waited++;
        end while (!taken && waited <= AXI_TIMEOUT);
        s_axi_arvalid = 1'b0;
        if (!taken) begin
            bench.report_failure("STATUS read not accepted");
            axi_read_outstanding--;
            return;
        end
        status_edges.push_back(bench.edge_number);
        axi_read(ADDR_STATUS, value, response, 1'b1);
        if (response !== RESP_OKAY)
            bench.report_failure($sformatf("STATUS read answered %0d", response));
        status_values.push_back(value[0]);
    end
endtask

// STATUS[0] and cmd_ready follow one clear state, but the interface specification does not tie their edges
// together, so reads within two edges of the rise may show either value.
task automatic check_status_reads();
    if (span_rise_edge == NEVER || status_edges.size() == 0)
        return;
    foreach (status_edges[i]) begin
        if (status_edges[i] >= span_rise_edge - 2 && status_edges[i] <= span_rise_edge + 2)
            continue;
        if (status_values[i] !== (status_edges[i] < span_rise_edge))
            bench.report_failure($sformatf("STATUS[0] reads %0d at edge %0d, and cmd_ready rose for good at edge %0d",
                                     status_values[i], status_edges[i], span_rise_edge));
    end
    $display("%0d STATUS reads from edge %0d to %0d, cmd_ready high from edge %0d", status_edges.size(),
             status_edges[0], status_edges[status_edges.size() - 1], span_rise_edge);
endtask

// The model compares every result, so the hit count only confirms that the model still holds the insert.
task automatic check_insert_kept(input logic [59:0] key);
    logic       bank;
    logic [7:0] row;
    logic [1:0] way;

    wait_engine_idle();
    quiesce();
    check_command_status();
    check_counters();
    location_of(key, bank, row, way);
    table_read_check(bank, row, way);

    bench.trace_lookup.delete();
    bench.trace_key     = key;
    bench.trace_hits    = 0;
    bench.trace_misses  = 0;
    bench.trace_enabled = 1'b1;
    for (int i = 0; i < 4; i++) begin
        bench.lookup_script.push_back('{1'b1, bench.make_descriptor(key, 16'(1 + i), 20'(bench.random64()))});
        bench.lookup_script.push_back('{1'b0, '0});
    end
    wait_results();
    bench.trace_enabled = 1'b0;
    if (bench.trace_hits != 4)
        bench.report_failure($sformatf("bench: %0d of 4 lookups of the inserted key expected to hit", bench.trace_hits));
endtask

task automatic clear_during_clear(input int round);
    logic [59:0] key;

    quiesce();
    step($sformatf("second clear request 40 cycles into a clear, round %0d", round));
    key       = bench.key_apart(bench.client_keys);
    span_open = 1'b1;
    fork
        watch_ready(bench.edge_number + 3 * CLEAR_CYCLES + 400);
        begin
            write_register(ADDR_CONTROL, 32'h1);
            fork
                poll_status(round % 2);
                begin
                    wait_cycles(40);
                    write_register(ADDR_CONTROL, 32'h1);
                    bench.insert_client(key, ROLE_ANCHOR, 8'd3);
                end
            join
        end
    join
    check_status_reads();
    check_insert_kept(key);
endtask

// Lookups in every slot hold a full window, so the requested clear waits for commands that drain only once
// the lookups thin out.
task automatic clear_during_drain(input int round);
    logic [59:0] movers [$];
    logic [59:0] key;

    quiesce();
    step($sformatf("second clear request while the window drains, round %0d", round));
    for (int i = 0; i < int'(bench.window_depth); i++)
        movers.push_back(bench.key_apart(movers));
    foreach (movers[i])
        bench.insert_client(movers[i], ROLE_LOCAL, 8'(i % 8));
    wait_engine_idle();
    key = bench.key_apart(movers);

    bench.lookup_pool       = movers;
    bench.known_key_percent = 100;
    @(posedge clk);
    bench.traffic_mode = TRAFFIC_FULL;
    foreach (movers[i])
        bench.send(bench.rerole_command(movers[i], ROLE_FOREIGN, 8'(i % 8), 16'd2));
    wait_cycles(30);
    if (bench.window_occupancy(bench.edge_number) != int'(bench.window_depth))
        bench.report_failure($sformatf("bench: %0d window entries in use before the clear request", bench.window_occupancy(bench.edge_number)));

    span_open = 1'b1;
    fork
        watch_ready(bench.edge_number + 3 * CLEAR_CYCLES + 600);
        begin
            write_register(ADDR_CONTROL, 32'h1);
            wait_cycles(round / 2);
            bench.traffic_slot     = 0;
            bench.traffic_period   = 7;
            bench.traffic_idle_run = 1;
            bench.traffic_mode     = TRAFFIC_PERIODIC;
            fork
                poll_status(round % 2);
                begin
                    wait_cycles(20);
                    write_register(ADDR_CONTROL, 32'h1);
                    if (bench.window_occupancy(axi_write_handshake_edge) == 0)
                        bench.report_failure("bench: the window had drained before the second clear request");
                    bench.insert_client(key, ROLE_ANCHOR, 8'd3);
                end
            join
        end
    join
    check_status_reads();
    check_insert_kept(key);
endtask

task automatic clear_during_reset_clear(input int round);
    logic [59:0] key;

    quiesce();
    step($sformatf("clear request during the clear after a core reset, round %0d", round));
    key = bench.random_key();
    @(posedge axi_clk);
    wait_cycles(round / 2);
    span_open = 1'b1;
    fork
        watch_ready(bench.edge_number + 3 * CLEAR_CYCLES + 400);
        begin
            assert_core_reset(8);
            wait (rst_n === 1'b0);
            wait (rst_n === 1'b1);
            bench.client_keys.delete();
            fork
                poll_status(round % 2);
                begin
                    wait_cycles(40);
                    write_register(ADDR_CONTROL, 32'h1);
                    bench.insert_client(key, ROLE_ANCHOR, 8'd3);
                end
            join
        end
    join
    check_status_reads();
    check_insert_kept(key);
endtask

// STATUS shows the clear state only at axi_clk edges, and back-to-back reads sample every other one. The
// rounds move the reads by one axi_clk cycle (odd rounds) and the drain and the core reset by one clk cycle
// (rounds 2 and 3), so that the reads meet every clk edge of those clears. The first case is timed from
// axi_clk alone, so a clk cycle moves nothing there.
task automatic clear_twice_cases();
    for (int round = 0; round < 4; round++) begin
        if (round < 2)
            clear_during_clear(round);
        clear_during_drain(round);
        clear_during_reset_clear(round);
    end
endtask

// The clear run starts with the same cases, because sign-off takes twelve runs at most.
task automatic run_clear_twice();
    start_run(15000);
    clear_twice_cases();
endtask

// ----------------------------------------------------------------------------
// reset_events
// ----------------------------------------------------------------------------

// The clear, counter-clear and injection toggles flip once after the last reset,
// so a reset that cleared one side alone would leave the other side a difference.
// The callers make the indirect request count odd.
task automatic make_toggles_odd();
    quiesce();
    write_register(ADDR_CONTROL, 32'h1);
    wait_clear_done(CLEAR_CYCLES + 300);
    write_register(ADDR_CONTROL, 32'h2);
    bench.client_keys.delete();
    bench.insert_clients(16, 8);
    wait_engine_idle();
    arm_injection(7'd33, 7'd0, 1'b0);
endtask

task automatic check_core_reset_events();
    logic [63:0] descriptor;
    logic        bank;
    logic [7:0]  row;
    logic [1:0]  way;

    step("odd toggle counts, then a core reset alone");
    tunnel_write(8'd3, bench.random64());
    make_toggles_odd();
    if (bench.indirect_launches % 2 != 0)
        tunnel_read_check(8'd1);
    tunnel_write(8'd5, 64'h0505_0505_5555_0005);
    if (bench.indirect_launches % 2 == 0)
        bench.report_failure("bench: even number of indirect accesses before the core reset");
    bench.lookup_pool       = bench.client_keys;
    bench.known_key_percent = 90;
    bench.traffic_mode      = TRAFFIC_PERIODIC;
    wait_cycles(20);

    // The access itself starts a few cycles into the clear that follows the release.
    descriptor = 64'hC8C8_0200_2002_00C8;
    write_register(ADDR_IND_DATA0, descriptor[31:0]);
    write_register(ADDR_IND_DATA0 + 12'h4, descriptor[63:32]);
    write_register(ADDR_IND_ADDR, 32'd200);
    assert_core_reset(6);
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    wait_cycles(5);

    step("tunnel write early in the clear after the release");
    if (!bench.post_reset_clear)
        bench.report_failure("bench: the clear after the core reset is not running");
    start_indirect(1'b1, 1'b1, RESP_OKAY);
    if (bench.post_reset_clear)
        bench.report_failure("tunnel write answered before the clear after the core reset ended");
    wait_ready(CLEAR_CYCLES + 100);
    wait_cycles(20);

    step("no event repeated after the release");
    check_status_bits(4'b0000, 4'b1111);
    tunnel_read_check(8'd5);
    tunnel_read_check(8'd200);
    tunnel_read_check(8'd199);
    tunnel_read_check(8'd201);
    tunnel_read_check(8'd3);
    bench.client_keys.delete();
    bench.insert_clients(16, 8);
    bench.lookup_pool = bench.client_keys;
    wait_engine_idle();
    wait_cycles(30);
    quiesce();
    location_of(bench.client_keys[0], bank, row, way);
    table_read_check(bank, row, way);
    check_counters();
    check_command_status();
endtask

task automatic check_axi_reset_events();
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0]  response;
    logic        bank;
    logic [7:0]  row;
    logic [1:0]  way;

    step("odd toggle counts, then an AXI reset alone");
    tunnel_write(8'd0, 64'h0000_AAAA_5555_0F0F);
    make_toggles_odd();
    bench.lookup_pool       = bench.client_keys;
    bench.known_key_percent = 90;
    wait_cycles(10);

    // Lookups in every slot keep the tunnel stage busy, so the write is still
    // running in the core when the AXI reset arrives.
    if (bench.indirect_launches % 2 != 0)
        tunnel_read_check(8'd1);
    @(posedge clk);
    bench.traffic_mode = TRAFFIC_FULL;
    write_register(ADDR_IND_DATA0, 32'h7777_0007);
    write_register(ADDR_IND_DATA0 + 12'h4, 32'h0707_7070);
    write_register(ADDR_IND_ADDR, 32'd7);
    axi_write(ADDR_IND_CTRL, 32'h3, 4'h1, response, 1'b0);
    if (bench.indirect_launches % 2 == 0)
        bench.report_failure("bench: even number of indirect accesses before the AXI reset");
    wait_cycles(10);
    check_status_bits(4'b1100, 4'b1100);
    assert_axi_reset(6);
    wait (s_axi_aresetn === 1'b0);
    wait (s_axi_aresetn === 1'b1);

    // IND_ADDR is 0 after the reset, so the first access reads tunnel 0.
    step("tunnel read in the first cycle after the release");
    @(posedge clk);
    bench.traffic_mode = TRAFFIC_PERIODIC;
    start_indirect(1'b0, 1'b1, RESP_OKAY);
    read_register(ADDR_IND_DATA0, low);
    read_register(ADDR_IND_DATA0 + 12'h4, high);
    bench.shadow_ind_data[0] = low;
    bench.shadow_ind_data[1] = high;
    if ({high, low} !== bench.tunnel_value[0])
        bench.report_failure($sformatf("first tunnel read after the AXI reset gave %016h, expected %016h", {high, low}, bench.tunnel_value[0]));
    wait_cycles(20);

    step("no event made by the AXI reset");
    check_status_bits(4'b0000, 4'b1111);
    tunnel_read_check(8'd7);
    bench.send(bench.rerole_command(bench.client_keys[0], ROLE_FOREIGN, 8'd7, 16'd3));
    wait_engine_idle();
    wait_cycles(30);
    quiesce();
    location_of(bench.client_keys[0], bank, row, way);
    table_read_check(bank, row, way);
    check_counters();
    check_command_status();

    // With the core idle, a request copy left at 1 would repeat the last access at
    // the release. That access reads a word with a single error, so a repeat
    // shows in the corrected-error counter.
    step("odd toggle counts with the core idle, then an AXI reset alone");
    make_toggles_odd();
    bench.lookup_pool  = bench.client_keys;
    bench.traffic_mode = TRAFFIC_PERIODIC;
    bench.send(bench.rerole_command(bench.client_keys[2], ROLE_LOCAL, 8'd4, 16'd2));
    wait_engine_idle();
    quiesce();
    if (bench.indirect_launches % 2 != 0)
        tunnel_read_check(8'd1);
    location_of(bench.client_keys[2], bank, row, way);
    table_read_check(bank, row, way);
    bench.traffic_mode = TRAFFIC_PERIODIC;
    wait_cycles(20);
    assert_axi_reset(6);
    wait (s_axi_aresetn === 1'b0);
    wait (s_axi_aresetn === 1'b1);
    tunnel_write(8'd7, 64'h7070_0707_0007_7000);
    tunnel_read_check(8'd7);
    check_status_bits(4'b0000, 4'b1111);
    bench.send(bench.rerole_command(bench.client_keys[1], ROLE_ANCHOR, 8'd2, 16'd1));
    wait_engine_idle();
    wait_cycles(30);
    quiesce();
    location_of(bench.client_keys[1], bank, row, way);
    table_read_check(bank, row, way);
    check_counters();
endtask

task automatic run_reset_events();
    start_run(20000);
    setup_tunnels(8);
    check_core_reset_events();
    check_axi_reset_events();
endtask
