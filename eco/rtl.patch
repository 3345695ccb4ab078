diff --git a/rtl/atikokan_cat.sv b/rtl/atikokan_cat.sv
index 1c1aa40..9069c30 100644
--- a/rtl/atikokan_cat.sv
+++ b/rtl/atikokan_cat.sv
@@ -191,6 +191,8 @@ module atikokan_cat #(
     logic [31:0]             cnt_uncorrectable;
     logic [31:0]             cnt_cmd_applied;
     logic [31:0]             cnt_cmd_unchanged;
+    logic                    error_log_clear_toggle;
+    logic [31:0]             error_log;
 
     // ----------------------------------------------------------------------------
     // Core reset
@@ -559,6 +561,24 @@ module atikokan_cat #(
         .cnt_cmd_unchanged       (cnt_cmd_unchanged)
     );
 
+    // ----------------------------------------------------------------------------
+    // Error log
+    // ----------------------------------------------------------------------------
+
+    cat_error_log u_error_log (
+        .clk                   (clk),
+        .core_reset_q          (core_reset_q),
+        .axi_reset_q           (axi_reset_q),
+        .clear_toggle          (error_log_clear_toggle),
+        .address0              (table_address0),
+        .address1              (table_address1),
+        .engine_read_e5        (engine_read_e5),
+        .indirect_read_e5      (indirect_read_e5),
+        .channel_corrected     (channel_corrected),
+        .channel_uncorrectable (channel_uncorrectable),
+        .error_log             (error_log)
+    );
+
     // ----------------------------------------------------------------------------
     // AXI4-Lite registers
     // ----------------------------------------------------------------------------
@@ -605,6 +625,7 @@ module atikokan_cat #(
         .cnt_uncorrectable    (cnt_uncorrectable),
         .cnt_cmd_applied      (cnt_cmd_applied),
         .cnt_cmd_unchanged    (cnt_cmd_unchanged),
+        .error_log            (error_log),
         .axi_reset_q          (axi_reset_q),
         .seed0                (seed0),
         .seed1                (seed1),
@@ -614,6 +635,7 @@ module atikokan_cat #(
         .inject_arm_toggle    (inject_arm_toggle),
         .clear_request_toggle (clear_request_toggle),
         .counter_clear_toggle (counter_clear_toggle),
+        .error_log_clear_toggle (error_log_clear_toggle),
         .ind_request_toggle   (ind_request_toggle),
         .ind_write            (ind_write),
         .ind_tunnel           (ind_tunnel),
