// ============================================================================
// xcheck_tb.sv    Four-state reset check of atikokan_cat
// ============================================================================

module xcheck_tb;

    timeunit      1ns;
    timeprecision 1ps;

    localparam int RESET_CYCLES   = 8;
    localparam int CLEAR_TIMEOUT  = 600;
    localparam int AXI_TIMEOUT    = 400;
    localparam int UPDATE_CYCLES  = 24;
    localparam int REPORT_LIMIT   = 20;
    localparam int LAST_CYCLE     = 3000;

    // ------------------------------------------------------------------------
    // Ports of the design
    // ------------------------------------------------------------------------

    logic           clk           = 1'b0;
    logic           axi_clk       = 1'b0;
    logic           rst_n         = 1'bx;
    logic           s_axi_aresetn = 1'bx;

    logic           lkup_valid    = 1'bx;
    logic [95:0]    lkup_desc     = 'x;
    logic           res_valid;
    logic [111:0]   res_data;

    logic           cmd_valid     = 1'bx;
    logic [143:0]   cmd_data      = 'x;
    logic           cmd_ready;

    logic           s_axi_awvalid = 1'bx;
    logic           s_axi_awready;
    logic [11:0]    s_axi_awaddr  = 'x;
    logic [2:0]     s_axi_awprot  = 'x;
    logic           s_axi_wvalid  = 1'bx;
    logic           s_axi_wready;
    logic [31:0]    s_axi_wdata   = 'x;
    logic [3:0]     s_axi_wstrb   = 'x;
    logic           s_axi_bvalid;
    logic           s_axi_bready  = 1'bx;
    logic [1:0]     s_axi_bresp;
    logic           s_axi_arvalid = 1'bx;
    logic           s_axi_arready;
    logic [11:0]    s_axi_araddr  = 'x;
    logic [2:0]     s_axi_arprot  = 'x;
    logic           s_axi_rvalid;
    logic           s_axi_rready  = 1'bx;
    logic [31:0]    s_axi_rdata;
    logic [1:0]     s_axi_rresp;

    // The test controller holds scan_en low from power-up, and scan_in is
    // left floating because the RTL does not read it.
    logic           scan_en       = 1'b0;
    logic [7:0]     scan_in       = 'x;
    logic [7:0]     scan_out;

    atikokan_cat dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .axi_clk        (axi_clk),
        .s_axi_aresetn  (s_axi_aresetn),
        .lkup_valid     (lkup_valid),
        .lkup_desc      (lkup_desc),
        .res_valid      (res_valid),
        .res_data       (res_data),
        .cmd_valid      (cmd_valid),
        .cmd_data       (cmd_data),
        .cmd_ready      (cmd_ready),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_awprot   (s_axi_awprot),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_arprot   (s_axi_arprot),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    int  cycle     = 0;
    int  axi_phase = 0;

    // Both clocks rise in the same time step, so axi_clk edges fall exactly
    // on clk edges. The phase picks odd or even clk edges.
    initial begin
        string phase_name;

        if ($value$plusargs("axi_phase=%s", phase_name))
            axi_phase = (phase_name == "odd") ? 1 : 0;
        forever begin
            #0.5;
            cycle++;
            clk     = 1'b1;
            axi_clk = ((cycle % 2) == axi_phase);
            #0.5;
            clk     = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Error reporting
    // ------------------------------------------------------------------------

    int errors = 0;

    task automatic report(input string message);
        errors++;
        if (errors <= REPORT_LIMIT)
            $display("XCHECK ERROR cycle %0d t=%0.3f ns: %s", cycle, $realtime, message);
    endtask

    // ------------------------------------------------------------------------
    // Check points
    // ------------------------------------------------------------------------

    // Each domain is checked from the first edge of its own clock that samples
    // its reset low. The macro pins follow one cycle later, because the bank
    // ports take the core reset registered once.
    int  core_reset_edge = -1;
    int  axi_reset_edge  = -1;
    bit  core_watch      = 1'b0;
    bit  axi_watch       = 1'b0;
    bit  macro_watch     = 1'b0;
    int  core_samples    = 0;
    int  axi_samples     = 0;

    always @(posedge clk) begin
        if (core_reset_edge < 0 && rst_n === 1'b0)
            core_reset_edge = cycle;
        if (core_reset_edge >= 0 && cycle > core_reset_edge)
            macro_watch = 1'b1;
        core_watch = (core_reset_edge >= 0);
    end

    always @(posedge axi_clk) begin
        if (axi_reset_edge < 0 && s_axi_aresetn === 1'b0)
            axi_reset_edge = cycle;
        axi_watch = (axi_reset_edge >= 0);
    end

    // ------------------------------------------------------------------------
    // Unknown values at the ports
    // ------------------------------------------------------------------------

    always @(negedge clk) begin
        if (core_watch) begin
            core_samples++;
            if ($isunknown(res_valid))
                report($sformatf("res_valid is %b", res_valid));
            if ($isunknown(cmd_ready))
                report($sformatf("cmd_ready is %b", cmd_ready));
            if (res_valid === 1'b1 && $isunknown(res_data))
                report($sformatf("res_data is %h with res_valid high", res_data));
            if (res_valid === 1'b0 && res_data !== '0)
                report($sformatf("res_data is %h with res_valid low", res_data));
        end

        if (axi_watch) begin
            axi_samples++;
            if ($isunknown(s_axi_awready))
                report($sformatf("s_axi_awready is %b", s_axi_awready));
            if ($isunknown(s_axi_wready))
                report($sformatf("s_axi_wready is %b", s_axi_wready));
            if ($isunknown(s_axi_bvalid))
                report($sformatf("s_axi_bvalid is %b", s_axi_bvalid));
            if ($isunknown(s_axi_arready))
                report($sformatf("s_axi_arready is %b", s_axi_arready));
            if ($isunknown(s_axi_rvalid))
                report($sformatf("s_axi_rvalid is %b", s_axi_rvalid));
            if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
                report($sformatf("s_axi_bresp is %b with s_axi_bvalid high", s_axi_bresp));
            if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rdata, s_axi_rresp}))
                report($sformatf("s_axi_rdata %h, s_axi_rresp %b with s_axi_rvalid high",
                                 s_axi_rdata, s_axi_rresp));
        end
    end

    // ------------------------------------------------------------------------
    // Unknown values at the macro pins
    // ------------------------------------------------------------------------

    // The project's macro models ignore an unknown enable or address, while
    // the kit's model corrupts the whole array, so the pins are checked here.
    task automatic check_macro(input string name, input logic chip_enable, input logic write_enable,
                               input logic [7:0] address, input bit data_unknown);
        if ($isunknown(chip_enable))
            report($sformatf("%s chip_enable is %b", name, chip_enable));
        else if (chip_enable && $isunknown({write_enable, address}))
            report($sformatf("%s write_enable %b, address %h with chip_enable high",
                             name, write_enable, address));
        else if (chip_enable && write_enable && data_unknown)
            report($sformatf("%s write_data unknown in a write", name));
    endtask

    always @(negedge clk) begin
        if (macro_watch) begin
            check_macro("u_table.u_bank0_way0", dut.u_table.u_bank0_way0.chip_enable,
                        dut.u_table.u_bank0_way0.write_enable, dut.u_table.u_bank0_way0.address,
                        $isunknown(dut.u_table.u_bank0_way0.write_data));
            check_macro("u_table.u_bank0_way1", dut.u_table.u_bank0_way1.chip_enable,
                        dut.u_table.u_bank0_way1.write_enable, dut.u_table.u_bank0_way1.address,
                        $isunknown(dut.u_table.u_bank0_way1.write_data));
            check_macro("u_table.u_bank0_way2", dut.u_table.u_bank0_way2.chip_enable,
                        dut.u_table.u_bank0_way2.write_enable, dut.u_table.u_bank0_way2.address,
                        $isunknown(dut.u_table.u_bank0_way2.write_data));
            check_macro("u_table.u_bank0_way3", dut.u_table.u_bank0_way3.chip_enable,
                        dut.u_table.u_bank0_way3.write_enable, dut.u_table.u_bank0_way3.address,
                        $isunknown(dut.u_table.u_bank0_way3.write_data));
            check_macro("u_table.u_bank1_way0", dut.u_table.u_bank1_way0.chip_enable,
                        dut.u_table.u_bank1_way0.write_enable, dut.u_table.u_bank1_way0.address,
                        $isunknown(dut.u_table.u_bank1_way0.write_data));
            check_macro("u_table.u_bank1_way1", dut.u_table.u_bank1_way1.chip_enable,
                        dut.u_table.u_bank1_way1.write_enable, dut.u_table.u_bank1_way1.address,
                        $isunknown(dut.u_table.u_bank1_way1.write_data));
            check_macro("u_table.u_bank1_way2", dut.u_table.u_bank1_way2.chip_enable,
                        dut.u_table.u_bank1_way2.write_enable, dut.u_table.u_bank1_way2.address,
                        $isunknown(dut.u_table.u_bank1_way2.write_data));
            check_macro("u_table.u_bank1_way3", dut.u_table.u_bank1_way3.chip_enable,
                        dut.u_table.u_bank1_way3.write_enable, dut.u_table.u_bank1_way3.address,
                        $isunknown(dut.u_table.u_bank1_way3.write_data));
            check_macro("u_tunnel.u_sram", dut.u_tunnel.u_sram.chip_enable,
                        dut.u_tunnel.u_sram.write_enable, dut.u_tunnel.u_sram.address,
                        $isunknown(dut.u_tunnel.u_sram.write_data));
        end
    end

    // ------------------------------------------------------------------------
    // Expected results
    // ------------------------------------------------------------------------

    int            expected_cycle [$];
    logic [111:0]  expected_data  [$];
    int            lookups        = 0;
    int            results        = 0;

    always @(negedge clk) begin
        if (core_watch && res_valid === 1'b1) begin
            results++;
            if (expected_cycle.size() == 0) begin
                report($sformatf("result %h without a lookup", res_data));
            end
            else if (expected_cycle[0] != cycle) begin
                report($sformatf("result at cycle %0d, expected at %0d", cycle, expected_cycle[0]));
                void'(expected_cycle.pop_front());
                void'(expected_data.pop_front());
            end
            else begin
                if (res_data !== expected_data[0])
                    report($sformatf("res_data %h, expected %h", res_data, expected_data[0]));
                void'(expected_cycle.pop_front());
                void'(expected_data.pop_front());
            end
        end
        else if (expected_cycle.size() != 0 && expected_cycle[0] < cycle) begin
            report($sformatf("no result for the lookup due at cycle %0d", expected_cycle[0]));
            void'(expected_cycle.pop_front());
            void'(expected_data.pop_front());
        end
    end

    // ------------------------------------------------------------------------
    // Entry and result fields
    // ------------------------------------------------------------------------

    localparam logic [2:0] OP_INSERT  = 3'd1;
    localparam logic [2:0] OP_REROLE  = 3'd2;
    localparam logic [2:0] OP_DELETE  = 3'd3;

    function automatic logic [119:0] entry(input logic [59:0] key, input logic [1:0] role,
                                           input logic [7:0] tunnel, input logic [11:0] vlan,
                                           input logic [15:0] home_port, input logic [9:0] policy);
        return {12'd300, policy, home_port, vlan, tunnel, role, key};
    endfunction

    function automatic logic [111:0] miss(input logic [19:0] tag);
        return {tag, 92'd0};
    endfunction

    function automatic logic [111:0] hit(input logic [19:0] tag, input logic [119:0] image,
                                         input logic [15:0] port, input logic [63:0] descriptor);
        return {tag, 2'b00, image[97:82] != port, 1'b1, image[61:60], image[107:98], image[81:70],
                descriptor};
    endfunction

    function automatic logic [7:0] crc8(input logic [59:0] key, input logic [7:0] seed,
                                        input logic [7:0] polynomial);
        logic [7:0] state;
        logic       feedback;

        state = seed;
        for (int i = 59; i >= 0; i--) begin
            feedback = state[7] ^ key[i];
            state    = {state[6:0], 1'b0};
            if (feedback)
                state = state ^ polynomial;
        end
        return state;
    endfunction

    // ------------------------------------------------------------------------
    // Lookup and command drivers
    // ------------------------------------------------------------------------

    // Inputs change at the falling clk edge, halfway between sampling edges
    task automatic lookup(input logic [59:0] key, input logic [15:0] port, input logic [19:0] tag,
                          input logic [111:0] result);
        @(negedge clk);
        lkup_valid = 1'b1;
        lkup_desc  = {tag, port, key};
        expected_cycle.push_back(cycle + 11);
        expected_data.push_back(result);
        lookups++;
        @(negedge clk);
        lkup_valid = 1'b0;
        lkup_desc  = 'x;
    endtask

    int commands = 0;

    task automatic command(input logic [2:0] opcode, input logic [119:0] image,
                           input logic [9:0] sequence_number);
        int waited;

        @(negedge clk);
        cmd_valid = 1'b1;
        cmd_data  = {sequence_number, 11'd0, opcode, image};
        waited    = 0;
        forever begin
            @(posedge clk);
            if (cmd_ready === 1'b1)
                break;
            if (++waited > CLEAR_TIMEOUT) begin
                report($sformatf("command %0d not accepted", sequence_number));
                break;
            end
        end
        commands++;
        @(negedge clk);
        cmd_valid = 1'b0;
        cmd_data  = 'x;
        repeat (UPDATE_CYCLES) @(negedge clk);
    endtask

    // ------------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------------

    int axi_reads  = 0;
    int axi_writes = 0;

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [1:0] response);
        bit aw_taken;
        bit w_taken;
        int waited;

        @(negedge clk);
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = address;
        s_axi_wvalid  = 1'b1;
        s_axi_wdata   = data;
        s_axi_wstrb   = 4'hF;
        waited        = 0;
        while (s_axi_awvalid || s_axi_wvalid) begin
            @(posedge axi_clk);
            aw_taken = s_axi_awvalid && s_axi_awready === 1'b1;
            w_taken  = s_axi_wvalid && s_axi_wready === 1'b1;
            @(negedge clk);
            if (aw_taken) begin
                s_axi_awvalid = 1'b0;
                s_axi_awaddr  = 'x;
            end
            if (w_taken) begin
                s_axi_wvalid = 1'b0;
                s_axi_wdata  = 'x;
                s_axi_wstrb  = 'x;
            end
            if (++waited > AXI_TIMEOUT) begin
                report($sformatf("write to %h not accepted", address));
                $finish;
            end
        end

        s_axi_bready = 1'b1;
        waited       = 0;
        forever begin
            @(posedge axi_clk);
            if (s_axi_bvalid === 1'b1)
                break;
            if (++waited > AXI_TIMEOUT) begin
                report($sformatf("no write response from %h", address));
                $finish;
            end
        end
        if (s_axi_bresp !== response)
            report($sformatf("write to %h answered %b, expected %b", address, s_axi_bresp, response));
        axi_writes++;
        @(negedge clk);
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                            input logic [1:0] response);
        int waited;

        @(negedge clk);
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = address;
        waited        = 0;
        forever begin
            @(posedge axi_clk);
            if (s_axi_arready === 1'b1)
                break;
            if (++waited > AXI_TIMEOUT) begin
                report($sformatf("read of %h not accepted", address));
                $finish;
            end
        end
        @(negedge clk);
        s_axi_arvalid = 1'b0;
        s_axi_araddr  = 'x;

        s_axi_rready = 1'b1;
        waited       = 0;
        forever begin
            @(posedge axi_clk);
            if (s_axi_rvalid === 1'b1)
                break;
            if (++waited > AXI_TIMEOUT) begin
                report($sformatf("no read data from %h", address));
                $finish;
            end
        end
        data = s_axi_rdata;
        if (s_axi_rresp !== response)
            report($sformatf("read of %h answered %b, expected %b", address, s_axi_rresp, response));
        axi_reads++;
        @(negedge clk);
        s_axi_rready = 1'b0;
    endtask

    task automatic axi_expect(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] data;

        axi_read(address, data, 2'b00);
        if (data !== value)
            report($sformatf("register %h reads %h, expected %h", address, data, value));
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    localparam logic [11:0] ADDR_ID           = 12'h000;
    localparam logic [11:0] ADDR_STATUS       = 12'h008;
    localparam logic [11:0] ADDR_SEED0        = 12'h010;
    localparam logic [11:0] ADDR_ACTIVE_SEEDS = 12'h018;
    localparam logic [11:0] ADDR_CMD_STATUS   = 12'h030;
    localparam logic [11:0] ADDR_IND_ADDR     = 12'h040;
    localparam logic [11:0] ADDR_IND_CTRL     = 12'h044;
    localparam logic [11:0] ADDR_IND_STATUS   = 12'h048;
    localparam logic [11:0] ADDR_IND_DATA0    = 12'h050;
    localparam logic [11:0] ADDR_IND_DATA1    = 12'h054;
    localparam logic [11:0] ADDR_IND_DATA2    = 12'h058;
    localparam logic [11:0] ADDR_IND_DATA3    = 12'h05C;
    localparam logic [11:0] ADDR_LOOKUPS      = 12'h100;
    localparam logic [11:0] ADDR_UNMAPPED     = 12'hFFC;

    localparam logic [1:0]  OKAY              = 2'b00;
    localparam logic [1:0]  SLVERR            = 2'b10;

    localparam logic [59:0] KEY_ROAMING       = 60'h00A_0200_0000_0001;
    localparam logic [59:0] KEY_RESIDENT      = 60'h014_0A0B_0C0D_0E0F;
    localparam logic [59:0] KEY_ABSENT        = 60'hFFF_FFFF_FFFF_FFFF;
    localparam logic [15:0] PORT_HOME         = 16'd17;
    localparam logic [15:0] PORT_OTHER        = 16'd42;
    localparam logic [63:0] DESCRIPTOR_FIVE   = 64'h0123_4567_89AB_CDEF;

    logic [119:0] roaming;
    logic [119:0] resident;
    logic [31:0]  data;
    logic [31:0]  seeds;
    logic [7:0]   resident_row;
    logic [127:0] stored;
    int           waited;

    initial begin
        roaming  = entry(KEY_ROAMING, 2'd1, 8'd5, 12'd100, PORT_HOME, 10'd7);
        resident = entry(KEY_RESIDENT, 2'd2, 8'd5, 12'd200, PORT_OTHER, 10'd9);

        // Power-up with every input unknown
        repeat (4) @(negedge clk);

        // Both resets asserted, valids driven low
        wait (axi_clk == 1'b1);
        @(negedge clk);
        rst_n         = 1'b0;
        s_axi_aresetn = 1'b0;
        lkup_valid    = 1'b0;
        cmd_valid     = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready  = 1'b0;
        s_axi_rready  = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);

        // Core reset released first, AXI reset two axi_clk cycles later
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        s_axi_aresetn = 1'b1;

        // Traffic during the clear after reset
        fork
            begin
                repeat (3) lookup(KEY_ROAMING, PORT_HOME, 20'h1, miss(20'h1));
                repeat (20) @(negedge clk);
                lookup(KEY_RESIDENT, PORT_HOME, 20'h2, miss(20'h2));
            end
            begin
                axi_expect(ADDR_ID, 32'h4341_5401);
                axi_read(ADDR_STATUS, data, OKAY);
                if (data[0] !== 1'b1)
                    report($sformatf("STATUS %h shows no clear after reset", data));
                axi_read(ADDR_UNMAPPED, data, SLVERR);
                axi_write(ADDR_IND_DATA0, DESCRIPTOR_FIVE[31:0], OKAY);
                axi_write(ADDR_IND_DATA1, DESCRIPTOR_FIVE[63:32], OKAY);
                axi_write(ADDR_IND_ADDR, 32'd5, OKAY);
                axi_write(ADDR_IND_CTRL, 32'h3, OKAY);
            end
        join

        // End of the clear
        waited = 0;
        while (cmd_ready !== 1'b1 && waited < CLEAR_TIMEOUT) begin
            @(negedge clk);
            waited++;
        end
        if (cmd_ready !== 1'b1) begin
            report("cmd_ready did not rise after the clear");
            $finish;
        end
        $display("XCHECK NOTE clear ended, cmd_ready high at cycle %0d", cycle);

        // Cleared table answers known misses
        lookup(KEY_ROAMING, PORT_HOME, 20'h10, miss(20'h10));
        lookup(KEY_RESIDENT, PORT_HOME, 20'h11, miss(20'h11));
        lookup(KEY_ABSENT, PORT_HOME, 20'h12, miss(20'h12));
        lookup(60'd0, 16'd0, 20'h13, miss(20'h13));

        // Insert, re-role and delete
        command(OP_INSERT, roaming, 10'd1);
        lookup(KEY_ROAMING, PORT_HOME, 20'h20, hit(20'h20, roaming, PORT_HOME, DESCRIPTOR_FIVE));
        lookup(KEY_ROAMING, PORT_OTHER, 20'h21, hit(20'h21, roaming, PORT_OTHER, DESCRIPTOR_FIVE));

        roaming[61:60] = 2'd3;
        roaming[69:62] = 8'd2;
        command(OP_REROLE, roaming, 10'd2);
        lookup(KEY_ROAMING, PORT_HOME, 20'h22, hit(20'h22, roaming, PORT_HOME, 64'd0));

        command(OP_DELETE, roaming, 10'd3);
        lookup(KEY_ROAMING, PORT_HOME, 20'h23, miss(20'h23));

        command(OP_INSERT, resident, 10'd4);
        lookup(KEY_RESIDENT, PORT_OTHER, 20'h24, hit(20'h24, resident, PORT_OTHER, DESCRIPTOR_FIVE));

        // Status, seeds and counters
        axi_expect(ADDR_CMD_STATUS, {1'b1, 15'd0, 4'd0, 2'd0, 10'd4});
        axi_write(ADDR_SEED0, 32'h3C, OKAY);
        axi_expect(ADDR_SEED0, 32'h3C);
        axi_read(ADDR_ACTIVE_SEEDS, seeds, OKAY);
        if (seeds !== 32'h0000_A55A)
            report($sformatf("ACTIVE_SEEDS %h after a seed write without a clear", seeds));
        axi_expect(ADDR_STATUS, 32'd0);
        axi_expect(ADDR_LOOKUPS, lookups);

        // Indirect read of the resident entry (bank 0, way 0)
        resident_row = crc8(KEY_RESIDENT, seeds[7:0], 8'h07);
        axi_write(ADDR_IND_ADDR, {21'd0, 2'd0, 1'b0, resident_row}, OKAY);
        axi_write(ADDR_IND_CTRL, 32'h0, OKAY);
        axi_read(ADDR_IND_DATA0, stored[31:0], OKAY);
        axi_read(ADDR_IND_DATA1, stored[63:32], OKAY);
        axi_read(ADDR_IND_DATA2, stored[95:64], OKAY);
        axi_read(ADDR_IND_DATA3, stored[127:96], OKAY);
        if (stored[119:0] !== resident)
            report($sformatf("indirect read returned %h, expected %h", stored[119:0], resident));
        axi_expect(ADDR_IND_STATUS, 32'd0);

        // Drain and finish
        repeat (20) @(negedge clk);
        if (expected_cycle.size() != 0)
            report($sformatf("%0d lookups without a result", expected_cycle.size()));
        $display("XCHECK NOTE core checked from edge %0d, AXI from edge %0d, macro pins from edge %0d",
                 core_reset_edge, axi_reset_edge, core_reset_edge + 1);
        $display("XCHECK NOTE %0d cycles, %0d core samples, %0d AXI samples", cycle, core_samples,
                 axi_samples);
        $display("XCHECK NOTE %0d lookups, %0d results, %0d commands, %0d AXI reads, %0d AXI writes",
                 lookups, results, commands, axi_reads, axi_writes);
        if (errors == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL %0d errors", errors);
        $finish;
    end

    // Watchdog
    initial begin
        wait (cycle == LAST_CYCLE);
        report("simulation did not finish");
        $display("XCHECK FAIL %0d errors", errors);
        $finish;
    end

endmodule
