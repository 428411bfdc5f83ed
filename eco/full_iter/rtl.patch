diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index a4193a4..08b2b74 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -19,6 +19,7 @@ module apb_regs (
   input  logic         clk_core,
   input  logic         core_rst_n,
   output logic [4:0]   iter_limit,
+  output logic         full_iter_core,
   input  logic         packet_done,
   output logic         irq,
 
@@ -110,12 +111,13 @@ module apb_regs (
   // Registers
   logic [4:0]  limit;
   logic        irq_enable;
+  logic        full_iter;
   logic [7:0]  generation;
   logic        table_loaded;
   logic        cfg_pending;
   logic        clear_pending;
   logic        cfg_req;
-  logic [6:0]  cfg_word;
+  logic [7:0]  cfg_word;
   logic        commit_pending;
   logic        table_req;
   logic [17:0] metric [32];
@@ -154,7 +156,7 @@ module apb_regs (
   // Version byte
   logic [7:0] version;
 
-  version_id #(.VALUE(8'd1)) u_version (
+  version_id #(.VALUE(8'd2)) u_version (
     .version (version)
   );
 
@@ -164,7 +166,7 @@ module apb_regs (
     if (select_id)
       apb_prdata = {ID_VALUE, version};
     if (select_ctrl)
-      apb_prdata = {23'd0, irq_enable, 3'd0, limit};
+      apb_prdata = {22'd0, full_iter, irq_enable, 3'd0, limit};
     if (select_status)
       apb_prdata = {16'd0, generation, 4'd0, table_loaded, core_ready, commit_busy, cfg_busy};
     if (select_irq)
@@ -200,6 +202,7 @@ module apb_regs (
     if (!apb_rst_n) begin
       limit          <= LIMIT_DEFAULT;
       irq_enable     <= 1'b0;
+      full_iter      <= 1'b0;
       generation     <= '0;
       table_loaded   <= 1'b0;
       cfg_pending    <= 1'b1;
@@ -219,6 +222,7 @@ module apb_regs (
       if (ctrl_write) begin
         limit       <= limit_written;
         irq_enable  <= apb_pwdata[8];
+        full_iter   <= apb_pwdata[9];
         cfg_pending <= 1'b1;
       end
       if (irq_clear) begin
@@ -246,7 +250,7 @@ module apb_regs (
   // may still be capturing them.
   always_ff @(posedge clk_apb) begin
     if (cfg_start && apb_rst_n)
-      cfg_word <= {clear_pending, irq_enable, limit};
+      cfg_word <= {full_iter, clear_pending, irq_enable, limit};
     if (table_start && apb_rst_n)
       table_generation <= generation;
   end
@@ -306,6 +310,7 @@ module apb_regs (
       cfg_ack         <= 1'b0;
       cfg_valid       <= 1'b0;
       iter_limit      <= LIMIT_DEFAULT;
+      full_iter_core  <= 1'b0;
       irq_enable_core <= 1'b0;
       irq_pending     <= 1'b0;
       irq             <= 1'b0;
@@ -315,8 +320,9 @@ module apb_regs (
       irq_enable_core <= enable_next;
       irq             <= pending_next & enable_next;
       if (cfg_capture) begin
-        cfg_valid  <= 1'b1;
-        iter_limit <= cfg_word[4:0];
+        cfg_valid      <= 1'b1;
+        iter_limit     <= cfg_word[4:0];
+        full_iter_core <= cfg_word[7];
       end
     end
   end
diff --git a/rtl/decode_control.sv b/rtl/decode_control.sv
index c2902c1..742e4a8 100644
--- a/rtl/decode_control.sv
+++ b/rtl/decode_control.sv
@@ -15,6 +15,7 @@ module decode_control #(
   output logic             decode_buffer,
   input  logic [7:0]       table_generation,
   input  logic [4:0]       iter_limit,
+  input  logic             full_iter,
 
   output logic             dm_start,
   output logic             dm_first,
@@ -78,6 +79,7 @@ module decode_control #(
   logic [26:0] descriptor;
   logic        decoded;
   logic [4:0]  limit;
+  logic        full_run;
   logic [4:0]  iteration;
   logic [3:0]  converged;
   logic [4:0]  iterations [4];
@@ -94,10 +96,11 @@ module decode_control #(
   logic        check_next;
 
   // A check pass at the limit changes no posterior, so only its parities
-  // decide.
+  // decide. While full_run is set, no page converges before that pass, so
+  // every page runs to the limit.
   always_comb begin
     take_descriptor = take ? buf_desc1 : buf_desc0;
-    converged_now   = converged | (~parity_bad & (~flipped | {4{checking}}));
+    converged_now   = converged | (~parity_bad & ((~flipped & {4{~full_run}}) | {4{checking}}));
     decode_end      = (&converged_now) || iteration >= limit;
     check_next      = decode_end && !(&converged_now) && !checking;
   end
@@ -120,6 +123,7 @@ module decode_control #(
         descriptor <= take_descriptor;
         decoded    <= take_descriptor[24:16] == 9'(STRIPE_BEATS);
         limit      <= iter_limit;
+        full_run   <= full_iter;
         iteration  <= 5'd1;
         converged  <= 4'b0000;
         checking   <= 1'b0;
@@ -227,6 +231,7 @@ module decode_control #(
       converged   <= 4'b0000;
       checking    <= 1'b0;
       decoded     <= 1'b0;
+      full_run    <= 1'b0;
       descriptor  <= '0;
       generation  <= 8'd0;
       dm_first    <= 1'b0;
diff --git a/rtl/qlc_ldpc.sv b/rtl/qlc_ldpc.sv
index 0ab3139..bf8dd72 100644
--- a/rtl/qlc_ldpc.sv
+++ b/rtl/qlc_ldpc.sv
@@ -92,6 +92,7 @@ module qlc_ldpc #(
   logic [575:0] table_data;
   logic [7:0]   table_generation;
   logic [4:0]   iter_limit;
+  logic         full_iter;
 
   // Bin buffer ports
   logic         bin_wr_en;
@@ -214,6 +215,7 @@ module qlc_ldpc #(
     .clk_core         (clk_core),
     .core_rst_n       (core_rst_n),
     .iter_limit       (iter_limit),
+    .full_iter_core   (full_iter),
     .packet_done      (eg_done),
     .irq              (irq),
     .table_request    (table_request),
@@ -302,6 +304,7 @@ module qlc_ldpc #(
     .decode_buffer       (decode_buffer),
     .table_generation    (decode_generation),
     .iter_limit          (iter_limit),
+    .full_iter           (full_iter),
     .dm_start            (dm_start),
     .dm_first            (dm_first),
     .dm_frozen           (dm_frozen),