diff --git a/rtl/cat_axi_regs.sv b/rtl/cat_axi_regs.sv
index 3c9ecc5..e8bf4ff 100644
--- a/rtl/cat_axi_regs.sv
+++ b/rtl/cat_axi_regs.sv
@@ -52,6 +52,7 @@ module cat_axi_regs (
     input  logic [31:0]  cnt_uncorrectable,
     input  logic [31:0]  cnt_cmd_applied,
     input  logic [31:0]  cnt_cmd_unchanged,
+    input  logic [31:0]  error_log,
 
     // To the core
     output logic         axi_reset_q,
@@ -63,6 +64,7 @@ module cat_axi_regs (
     output logic         inject_arm_toggle,
     output logic         clear_request_toggle,
     output logic         counter_clear_toggle,
+    output logic         error_log_clear_toggle,
     output logic         ind_request_toggle,
     output logic         ind_write,
     output logic         ind_tunnel,
@@ -84,6 +86,7 @@ module cat_axi_regs (
     localparam logic [11:0]  ADDR_SEED1         = 12'h014;
     localparam logic [11:0]  ADDR_ACTIVE_SEEDS  = 12'h018;
     localparam logic [11:0]  ADDR_INJECT        = 12'h020;
+    localparam logic [11:0]  ADDR_ERR_LOG       = 12'h028;
     localparam logic [11:0]  ADDR_CMD_STATUS    = 12'h030;
     localparam logic [11:0]  ADDR_IND_ADDR      = 12'h040;
     localparam logic [11:0]  ADDR_IND_CTRL      = 12'h044;
@@ -184,6 +187,7 @@ module cat_axi_regs (
     logic       write_seed0;
     logic       write_seed1;
     logic       write_inject;
+    logic       write_error_log;
     logic       write_ind_addr;
     logic       write_ind_ctrl;
     logic [3:0] write_ind_data;
@@ -201,6 +205,7 @@ module cat_axi_regs (
             ADDR_SEED1,
             ADDR_ACTIVE_SEEDS,
             ADDR_INJECT,
+            ADDR_ERR_LOG,
             ADDR_CMD_STATUS,
             ADDR_IND_ADDR,
             ADDR_IND_CTRL,
@@ -224,6 +229,7 @@ module cat_axi_regs (
     assign write_seed0       = write_execute & (write_register == ADDR_SEED0);
     assign write_seed1       = write_execute & (write_register == ADDR_SEED1);
     assign write_inject      = write_execute & (write_register == ADDR_INJECT);
+    assign write_error_log   = write_execute & (write_register == ADDR_ERR_LOG);
     assign write_ind_addr    = write_execute & (write_register == ADDR_IND_ADDR);
     assign write_ind_ctrl    = write_execute & (write_register == ADDR_IND_CTRL);
     assign write_ind_data[0] = write_execute & (write_register == ADDR_IND_DATA0);
@@ -295,6 +301,7 @@ module cat_axi_regs (
             ind_request_toggle   <= 1'b0;
             clear_request_toggle <= 1'b0;
             counter_clear_toggle <= 1'b0;
+            error_log_clear_toggle <= 1'b0;
             inject_arm_toggle    <= 1'b0;
             ind_done_copy        <= 1'b0;
         end
@@ -312,6 +319,8 @@ module cat_axi_regs (
 
             if (write_inject & write_strobe[3] & write_data[31])
                 inject_arm_toggle <= ~inject_arm_toggle;
+            if (write_error_log & write_strobe[0] & write_data[0])
+                error_log_clear_toggle <= ~error_log_clear_toggle;
         end
     end
 
@@ -432,6 +441,7 @@ module cat_axi_regs (
             ADDR_SEED1:         read_value = {24'd0, seed1};
             ADDR_ACTIVE_SEEDS:  read_value = {16'd0, active_seed1, active_seed0};
             ADDR_INJECT:        read_value = {inject_armed, 14'd0, inject_double, 1'b0, inject_bit_b, 1'b0, inject_bit_a};
+            ADDR_ERR_LOG:       read_value = error_log;
             ADDR_CMD_STATUS:    read_value = cmd_status;
             ADDR_IND_ADDR:      read_value = {21'd0, ind_addr_field};
             ADDR_IND_CTRL:      read_value = 32'd0;
diff --git a/rtl/cat_error_log.sv b/rtl/cat_error_log.sv
new file mode 100644
index 0000000..e4f0421
--- /dev/null
+++ b/rtl/cat_error_log.sv
@@ -0,0 +1,187 @@
+// ============================================================================
+// cat_error_log.sv    Log of the first stored word in error
+// ============================================================================
+
+module cat_error_log (
+    input  logic            clk,
+    input  logic            core_reset_q,
+    input  logic            axi_reset_q,
+    input  logic            clear_toggle,
+
+    // Read slot
+    input  logic [7:0]      address0,
+    input  logic [7:0]      address1,
+    input  logic            engine_read_e5,
+    input  logic            indirect_read_e5,
+    input  logic [3:0][1:0] channel_corrected,
+    input  logic [3:0][1:0] channel_uncorrectable,
+
+    output logic [31:0]     error_log
+);
+
+    localparam logic [1:0] SOURCE_LOOKUP   = 2'd0;
+    localparam logic [1:0] SOURCE_ENGINE   = 2'd1;
+    localparam logic [1:0] SOURCE_INDIRECT = 2'd2;
+
+    // ------------------------------------------------------------------------
+    // Rows of the slot, E2 to E5
+    // ------------------------------------------------------------------------
+
+    // The bank port registers the rows at E1, and the ways' flags reach E5
+    // four edges later.
+    logic [7:0] row0_e2;
+    logic [7:0] row1_e2;
+    logic [7:0] row0_e3;
+    logic [7:0] row1_e3;
+    logic [7:0] row0_e4;
+    logic [7:0] row1_e4;
+    logic [7:0] row0_e5;
+    logic [7:0] row1_e5;
+
+    always_ff @(posedge clk) begin
+        if (core_reset_q) begin
+            row0_e2 <= 8'd0;
+            row1_e2 <= 8'd0;
+            row0_e3 <= 8'd0;
+            row1_e3 <= 8'd0;
+            row0_e4 <= 8'd0;
+            row1_e4 <= 8'd0;
+            row0_e5 <= 8'd0;
+            row1_e5 <= 8'd0;
+        end
+        else begin
+            row0_e2 <= address0;
+            row1_e2 <= address1;
+            row0_e3 <= row0_e2;
+            row1_e3 <= row1_e2;
+            row0_e4 <= row0_e3;
+            row1_e4 <= row1_e3;
+            row0_e5 <= row0_e4;
+            row1_e5 <= row1_e4;
+        end
+    end
+
+    // ------------------------------------------------------------------------
+    // Candidate of the slot (E6)
+    // ------------------------------------------------------------------------
+
+    logic [7:0] uncorrectable;
+    logic [7:0] in_error;
+    logic [2:0] candidate;
+    logic       candidate_kind;
+    logic       several;
+
+    assign uncorrectable = channel_uncorrectable;
+    assign in_error      = channel_corrected | channel_uncorrectable;
+
+    // Uncorrectable first, then the lowest way index {bank, way}
+    always_comb begin
+        candidate      = 3'd0;
+        candidate_kind = |uncorrectable;
+        for (int w = 7; w >= 0; w--) begin
+            if (candidate_kind ? uncorrectable[w] : in_error[w])
+                candidate = 3'(w);
+        end
+    end
+
+    always_comb begin
+        several = 1'b0;
+        for (int w = 1; w < 8; w++) begin
+            if (in_error[w] && (in_error & ((8'd1 << w) - 8'd1)) != 8'd0)
+                several = 1'b1;
+        end
+    end
+
+    logic       stage_valid;
+    logic       stage_kind;
+    logic       stage_several;
+    logic [1:0] stage_source;
+    logic [2:0] stage_way_index;
+    logic [7:0] stage_row;
+
+    always_ff @(posedge clk) begin
+        if (core_reset_q) begin
+            stage_valid     <= 1'b0;
+            stage_kind      <= 1'b0;
+            stage_several   <= 1'b0;
+            stage_source    <= SOURCE_LOOKUP;
+            stage_way_index <= 3'd0;
+            stage_row       <= 8'd0;
+        end
+        else begin
+            stage_valid     <= |in_error;
+            stage_kind      <= candidate_kind;
+            stage_several   <= several;
+            stage_source    <= indirect_read_e5 ? SOURCE_INDIRECT :
+                               engine_read_e5   ? SOURCE_ENGINE : SOURCE_LOOKUP;
+            stage_way_index <= candidate;
+            stage_row       <= candidate[2] ? row1_e5 : row0_e5;
+        end
+    end
+
+    // ------------------------------------------------------------------------
+    // Clear request
+    // ------------------------------------------------------------------------
+
+    logic clear_copy;
+    logic clear_event;
+
+    always_ff @(posedge clk) begin
+        if (core_reset_q | axi_reset_q)
+            clear_copy <= 1'b0;
+        else
+            clear_copy <= clear_toggle;
+    end
+
+    // The AXI side resets its toggle one clk edge after this copy, so a
+    // mismatch while axi_reset_q is high is not a request.
+    assign clear_event = (clear_toggle ^ clear_copy) & ~axi_reset_q;
+
+    // ------------------------------------------------------------------------
+    // Log (E7)
+    // ------------------------------------------------------------------------
+
+    logic       log_valid;
+    logic       log_overflow;
+    logic       log_kind;
+    logic [1:0] log_source;
+    logic [2:0] log_way_index;
+    logic [7:0] log_row;
+    logic       kept_valid;
+    logic       kept_overflow;
+    logic       take;
+    logic       same_location;
+
+    assign kept_valid    = log_valid & ~clear_event;
+    assign kept_overflow = log_overflow & ~clear_event;
+    assign take          = stage_valid & (~kept_valid | (~log_kind & stage_kind));
+    assign same_location = {stage_way_index, stage_row} == {log_way_index, log_row};
+
+    always_ff @(posedge clk) begin
+        if (core_reset_q) begin
+            log_valid     <= 1'b0;
+            log_overflow  <= 1'b0;
+            log_kind      <= 1'b0;
+            log_source    <= SOURCE_LOOKUP;
+            log_way_index <= 3'd0;
+            log_row       <= 8'd0;
+        end
+        else begin
+            log_valid    <= kept_valid | stage_valid;
+            log_overflow <= kept_overflow | (stage_valid & (stage_several | (kept_valid & ~same_location)));
+            if (take) begin
+                log_kind      <= stage_kind;
+                log_source    <= stage_source;
+                log_way_index <= stage_way_index;
+                log_row       <= stage_row;
+            end
+        end
+    end
+
+    // Location laid out as IND_ADDR[10:0]: row, bank, way. The fields of a
+    // cleared log are not erased, so they read 0 through the valid flag.
+    assign error_log = {5'd0, log_way_index[1:0], log_way_index[2], log_row,
+                        10'd0, log_source, 1'b0, log_kind, 1'b0, 1'b0} & {32{log_valid}}
+                     | {30'd0, log_overflow, log_valid};
+
+endmodule
