diff --git a/design.json b/design.json
index 2056bb4..b546778 100644
--- a/design.json
+++ b/design.json
@@ -38,18 +38,18 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=random",
+      "+test=random,full_resets",
       "+test=workload +stripes=1",
-      "+test=backpressure",
+      "+test=backpressure,full_load",
       "+test=malformed",
       "+test=commit",
       "+test=apb_reset",
-      "+test=core_reset,reset_no_table",
-      "+test=pulse",
+      "+test=core_reset,reset_no_table,full_regs",
+      "+test=pulse,full_switch",
       "+test=limit1",
-      "+test=staggered",
+      "+test=staggered,full_noisy",
       "+test=commit_banks,apb_reset_wait,short_reset",
-      "+test=check_pass,reset_reload"
+      "+test=check_pass,reset_reload,full_early"
     ]
   },
   "spec": "doc/specification.rst",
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
index c2902c1..022f7ed 100644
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
@@ -225,6 +229,7 @@ module decode_control #(
       eg_start    <= 1'b0;
       buf_release <= 2'b00;
       converged   <= 4'b0000;
+      full_run    <= 1'b0;
       checking    <= 1'b0;
       decoded     <= 1'b0;
       descriptor  <= '0;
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
diff --git a/tb/qlc_full_iter_tests.svh b/tb/qlc_full_iter_tests.svh
new file mode 100644
index 0000000..5d4a598
--- /dev/null
+++ b/tb/qlc_full_iter_tests.svh
@@ -0,0 +1,352 @@
+// ============================================================================
+// qlc_full_iter_tests.svh : CTRL.FULL_ITER cases of the top-level testbench
+// ============================================================================
+
+    // ========================================================================
+    // FULL_ITER tasks
+    // ========================================================================
+
+    task automatic set_full_iter(input bit value, input int limit, input bit irq_enable_value);
+      apb_full_iter = value;
+      set_ctrl(limit, irq_enable_value);
+    endtask
+
+    // Status of a packet against the model's decode of its stripe with the
+    // committed table
+    task automatic expect_mode(input int index, input stripe_data stripe, input int limit, input bit full);
+      word_t          hard [PAGES];
+      bit [PAGES-1:0] converged;
+      int             iterations [PAGES];
+      model.decode(stripe.reads, versions[committed_version].metric, limit, hard, converged, iterations, full);
+      for (int p = 0; p < PAGES; p++)
+        expect_page(index, p, converged[p], iterations[p]);
+    endtask
+
+    task automatic expect_limit(input string name, input int index, input int limit);
+      if (index >= summaries.size())
+        return;
+      for (int p = 0; p < PAGES; p++)
+        if (summaries[index].iterations[p] != limit)
+          fail($sformatf("%s: stripe %0d page %0d ran %0d iterations with FULL_ITER set, limit %0d", name,
+                         summaries[index].stripe, p, summaries[index].iterations[p], limit));
+    endtask
+
+    // Every page converges before the limit with FULL_ITER clear, so that
+    // the bit changes every page's status
+    task automatic early_stripe(input real sigma, input int limit, output stripe_data stripe);
+      word_t          hard [PAGES];
+      bit [PAGES-1:0] converged;
+      int             iterations [PAGES];
+      int             longest;
+      for (int tries = 0; tries < 16; tries++) begin
+        stripe = make_stripe(sigma, 0.0);
+        model.decode(stripe.reads, versions[committed_version].metric, limit, hard, converged, iterations);
+        longest = 0;
+        foreach (iterations[p])
+          if (iterations[p] > longest)
+            longest = iterations[p];
+        if (&converged && longest < limit)
+          return;
+      end
+      fail("model: no stripe in 16 converges on every page before the limit");
+    endtask
+
+    // No page converges, in the iterations or in the check pass
+    task automatic failing_stripe(input int limit, output stripe_data stripe);
+      word_t          hard [PAGES];
+      bit [PAGES-1:0] converged;
+      int             iterations [PAGES];
+      for (int tries = 0; tries < 16; tries++) begin
+        stripe = make_stripe(0.8, 0.0);
+        model.decode(stripe.reads, versions[committed_version].metric, limit, hard, converged, iterations);
+        if (converged == 0)
+          return;
+      end
+      fail("model: every stripe in 16 has a page that converges");
+    endtask
+
+    // Cycles from the last beat of a stripe that finds the decoder idle to
+    // the last beat of its packet
+    task automatic decode_latency(input stripe_data stripe, output longint cycles);
+      stripe_record record;
+      int           done;
+      if (filling != null || closed.size() != 0)
+        fail("a stripe is still in the block, so the decode time cannot be measured");
+      stall_left = 0;
+      done       = packets_done;
+      send_stripe(stripe, 0);
+      wait_closed(stripes_closed + 1);
+      record = closed[closed.size() - 1];
+      wait_packets(done + 1);
+      cycles = packet_end_cycle[done] - record.close_cycle;
+    endtask
+
+    // ========================================================================
+    // FULL_ITER cases
+    // ========================================================================
+
+    // A stripe that converges early runs to the limit with the bit set, as
+    // long as one that never converges
+    task automatic test_full_early();
+      stripe_data early;
+      stripe_data failing;
+      longint     early_cycles;
+      longint     failing_cycles;
+      int         first;
+
+      startup(2, 1'b0);
+      ready_mode = 0;
+      wait_packets(case_packets + 1);
+      first = summaries.size();
+      early_stripe(0.12, 2, early);
+      failing_stripe(2, failing);
+
+      set_full_iter(1'b1, 2, 1'b0);
+      decode_latency(early, early_cycles);
+      decode_latency(failing, failing_cycles);
+      drain(1_000_000);
+
+      expect_mode(first, early, 2, 1'b1);
+      expect_limit("full_early", first, 2);
+      if (summaries.size() > first && summaries[first].converged != 4'b1111)
+        fail($sformatf("full_early: pages converged %b after the check pass, expected 1111",
+                       summaries[first].converged));
+      expect_mode(first + 1, failing, 2, 1'b1);
+      $display("%s: decode at limit 2 with FULL_ITER set: %0d cycles converging early, %0d never converging",
+               test_name, early_cycles, failing_cycles);
+      if (early_cycles != failing_cycles)
+        fail($sformatf("full_early: a stripe that converges early took %0d cycles, one that never does %0d",
+                       early_cycles, failing_cycles));
+    endtask
+
+    // A stripe that never converges gives the same packet, in the same time,
+    // with the bit clear and set
+    task automatic test_full_noisy();
+      stripe_data failing;
+      longint     cycles [2];
+      int         first;
+
+      startup(2, 1'b0);
+      ready_mode = 0;
+      wait_packets(case_packets + 1);
+      first = summaries.size();
+      failing_stripe(2, failing);
+
+      decode_latency(failing, cycles[0]);
+      set_full_iter(1'b1, 2, 1'b0);
+      decode_latency(failing, cycles[1]);
+      drain(1_000_000);
+
+      expect_mode(first, failing, 2, 1'b0);
+      expect_mode(first + 1, failing, 2, 1'b1);
+      if (summaries.size() == first + 2 && (summaries[first].converged != summaries[first + 1].converged ||
+                                            summaries[first].iterations != summaries[first + 1].iterations))
+        fail("full_noisy: the status differs between FULL_ITER clear and set");
+      if (cycles[0] != cycles[1])
+        fail($sformatf("full_noisy: the decode took %0d cycles with FULL_ITER clear and %0d set", cycles[0],
+                       cycles[1]));
+    endtask
+
+    // The bit written during a decode changes only the stripes whose decode
+    // starts after it, when set and when cleared again
+    task automatic test_full_switch();
+      stripe_data early;
+      int         first;
+      int         done;
+
+      startup(2, 1'b0);
+      ready_mode = 0;
+      wait_packets(case_packets + 1);
+      first = summaries.size();
+      early_stripe(0.12, 2, early);
+
+      // set before the first stop test of a running stripe
+      done = packets_done;
+      send_stripe(early, 0);
+      wait_closed(stripes_closed + 1);
+      wait_cycles(200);
+      set_full_iter(1'b1, 2, 1'b0);
+      if (packets_done != done)
+        fail("full_switch: the bit was not confirmed during the first decode");
+      send_stripe(early, 0);
+
+      // cleared during the second decode
+      wait_packets(done + 1);
+      wait_cycles(200);
+      set_full_iter(1'b0, 2, 1'b0);
+      if (packets_done != done + 1)
+        fail("full_switch: the bit was not cleared during the second decode");
+      send_stripe(early, 0);
+      drain(1_000_000);
+
+      expect_mode(first, early, 2, 1'b0);
+      expect_mode(first + 1, early, 2, 1'b1);
+      expect_limit("full_switch", first + 1, 2);
+      expect_mode(first + 2, early, 2, 1'b0);
+    endtask
+
+    // CTRL bit 9 reads back as written, beside the other fields, and ID
+    // carries version 2
+    task automatic test_full_regs();
+      bit [31:0] data;
+      bit        error;
+
+      startup(16, 1'b0);
+      ready_mode = 0;
+      wait_packets(case_packets + 1);
+
+      apb_read(ADDR_ID, data, error);
+      if (error || data[31:8] != 24'h514C44 || data[7:0] != 8'd2)
+        fail($sformatf("full_regs: ID reads 0x%08h, expected 0x514C44 with version byte 2", data));
+
+      set_full_iter(1'b1, 5, 1'b0);
+      set_full_iter(1'b1, 16, 1'b1);
+      set_full_iter(1'b0, 7, 1'b1);
+      set_full_iter(1'b1, 1, 1'b0);
+
+      // every other bit set, with IRQ_EN clear so that the interrupt model
+      // stays valid
+      write_expect(ADDR_CTRL, 32'hFFFF_FEFF, 1'b0);
+      read_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0210, 1'b0);
+      write_expect(ADDR_CTRL, 32'hFFFF_FCFF, 1'b0);
+      read_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0010, 1'b0);
+      read_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, 1'b0);
+      set_full_iter(1'b1, 16, 1'b0);
+
+      // an APB reset clears it
+      apb_reset(2);
+      after_apb_reset();
+      check_apb_reset_values();
+      wait_config();
+    endtask
+
+    // Core reset alone and APB reset alone, each during traffic with the bit
+    // set, with an APB access and a bin beat in the first cycle after each
+    task automatic test_full_resets();
+      stripe_data early;
+      bit [31:0]  status;
+      int         first;
+      int         missed;
+
+      startup(2, 1'b0);
+      ready_mode = 0;
+      wait_packets(case_packets + 1);
+      early_stripe(0.12, 2, early);
+
+      // Core reset with one stripe in decode and one waiting. The first
+      // stripe after it, offered from inside it, is decoded with the bit
+      // that the APB side sends again.
+      set_full_iter(1'b1, 2, 1'b1);
+      send_stripe(early, 0);
+      send_stripe(early, 0);
+      wait_closed(stripes_closed + 2);
+      wait_cycles(1000);
+      first = summaries.size();
+      @(posedge clk_core);
+      #(period_ns * 0.37);
+      rst_core_n    = 1'b0;
+      flush_request = 1'b1;
+      while (!core_forbid)
+        @(posedge clk_core);
+      send_stripe(early, 0);
+      repeat (6) @(posedge clk_core);
+      #(period_ns * 0.61);
+      rst_core_n = 1'b1;
+      fork
+        read_status(status);
+        begin
+          @(posedge clk_core);
+          if (bin_tvalid !== 1'b1)
+            fail("full_resets: no bin beat offered in the first cycle after the core reset");
+        end
+      join
+      wait_config();
+      read_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0302, 1'b0);
+      drain(1_000_000);
+      if (summaries.size() != first + 1)
+        fail($sformatf("full_resets: %0d packets after the core reset, expected 1", summaries.size() - first));
+      expect_mode(first, early, 2, 1'b1);
+      expect_limit("full_resets", first, 2);
+
+      // APB reset in the first decode and the input of the second stripe.
+      // The running decode keeps the bit, and the next takes the reset's
+      // configuration.
+      set_full_iter(1'b1, 2, 1'b0);
+      first = summaries.size();
+      send_stripe(early, 0);
+      send_stripe(early, 0);
+      wait_closed(stripes_closed + 1);
+      while (open_beats() < 100)
+        @(posedge clk_core);
+      apb_reset(2);
+      after_apb_reset();
+      fork
+        read_expect(ADDR_CTRL, 32'hFFFF_FFFF, CTRL_RESET, 1'b0);
+        begin
+          missed = 0;
+          for (int k = 0; k < 100; k++) begin
+            @(posedge clk_core);
+            if (bin_tvalid !== 1'b1 || bin_tready !== 1'b1)
+              missed++;
+            if (k == 0 && missed != 0)
+              fail("full_resets: no bin beat taken in the first cycle after the APB reset");
+          end
+          if (missed != 0)
+            fail($sformatf("full_resets: %0d of the 100 cycles after the APB reset took no bin beat", missed));
+        end
+      join
+      check_apb_reset_values();
+      wait_config();
+      drain(1_000_000);
+      expect_mode(first, early, 2, 1'b1);
+      expect_limit("full_resets", first, 2);
+      expect_mode(first + 1, early, MAX_ITERATIONS, 1'b0);
+    endtask
+
+    // A stripe that converges early, decoded at the full limit with the bit
+    // clear and then set, from an idle decoder. More stripes can follow back
+    // to back (+load_stripes=N).
+    task automatic test_full_load();
+      stripe_data   early;
+      stripe_record record;
+      longint       clear_cycles;
+      longint       set_cycles;
+      longint       period;
+      int           count;
+      int           first;
+      int           done;
+
+      count = 1;
+      void'($value$plusargs("load_stripes=%d", count));
+      startup(MAX_ITERATIONS, 1'b0);
+      ready_mode = 0;
+      wait_packets(case_packets + 1);
+      early_stripe(0.17, MAX_ITERATIONS, early);
+      decode_latency(early, clear_cycles);
+
+      set_full_iter(1'b1, MAX_ITERATIONS, 1'b0);
+      first = summaries.size();
+      done  = packets_done;
+      for (int i = 0; i < count; i++)
+        send_stripe(early, 0);
+      wait_closed(stripes_closed + 1);
+      record = closed[0];
+      drain(4_000_000);
+      if (packets_done != done + count) begin
+        fail($sformatf("full_load: %0d packets, expected %0d", packets_done - done, count));
+        return;
+      end
+
+      for (int i = 0; i < count; i++)
+        expect_limit("full_load", first + i, MAX_ITERATIONS);
+      set_cycles = packet_end_cycle[done] - record.close_cycle;
+      for (int i = 1; i < count; i++) begin
+        period = packet_end_cycle[done + i] - packet_end_cycle[done + i - 1];
+        $display("%s: packet %0d ended %0d cycles after the one before", test_name, i, period);
+        if (period > set_cycles || period < set_cycles - 16)
+          fail($sformatf("full_load: back to back a decode took %0d cycles, from idle %0d", period, set_cycles));
+      end
+      $display("%s: decode at limit %0d: %0d cycles with FULL_ITER set, %0d clear", test_name, MAX_ITERATIONS,
+               set_cycles, clear_cycles);
+      $display("FIGURE full_iter_cycles %0d", set_cycles);
+    endtask
diff --git a/tb/qlc_ldpc_tb.sv b/tb/qlc_ldpc_tb.sv
index 56779d7..2042873 100644
--- a/tb/qlc_ldpc_tb.sv
+++ b/tb/qlc_ldpc_tb.sv
@@ -21,7 +21,7 @@ module qlc_ldpc_tb;
   localparam bit [11:0] ADDR_METRIC     = 12'h080;
   localparam bit [11:0] ADDR_UNUSED     = 12'h040;
 
-  localparam bit [31:0] ID_VALUE   = 32'h514C_4401;
+  localparam bit [31:0] ID_VALUE   = 32'h514C_4402;
   localparam bit [31:0] CTRL_RESET = 32'h0000_0010;
 
   localparam int STATUS_CFG_BUSY     = 0;
@@ -214,6 +214,13 @@ module qlc_ldpc_tb;
   longint epoch_from [$];
   longint epoch_certain [$];
   int     epoch_value [$];
+  bit     epoch_full [$];
+
+  // CTRL.FULL_ITER as written, which travels with the limit. A set of
+  // candidate limits has those with FULL_ITER set in its upper half.
+  bit     apb_full_iter;
+
+  typedef bit [2*MAX_ITERATIONS+1:0] limit_set_t;
 
   // ==========================================================================
   // Stripes
@@ -383,6 +390,7 @@ module qlc_ldpc_tb;
       epoch_from.push_back(core_cycle);
       epoch_certain.push_back(-1);
       epoch_value.push_back(value);
+      epoch_full.push_back(apb_full_iter);
     endfunction
 
     function automatic void confirm_limit_epochs();
@@ -391,8 +399,8 @@ module qlc_ldpc_tb;
           epoch_certain[i] = core_cycle;
     endfunction
 
-    function automatic bit [MAX_ITERATIONS:0] limit_candidates(input longint first, input longint last);
-      bit [MAX_ITERATIONS:0] mask;
+    function automatic limit_set_t limit_candidates(input longint first, input longint last);
+      limit_set_t            mask;
       longint                finish;
       mask = '0;
       for (int i = 0; i < epoch_value.size(); i++) begin
@@ -400,7 +408,7 @@ module qlc_ldpc_tb;
         if (i + 1 < epoch_value.size() && epoch_certain[i + 1] >= 0)
           finish = epoch_certain[i + 1];
         if (epoch_from[i] <= last && finish >= first)
-          mask[epoch_value[i]] = 1'b1;
+          mask[(MAX_ITERATIONS + 1) * int'(epoch_full[i]) + epoch_value[i]] = 1'b1;
       end
       return mask;
     endfunction
@@ -604,8 +612,9 @@ module qlc_ldpc_tb;
       bit [PACKET_BEATS-1:0] last;
       bit [PAGES-1:0]        converged;
       word_t                 hard [PAGES];
-      bit [MAX_ITERATIONS:0] limits;
+      limit_set_t            limits;
       stripe_info_t          info;
+      int                    limit;
       int                    mismatches;
       int                    best_mismatches;
       int                    best_first;
@@ -626,14 +635,15 @@ module qlc_ldpc_tb;
       for (int version = 0; version < versions.size(); version++) begin
         if (!stripe.table_mask[version])
           continue;
-        for (int limit = 1; limit <= MAX_ITERATIONS; limit++) begin
-          if (!limits[limit])
+        for (int choice = 1; choice <= 2 * MAX_ITERATIONS + 1; choice++) begin
+          limit = choice % (MAX_ITERATIONS + 1);
+          if (limit == 0 || !limits[choice])
             continue;
           candidates++;
           info            = stripe.info;
           info.generation = 8'(versions[version].generation);
           model.expect_packet(info, stripe.reads, versions[version].metric, limit, expected, user, last,
-                              converged, hard);
+                              converged, hard, choice > MAX_ITERATIONS);
 
           // every word that the model calls converged must be a codeword
           for (int p = 0; p < PAGES; p++)
@@ -891,7 +901,7 @@ module qlc_ldpc_tb;
       bit [63:0] random;
       int        stored;
       random = next_random(seed);
-      word   = {random[31:9], irq_enable_value, random[39:37], 5'(limit)};
+      word   = {random[31:10], apb_full_iter, irq_enable_value, random[39:37], 5'(limit)};
       stored = limit < 1 ? 1 : (limit > MAX_ITERATIONS ? MAX_ITERATIONS : limit);
       write_expect(ADDR_CTRL, word, 1'b0);
       if (apb_irq_enable != irq_enable_value)
@@ -899,7 +909,7 @@ module qlc_ldpc_tb;
       apb_irq_enable = irq_enable_value;
       open_limit_epoch(stored);
       wait_config();
-      read_expect(ADDR_CTRL, 32'hFFFF_FFFF, {23'h0, irq_enable_value, 3'b0, 5'(stored)}, 1'b0);
+      read_expect(ADDR_CTRL, 32'hFFFF_FFFF, {22'h0, apb_full_iter, irq_enable_value, 3'b0, 5'(stored)}, 1'b0);
     endtask
 
     // Opens the commit window at the write and resolves it once COMMIT_BUSY
@@ -990,6 +1000,7 @@ module qlc_ldpc_tb;
       table_quiet      = 1'b1;
       reload_unproven  = 1'b0;
       apb_irq_enable   = 1'b0;
+      apb_full_iter    = 1'b0;
       irq_enable       = 2;
       if (commit_open)
         resolve_commit(1'b0);
@@ -1357,6 +1368,8 @@ module qlc_ldpc_tb;
     // Tests
     // ========================================================================
 
+    `include "qlc_full_iter_tests.svh"
+
     task automatic test_random();
       int count;
       count = 4;
@@ -2662,9 +2675,11 @@ module qlc_ldpc_tb;
     epoch_from.delete();
     epoch_certain.delete();
     epoch_value.delete();
+    epoch_full.delete();
     epoch_from.push_back(0);
     epoch_certain.push_back(0);
     epoch_value.push_back(MAX_ITERATIONS);
+    epoch_full.push_back(1'b0);
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "random";
@@ -2719,6 +2734,12 @@ module qlc_ldpc_tb;
         "apb_reset_wait": tb.test_apb_reset_wait();
         "short_reset":    tb.test_short_reset();
         "reset_no_table": tb.test_reset_no_table();
+        "full_early":     tb.test_full_early();
+        "full_noisy":     tb.test_full_noisy();
+        "full_switch":    tb.test_full_switch();
+        "full_regs":      tb.test_full_regs();
+        "full_resets":    tb.test_full_resets();
+        "full_load":      tb.test_full_load();
         default:          tb.fail($sformatf("unknown test %s", cases[i]));
       endcase
     end
diff --git a/tb/qlc_model_pkg.sv b/tb/qlc_model_pkg.sv
index 7e1fe3d..29e421e 100644
--- a/tb/qlc_model_pkg.sv
+++ b/tb/qlc_model_pkg.sv
@@ -469,9 +469,12 @@ package qlc_model_pkg;
     // Stripe decode
     // ========================================================================
 
+    // With full_iter (CTRL.FULL_ITER) no page converges before the check
+    // pass, so every page runs to the limit.
     function void decode(input bin_t reads [CELLS], input metric_t metric [BINS][CANDIDATES],
                          input int limit, output word_t hard [PAGES],
-                         output bit [PAGES-1:0] converged, output int iterations [PAGES]);
+                         output bit [PAGES-1:0] converged, output int iterations [PAGES],
+                         input bit full_iter = 1'b0);
       bit [PAGES-1:0] parity_failed;
       bit [PAGES-1:0] decision_changed;
 
@@ -494,7 +497,7 @@ package qlc_model_pkg;
 
         // stop test and freeze
         for (int p = 0; p < PAGES; p++)
-          if (!converged[p] && !parity_failed[p] && !decision_changed[p]) begin
+          if (!full_iter && !converged[p] && !parity_failed[p] && !decision_changed[p]) begin
             converged[p]  = 1'b1;
             iterations[p] = iteration;
           end
@@ -551,14 +554,15 @@ package qlc_model_pkg;
                                 output beat_t data [PACKET_BEATS],
                                 output bit [PACKET_BEATS-1:0] user,
                                 output bit [PACKET_BEATS-1:0] last,
-                                output bit [PAGES-1:0] converged, output word_t hard [PAGES]);
+                                output bit [PAGES-1:0] converged, output word_t hard [PAGES],
+                                input bit full_iter = 1'b0);
       int iterations [PAGES];
       bit decoded;
       int beat;
 
       decoded = info.beats == STRIPE_BEATS;
       if (decoded) begin
-        decode(reads, metric, limit, hard, converged, iterations);
+        decode(reads, metric, limit, hard, converged, iterations, full_iter);
       end else begin
         converged = '0;
         for (int p = 0; p < PAGES; p++) begin
diff --git a/tests/decode_control_tb.sv b/tests/decode_control_tb.sv
index 20fec83..3ec37f9 100644
--- a/tests/decode_control_tb.sv
+++ b/tests/decode_control_tb.sv
@@ -54,6 +54,7 @@ module decode_control_tb;
   logic             decode_buffer;
   logic [7:0]       table_generation = 8'h5a;
   logic [4:0]       iter_limit = 5'(LIMIT);
+  logic             full_iter = 1'b0;
   logic             dm_start;
   logic             dm_first;
   logic [3:0]       dm_frozen;
@@ -327,7 +328,8 @@ module decode_control_tb;
   // ==========================================================================
 
   // The check pass at the limit reports a page converged when its hard
-  // decisions form a codeword, with the limit as its iteration count.
+  // decisions form a codeword, with the limit as its iteration count. With
+  // full set no page converges before it.
   qlc_model_pkg::qlc_model model;
   bit [3:0] model_converged;
   bit [3:0] model_by_check;
@@ -335,7 +337,7 @@ module decode_control_tb;
   int       model_passes;
   bit       model_check_pass;
 
-  task automatic run_model(input int limit);
+  task automatic run_model(input int limit, input bit full);
     bit [3:0] parity_failed;
     bit [3:0] decision_changed;
     qlc_model_pkg::word_t hard;
@@ -355,7 +357,7 @@ module decode_control_tb;
         end
       end
       for (int p = 0; p < 4; p++) begin
-        if (!model_converged[p] && !parity_failed[p] && !decision_changed[p]) begin
+        if (!full && !model_converged[p] && !parity_failed[p] && !decision_changed[p]) begin
           model_converged[p]  = 1'b1;
           model_iterations[p] = iteration;
         end
@@ -415,7 +417,8 @@ module decode_control_tb;
 
   // Checks one decoded stripe against the model: status, demapper and engine
   // passes, the iteration period and the posteriors.
-  task automatic check_stripe(input string name, input int limit, input int stripe, input int packet);
+  task automatic check_stripe(input string name, input int limit, input int stripe, input int packet,
+                              input bit full);
     int          period;
     int          period_max;
     int          normal;
@@ -426,7 +429,7 @@ module decode_control_tb;
     int          handover_back;
     bit          shown;
 
-    run_model(limit);
+    run_model(limit, full);
     normal = model_passes;
 
     period_max = 0;
@@ -509,8 +512,13 @@ module decode_control_tb;
         errors++;
       end
     end
-    for (int i = 1; i < demap_frozen_seen.size(); i++)
+    for (int i = 1; i < demap_frozen_seen.size(); i++) begin
       $display("%s: demapper pass %0d frozen %b", name, i, demap_frozen_seen[i]);
+      if (full && demap_frozen_seen[i] != 4'b0000) begin
+        $error("%s: demapper pass %0d has pages %b frozen with the full run set", name, i, demap_frozen_seen[i]);
+        errors++;
+      end
+    end
     if (model_check_pass && first_commands.size() == normal + 1) begin
       period = egress_cycles[packet] - first_commands[normal];
       $display("%s: FIGURE check_pass_cycles_%0d %0d", name, LANES, period);
@@ -588,7 +596,7 @@ module decode_control_tb;
       @(posedge clk);
     repeat (4) @(posedge clk);
 
-    check_stripe("limit 4", LIMIT, 7, 0);
+    check_stripe("limit 4", LIMIT, 7, 0, 1'b0);
     by_check = model_by_check;
     $display("FIGURE scoreboard_hold_cycles_%0d %0d", LANES, held_cycles);
 
@@ -612,7 +620,7 @@ module decode_control_tb;
     model = new();
     load_pages(seed, 1'b0);
     decode_stripe(9, 2);
-    check_stripe("limit 2", 2, 9, 2);
+    check_stripe("limit 2", 2, 9, 2, 1'b0);
     by_check |= model_by_check;
     if (!model_by_check[1]) begin
       $error("limit 2: page 1 did not converge in the check pass, so the case is not reached");
@@ -624,12 +632,47 @@ module decode_control_tb;
     model = new();
     load_pages(seed, 1'b1);
     decode_stripe(10, LIMIT);
-    check_stripe("all converge", LIMIT, 10, 3);
+    check_stripe("all converge", LIMIT, 10, 3, 1'b0);
     if (model_check_pass) begin
       $error("all converge: the model needed a check pass, so the case is not reached");
       errors++;
     end
 
+    // The same pages with the full run taken at the start. The input falls
+    // in the first iteration, and every page still runs to the limit and
+    // converges in the check pass.
+    clear_records();
+    model = new();
+    load_pages(seed, 1'b1);
+    full_iter <= 1'b1;
+    fork
+      decode_stripe(11, LIMIT);
+      begin
+        wait (first_commands.size() > 0);
+        full_iter <= 1'b0;
+      end
+    join
+    check_stripe("full run", LIMIT, 11, 4, 1'b1);
+    if (model_by_check != 4'b1111) begin
+      $error("full run: pages %b converged in the check pass, so the case is not reached", model_by_check);
+      errors++;
+    end
+
+    // The input rises in the first iteration of a decode taken without it,
+    // and the pages converge as before
+    clear_records();
+    model = new();
+    load_pages(seed, 1'b1);
+    fork
+      decode_stripe(12, LIMIT);
+      begin
+        wait (first_commands.size() > 0);
+        full_iter <= 1'b1;
+      end
+    join
+    full_iter <= 1'b0;
+    check_stripe("full run raised late", LIMIT, 12, 5, 1'b0);
+
     if (buf_full != 2'b00) begin
       $error("buffers not released: %b", buf_full);
       errors++;
diff --git a/tests/model_tb.sv b/tests/model_tb.sv
index 0a7866f..c0ae7c4 100644
--- a/tests/model_tb.sv
+++ b/tests/model_tb.sv
@@ -96,6 +96,47 @@ module model_tb;
     end
   endtask
 
+  // With full_iter a stripe whose pages converge early runs every page to
+  // the limit, and each page's flag comes from the check pass.
+  task automatic run_full(input string name, input real sigma, input int limit, inout bit [63:0] state);
+    word_t          sent [PAGES];
+    word_t          hard [PAGES];
+    bit [3:0]       levels [CELLS];
+    bin_t           reads [CELLS];
+    real            sigmas [LEVELS];
+    real            offsets [LEVELS];
+    metric_t        metric [BINS][CANDIDATES];
+    bit [PAGES-1:0] converged;
+    int             iterations [PAGES];
+
+    for (int p = 0; p < PAGES; p++)
+      sent[p] = model.encode(random_data(state));
+    for (int v = 0; v < LEVELS; v++) begin
+      sigmas[v]  = sigma;
+      offsets[v] = 0.0;
+    end
+    model.map_levels(sent, levels);
+    model.read_cells(levels, offsets, sigmas, state, reads);
+    model.noise_metrics(sigma, 1.0, metric);
+
+    model.decode(reads, metric, limit, hard, converged, iterations);
+    for (int p = 0; p < PAGES; p++)
+      if (!converged[p] || iterations[p] >= limit) begin
+        $error("%s: page %0d does not converge before the limit without full_iter", name, p);
+        failures++;
+      end
+
+    model.decode(reads, metric, limit, hard, converged, iterations, 1'b1);
+    for (int p = 0; p < PAGES; p++) begin
+      $display("%s: page %0d converged %0d iterations %0d in the check pass %0d", name, p, converged[p],
+               iterations[p], model.check_pass_converged[p]);
+      if (iterations[p] != limit || !model.check_pass_converged[p] || hard[p] != sent[p]) begin
+        $error("%s: page %0d did not run to the limit and decode to the sent word in the check pass", name, p);
+        failures++;
+      end
+    end
+  endtask
+
   function automatic bit [PARITY_BITS-1:0] failed_set(input word_t word);
     bit [PARITY_BITS-1:0] parity;
     parity = '0;
@@ -152,6 +193,7 @@ module model_tb;
     run_stripe("noisy",    0.21, 16, 1'b1, state);
     run_stripe("heavy",    0.80, 16, 1'b0, state);
     run_stripe("limit1",   0.80, 1,  1'b0, state);
+    run_full("full_iter", 0.17, 6, state);
 
     if (failures == 0)
       $display("MODEL PASS");
diff --git a/tests/periphery_tb.sv b/tests/periphery_tb.sv
index 3c59c3e..e270b24 100644
--- a/tests/periphery_tb.sv
+++ b/tests/periphery_tb.sv
@@ -63,6 +63,7 @@ module periphery_tb;
   logic         apb_pslverr;
 
   logic [4:0]   iter_limit;
+  logic         full_iter;
   logic         packet_done = 1'b0;
   logic         irq;
   logic         table_request;
@@ -106,6 +107,7 @@ module periphery_tb;
     .clk_core         (clk_core),
     .core_rst_n       (core_rst_n),
     .iter_limit       (iter_limit),
+    .full_iter_core   (full_iter),
     .packet_done      (packet_done),
     .irq              (irq),
     .table_request    (table_request),
@@ -555,7 +557,7 @@ module periphery_tb;
     // Reset values and the first access after the APB reset
     // ------------------------------------------------------------------------
 
-    apb_expect(ADDR_ID, 32'hFFFF_FFFF, 32'h514C_4401);
+    apb_expect(ADDR_ID, 32'hFFFF_FFFF, 32'h514C_4402);
     apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0010);
     apb_expect(ADDR_IRQ, 32'hFFFF_FFFF, 32'h0);
     apb_write(ADDR_ID, 32'h0, 1'b0);
@@ -577,6 +579,33 @@ module periphery_tb;
     wait_status_clear(32'h1, 20);
     if (iter_limit !== 5'd5)
       fail($sformatf("core iteration limit %0d after two writes, expected 5", iter_limit));
+    if (full_iter !== 1'b0)
+      fail("core FULL_ITER set out of reset");
+
+    // FULL_ITER beside the other fields, and the last of two writes wins
+    apb_write(ADDR_CTRL, 32'hFFFF_FEE5, 1'b0);
+    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0205);
+    wait_status_clear(32'h1, 20);
+    if (full_iter !== 1'b1 || iter_limit !== 5'd5 || u_regs.irq_enable_core !== 1'b0)
+      fail($sformatf("core FULL_ITER %b, limit %0d, IRQ_EN %b after a write of 0x205", full_iter, iter_limit,
+                     u_regs.irq_enable_core));
+    apb_write(ADDR_CTRL, 32'h0000_0005, 1'b0);
+    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0005);
+    wait_status_clear(32'h1, 20);
+    if (full_iter !== 1'b0)
+      fail("core FULL_ITER still set after a write of 0");
+    apb_write(ADDR_CTRL, 32'h0000_0205, 1'b0);
+    apb_write(ADDR_CTRL, 32'h0000_0005, 1'b0);
+    wait_status_clear(32'h1, 20);
+    if (full_iter !== 1'b0)
+      fail("core FULL_ITER set after a write of 1 and a write of 0");
+    apb_write(ADDR_CTRL, 32'h0000_0005, 1'b0);
+    apb_write(ADDR_CTRL, 32'h0000_0205, 1'b0);
+    wait_status_clear(32'h1, 20);
+    if (full_iter !== 1'b1)
+      fail("core FULL_ITER clear after a write of 0 and a write of 1");
+    apb_write(ADDR_CTRL, 32'h0000_0005, 1'b0);
+    wait_status_clear(32'h1, 20);
 
     // ------------------------------------------------------------------------
     // No table: the stream is held off
@@ -680,8 +709,10 @@ module periphery_tb;
     // APB reset during a commit
     // ------------------------------------------------------------------------
 
-    apb_write(ADDR_CTRL, 32'h107, 1'b0);
+    apb_write(ADDR_CTRL, 32'h307, 1'b0);
     wait_status_clear(32'h1, 20);
+    if (full_iter !== 1'b1)
+      fail("core FULL_ITER clear before the APB reset");
     hold_release = 1'b1;
     plan(384, 1'b1);
     plan(384, 1'b1);
@@ -699,7 +730,7 @@ module periphery_tb;
     apb_expect(ADDR_STATUS, 32'h0000_FF0A, 32'h0);
     apb_expect(ADDR_METRIC + 12'd20, 32'hFFFF_FFFF, metric_word(metric_entry(4, 5)));
     wait_status_clear(32'h1, 20);
-    if (iter_limit !== 5'd16 || u_regs.irq_enable_core !== 1'b0)
+    if (iter_limit !== 5'd16 || u_regs.irq_enable_core !== 1'b0 || full_iter !== 1'b0)
       fail("core configuration not returned to reset values after the APB reset");
     if (table_request)
       fail("table request still high after the APB reset");
@@ -720,7 +751,7 @@ module periphery_tb;
     write_table(5);
     apb_write(ADDR_COMMIT, 32'h1, 1'b0);
     wait_status_clear(32'h2, 400);
-    apb_write(ADDR_CTRL, 32'h10B, 1'b0);
+    apb_write(ADDR_CTRL, 32'h30B, 1'b0);
     wait_status_clear(32'h1, 20);
     for (int i = 0; i < 4; i++)
       plan(384, 1'b1);
@@ -738,15 +769,17 @@ module periphery_tb;
     @(negedge clk_core);
     rst_core_port_n = 1'b1;
     core_cycles(3);
-    if (core_rst_n !== 1'b0 || irq !== 1'b0 || bank_valid !== 2'b00 || buf_full !== 2'b00)
+    if (core_rst_n !== 1'b0 || irq !== 1'b0 || bank_valid !== 2'b00 || buf_full !== 2'b00 || full_iter !== 1'b0)
       fail("core reset pulse not seen, or state not cleared");
     mark = cycle;
     wait_core(2000, PROBE_BANK0, "table reloaded after the core reset");
     if (u_shadow.generation[0] !== 8'd1 || u_shadow.bank[0] !== table_image(5))
       fail("reloaded table differs from the committed one");
     wait_status_clear(32'h3, 40);
-    if (iter_limit !== 5'd11)
-      fail($sformatf("core iteration limit %0d after the core reset, expected 11", iter_limit));
+    if (iter_limit !== 5'd11 || full_iter !== 1'b1)
+      fail($sformatf("core iteration limit %0d and FULL_ITER %b after the core reset, expected 11 and 1",
+                     iter_limit, full_iter));
+    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_030B);
     apb_expect(ADDR_IRQ, 32'hFFFF_FFFF, 32'h0);
     wait_drained(60000);
     if (taken_gen[taken_gen.size() - 1] != 1)
@@ -790,6 +823,8 @@ module periphery_tb;
     core_cycles(2);
     if (irq)
       fail("irq high with IRQ_EN clear");
+    if (full_iter !== 1'b0)
+      fail("core FULL_ITER still set after a write of 0x00B");
 
     // ------------------------------------------------------------------------
     // Core reset while the next table is written
