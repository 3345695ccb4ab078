// ============================================================================
// atikokan_cat.sv    Client association table, top level
// ============================================================================

module atikokan_cat #(
    parameter int WINDOW_DEPTH = 12
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         axi_clk,
    input  logic         s_axi_aresetn,

    // Lookup and result
    input  logic         lkup_valid,
    input  logic [95:0]  lkup_desc,
    output logic         res_valid,
    output logic [111:0] res_data,

    // Command stream
    input  logic         cmd_valid,
    input  logic [143:0] cmd_data,
    output logic         cmd_ready,

    // AXI4-Lite
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [11:0]  s_axi_awaddr,
    input  logic [2:0]   s_axi_awprot,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    input  logic [11:0]  s_axi_araddr,
    input  logic [2:0]   s_axi_arprot,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,

    // Scan, stitched by the flow
    input  logic         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0]   scan_out
);

    localparam int INDEX_WIDTH = (WINDOW_DEPTH > 8) ? 4 : (WINDOW_DEPTH > 4) ? 3 : 2;

    // Resets
    logic                    core_reset_q;
    logic                    axi_reset_q;

    // Input register and hash
    logic                    lookup_e0;
    logic [95:0]             descriptor_e0;
    logic [7:0]              lookup_row0;
    logic [7:0]              lookup_row1;

    // AXI side
    logic [7:0]              seed0;
    logic [7:0]              seed1;
    logic [6:0]              inject_bit_a;
    logic [6:0]              inject_bit_b;
    logic                    inject_double;
    logic                    inject_arm_toggle;
    logic                    clear_request_toggle;
    logic                    counter_clear_toggle;
    logic                    ind_request_toggle;
    logic                    ind_write;
    logic                    ind_tunnel;
    logic [10:0]             ind_address;
    logic [63:0]             ind_write_data;
    logic                    ind_done_toggle;
    logic                    ind_running;
    logic                    ind_error;
    logic [127:0]            ind_read_data;
    logic                    ind_corrected;
    logic                    ind_uncorrectable;

    // Clear
    logic [7:0]              active_seed0;
    logic [7:0]              active_seed1;
    logic                    clear_running;
    logic                    clear_busy;
    logic                    clear_busy_next;
    logic                    clear_tunnel;
    logic [7:0]              clear_row;
    logic                    slot_clear;

    // Slot owner
    logic                    grant_write;
    logic                    grant_indirect;
    logic                    grant_read;
    logic [INDEX_WIDTH-1:0]  grant_index;
    logic [59:0]             read_key;
    logic                    read_named;
    logic                    read_bank;
    logic [1:0]              read_way;
    logic [7:0]              read_row0;
    logic [7:0]              read_row1;
    logic                    write_bank;
    logic [1:0]              write_way;
    logic [7:0]              write_row;
    logic [119:0]            write_data;
    logic                    write_inject;
    logic [6:0]              write_inject_bit_a;
    logic [6:0]              write_inject_bit_b;
    logic                    write_inject_double;
    logic                    window_empty;

    // Indirect access
    logic                    indirect_table_pending;
    logic                    indirect_tunnel_pending;
    logic                    indirect_tunnel_grant;
    logic                    indirect_tunnel_done;
    logic [63:0]             indirect_tunnel_read;

    // Macro pins
    logic [7:0]              table_address0;
    logic [7:0]              table_address1;
    logic [7:0]              table_chip_enable;
    logic [7:0]              table_write_enable;
    logic [127:0]            table_write_word;
    logic [7:0][127:0]       table_read_word;

    // Ways and channels
    logic [7:0]              way_valid;
    logic [7:0][119:0]       way_data;
    logic [7:0][7:0]         way_check;
    logic [7:0]              way_corrected;
    logic [7:0]              way_uncorrectable;
    logic [3:0][1:0]         channel_hit;
    logic [3:0][1:0]         channel_empty;
    logic [3:0][1:0]         channel_corrected;
    logic [3:0][1:0]         channel_uncorrectable;
    logic [3:0][127:0]       channel_word;
    logic [3:0]              channel_word_corrected;
    logic [3:0]              channel_word_uncorrectable;

    // Pipeline stages
    logic [59:0]             key_e4;
    logic                    named_e4;
    logic                    named_way_e4;
    logic                    lookup_e5;
    logic                    engine_read_e5;
    logic                    indirect_read_e5;
    logic [INDEX_WIDTH-1:0]  index_e5;
    logic                    named_e5;
    logic                    named_bank_e5;
    logic                    named_pair_e5;
    logic [59:0]             key_e5;
    logic                    write_e4;
    logic [INDEX_WIDTH-1:0]  index_e4;
    logic                    lookup_e6;
    logic [15:0]             port_e6;
    logic [19:0]             tag_e6;

    // Select and forwarding
    logic                    forward_hit;
    logic [47:0]             forward_fields;
    logic [7:0]              hit;
    logic [7:0]              empty;
    logic [127:0]            addressed_word;
    logic                    addressed_corrected;
    logic                    addressed_uncorrectable;
    logic                    hit_e6;
    logic [47:0]             fields_e6;
    logic                    corrected_e6;
    logic                    uncorrectable_e6;

    // Status and counters
    logic [31:0]             cmd_status;
    logic                    inject_armed;
    logic                    count_lookup;
    logic                    count_hit;
    logic                    count_miss;
    logic                    count_corrected;
    logic                    count_uncorrectable;
    logic                    count_applied;
    logic                    count_unchanged;
    logic [31:0]             cnt_lookups;
    logic [31:0]             cnt_hits;
    logic [31:0]             cnt_misses;
    logic [31:0]             cnt_corrected;
    logic [31:0]             cnt_uncorrectable;
    logic [31:0]             cnt_cmd_applied;
    logic [31:0]             cnt_cmd_unchanged;

    // ----------------------------------------------------------------------------
    // Core reset
    // ----------------------------------------------------------------------------

    // The core logic resets from rst_n registered once. The lookup valids and
    // cmd_ready take the pin itself.
    always_ff @(posedge clk) begin
        core_reset_q <= !rst_n;
    end

    assign scan_out = '0;

    // ----------------------------------------------------------------------------
    // Input register and hash (E0 to E1)
    // ----------------------------------------------------------------------------

    cat_hash u_hash (
        .clk          (clk),
        .rst_n        (rst_n),
        .lkup_valid   (lkup_valid),
        .lkup_desc    (lkup_desc),
        .seed0        (active_seed0),
        .seed1        (active_seed1),
        .lookup_valid (lookup_e0),
        .descriptor   (descriptor_e0),
        .row0         (lookup_row0),
        .row1         (lookup_row1)
    );

    // ----------------------------------------------------------------------------
    // Table clear
    // ----------------------------------------------------------------------------

    cat_clear u_clear (
        .clk                  (clk),
        .core_reset           (core_reset_q),
        .axi_reset            (axi_reset_q),
        .clear_request_toggle (clear_request_toggle),
        .window_empty         (window_empty),
        .seed0                (seed0),
        .seed1                (seed1),
        .active_seed0         (active_seed0),
        .active_seed1         (active_seed1),
        .running              (clear_running),
        .busy                 (clear_busy),
        .busy_next            (clear_busy_next),
        .tunnel               (clear_tunnel),
        .row                  (clear_row)
    );

    assign slot_clear = clear_running && !core_reset_q;

    // ----------------------------------------------------------------------------
    // Update engine and window
    // ----------------------------------------------------------------------------

    cat_update_engine #(
        .DEPTH                   (WINDOW_DEPTH),
        .INDEX_WIDTH             (INDEX_WIDTH)
    ) u_engine (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .scan_en                 (scan_en),
        .core_reset              (core_reset_q),
        .axi_reset               (axi_reset_q),
        .cmd_valid               (cmd_valid),
        .cmd_data                (cmd_data),
        .cmd_ready               (cmd_ready),
        .seed0                   (active_seed0),
        .seed1                   (active_seed1),
        .clear_running           (clear_running),
        .clear_busy_next         (clear_busy_next),
        .window_empty            (window_empty),
        .lookup_e0               (lookup_e0),
        .indirect_pending        (indirect_table_pending),
        .indirect_row            (ind_address[7:0]),
        .grant_write             (grant_write),
        .grant_indirect          (grant_indirect),
        .grant_read              (grant_read),
        .grant_index             (grant_index),
        .read_key                (read_key),
        .read_named              (read_named),
        .read_bank               (read_bank),
        .read_way                (read_way),
        .read_row0               (read_row0),
        .read_row1               (read_row1),
        .write_bank              (write_bank),
        .write_way               (write_way),
        .write_row               (write_row),
        .write_data              (write_data),
        .write_inject            (write_inject),
        .write_inject_bit_a      (write_inject_bit_a),
        .write_inject_bit_b      (write_inject_bit_b),
        .write_inject_double     (write_inject_double),
        .engine_read_e5          (engine_read_e5),
        .index_e5                (index_e5),
        .hit                     (hit),
        .empty                   (empty),
        .addressed_data          (addressed_word[119:0]),
        .addressed_uncorrectable (addressed_uncorrectable),
        .write_e4                (write_e4),
        .index_e4                (index_e4),
        .lookup_e5               (lookup_e5),
        .key_e4                  (key_e4),
        .key_e5                  (key_e5),
        .forward_hit             (forward_hit),
        .forward_fields          (forward_fields),
        .inject_arm_toggle       (inject_arm_toggle),
        .inject_bit_a            (inject_bit_a),
        .inject_bit_b            (inject_bit_b),
        .inject_double           (inject_double),
        .inject_armed            (inject_armed),
        .cmd_status              (cmd_status),
        .count_applied           (count_applied),
        .count_unchanged         (count_unchanged)
    );

    // ----------------------------------------------------------------------------
    // Slot pipeline (E1 to E6)
    // ----------------------------------------------------------------------------

    cat_lookup_pipe #(
        .INDEX_WIDTH      (INDEX_WIDTH)
    ) u_pipe (
        .clk              (clk),
        .rst_n            (rst_n),
        .lookup           (lookup_e0),
        .engine_read      (grant_read),
        .indirect_read    (grant_indirect),
        .write            (grant_write),
        .index            (grant_index),
        .named            (grant_indirect || (grant_read && read_named)),
        .named_bank       (grant_indirect ? ind_address[8] : read_bank),
        .named_way        (grant_indirect ? ind_address[10:9] : read_way),
        .key              (lookup_e0 ? descriptor_e0[59:0] : read_key),
        .port             (descriptor_e0[75:60]),
        .tag              (descriptor_e0[95:76]),
        .key_e4           (key_e4),
        .named_e4         (named_e4),
        .named_way_e4     (named_way_e4),
        .lookup_e5        (lookup_e5),
        .engine_read_e5   (engine_read_e5),
        .indirect_read_e5 (indirect_read_e5),
        .index_e5         (index_e5),
        .named_e5         (named_e5),
        .named_bank_e5    (named_bank_e5),
        .named_pair_e5    (named_pair_e5),
        .key_e5           (key_e5),
        .write_e4         (write_e4),
        .index_e4         (index_e4),
        .lookup_e6        (lookup_e6),
        .port_e6          (port_e6),
        .tag_e6           (tag_e6)
    );

    // ----------------------------------------------------------------------------
    // Bank ports and way macros (E1 to E2)
    // ----------------------------------------------------------------------------

    cat_bank_port u_bank_port (
        .clk           (clk),
        .scan_en       (scan_en),
        .core_reset    (core_reset_q),
        .lookup_read   (lookup_e0 && !clear_running),
        .lookup_row0   (lookup_row0),
        .lookup_row1   (lookup_row1),
        .clear         (slot_clear),
        .clear_row     (clear_row),
        .engine_read   (grant_read),
        .engine_named  (read_named),
        .engine_bank   (read_bank),
        .engine_way    (read_way),
        .engine_row0   (read_row0),
        .engine_row1   (read_row1),
        .indirect_read (grant_indirect),
        .indirect_bank (ind_address[8]),
        .indirect_way  (ind_address[10:9]),
        .indirect_row  (ind_address[7:0]),
        .write         (grant_write),
        .write_bank    (write_bank),
        .write_way     (write_way),
        .write_row     (write_row),
        .write_data    (write_data),
        .inject        (write_inject),
        .inject_bit_a  (write_inject_bit_a),
        .inject_bit_b  (write_inject_bit_b),
        .inject_double (write_inject_double),
        .address0      (table_address0),
        .address1      (table_address1),
        .chip_enable   (table_chip_enable),
        .write_enable  (table_write_enable),
        .write_word    (table_write_word)
    );

    cat_table u_table (
        .clk          (clk),
        .address0     (table_address0),
        .address1     (table_address1),
        .chip_enable  (table_chip_enable),
        .write_enable (table_write_enable),
        .write_data   (table_write_word),
        .read_data    (table_read_word)
    );

    // ----------------------------------------------------------------------------
    // Read registers and correction (E3, E4)
    // ----------------------------------------------------------------------------

    for (genvar w = 0; w < 8; w++) begin : g_way
        cat_way u_way (
            .clk           (clk),
            .scan_en       (scan_en),
            .core_reset    (core_reset_q),
            .chip_enable   (table_chip_enable[w]),
            .write_enable  (table_write_enable[w]),
            .read_word     (table_read_word[w]),
            .valid         (way_valid[w]),
            .data          (way_data[w]),
            .check         (way_check[w]),
            .corrected     (way_corrected[w]),
            .uncorrectable (way_uncorrectable[w])
        );
    end

    // ----------------------------------------------------------------------------
    // Match and pre-select per channel (E5)
    // ----------------------------------------------------------------------------

    for (genvar c = 0; c < 4; c++) begin : g_channel
        cat_match u_match (
            .clk                (clk),
            .way_valid          (way_valid[2*c +: 2]),
            .way_data           (way_data[2*c +: 2]),
            .way_check          (way_check[2*c +: 2]),
            .way_corrected      (way_corrected[2*c +: 2]),
            .way_uncorrectable  (way_uncorrectable[2*c +: 2]),
            .key                (key_e4),
            .named              (named_e4),
            .named_way          (named_way_e4),
            .hit                (channel_hit[c]),
            .empty              (channel_empty[c]),
            .corrected          (channel_corrected[c]),
            .uncorrectable      (channel_uncorrectable[c]),
            .word               (channel_word[c]),
            .word_corrected     (channel_word_corrected[c]),
            .word_uncorrectable (channel_word_uncorrectable[c])
        );
    end

    // ----------------------------------------------------------------------------
    // Select and forwarding (E6)
    // ----------------------------------------------------------------------------

    cat_select u_select (
        .clk                        (clk),
        .channel_hit                (channel_hit),
        .channel_empty              (channel_empty),
        .channel_corrected          (channel_corrected),
        .channel_uncorrectable      (channel_uncorrectable),
        .channel_word               (channel_word),
        .channel_word_corrected     (channel_word_corrected),
        .channel_word_uncorrectable (channel_word_uncorrectable),
        .named                      (named_e5),
        .named_bank                 (named_bank_e5),
        .named_pair                 (named_pair_e5),
        .forward_hit                (forward_hit),
        .forward_fields             (forward_fields),
        .hit                        (hit),
        .empty                      (empty),
        .addressed_word             (addressed_word),
        .addressed_corrected        (addressed_corrected),
        .addressed_uncorrectable    (addressed_uncorrectable),
        .hit_e6                     (hit_e6),
        .fields_e6                  (fields_e6),
        .corrected_e6               (corrected_e6),
        .uncorrectable_e6           (uncorrectable_e6)
    );

    // ----------------------------------------------------------------------------
    // Tunnel read and result (E7 to E10)
    // ----------------------------------------------------------------------------

    cat_tunnel u_tunnel (
        .clk                 (clk),
        .rst_n               (rst_n),
        .lookup_e6           (lookup_e6),
        .hit_e6              (hit_e6),
        .fields_e6           (fields_e6),
        .corrected_e6        (corrected_e6),
        .uncorrectable_e6    (uncorrectable_e6),
        .port_e6             (port_e6),
        .tag_e6              (tag_e6),
        .clear               (slot_clear && clear_tunnel),
        .clear_row           (clear_row),
        .indirect_pending    (indirect_tunnel_pending),
        .indirect_write      (ind_write),
        .indirect_row        (ind_address[7:0]),
        .indirect_write_data (ind_write_data),
        .indirect_grant      (indirect_tunnel_grant),
        .indirect_done       (indirect_tunnel_done),
        .indirect_read_data  (indirect_tunnel_read),
        .res_valid           (res_valid),
        .res_data            (res_data),
        .count_lookup        (count_lookup),
        .count_hit           (count_hit),
        .count_miss          (count_miss),
        .count_corrected     (count_corrected),
        .count_uncorrectable (count_uncorrectable)
    );

    // ----------------------------------------------------------------------------
    // Indirect access
    // ----------------------------------------------------------------------------

    cat_indirect u_indirect (
        .clk                 (clk),
        .scan_en             (scan_en),
        .core_reset          (core_reset_q),
        .axi_reset           (axi_reset_q),
        .clear_busy          (clear_busy),
        .ind_request_toggle  (ind_request_toggle),
        .ind_write           (ind_write),
        .ind_tunnel          (ind_tunnel),
        .table_pending       (indirect_table_pending),
        .table_grant         (grant_indirect),
        .indirect_read_e5    (indirect_read_e5),
        .table_word          (addressed_word),
        .table_corrected     (addressed_corrected),
        .table_uncorrectable (addressed_uncorrectable),
        .tunnel_pending      (indirect_tunnel_pending),
        .tunnel_grant        (indirect_tunnel_grant),
        .tunnel_done         (indirect_tunnel_done),
        .tunnel_read_data    (indirect_tunnel_read),
        .ind_running         (ind_running),
        .ind_done_toggle     (ind_done_toggle),
        .ind_error           (ind_error),
        .ind_read_data       (ind_read_data),
        .ind_corrected       (ind_corrected),
        .ind_uncorrectable   (ind_uncorrectable)
    );

    // ----------------------------------------------------------------------------
    // Counters
    // ----------------------------------------------------------------------------

    cat_counters u_counters (
        .clk                     (clk),
        .scan_en                 (scan_en),
        .core_reset_q            (core_reset_q),
        .axi_reset_q             (axi_reset_q),
        .counter_clear_toggle    (counter_clear_toggle),
        .increment_lookups       (count_lookup),
        .increment_hits          (count_hit),
        .increment_misses        (count_miss),
        .increment_corrected     (count_corrected),
        .increment_uncorrectable (count_uncorrectable),
        .increment_cmd_applied   (count_applied),
        .increment_cmd_unchanged (count_unchanged),
        .cnt_lookups             (cnt_lookups),
        .cnt_hits                (cnt_hits),
        .cnt_misses              (cnt_misses),
        .cnt_corrected           (cnt_corrected),
        .cnt_uncorrectable       (cnt_uncorrectable),
        .cnt_cmd_applied         (cnt_cmd_applied),
        .cnt_cmd_unchanged       (cnt_cmd_unchanged)
    );

    // ----------------------------------------------------------------------------
    // AXI4-Lite registers
    // ----------------------------------------------------------------------------

    cat_axi_regs u_axi_regs (
        .axi_clk              (axi_clk),
        .s_axi_aresetn        (s_axi_aresetn),
        .scan_en              (scan_en),
        .s_axi_awvalid        (s_axi_awvalid),
        .s_axi_awready        (s_axi_awready),
        .s_axi_awaddr         (s_axi_awaddr),
        .s_axi_awprot         (s_axi_awprot),
        .s_axi_wvalid         (s_axi_wvalid),
        .s_axi_wready         (s_axi_wready),
        .s_axi_wdata          (s_axi_wdata),
        .s_axi_wstrb          (s_axi_wstrb),
        .s_axi_bvalid         (s_axi_bvalid),
        .s_axi_bready         (s_axi_bready),
        .s_axi_bresp          (s_axi_bresp),
        .s_axi_arvalid        (s_axi_arvalid),
        .s_axi_arready        (s_axi_arready),
        .s_axi_araddr         (s_axi_araddr),
        .s_axi_arprot         (s_axi_arprot),
        .s_axi_rvalid         (s_axi_rvalid),
        .s_axi_rready         (s_axi_rready),
        .s_axi_rdata          (s_axi_rdata),
        .s_axi_rresp          (s_axi_rresp),
        .core_reset_q         (core_reset_q),
        .ind_done_toggle      (ind_done_toggle),
        .ind_running          (ind_running),
        .ind_error            (ind_error),
        .ind_read_data        (ind_read_data),
        .ind_corrected        (ind_corrected),
        .ind_uncorrectable    (ind_uncorrectable),
        .clear_busy           (clear_busy),
        .inject_armed         (inject_armed),
        .active_seed0         (active_seed0),
        .active_seed1         (active_seed1),
        .cmd_status           (cmd_status),
        .cnt_lookups          (cnt_lookups),
        .cnt_hits             (cnt_hits),
        .cnt_misses           (cnt_misses),
        .cnt_corrected        (cnt_corrected),
        .cnt_uncorrectable    (cnt_uncorrectable),
        .cnt_cmd_applied      (cnt_cmd_applied),
        .cnt_cmd_unchanged    (cnt_cmd_unchanged),
        .axi_reset_q          (axi_reset_q),
        .seed0                (seed0),
        .seed1                (seed1),
        .inject_bit_a         (inject_bit_a),
        .inject_bit_b         (inject_bit_b),
        .inject_double        (inject_double),
        .inject_arm_toggle    (inject_arm_toggle),
        .clear_request_toggle (clear_request_toggle),
        .counter_clear_toggle (counter_clear_toggle),
        .ind_request_toggle   (ind_request_toggle),
        .ind_write            (ind_write),
        .ind_tunnel           (ind_tunnel),
        .ind_address          (ind_address),
        .ind_write_data       (ind_write_data)
    );

endmodule
