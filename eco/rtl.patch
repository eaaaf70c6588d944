diff -ruN a/rtl/rxdsp_adapt.sv b/rtl/rxdsp_adapt.sv
--- a/rtl/rxdsp_adapt.sv
+++ b/rtl/rxdsp_adapt.sv
@@ -286,8 +286,7 @@
 
   logic [1:0]         broadcast_target_direction1;
   logic [1:0]         broadcast_target_direction2;
-  logic               broadcast_target_due;
-  logic               broadcast_pred_due;
+  logic               broadcast_valid;
   logic [4:0]         broadcast_branch;
   logic signed [12:0] broadcast_product1;
   logic signed [12:0] broadcast_product2;
@@ -300,14 +299,10 @@
       err_sgn <= SYM_ZERO;
       xsgn <= SYM_ZERO;
       tsym <= SYM_ZERO;
-      upd_ffe <= 1'b0;
-      upd_dense <= 1'b0;
-      upd_win <= 1'b0;
       upd_index <= 12'd0;
       broadcast_target_direction1 <= SYM_ZERO;
       broadcast_target_direction2 <= SYM_ZERO;
-      broadcast_target_due <= 1'b0;
-      broadcast_pred_due <= 1'b0;
+      broadcast_valid <= 1'b0;
       broadcast_branch <= 5'd0;
       broadcast_product1 <= 13'sd0;
       broadcast_product2 <= 13'sd0;
@@ -318,14 +313,10 @@
       err_sgn <= error_ef_sign;
       xsgn <= error_sample_sign;
       tsym <= error_tx_symbol;
-      upd_ffe <= error_valid & ffe_en & decimation_due(error_index[6:0], ffe_dec);
-      upd_dense <= error_valid & dense_en & decimation_due(error_index[6:0], dense_dec);
-      upd_win <= error_valid & win_en & decimation_due(error_index[6:0], win_dec);
       upd_index <= error_index;
       broadcast_target_direction1 <= sign_product(error_ef_sign, error_ahat1);
       broadcast_target_direction2 <= sign_product(error_ef_sign, error_ahat2);
-      broadcast_target_due <= error_valid & target_en & decimation_due(error_index[6:0], target_dec);
-      broadcast_pred_due <= error_valid & pred_en & decimation_due(error_index[6:0], pred_dec);
+      broadcast_valid <= error_valid;
       broadcast_branch <= error_branch;
       broadcast_product1 <= 13'(error_pred1) * 13'(error_noise1);
       broadcast_product2 <= 13'(error_pred2) * 13'(error_noise2);
@@ -335,6 +326,44 @@
     end
   end
 
+  // DUE FLAGS
+  // The flags of index m are registered at edge m + 80 for the update at edge m + 81, from the
+  // enables and decimations that the registers hold after edge m + 80. A write at that edge is
+  // taken from the register port here, so that all fields of one write act on the same update.
+  logic       ctrl_write;
+  logic       ffe_en_next;
+  logic       dense_en_next;
+  logic       win_en_next;
+  logic       target_en_next;
+  logic       pred_en_next;
+  logic [2:0] ffe_dec_next;
+  logic [2:0] dense_dec_next;
+  logic [2:0] win_dec_next;
+  logic [2:0] target_dec_next;
+  logic [2:0] pred_dec_next;
+  logic       target_due;
+  logic       pred_due;
+  logic [6:0] due_index;                // m, after edge m + 79
+
+  assign ctrl_write = cfg_wr && cfg_addr == ADDR_ADAPT_CTRL;
+  assign ffe_en_next = ctrl_write ? cfg_wdata[0] : ffe_en;
+  assign dense_en_next = ctrl_write ? cfg_wdata[1] : dense_en;
+  assign win_en_next = ctrl_write ? cfg_wdata[2] : win_en;
+  assign target_en_next = ctrl_write ? cfg_wdata[3] : target_en;
+  assign pred_en_next = ctrl_write ? cfg_wdata[4] : pred_en;
+  assign ffe_dec_next = (cfg_wr && cfg_addr == ADDR_FFE_CFG) ? cfg_wdata[6:4] : ffe_dec;
+  assign dense_dec_next = (cfg_wr && cfg_addr == ADDR_DENSE_CFG) ? cfg_wdata[6:4] : dense_dec;
+  assign win_dec_next = (cfg_wr && cfg_addr == ADDR_WIN_CFG) ? cfg_wdata[6:4] : win_dec;
+  assign target_dec_next = (cfg_wr && cfg_addr == ADDR_TARGET_CFG) ? cfg_wdata[6:4] : target_dec;
+  assign pred_dec_next = (cfg_wr && cfg_addr == ADDR_PRED_CFG) ? cfg_wdata[6:4] : pred_dec;
+
+  assign due_index = error_index[6:0] - 7'd1;
+  assign upd_ffe = broadcast_valid & ffe_en_next & decimation_due(due_index, ffe_dec_next);
+  assign upd_dense = broadcast_valid & dense_en_next & decimation_due(due_index, dense_dec_next);
+  assign upd_win = broadcast_valid & win_en_next & decimation_due(due_index, win_dec_next);
+  assign target_due = broadcast_valid & target_en_next & decimation_due(due_index, target_dec_next);
+  assign pred_due = broadcast_valid & pred_en_next & decimation_due(due_index, pred_dec_next);
+
   // REGISTER PORT DECODE
 
   logic       pred_space;
@@ -440,15 +469,15 @@
     end else begin
       group_target_direction1 <= broadcast_target_direction1;
       group_target_direction2 <= broadcast_target_direction2;
-      group_target_due <= broadcast_target_due;
+      group_target_due <= target_due;
       group_pred_direction1 <= sign_product(residual_sign, broadcast_noise1_sign);
       group_pred_direction2 <= sign_product(residual_sign, broadcast_noise2_sign);
-      group_pred_due <= broadcast_pred_due;
+      group_pred_due <= pred_due;
       group_branch <= broadcast_branch;
       group_pred_select1 <= pred_forward1;
       group_pred_select2 <= pred_forward2;
       for (int g = 0; g < GROUPS; g++) begin
-        gate_due[g] <= (g == 0 && broadcast_target_due) || (broadcast_pred_due && broadcast_branch_group == 2'(g));
+        gate_due[g] <= (g == 0 && target_due) || (pred_due && broadcast_branch_group == 2'(g));
       end
     end
   end
