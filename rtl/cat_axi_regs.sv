// ============================================================================
// cat_axi_regs.sv    AXI4-Lite register block and indirect access
// ============================================================================

module cat_axi_regs (
    input  logic         axi_clk,
    input  logic         s_axi_aresetn,
    input  logic         scan_en,

    // AXI4-Lite slave
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [11:0]  s_axi_awaddr,
    input  logic [2:0]   s_axi_awprot,
    // verilator lint_on UNUSEDSIGNAL
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [11:0]  s_axi_araddr,
    input  logic [2:0]   s_axi_arprot,
    // verilator lint_on UNUSEDSIGNAL
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,

    // From the core
    input  logic         core_reset_q,
    input  logic         ind_done_toggle,
    input  logic         ind_running,
    input  logic         ind_error,
    input  logic [127:0] ind_read_data,
    input  logic         ind_corrected,
    input  logic         ind_uncorrectable,
    input  logic         clear_busy,
    input  logic         inject_armed,
    input  logic [7:0]   active_seed0,
    input  logic [7:0]   active_seed1,
    input  logic [31:0]  cmd_status,
    input  logic [31:0]  cnt_lookups,
    input  logic [31:0]  cnt_hits,
    input  logic [31:0]  cnt_misses,
    input  logic [31:0]  cnt_corrected,
    input  logic [31:0]  cnt_uncorrectable,
    input  logic [31:0]  cnt_cmd_applied,
    input  logic [31:0]  cnt_cmd_unchanged,

    // To the core
    output logic         axi_reset_q,
    output logic [7:0]   seed0,
    output logic [7:0]   seed1,
    output logic [6:0]   inject_bit_a,
    output logic [6:0]   inject_bit_b,
    output logic         inject_double,
    output logic         inject_arm_toggle,
    output logic         clear_request_toggle,
    output logic         counter_clear_toggle,
    output logic         ind_request_toggle,
    output logic         ind_write,
    output logic         ind_tunnel,
    output logic [10:0]  ind_address,
    output logic [63:0]  ind_write_data
);

    localparam logic [31:0]  ID_VALUE           = 32'h4341_5401;
    localparam logic [7:0]   SEED0_RESET        = 8'h5A;
    localparam logic [7:0]   SEED1_RESET        = 8'hA5;

    localparam logic [1:0]   RESP_OKAY          = 2'b00;
    localparam logic [1:0]   RESP_SLVERR        = 2'b10;

    localparam logic [11:0]  ADDR_ID            = 12'h000;
    localparam logic [11:0]  ADDR_CONTROL       = 12'h004;
    localparam logic [11:0]  ADDR_STATUS        = 12'h008;
    localparam logic [11:0]  ADDR_SEED0         = 12'h010;
    localparam logic [11:0]  ADDR_SEED1         = 12'h014;
    localparam logic [11:0]  ADDR_ACTIVE_SEEDS  = 12'h018;
    localparam logic [11:0]  ADDR_INJECT        = 12'h020;
    localparam logic [11:0]  ADDR_CMD_STATUS    = 12'h030;
    localparam logic [11:0]  ADDR_IND_ADDR      = 12'h040;
    localparam logic [11:0]  ADDR_IND_CTRL      = 12'h044;
    localparam logic [11:0]  ADDR_IND_STATUS    = 12'h048;
    localparam logic [11:0]  ADDR_IND_DATA0     = 12'h050;
    localparam logic [11:0]  ADDR_IND_DATA1     = 12'h054;
    localparam logic [11:0]  ADDR_IND_DATA2     = 12'h058;
    localparam logic [11:0]  ADDR_IND_DATA3     = 12'h05C;
    localparam logic [11:0]  ADDR_LOOKUPS       = 12'h100;
    localparam logic [11:0]  ADDR_HITS          = 12'h104;
    localparam logic [11:0]  ADDR_MISSES        = 12'h108;
    localparam logic [11:0]  ADDR_CORRECTED     = 12'h10C;
    localparam logic [11:0]  ADDR_UNCORRECTABLE = 12'h110;
    localparam logic [11:0]  ADDR_CMD_APPLIED   = 12'h114;
    localparam logic [11:0]  ADDR_CMD_UNCHANGED = 12'h118;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic any_reset;

    always_ff @(posedge axi_clk) begin
        axi_reset_q <= ~s_axi_aresetn;
    end

    assign any_reset = axi_reset_q | core_reset_q;

    // ------------------------------------------------------------------------
    // Write address and data
    // ------------------------------------------------------------------------

    logic        aw_held;
    logic        w_held;
    logic [11:2] write_address;
    logic [11:0] write_register;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic        b_valid;
    logic [1:0]  b_resp;
    logic        ind_busy;
    logic        core_access_running;
    logic        aw_accept;
    logic        w_accept;
    logic        b_accept;
    logic        write_execute;

    // The registered reset also holds the ready outputs low in the first
    // cycle after the pin is released, because the logic is still in reset.
    // Writes also wait while the core finishes an access that an AXI reset
    // met, because a new access would change its request fields.
    assign s_axi_awready = ~aw_held & ~b_valid & ~ind_busy & ~core_access_running & ~axi_reset_q & s_axi_aresetn;
    assign s_axi_wready  = ~w_held  & ~b_valid & ~ind_busy & ~core_access_running & ~axi_reset_q & s_axi_aresetn;
    assign s_axi_bvalid  = b_valid & s_axi_aresetn;
    assign s_axi_bresp   = b_resp;

    assign aw_accept     = s_axi_awvalid & s_axi_awready;
    assign w_accept      = s_axi_wvalid & s_axi_wready;
    assign b_accept      = s_axi_bvalid & s_axi_bready;
    assign write_execute = aw_held & w_held;

    // Lanes come from the strobes, so the two low address bits are ignored
    assign write_register = {write_address, 2'b00};

    always_ff @(posedge axi_clk) begin
        if (axi_reset_q) begin
            aw_held <= 1'b0;
            w_held  <= 1'b0;
        end
        else begin
            if (aw_accept)
                aw_held <= 1'b1;
            else if (write_execute)
                aw_held <= 1'b0;

            if (w_accept)
                w_held <= 1'b1;
            else if (write_execute)
                w_held <= 1'b0;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (aw_accept)
            write_address <= s_axi_awaddr[11:2];
        if (w_accept) begin
            write_data   <= s_axi_wdata;
            write_strobe <= s_axi_wstrb;
        end
    end

    // ------------------------------------------------------------------------
    // Write decode
    // ------------------------------------------------------------------------

    logic       write_mapped;
    logic       write_control;
    logic       write_seed0;
    logic       write_seed1;
    logic       write_inject;
    logic       write_ind_addr;
    logic       write_ind_ctrl;
    logic [3:0] write_ind_data;
    logic       ind_start;
    logic       ind_table_write;
    logic       ind_launch;
    logic       write_error;

    always_comb begin
        case (write_register)
            ADDR_ID,
            ADDR_CONTROL,
            ADDR_STATUS,
            ADDR_SEED0,
            ADDR_SEED1,
            ADDR_ACTIVE_SEEDS,
            ADDR_INJECT,
            ADDR_CMD_STATUS,
            ADDR_IND_ADDR,
            ADDR_IND_CTRL,
            ADDR_IND_STATUS,
            ADDR_IND_DATA0,
            ADDR_IND_DATA1,
            ADDR_IND_DATA2,
            ADDR_IND_DATA3,
            ADDR_LOOKUPS,
            ADDR_HITS,
            ADDR_MISSES,
            ADDR_CORRECTED,
            ADDR_UNCORRECTABLE,
            ADDR_CMD_APPLIED,
            ADDR_CMD_UNCHANGED: write_mapped = 1'b1;
            default:            write_mapped = 1'b0;
        endcase
    end

    assign write_control     = write_execute & (write_register == ADDR_CONTROL);
    assign write_seed0       = write_execute & (write_register == ADDR_SEED0);
    assign write_seed1       = write_execute & (write_register == ADDR_SEED1);
    assign write_inject      = write_execute & (write_register == ADDR_INJECT);
    assign write_ind_addr    = write_execute & (write_register == ADDR_IND_ADDR);
    assign write_ind_ctrl    = write_execute & (write_register == ADDR_IND_CTRL);
    assign write_ind_data[0] = write_execute & (write_register == ADDR_IND_DATA0);
    assign write_ind_data[1] = write_execute & (write_register == ADDR_IND_DATA1);
    assign write_ind_data[2] = write_execute & (write_register == ADDR_IND_DATA2);
    assign write_ind_data[3] = write_execute & (write_register == ADDR_IND_DATA3);

    // IND_CTRL starts an access only when byte lane 0 is written. A table
    // write is refused here and never reaches the core.
    assign ind_start       = write_ind_ctrl & write_strobe[0];
    assign ind_table_write = write_data[0] & ~write_data[1];
    assign ind_launch      = ind_start & ~ind_table_write & ~core_reset_q & ~axi_reset_q;
    assign write_error     = ~write_mapped | (ind_start & (ind_table_write | core_reset_q));

    // ------------------------------------------------------------------------
    // Indirect access and write response
    // ------------------------------------------------------------------------

    logic ind_done_copy;
    logic ind_done_event;
    logic ind_finish;
    logic ind_capture;

    assign ind_done_event = ind_done_toggle ^ ind_done_copy;
    assign ind_finish     = ind_busy & (core_reset_q | ind_done_event);
    assign ind_capture    = ind_busy & ind_done_event & ~core_reset_q & ~ind_error & ~ind_write;

    // Outside an AXI reset the core runs an access only while ind_busy is set.
    // No reset here, so the level is seen through the AXI reset.
    always_ff @(posedge axi_clk) begin
        core_access_running <= ind_running;
    end

    always_ff @(posedge axi_clk) begin
        if (axi_reset_q)
            ind_busy <= 1'b0;
        else if (ind_launch)
            ind_busy <= 1'b1;
        else if (ind_finish)
            ind_busy <= 1'b0;
    end

    // A core reset ends the access here with SLVERR. The core's completion
    // toggle is reset with it, so no late completion can follow.
    always_ff @(posedge axi_clk) begin
        if (axi_reset_q) begin
            b_valid <= 1'b0;
            b_resp  <= RESP_OKAY;
        end
        else if (ind_finish) begin
            b_valid <= 1'b1;
            b_resp  <= (core_reset_q | ind_error) ? RESP_SLVERR : RESP_OKAY;
        end
        else if (write_execute & ~ind_launch) begin
            b_valid <= 1'b1;
            b_resp  <= write_error ? RESP_SLVERR : RESP_OKAY;
        end
        else if (b_accept) begin
            b_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Event toggles
    // ------------------------------------------------------------------------

    always_ff @(posedge axi_clk) begin
        if (any_reset) begin
            ind_request_toggle   <= 1'b0;
            clear_request_toggle <= 1'b0;
            counter_clear_toggle <= 1'b0;
            inject_arm_toggle    <= 1'b0;
            ind_done_copy        <= 1'b0;
        end
        else begin
            ind_done_copy <= ind_done_toggle;

            if (ind_launch)
                ind_request_toggle <= ~ind_request_toggle;

            if (write_control & write_strobe[0] & write_data[0])
                clear_request_toggle <= ~clear_request_toggle;

            if (write_control & write_strobe[0] & write_data[1])
                counter_clear_toggle <= ~counter_clear_toggle;

            if (write_inject & write_strobe[3] & write_data[31])
                inject_arm_toggle <= ~inject_arm_toggle;
        end
    end

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    logic        register_file_clock;
    logic [10:0] ind_addr_field;
    logic [31:0] ind_data [4];
    logic        ind_status_uncorrectable;
    logic        ind_status_corrected;

    cat_clock_gate u_register_file_gate (
        .clk         (axi_clk),
        .enable      (any_reset | write_execute | ind_done_event),
        .test_enable (scan_en),
        .gated_clk   (register_file_clock)
    );

    always_ff @(posedge register_file_clock) begin
        if (axi_reset_q) begin
            seed0                    <= SEED0_RESET;
            seed1                    <= SEED1_RESET;
            inject_bit_a             <= 7'd0;
            inject_bit_b             <= 7'd0;
            inject_double            <= 1'b0;
            ind_addr_field           <= 11'd0;
            ind_status_uncorrectable <= 1'b0;
            ind_status_corrected     <= 1'b0;
            for (int i = 0; i < 4; i++)
                ind_data[i] <= 32'd0;
        end
        else begin
            if (write_seed0 & write_strobe[0])
                seed0 <= write_data[7:0];

            if (write_seed1 & write_strobe[0])
                seed1 <= write_data[7:0];

            if (write_inject & write_strobe[0])
                inject_bit_a <= write_data[6:0];
            if (write_inject & write_strobe[1])
                inject_bit_b <= write_data[14:8];
            if (write_inject & write_strobe[2])
                inject_double <= write_data[16];

            if (write_ind_addr & write_strobe[0])
                ind_addr_field[7:0] <= write_data[7:0];
            if (write_ind_addr & write_strobe[1])
                ind_addr_field[10:8] <= write_data[10:8];

            for (int i = 0; i < 4; i++) begin
                for (int lane = 0; lane < 4; lane++) begin
                    if (write_ind_data[i] & write_strobe[lane])
                        ind_data[i][lane*8 +: 8] <= write_data[lane*8 +: 8];
                end
            end

            // Read results
            if (ind_capture & ind_tunnel) begin
                ind_data[0] <= ind_read_data[31:0];
                ind_data[1] <= ind_read_data[63:32];
            end
            if (ind_capture & ~ind_tunnel) begin
                for (int i = 0; i < 4; i++)
                    ind_data[i] <= ind_read_data[i*32 +: 32];
                ind_status_uncorrectable <= ind_uncorrectable;
                ind_status_corrected     <= ind_corrected;
            end
        end
    end

    // The request fields are copied at the start of an access and only a
    // core reset clears them. The core finishes an access that an AXI reset
    // meets, and it must see the same address and data until it has.
    always_ff @(posedge register_file_clock) begin
        if (core_reset_q) begin
            ind_write      <= 1'b0;
            ind_tunnel     <= 1'b0;
            ind_address    <= 11'd0;
            ind_write_data <= 64'd0;
        end
        else if (ind_launch) begin
            ind_write      <= write_data[0];
            ind_tunnel     <= write_data[1];
            ind_address    <= ind_addr_field;
            ind_write_data <= {ind_data[1], ind_data[0]};
        end
    end

    // ------------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------------

    logic        r_valid;
    logic        ar_accept;
    logic        r_accept;
    logic [11:0] read_register;
    logic [31:0] read_value;
    logic        read_mapped;

    assign s_axi_arready = ~r_valid & ~axi_reset_q & s_axi_aresetn;
    assign s_axi_rvalid  = r_valid & s_axi_aresetn;

    assign ar_accept     = s_axi_arvalid & s_axi_arready;
    assign r_accept      = s_axi_rvalid & s_axi_rready;

    assign read_register = {s_axi_araddr[11:2], 2'b00};

    always_comb begin
        read_mapped = 1'b1;
        case (read_register)
            ADDR_ID:            read_value = ID_VALUE;
            ADDR_CONTROL:       read_value = 32'd0;
            ADDR_STATUS:        read_value = {28'd0, inject_armed, ind_busy, core_reset_q, clear_busy};
            ADDR_SEED0:         read_value = {24'd0, seed0};
            ADDR_SEED1:         read_value = {24'd0, seed1};
            ADDR_ACTIVE_SEEDS:  read_value = {16'd0, active_seed1, active_seed0};
            ADDR_INJECT:        read_value = {inject_armed, 14'd0, inject_double, 1'b0, inject_bit_b, 1'b0, inject_bit_a};
            ADDR_CMD_STATUS:    read_value = cmd_status;
            ADDR_IND_ADDR:      read_value = {21'd0, ind_addr_field};
            ADDR_IND_CTRL:      read_value = 32'd0;
            ADDR_IND_STATUS:    read_value = {30'd0, ind_status_corrected, ind_status_uncorrectable};
            ADDR_IND_DATA0:     read_value = ind_data[0];
            ADDR_IND_DATA1:     read_value = ind_data[1];
            ADDR_IND_DATA2:     read_value = ind_data[2];
            ADDR_IND_DATA3:     read_value = ind_data[3];
            ADDR_LOOKUPS:       read_value = cnt_lookups;
            ADDR_HITS:          read_value = cnt_hits;
            ADDR_MISSES:        read_value = cnt_misses;
            ADDR_CORRECTED:     read_value = cnt_corrected;
            ADDR_UNCORRECTABLE:   read_value = cnt_uncorrectable;
            ADDR_CMD_APPLIED:   read_value = cnt_cmd_applied;
            ADDR_CMD_UNCHANGED: read_value = cnt_cmd_unchanged;
            default: begin
                read_value  = 32'd0;
                read_mapped = 1'b0;
            end
        endcase
    end

    always_ff @(posedge axi_clk) begin
        if (axi_reset_q) begin
            r_valid     <= 1'b0;
            s_axi_rdata <= 32'd0;
            s_axi_rresp <= RESP_OKAY;
        end
        else if (ar_accept) begin
            r_valid     <= 1'b1;
            s_axi_rdata <= read_value;
            s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
        end
        else if (r_accept) begin
            r_valid <= 1'b0;
        end
    end

endmodule
