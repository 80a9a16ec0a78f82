diff --git a/rtl/efc_regs.sv b/rtl/efc_regs.sv
index 5bce0a6..ecc7eeb 100644
--- a/rtl/efc_regs.sv
+++ b/rtl/efc_regs.sv
@@ -36,9 +36,12 @@ module efc_regs
     input  logic [15:0]      drain_frame
 );
 
-    // The bus side keeps the configuration in this form. It matches cfg_t except for its last bit, which asks the
-    // core to flip cfg.inject_toggle once, so that a resend after a reset never arms an injection.
+    // The bus side keeps the configuration in this form. Below its first field it matches cfg_t except for its last
+    // bit, which asks the core to flip cfg.inject_toggle once. The arm leaves the working copy when the held copy
+    // loads, so a reload after a reset never arms an injection again. The first field arms the clear of the counter
+    // pairs in the same way and never reaches cfg_t. It stands first so that the other fields keep their bit numbers.
     typedef struct packed {
+        logic [5:0]  clear_arm;
         code_t       code;
         logic [10:0] event_budget;
         logic [15:0] lane_grace;
@@ -49,9 +52,10 @@ module efc_regs
         logic        inject_arm;
     } settings_t;
 
-    localparam settings_t SETTINGS_RESET = {3'd1, 3'd2, 4'd3, 4'd4, 11'd1024, 16'd64, 2'd0, 6'd0, 6'd0, 1'b0, 1'b0};
-    localparam cfg_t CFG_RESET = cfg_t'(SETTINGS_RESET);
-    localparam logic [31:0] BLOCK_ID = 32'hEFC0_0001;
+    localparam settings_t SETTINGS_RESET = {6'd0, 3'd1, 3'd2, 4'd3, 4'd4, 11'd1024, 16'd64, 2'd0, 6'd0, 6'd0, 1'b0,
+                                            1'b0};
+    localparam cfg_t CFG_RESET = cfg_t'(SETTINGS_RESET[$bits(cfg_t)-1:0]);
+    localparam logic [31:0] BLOCK_ID = 32'hEFC0_0002;
 
     // number the fabric register words
     localparam logic [2:0] INDEX_ID = 3'd0;
@@ -60,6 +64,15 @@ module efc_regs
     localparam logic [2:0] INDEX_GRACE = 3'd3;
     localparam logic [2:0] INDEX_INJECT = 3'd4;
     localparam logic [2:0] INDEX_STATE = 3'd5;
+    localparam logic [2:0] INDEX_CLEAR = 3'd6;
+
+    // number the counter pairs in CLEAR
+    localparam int CLEAR_FRAMES = 0;
+    localparam int CLEAR_ECC = 1;
+    localparam int CLEAR_LOSS = 2;
+    localparam int CLEAR_MARKERS = 3;
+    localparam int CLEAR_INGRESS = 4;
+    localparam int CLEAR_DISCARDED = 5;
 
     // Burst and protection attributes, the SEQ and BUSY distinction and the unmapped write bits do not matter.
     logic [15:0] unused_bus_bits;
@@ -135,7 +148,7 @@ module efc_regs
         transfer = ahb_hsel && ahb_hready && ahb_htrans[1] && !snapshot_wait;
         index = ahb_haddr[4:2];
         word_transfer = transfer && (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0);
-        fabric_transfer = word_transfer && (ahb_haddr[11:5] == 7'd0) && (index <= INDEX_STATE);
+        fabric_transfer = word_transfer && (ahb_haddr[11:5] == 7'd0) && (index <= INDEX_CLEAR);
         core_transfer = word_transfer && (ahb_haddr[11:5] == 7'd2) && (index != 3'd7);
         read_fabric = fabric_transfer && !ahb_hwrite;
         write_fabric = fabric_transfer && ahb_hwrite && (index != INDEX_ID) && (index != INDEX_STATE);
@@ -147,6 +160,7 @@ module efc_regs
         work_next = work;
         if (held_load) begin
             work_next.inject_arm = 1'b0;
+            work_next.clear_arm = '0;
         end
         if (write_phase) begin
             case (write_index)
@@ -169,6 +183,9 @@ module efc_regs
                     work_next.inject_two = ahb_hwdata[24];
                     work_next.inject_arm = work_next.inject_arm || ahb_hwdata[31];
                 end
+                INDEX_CLEAR: begin
+                    work_next.clear_arm = work_next.clear_arm | ahb_hwdata[5:0];
+                end
                 default: begin
                 end
             endcase
@@ -327,6 +344,15 @@ module efc_regs
         .sync_out (snapshot_request_core)
     );
 
+    // The core takes the held copy in this cycle, with the clears that it arms
+    logic       config_take;
+    logic [5:0] clear_now;
+
+    always_comb begin
+        config_take = config_request_core && !config_ack;
+        clear_now = config_take ? held_settings.clear_arm : 6'd0;
+    end
+
     // take the held copy
     always_ff @(posedge clk_core or negedge core_rst_n) begin
         if (!core_rst_n) begin
@@ -336,7 +362,7 @@ module efc_regs
             core_alive <= 1'b0;
         end else begin
             core_alive <= 1'b1;
-            if (config_request_core && !config_ack) begin
+            if (config_take) begin
                 cfg.code <= held_settings.code;
                 cfg.event_budget <= held_settings.event_budget;
                 cfg.lane_grace <= held_settings.lane_grace;
@@ -372,6 +398,12 @@ module efc_regs
         return sum[16] ? 16'hFFFF : sum[15:0];
     endfunction
 
+    // A clear restarts a counter at the count of its own cycle, so that no count is lost across it
+    function automatic logic [15:0] cleared_or_added(input logic clear, input logic [15:0] value,
+                                                     input logic [2:0] amount);
+        return clear ? {13'd0, amount} : saturating_add(value, amount);
+    endfunction
+
     function automatic logic [2:0] lanes_set(input logic [LANES-1:0] pulses);
         lanes_set = '0;
         for (int lane = 0; lane < LANES; lane++) begin
@@ -393,38 +425,39 @@ module efc_regs
             overflow_count <= '0;
             discarded_count <= '0;
         end else begin
-            if (frame_done) begin
-                frames_count <= saturating_add(frames_count, 3'd1);
+            if (frame_done || clear_now[CLEAR_FRAMES]) begin
+                frames_count <= cleared_or_added(clear_now[CLEAR_FRAMES], frames_count, {2'd0, frame_done});
             end
-            if (strobe_skipped) begin
-                skipped_count <= saturating_add(skipped_count, 3'd1);
+            if (strobe_skipped || clear_now[CLEAR_FRAMES]) begin
+                skipped_count <= cleared_or_added(clear_now[CLEAR_FRAMES], skipped_count, {2'd0, strobe_skipped});
             end
-            if (corrected) begin
-                corrected_count <= saturating_add(corrected_count, 3'd1);
+            if (corrected || clear_now[CLEAR_ECC]) begin
+                corrected_count <= cleared_or_added(clear_now[CLEAR_ECC], corrected_count, {2'd0, corrected});
             end
-            if (uncorrectable) begin
-                uncorrectable_count <= saturating_add(uncorrectable_count, 3'd1);
+            if (uncorrectable || clear_now[CLEAR_ECC]) begin
+                uncorrectable_count <= cleared_or_added(clear_now[CLEAR_ECC], uncorrectable_count,
+                                                        {2'd0, uncorrectable});
             end
-            if (dropped) begin
-                dropped_count <= saturating_add(dropped_count, 3'd1);
+            if (dropped || clear_now[CLEAR_LOSS]) begin
+                dropped_count <= cleared_or_added(clear_now[CLEAR_LOSS], dropped_count, {2'd0, dropped});
             end
-            if (truncated) begin
-                truncated_count <= saturating_add(truncated_count, 3'd1);
+            if (truncated || clear_now[CLEAR_LOSS]) begin
+                truncated_count <= cleared_or_added(clear_now[CLEAR_LOSS], truncated_count, {2'd0, truncated});
             end
-            if (forced_close != '0) begin
-                forced_count <= saturating_add(forced_count, lanes_set(forced_close));
+            if ((forced_close != '0) || clear_now[CLEAR_MARKERS]) begin
+                forced_count <= cleared_or_added(clear_now[CLEAR_MARKERS], forced_count, lanes_set(forced_close));
             end
-            if (early_marker != '0) begin
-                early_count <= saturating_add(early_count, lanes_set(early_marker));
+            if ((early_marker != '0) || clear_now[CLEAR_MARKERS]) begin
+                early_count <= cleared_or_added(clear_now[CLEAR_MARKERS], early_count, lanes_set(early_marker));
             end
-            if (order_error != '0) begin
-                order_count <= saturating_add(order_count, lanes_set(order_error));
+            if ((order_error != '0) || clear_now[CLEAR_INGRESS]) begin
+                order_count <= cleared_or_added(clear_now[CLEAR_INGRESS], order_count, lanes_set(order_error));
             end
-            if (overflow != '0) begin
-                overflow_count <= saturating_add(overflow_count, lanes_set(overflow));
+            if ((overflow != '0) || clear_now[CLEAR_INGRESS]) begin
+                overflow_count <= cleared_or_added(clear_now[CLEAR_INGRESS], overflow_count, lanes_set(overflow));
             end
-            if (discarded != '0) begin
-                discarded_count <= saturating_add(discarded_count, lanes_set(discarded));
+            if ((discarded != '0) || clear_now[CLEAR_DISCARDED]) begin
+                discarded_count <= cleared_or_added(clear_now[CLEAR_DISCARDED], discarded_count, lanes_set(discarded));
             end
         end
     end
