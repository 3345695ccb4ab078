// ============================================================================
// cat_tb_axi.svh    AXI4-Lite master and register checks
// ============================================================================

int      axi_write_outstanding = 0;
int      axi_read_outstanding  = 0;
longint  axi_write_handshake_edge;

// ----------------------------------------------------------------------------
// Channel handshakes
// ----------------------------------------------------------------------------

// Every input changes at a falling clk edge, halfway between the rising edges that sample it.
task automatic axi_write(input  logic [11:0] address,
                         input  logic [31:0] data,
                         input  logic [3:0]  strobe,
                         output logic [1:0]  response,
                         input  bit          wait_response = 1'b1);
    bit aw_taken;
    bit w_taken;
    int waited;

    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_awprot  = 3'(bench.random_below(8));
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    axi_write_outstanding++;
    response = 2'bxx;
    waited   = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
        @(posedge axi_clk);
        aw_taken = s_axi_awvalid && s_axi_awready && s_axi_aresetn;
        w_taken  = s_axi_wvalid && s_axi_wready && s_axi_aresetn;
        @(negedge clk);
        if (aw_taken)
            s_axi_awvalid = 1'b0;
        if (w_taken)
            s_axi_wvalid = 1'b0;
        if (++waited > AXI_TIMEOUT) begin
            bench.report_failure($sformatf("write to %03h not accepted", address));
            s_axi_awvalid = 1'b0;
            s_axi_wvalid  = 1'b0;
            axi_write_outstanding--;
            return;
        end
    end
    axi_write_handshake_edge = bench.edge_number;
    if (bench.is_mapped(address))
        bench.apply_register_write(address, data, strobe);
    if (!wait_response)
        return;

    waited = 0;
    forever begin
        @(posedge axi_clk);
        if (s_axi_bvalid) begin
            response = s_axi_bresp;
            break;
        end
        if (++waited > AXI_TIMEOUT) begin
            bench.report_failure($sformatf("no write response from %03h", address));
            break;
        end
    end
    @(negedge clk);
    axi_write_outstanding--;
endtask

task automatic axi_read(input  logic [11:0] address,
                        output logic [31:0] data,
                        output logic [1:0]  response,
                        input  bit          presented = 1'b0);
    bit ar_taken;
    int waited;

    if (!presented) begin
        @(negedge clk);
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = address;
        s_axi_arprot  = 3'(bench.random_below(8));
        axi_read_outstanding++;
    end
    data     = 'x;
    response = 2'bxx;
    waited   = 0;
    while (s_axi_arvalid) begin
        @(posedge axi_clk);
        ar_taken = s_axi_arvalid && s_axi_arready && s_axi_aresetn;
        @(negedge clk);
        if (ar_taken)
            s_axi_arvalid = 1'b0;
        if (++waited > AXI_TIMEOUT) begin
            bench.report_failure($sformatf("read of %03h not accepted", address));
            s_axi_arvalid = 1'b0;
            axi_read_outstanding--;
            return;
        end
    end

    waited = 0;
    forever begin
        @(posedge axi_clk);
        if (s_axi_rvalid) begin
            data     = s_axi_rdata;
            response = s_axi_rresp;
            break;
        end
        if (++waited > AXI_TIMEOUT) begin
            bench.report_failure($sformatf("no read data from %03h", address));
            break;
        end
    end
    @(negedge clk);
    axi_read_outstanding--;
endtask

// ----------------------------------------------------------------------------
// Checked accesses
// ----------------------------------------------------------------------------

task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe = 4'hF, input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected)
        bench.report_failure($sformatf("write to %03h answered %0d, expected %0d", address, response, expected));
endtask

task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                             input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected)
        bench.report_failure($sformatf("read of %03h answered %0d, expected %0d", address, response, expected));
endtask

task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                              input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
        bench.report_failure($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
endtask

task automatic check_static_register(input logic [11:0] address);
    check_register(address, bench.expected_register(address));
endtask

task automatic check_unmapped(input logic [11:0] address);
    logic [31:0] data;
    read_register(address, data, RESP_SLVERR);
    if (data !== 32'd0)
        bench.report_failure($sformatf("unmapped %03h reads %08h", address, data));
    write_register(address, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
endtask

// ----------------------------------------------------------------------------
// Status, counters and command status
// ----------------------------------------------------------------------------

task automatic check_status_bits(input logic [3:0] expected, input logic [3:0] mask);
    check_register(ADDR_STATUS, {28'd0, expected}, {28'd0, mask});
endtask

task automatic check_counters();
    logic [31:0] value;
    string       names [7];
    names = '{"lookups", "hits", "misses", "corrected", "uncorrectable", "applied", "unchanged"};
    if (bench.counters_ambiguous)
        bench.report_failure("bench: a location read met errors in other words of its row");
    for (int i = 0; i < 7; i++) begin
        read_register(ADDR_COUNTERS + 12'(4 * i), value);
        if (value !== bench.model_count[i])
            bench.report_failure($sformatf("counter %s reads %0d, expected %0d", names[i], value, bench.model_count[i]));
    end
endtask

task automatic check_command_status();
    logic [31:0] value;
    string       expected;
    read_register(ADDR_CMD_STATUS, value);
    if (!bench.command_status_matches(value, expected))
        bench.report_failure($sformatf("CMD_STATUS reads %08h, expected one of%s", value, expected));
endtask

// ----------------------------------------------------------------------------
// Indirect access
// ----------------------------------------------------------------------------

task automatic start_indirect(input bit write, input bit tunnel, input logic [1:0] expected);
    logic [1:0] response;
    axi_write(ADDR_IND_CTRL, {30'd0, tunnel, write}, 4'h1, response);
    if (response === RESP_OKAY && write && tunnel)
        bench.tunnel_change_end[bench.shadow_ind_address[7:0]] = bench.edge_number;
    if (response !== RESP_OKAY && write && tunnel) begin
        bench.tunnel_value[bench.shadow_ind_address[7:0]]        = bench.tunnel_previous[bench.shadow_ind_address[7:0]];
        bench.tunnel_change_start[bench.shadow_ind_address[7:0]] = NEVER;
    end
    if (response !== expected)
        bench.report_failure($sformatf("indirect %s of %s %03h answered %0d, expected %0d", write ? "write" : "read",
                                 tunnel ? "tunnel" : "table", bench.shadow_ind_address, response, expected));
endtask

task automatic tunnel_write(input logic [7:0] index, input logic [63:0] descriptor);
    write_register(ADDR_IND_DATA0, descriptor[31:0]);
    write_register(ADDR_IND_DATA0 + 12'h4, descriptor[63:32]);
    write_register(ADDR_IND_ADDR, {24'd0, index});
    start_indirect(1'b1, 1'b1, RESP_OKAY);
endtask

task automatic tunnel_read_check(input logic [7:0] index);
    logic [31:0] low;
    logic [31:0] high;
    write_register(ADDR_IND_ADDR, {24'd0, index});
    start_indirect(1'b0, 1'b1, RESP_OKAY);
    bench.shadow_ind_data[0] = bench.tunnel_value[index][31:0];
    bench.shadow_ind_data[1] = bench.tunnel_value[index][63:32];
    read_register(ADDR_IND_DATA0, low);
    read_register(ADDR_IND_DATA0 + 12'h4, high);
    if ({high, low} !== bench.tunnel_value[index])
        bench.report_failure($sformatf("tunnel %0d reads %016h, expected %016h", index, {high, low}, bench.tunnel_value[index]));
endtask

// Compares the indirect data registers with one stored word
task automatic check_table_word(input logic [127:0] stored, input string where);
    decoded_t    decoded;
    logic [31:0] value;
    decoded = bench.ecc_decode(stored);
    bench.shadow_ind_status  = {decoded.corrected, decoded.uncorrectable};
    bench.shadow_ind_data[0] = decoded.data[31:0];
    bench.shadow_ind_data[1] = decoded.data[63:32];
    bench.shadow_ind_data[2] = decoded.data[95:64];
    bench.shadow_ind_data[3] = {stored[127:120], decoded.data[119:96]};
    check_register(ADDR_IND_STATUS, bench.expected_register(ADDR_IND_STATUS), 32'h3);
    if (decoded.uncorrectable) begin
        check_register(ADDR_IND_DATA0 + 12'hC, bench.shadow_ind_data[3], 32'hFF00_0000);
        return;
    end
    for (int i = 0; i < 4; i++) begin
        read_register(ADDR_IND_DATA0 + 12'(4 * i), value);
        if (value !== bench.shadow_ind_data[i])
            bench.report_failure($sformatf("%s: IND_DATA%0d reads %08h, expected %08h", where, i, value, bench.shadow_ind_data[i]));
    end
endtask

// Only while no command is in flight, because the read takes an idle slot at a time the model does not know.
task automatic table_read_check(input logic bank, input logic [7:0] row, input logic [1:0] way);
    write_register(ADDR_IND_ADDR, {21'd0, way, bank, row});
    start_indirect(1'b0, 1'b0, RESP_OKAY);
    bench.note_location_read(bank, row, way);
    bench.note_indirect_read();
    check_table_word(bench.table_word[bank][way][row], $sformatf("table bank %0d row %0d way %0d", bank, row, way));
endtask

// ----------------------------------------------------------------------------
// Reset and channel monitor
// ----------------------------------------------------------------------------

bit axi_reset_at_previous_edge = 1'b1;

always @(posedge axi_clk) begin : axi_monitor
    if (bench.checks_on && !s_axi_aresetn) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready)
            bench.report_failure("AXI ready high while s_axi_aresetn is low");
        if (axi_reset_at_previous_edge && (s_axi_bvalid || s_axi_rvalid))
            bench.report_failure("AXI response valid during AXI reset");
    end
    if (bench.checks_on && s_axi_aresetn && s_axi_bvalid && axi_write_outstanding == 0)
        bench.report_failure("write response without an outstanding write");
    if (bench.checks_on && s_axi_aresetn && s_axi_rvalid && axi_read_outstanding == 0)
        bench.report_failure("read data without an outstanding read");
    axi_reset_at_previous_edge = !s_axi_aresetn;
end
