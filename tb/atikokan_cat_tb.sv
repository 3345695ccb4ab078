// ============================================================================
// atikokan_cat_tb.sv    Self-checking top-level testbench
// ============================================================================

module atikokan_cat_tb;

    timeunit      1ns;
    timeprecision 1ps;

    // ------------------------------------------------------------------------
    // Ports of the design
    // ------------------------------------------------------------------------

    logic           clk;
    logic           axi_clk;
    logic           rst_n;
    logic           s_axi_aresetn;

    logic           lkup_valid;
    logic [95:0]    lkup_desc;
    logic           res_valid;
    logic [111:0]   res_data;

    logic           cmd_valid;
    logic [143:0]   cmd_data;
    logic           cmd_ready;

    logic           s_axi_awvalid;
    logic           s_axi_awready;
    logic [11:0]    s_axi_awaddr;
    logic [2:0]     s_axi_awprot;
    logic           s_axi_wvalid;
    logic           s_axi_wready;
    logic [31:0]    s_axi_wdata;
    logic [3:0]     s_axi_wstrb;
    logic           s_axi_bvalid;
    logic           s_axi_bready;
    logic [1:0]     s_axi_bresp;
    logic           s_axi_arvalid;
    logic           s_axi_arready;
    logic [11:0]    s_axi_araddr;
    logic [2:0]     s_axi_arprot;
    logic           s_axi_rvalid;
    logic           s_axi_rready;
    logic [31:0]    s_axi_rdata;
    logic [1:0]     s_axi_rresp;

    logic           scan_en;
    logic [7:0]     scan_in;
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

    `include "cat_tb_codec.svh"
    `include "cat_tb_model.svh"
    `include "cat_tb_axi.svh"
    `include "cat_tb_stimulus.svh"
    `include "cat_tb_runs.svh"

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real    period_ns        = 1.0;
    bit     axi_on_odd_edges = 1'b1;
    longint clock_edges      = 0;

    initial begin : clocks
        string phase;
        if ($value$plusargs("period_ns=%f", period_ns))
            $display("clk period %0.3f ns", period_ns);
        if ($value$plusargs("axi_phase=%s", phase))
            axi_on_odd_edges = (phase != "even");
        clk     = 1'b0;
        axi_clk = 1'b0;
        forever begin
            #(period_ns / 2.0);
            clock_edges++;
            clk     = 1'b1;
            axi_clk = (clock_edges[0] == axi_on_odd_edges);
            #(period_ns / 2.0);
            clk     = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------------

    initial begin : main
        string test_name;
        int    depth;
        bench = new();
        if (!$value$plusargs("test=%s", test_name))
            test_name = "smoke";
        if ($value$plusargs("window_depth=%d", depth))
            bench.window_depth = depth;
        $display("run %s, axi_clk rising on %s clk edges", test_name, axi_on_odd_edges ? "odd" : "even");

        drive_idle_inputs();
        bench.build_kernel();
        case (test_name)
            "smoke":       run_smoke();
            "workload":    run_workload();
            "saturation":  run_saturation();
            "roam":        run_roam();
            "core_reset":  run_core_reset();
            "axi_reset":   run_axi_reset();
            "ecc":         run_ecc();
            "failing":     run_failing();
            "axi":         run_axi();
            "clear":       run_clear();
            "clear_twice": run_clear_twice();
            "reset_events": run_reset_events();
            default:       bench.report_failure($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
