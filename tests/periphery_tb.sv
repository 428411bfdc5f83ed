// ============================================================================
// periphery_tb.sv : registers, table shadow and bin ingress testbench
// ============================================================================

`timescale 1ps/1ps

module periphery_tb;

  // ==========================================================================
  // Clocks, resets and scoreboard
  // ==========================================================================

  logic clk_core = 1'b0;
  logic clk_apb  = 1'b0;

  always #417 clk_core = ~clk_core;
  always #5000 clk_apb = ~clk_apb;

  logic rst_core_port_n = 1'b0;
  logic rst_apb_port_n  = 1'b0;
  logic scan_mode       = 1'b0;
  logic scan_en         = 1'b0;
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_ready;

  int errors = 0;
  int cycle  = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  reset_sync #(.STRETCH(4)) u_core_reset (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .rst_in_n  (rst_core_port_n),
    .rst_n     (core_rst_n),
    .ready     ()
  );

  reset_sync #(.STRETCH(4)) u_apb_reset (
    .clk       (clk_apb),
    .scan_mode (scan_mode),
    .rst_in_n  (rst_apb_port_n),
    .rst_n     (apb_rst_n),
    .ready     (apb_ready)
  );

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [4:0]   iter_limit;
  logic         full_iter;
  logic         packet_done = 1'b0;
  logic         irq;
  logic         table_request;
  logic         table_ack;
  logic         need_table;
  logic [575:0] table_data;
  logic [7:0]   table_generation;

  logic [1:0]   buf_full;
  logic [1:0]   buf_empty;
  logic [26:0]  buf_desc0;
  logic [26:0]  buf_desc1;
  logic [1:0]   buf_release = 2'b00;
  logic [1:0]   bank_valid;
  logic         decode_buffer = 1'b0;
  logic [575:0] decode_table;
  logic [7:0]   decode_generation;

  logic         bin_tvalid = 1'b0;
  logic         bin_tready;
  logic [63:0]  bin_tdata  = '0;
  logic         bin_tlast  = 1'b0;
  logic         gate_enable;
  logic         clk_ingress;
  logic         bin_wr_en;
  logic         bin_wr_buf;
  logic [7:0]   bin_wr_addr;
  logic [127:0] bin_wr_data;

  apb_regs u_regs (
    .clk_apb          (clk_apb),
    .apb_rst_n        (apb_rst_n),
    .apb_ready        (apb_ready),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .apb_port_rst_n   (rst_apb_port_n),
    .iter_limit       (iter_limit),
    .full_iter_core   (full_iter),
    .packet_done      (packet_done),
    .irq              (irq),
    .table_request    (table_request),
    .table_ack        (table_ack),
    .need_table       (need_table),
    .table_data       (table_data),
    .table_generation (table_generation)
  );

  metric_shadow u_shadow (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .table_request     (table_request),
    .table_data        (table_data),
    .table_generation  (table_generation),
    .table_ack         (table_ack),
    .need_table        (need_table),
    .buf_empty         (buf_empty),
    .bank_valid        (bank_valid),
    .decode_buffer     (decode_buffer),
    .decode_table      (decode_table),
    .decode_generation (decode_generation)
  );

  clock_gate u_gate_ingress (
    .clk     (clk_core),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (clk_ingress)
  );

  bin_ingress u_ingress (
    .clk         (clk_core),
    .clk_gated   (clk_ingress),
    .rst_n       (core_rst_n),
    .bin_tvalid  (bin_tvalid),
    .bin_tready  (bin_tready),
    .bin_tdata   (bin_tdata),
    .bin_tlast   (bin_tlast),
    .gate_enable (gate_enable),
    .buf_full    (buf_full),
    .buf_empty   (buf_empty),
    .buf_desc0   (buf_desc0),
    .buf_desc1   (buf_desc1),
    .buf_release (buf_release),
    .bank_valid  (bank_valid),
    .bin_wr_en   (bin_wr_en),
    .bin_wr_buf  (bin_wr_buf),
    .bin_wr_addr (bin_wr_addr),
    .bin_wr_data (bin_wr_data)
  );

  // ==========================================================================
  // APB master
  // ==========================================================================

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ    = 12'h00C;
  localparam logic [11:0] ADDR_COMMIT = 12'h010;
  localparam logic [11:0] ADDR_METRIC = 12'h080;

  // Signals change on the falling edge. The access phase is sampled just
  // before the rising edge that completes it.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(negedge clk_apb);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    #1000;
    while (!apb_pready) begin
      @(negedge clk_apb);
      #1000;
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(posedge clk_apb);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== expect_error)
      fail($sformatf("write %h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read %h: pslverr set", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read %h: %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  // Polls STATUS until the masked bits are clear; a time-out is a failure.
  task automatic wait_status_clear(input logic [31:0] mask, input int limit);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      apb_read(ADDR_STATUS, data);
      if ((data & mask) == 0)
        return;
    end
    fail($sformatf("STATUS bits %h still set after %0d reads", mask, limit));
  endtask

  // Metric table contents, one seed per table
  function automatic logic [17:0] metric_entry(input int seed, input int bin);
    logic [5:0] m0;
    logic [5:0] m1;
    logic [5:0] m2;
    m0 = 6'((seed * 7 + bin * 3) % 64);
    m1 = 6'((seed * 11 + bin * 5 + 1) % 64);
    m2 = 6'((seed * 13 + bin * 9 + 2) % 64);
    return {m2, m1, m0};
  endfunction

  function automatic logic [31:0] metric_word(input logic [17:0] entry);
    return {10'd0, entry[17:12], 2'd0, entry[11:6], 2'd0, entry[5:0]};
  endfunction

  task automatic write_table(input int seed);
    for (int b = 0; b < 32; b++)
      apb_write(ADDR_METRIC + 12'(4 * b), metric_word(metric_entry(seed, b)) | 32'hFFC0_C0C0, 1'b0);
  endtask

  // A write refused while COMMIT_BUSY is high is repeated until it lands
  int refused_writes = 0;

  task automatic write_metric_retry(input int bin, input logic [31:0] value);
    logic [31:0] unused;
    logic        error;
    logic        busy;
    for (int k = 0; k < 100; k++) begin
      busy = u_regs.commit_busy;
      apb_access(1'b1, ADDR_METRIC + 12'(4 * bin), value, unused, error);
      if (!error)
        return;
      if (!busy && !u_regs.commit_busy)
        fail($sformatf("METRIC %0d write refused with COMMIT_BUSY low", bin));
      refused_writes++;
    end
    fail($sformatf("METRIC %0d write refused 100 times", bin));
  endtask

  function automatic logic [575:0] table_image(input int seed);
    logic [575:0] image;
    for (int b = 0; b < 32; b++)
      image[18 * b +: 18] = metric_entry(seed, b);
    return image;
  endfunction

  // ==========================================================================
  // Bin stream source
  // ==========================================================================

  // The source sends stripes described by length and final tlast, with
  // random gaps, and holds each beat until it is accepted.
  int  plan_beats [$];
  bit  plan_last  [$];
  bit  source_on     = 1'b0;
  int  gap_percent   = 20;
  int  source_beat   = 0;
  int  source_serial = 0;

  function automatic logic [59:0] beat_value(input int serial, input int beat);
    logic [31:0] mix;
    mix = 32'(serial) * 32'h0019_660D + 32'(beat) * 32'h3C6E_F35F + 32'h1234_5678;
    return {mix[27:0], 16'(serial), 16'(beat)};
  endfunction

  always @(posedge clk_core) begin
    if (bin_tvalid && bin_tready) begin
      source_beat = source_beat + 1;
      if (source_beat == plan_beats[0]) begin
        void'(plan_beats.pop_front());
        void'(plan_last.pop_front());
        source_beat   = 0;
        source_serial = source_serial + 1;
      end
      bin_tvalid <= 1'b0;
    end
    if (!(bin_tvalid && !bin_tready) && source_on && plan_beats.size() > 0 && $urandom_range(99) >= gap_percent) begin
      bin_tvalid <= 1'b1;
      bin_tdata  <= {4'hF, beat_value(source_serial, source_beat)};
      bin_tlast  <= plan_last[0] && (source_beat == plan_beats[0] - 1);
    end
  end

  // A core reset drops the stripe being sent.
  always @(negedge core_rst_n) begin
    if (plan_beats.size() > 0 && source_beat > 0) begin
      void'(plan_beats.pop_front());
      void'(plan_last.pop_front());
      source_beat   = 0;
      source_serial = source_serial + 1;
    end
  end

  task automatic plan(input int beats, input bit last);
    plan_beats.push_back(beats);
    plan_last.push_back(last);
  endtask

  // ==========================================================================
  // Reference stripe model
  // ==========================================================================

  // Accepted beats are grouped into stripes by the rule of the interface:
  // a stripe closes at its 384th beat or at an earlier tlast. Stripe k since
  // the core reset lands in buffer k mod 2.
  logic [119:0] ref_words [4][192];
  int           ref_beats [4];
  bit           ref_early [4];
  bit           ref_missing [4];
  int           ref_first [4];
  int           ref_last [4];
  int           ref_closed = 0;
  int           ref_count  = 0;
  int           ref_start  = 0;
  logic [59:0]  ref_low;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      ref_closed = 0;
      ref_count  = 0;
    end else if (bin_tvalid && bin_tready) begin
      if (ref_count == 0)
        ref_start = cycle;
      if (ref_count % 2 == 0)
        ref_low = bin_tdata[59:0];
      else
        ref_words[ref_closed % 4][ref_count / 2] = {bin_tdata[59:0], ref_low};
      ref_count = ref_count + 1;
      if (bin_tlast || ref_count == 384) begin
        ref_beats[ref_closed % 4]   = ref_count;
        ref_early[ref_closed % 4]   = bin_tlast && ref_count < 384;
        ref_missing[ref_closed % 4] = !bin_tlast && ref_count == 384;
        ref_first[ref_closed % 4]   = ref_start;
        ref_last[ref_closed % 4]    = cycle;
        ref_closed = ref_closed + 1;
        ref_count  = 0;
      end
    end
  end

  // Buffer contents as written
  logic [127:0] written [2][192];

  always @(posedge clk_core) begin
    if (bin_wr_en)
      written[bin_wr_buf][bin_wr_addr] = bin_wr_data;
  end

  // ==========================================================================
  // Decode stand-in
  // ==========================================================================

  // Takes full buffers in order, holds each for a random time, checks its
  // descriptor and words against the reference, and releases it.
  bit   hold_release = 1'b0;
  int   hold_min     = 30;
  int   hold_max     = 400;
  int   taken        = 0;
  int   held_for     = -1;
  int   taken_gen [$];
  int   taken_first [$];
  int   taken_last [$];
  logic [26:0] desc;

  always @(posedge clk_core) begin
    buf_release <= 2'b00;
    if (!core_rst_n) begin
      taken    = 0;
      held_for = -1;
      decode_buffer <= 1'b0;
    end else if (held_for < 0) begin
      if (buf_full[taken % 2] && !hold_release) begin
        held_for = $urandom_range(hold_max, hold_min);
        decode_buffer <= 1'(taken % 2);
      end
    end else if (held_for > 0) begin
      held_for = held_for - 1;
    end else if (!hold_release) begin
      desc = (taken % 2 == 0) ? buf_desc0 : buf_desc1;
      if (taken >= ref_closed)
        fail($sformatf("buffer %0d full with no closed stripe", taken % 2));
      if (desc[15:0] !== 16'(taken))
        fail($sformatf("stripe number %0d, expected %0d", desc[15:0], taken));
      if (desc[24:16] !== 9'(ref_beats[taken % 4]) || desc[25] !== ref_early[taken % 4] || desc[26] !== ref_missing[taken % 4])
        fail($sformatf("stripe %0d descriptor %h: beats %0d early %b missing %b expected", taken, desc,
                       ref_beats[taken % 4], ref_early[taken % 4], ref_missing[taken % 4]));
      if (ref_beats[taken % 4] == 384) begin
        for (int w = 0; w < 192; w++)
          if (written[taken % 2][w] !== {8'd0, ref_words[taken % 4][w]}) begin
            fail($sformatf("stripe %0d word %0d differs", taken, w));
            break;
          end
      end
      if (!bank_valid[taken % 2])
        fail($sformatf("stripe %0d decoded from an invalid bank", taken));
      taken_gen.push_back(int'(decode_generation));
      taken_first.push_back(ref_first[taken % 4]);
      taken_last.push_back(ref_last[taken % 4]);
      buf_release[taken % 2] <= 1'b1;
      taken    = taken + 1;
      held_for = -1;
    end
  end

  // ==========================================================================
  // Core-side observers
  // ==========================================================================

  int request_rise = 0;
  int ack_rise     = 0;
  int acks         = 0;
  logic request_seen;
  logic ack_seen;

  always @(posedge clk_core) begin
    request_seen <= table_request;
    ack_seen     <= table_ack;
    if (table_request && !request_seen)
      request_rise <= cycle;
    if (table_ack && !ack_seen) begin
      ack_rise <= cycle;
      acks     <= acks + 1;
    end
  end

  // No beat is accepted while the core is in reset.
  always @(posedge clk_core) begin
    if (!core_rst_n && bin_tready)
      fail("bin_tready high in core reset");
    if (!apb_rst_n && apb_pready)
      fail("apb_pready high in APB reset");
  end

  // Cases reached, reported at the end
  int held_first_beats = 0;
  int bank_copies      = 0;
  int single_loads     = 0;

  always @(posedge clk_core) begin
    if (core_rst_n && u_ingress.port_count == 9'd0 && bin_tvalid && !bin_tready)
      held_first_beats <= held_first_beats + 1;
    if (core_rst_n && u_ingress.port_count == 9'd0 && bin_tvalid && bin_tready && !u_ingress.port_free)
      fail("first beat of a stripe accepted while its buffer or bank is not free");
    if (core_rst_n && |u_shadow.copy)
      bank_copies <= bank_copies + 1;
    if (core_rst_n && (u_shadow.load == 2'b01 || u_shadow.load == 2'b10))
      single_loads <= single_loads + 1;
  end

  // Clear in the cycle of a packet end
  bit arm_collision = 1'b0;

  always @(negedge clk_core) begin
    if (arm_collision)
      packet_done <= u_regs.cfg_capture & u_regs.cfg_word[6];
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Checks are made on the falling edge, clear of register updates.
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  localparam int PROBE_FULL0   = 0;
  localparam int PROBE_FULL1   = 1;
  localparam int PROBE_REQUEST = 2;
  localparam int PROBE_BANK0   = 3;

  function automatic logic probe(input int which);
    case (which)
      PROBE_FULL0:   return buf_full[0];
      PROBE_FULL1:   return buf_full[1];
      PROBE_REQUEST: return table_request;
      default:       return bank_valid[0];
    endcase
  endfunction

  task automatic wait_core(input int limit, input int which, input string what);
    for (int i = 0; i < limit; i++) begin
      if (probe(which) === 1'b1)
        return;
      @(negedge clk_core);
    end
    fail($sformatf("time-out waiting for %s", what));
  endtask

  task automatic wait_drained(input int limit);
    for (int i = 0; i < limit; i++) begin
      if (plan_beats.size() == 0 && taken == ref_closed && !bin_tvalid)
        return;
      @(negedge clk_core);
    end
    fail($sformatf("stream not drained: %0d planned, %0d closed, %0d taken", plan_beats.size(), ref_closed, taken));
  endtask

  task automatic check_generations(input int from, input int old_gen, input int new_gen);
    for (int k = from; k < taken_gen.size(); k++) begin
      if (taken_first[k] > ack_rise && taken_gen[k] != new_gen)
        fail($sformatf("stripe %0d started after the commit but used generation %0d", k, taken_gen[k]));
      if (taken_last[k] < request_rise && taken_gen[k] != old_gen)
        fail($sformatf("stripe %0d closed before the commit but used generation %0d", k, taken_gen[k]));
      if (k > from && taken_gen[k] < taken_gen[k - 1])
        fail($sformatf("stripe %0d generation went back to %0d", k, taken_gen[k]));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] data;
  logic        error;
  int          mark;

  initial begin
    // Resets
    core_cycles(5);
    @(negedge clk_apb);
    rst_apb_port_n  = 1'b1;
    rst_core_port_n = 1'b1;

    // ------------------------------------------------------------------------
    // Reset values and the first access after the APB reset
    // ------------------------------------------------------------------------

    apb_expect(ADDR_ID, 32'hFFFF_FFFF, 32'h514C_4404);
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0010);
    apb_expect(ADDR_IRQ, 32'hFFFF_FFFF, 32'h0);
    apb_write(ADDR_ID, 32'h0, 1'b0);
    apb_write(12'h014, 32'h0, 1'b1);
    apb_write(12'h100, 32'h0, 1'b1);
    apb_access(1'b0, 12'h7FC, 32'h0, data, error);
    if (data !== 32'h0 || error !== 1'b1)
      fail("read outside the map");
    wait_status_clear(32'h1, 20);
    apb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0004);

    // Iteration limit clamp and configuration transfer
    apb_write(ADDR_CTRL, 32'h0, 1'b0);
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1);
    apb_write(ADDR_CTRL, 32'h1F, 1'b0);
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h10);
    apb_write(ADDR_CTRL, 32'h9, 1'b0);
    apb_write(ADDR_CTRL, 32'h5, 1'b0);
    wait_status_clear(32'h1, 20);
    if (iter_limit !== 5'd5)
      fail($sformatf("core iteration limit %0d after two writes, expected 5", iter_limit));
    if (full_iter !== 1'b0)
      fail("core FULL_ITER set out of reset");

    // FULL_ITER beside the other fields, and the last of two writes wins
    apb_write(ADDR_CTRL, 32'hFFFF_FEE5, 1'b0);
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0205);
    wait_status_clear(32'h1, 20);
    if (full_iter !== 1'b1 || iter_limit !== 5'd5 || u_regs.irq_enable_core !== 1'b0)
      fail($sformatf("core FULL_ITER %b, limit %0d, IRQ_EN %b after a write of 0x205", full_iter, iter_limit,
                     u_regs.irq_enable_core));
    apb_write(ADDR_CTRL, 32'h0000_0005, 1'b0);
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0005);
    wait_status_clear(32'h1, 20);
    if (full_iter !== 1'b0)
      fail("core FULL_ITER still set after a write of 0");
    apb_write(ADDR_CTRL, 32'h0000_0205, 1'b0);
    apb_write(ADDR_CTRL, 32'h0000_0005, 1'b0);
    wait_status_clear(32'h1, 20);
    if (full_iter !== 1'b0)
      fail("core FULL_ITER set after a write of 1 and a write of 0");
    apb_write(ADDR_CTRL, 32'h0000_0005, 1'b0);
    apb_write(ADDR_CTRL, 32'h0000_0205, 1'b0);
    wait_status_clear(32'h1, 20);
    if (full_iter !== 1'b1)
      fail("core FULL_ITER clear after a write of 0 and a write of 1");
    apb_write(ADDR_CTRL, 32'h0000_0005, 1'b0);
    wait_status_clear(32'h1, 20);

    // ------------------------------------------------------------------------
    // No table: the stream is held off
    // ------------------------------------------------------------------------

    plan(384, 1'b1);
    source_on = 1'b1;
    core_cycles(200);
    if (ref_closed != 0 || ref_count != 0)
      fail("beats accepted before a table was committed");
    if (!need_table)
      fail("need_table low with no table");

    // ------------------------------------------------------------------------
    // First commit
    // ------------------------------------------------------------------------

    write_table(1);
    apb_expect(ADDR_METRIC + 12'd12, 32'hFFFF_FFFF, metric_word(metric_entry(1, 3)));
    apb_write(ADDR_COMMIT, 32'h1, 1'b0);
    wait_status_clear(32'h2, 20);
    apb_expect(ADDR_STATUS, 32'h0000_FF0E, 32'h0000_010C);
    if (bank_valid !== 2'b11)
      fail("both banks should load on the first commit");
    if (u_shadow.bank[0] !== table_image(1) || u_shadow.bank[1] !== table_image(1))
      fail("bank contents differ from the committed table");
    if (u_shadow.generation[0] !== 8'd1 || u_shadow.generation[1] !== 8'd1)
      fail("bank generation is not 1");

    // ------------------------------------------------------------------------
    // Traffic with short, missing-tlast and one-beat stripes
    // ------------------------------------------------------------------------

    plan(5, 1'b1);
    plan(384, 1'b0);
    plan(1, 1'b1);
    plan(1, 1'b1);
    plan(384, 1'b1);
    plan(200, 1'b1);
    plan(384, 1'b1);
    plan(384, 1'b1);
    wait_drained(40000);
    check_generations(0, 1, 1);
    $display("traffic: %0d stripes checked", taken);

    // Back-to-back stripes with no gaps and slow release, so the first beat
    // of a stripe often waits for its buffer
    gap_percent = 0;
    hold_min    = 300;
    hold_max    = 900;
    for (int i = 0; i < 6; i++)
      plan(i == 3 ? 1 : 384, 1'b1);
    wait_drained(60000);
    $display("back-to-back: %0d stripes checked", taken);

    // ------------------------------------------------------------------------
    // Commit under traffic, refused writes during the commit
    // ------------------------------------------------------------------------

    gap_percent = 10;
    hold_min    = 100;
    hold_max    = 700;
    mark        = taken;
    for (int i = 0; i < 8; i++)
      plan(384, 1'b1);
    core_cycles(500);
    write_table(2);
    apb_write(ADDR_COMMIT, 32'h1, 1'b0);
    apb_expect(ADDR_STATUS, 32'h0000_FF00, 32'h0000_0200);
    wait_status_clear(32'h2, 400);
    wait_drained(60000);
    check_generations(mark, 1, 2);
    if (taken_gen[taken_gen.size() - 1] != 2)
      fail("last stripe did not use the new table");
    $display("commit under traffic: stripes %0d to %0d checked", mark, taken - 1);

    // A commit while both buffers hold stripes waits for a release
    hold_release = 1'b1;
    plan(384, 1'b1);
    plan(384, 1'b1);
    plan(384, 1'b1);
    wait_core(4000, PROBE_FULL0, "buffer 0 full");
    wait_core(4000, PROBE_FULL1, "buffer 1 full");
    write_table(3);
    apb_write(ADDR_COMMIT, 32'h1, 1'b0);
    apb_write(ADDR_METRIC + 12'd8, 32'h003F_3F3F, 1'b1);
    apb_write(ADDR_COMMIT, 32'h1, 1'b1);
    apb_expect(ADDR_METRIC + 12'd8, 32'hFFFF_FFFF, metric_word(metric_entry(3, 2)));
    core_cycles(3000);
    apb_expect(ADDR_STATUS, 32'h0000_FF02, 32'h0000_0302);
    if (table_ack)
      fail("commit acknowledged with no empty buffer");
    mark         = taken;
    hold_release = 1'b0;
    wait_status_clear(32'h2, 400);
    wait_drained(60000);
    check_generations(mark, 2, 3);
    $display("commit waiting for a buffer: done");

    // ------------------------------------------------------------------------
    // APB reset during a commit
    // ------------------------------------------------------------------------

    apb_write(ADDR_CTRL, 32'h307, 1'b0);
    wait_status_clear(32'h1, 20);
    if (full_iter !== 1'b1)
      fail("core FULL_ITER clear before the APB reset");
    hold_release = 1'b1;
    plan(384, 1'b1);
    plan(384, 1'b1);
    wait_core(4000, PROBE_FULL0, "buffer 0 full");
    wait_core(4000, PROBE_FULL1, "buffer 1 full");
    write_table(4);
    apb_write(ADDR_COMMIT, 32'h1, 1'b0);
    wait_core(200, PROBE_REQUEST, "table request at the core");
    mark = acks;
    @(negedge clk_apb);
    rst_apb_port_n = 1'b0;
    @(negedge clk_apb);
    rst_apb_port_n = 1'b1;
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0010);
    apb_expect(ADDR_STATUS, 32'h0000_FF0A, 32'h0);
    apb_expect(ADDR_METRIC + 12'd20, 32'hFFFF_FFFF, metric_word(metric_entry(4, 5)));
    wait_status_clear(32'h1, 20);
    if (iter_limit !== 5'd16 || u_regs.irq_enable_core !== 1'b0 || full_iter !== 1'b0)
      fail("core configuration not returned to reset values after the APB reset");
    if (table_request)
      fail("table request still high after the APB reset");
    hold_release = 1'b0;
    wait_drained(60000);
    if (acks != mark)
      fail("dropped commit was acknowledged");
    if (u_shadow.generation[0] !== 8'd3 || u_shadow.generation[1] !== 8'd3)
      fail("banks changed by a dropped commit");
    if (u_shadow.bank[0] !== table_image(3))
      fail("bank 0 words changed by a dropped commit");
    $display("APB reset during a commit: done");

    // ------------------------------------------------------------------------
    // Core reset in mid-traffic, one-cycle pulse, and reload
    // ------------------------------------------------------------------------

    write_table(5);
    apb_write(ADDR_COMMIT, 32'h1, 1'b0);
    wait_status_clear(32'h2, 400);
    apb_write(ADDR_CTRL, 32'h30B, 1'b0);
    wait_status_clear(32'h1, 20);
    for (int i = 0; i < 4; i++)
      plan(384, 1'b1);
    wait_core(4000, PROBE_FULL0, "buffer 0 full");
    core_cycles(150);
    gap_percent = 0;
    packet_done = 1'b1;
    core_cycles(1);
    packet_done = 1'b0;
    core_cycles(3);
    if (!irq)
      fail("irq low with a packet done and IRQ_EN set");
    @(negedge clk_core);
    rst_core_port_n = 1'b0;
    @(negedge clk_core);
    rst_core_port_n = 1'b1;
    core_cycles(3);
    if (core_rst_n !== 1'b0 || irq !== 1'b0 || bank_valid !== 2'b00 || buf_full !== 2'b00 || full_iter !== 1'b0)
      fail("core reset pulse not seen, or state not cleared");
    mark = cycle;
    wait_core(2000, PROBE_BANK0, "table reloaded after the core reset");
    if (u_shadow.generation[0] !== 8'd1 || u_shadow.bank[0] !== table_image(5))
      fail("reloaded table differs from the committed one");
    wait_status_clear(32'h3, 40);
    if (iter_limit !== 5'd11 || full_iter !== 1'b1)
      fail($sformatf("core iteration limit %0d and FULL_ITER %b after the core reset, expected 11 and 1",
                     iter_limit, full_iter));
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_030B);
    apb_expect(ADDR_IRQ, 32'hFFFF_FFFF, 32'h0);
    wait_drained(60000);
    if (taken_gen[taken_gen.size() - 1] != 1)
      fail("stripe after the core reset did not use the reloaded table");
    $display("core reset and reload: reload %0d cycles after the reset", ack_rise - mark);

    // ------------------------------------------------------------------------
    // Interrupt
    // ------------------------------------------------------------------------

    @(negedge clk_core);
    packet_done = 1'b1;
    @(negedge clk_core);
    packet_done = 1'b0;
    core_cycles(2);
    if (!irq)
      fail("irq not raised");
    apb_expect(ADDR_IRQ, 32'hFFFF_FFFF, 32'h1);
    apb_write(ADDR_IRQ, 32'h1, 1'b0);
    wait_status_clear(32'h1, 20);
    if (irq)
      fail("irq still high after clear");
    apb_expect(ADDR_IRQ, 32'hFFFF_FFFF, 32'h0);

    // Clear and packet end in one core cycle: the packet wins
    @(negedge clk_core);
    packet_done = 1'b1;
    @(negedge clk_core);
    packet_done = 1'b0;
    arm_collision = 1'b1;
    apb_write(ADDR_IRQ, 32'h1, 1'b0);
    wait_status_clear(32'h1, 20);
    arm_collision = 1'b0;
    core_cycles(2);
    if (!irq || !u_regs.irq_pending)
      fail("packet end in the cycle of a clear was lost");

    // Interrupt enable off masks the line
    apb_write(ADDR_CTRL, 32'h00B, 1'b0);
    wait_status_clear(32'h1, 20);
    core_cycles(2);
    if (irq)
      fail("irq high with IRQ_EN clear");
    if (full_iter !== 1'b0)
      fail("core FULL_ITER still set after a write of 0x00B");

    // ------------------------------------------------------------------------
    // Core reset while the next table is written
    // ------------------------------------------------------------------------

    // Table 5 is the committed one. The core is reset after half of table 6
    // has been written, and firmware goes on writing during the reload.
    for (int b = 0; b < 16; b++)
      apb_write(ADDR_METRIC + 12'(4 * b), metric_word(metric_entry(6, b)), 1'b0);
    @(negedge clk_core);
    rst_core_port_n = 1'b0;
    @(negedge clk_core);
    rst_core_port_n = 1'b1;
    fork
      begin
        for (int b = 16; b < 32; b++)
          write_metric_retry(b, metric_word(metric_entry(6, b)));
      end
      begin
        core_cycles(3);
        wait_core(2000, PROBE_BANK0, "table reloaded during the table writes");
      end
    join
    if (u_shadow.generation[0] !== 8'd1 || u_shadow.bank[0] !== table_image(5))
      fail("table reloaded during the table writes is not the committed one");
    apb_expect(ADDR_METRIC + 12'd12, 32'hFFFF_FFFF, metric_word(metric_entry(6, 3)));
    apb_expect(ADDR_METRIC + 12'd80, 32'hFFFF_FFFF, metric_word(metric_entry(6, 20)));
    wait_status_clear(32'h3, 40);
    plan(384, 1'b1);
    wait_drained(60000);
    if (taken_gen[taken_gen.size() - 1] != 1)
      fail("stripe after the reload did not use the committed table");

    // A long core reset with the whole of table 6 written but not committed
    @(negedge clk_core);
    rst_core_port_n = 1'b0;
    core_cycles(40);
    rst_core_port_n = 1'b1;
    core_cycles(3);
    wait_core(2000, PROBE_BANK0, "table reloaded after the long core reset");
    if (u_shadow.generation[0] !== 8'd1 || u_shadow.bank[0] !== table_image(5))
      fail("table reloaded after the long core reset is not the committed one");
    wait_status_clear(32'h3, 40);

    // The commit sends table 6
    apb_write(ADDR_COMMIT, 32'h1, 1'b0);
    wait_status_clear(32'h2, 400);
    if (u_shadow.generation[0] !== 8'd2 || u_shadow.bank[0] !== table_image(6))
      fail("commit after the reloads did not send table 6");
    plan(384, 1'b1);
    wait_drained(60000);
    if (taken_gen[taken_gen.size() - 1] != 2)
      fail("stripe after the commit did not use table 6");
    $display("core reset while the next table is written: %0d writes refused during the reload and repeated",
             refused_writes);

    // ------------------------------------------------------------------------
    // End
    // ------------------------------------------------------------------------

    $display("cases: %0d first beats held, %0d single-bank loads, %0d bank copies",
             held_first_beats, single_loads, bank_copies);
    if (held_first_beats == 0 || single_loads == 0 || bank_copies == 0)
      fail("a planned case was not reached");
    if (errors != 0)
      $fatal(1, "FAIL periphery_tb: %0d errors", errors);
    $display("PASS periphery_tb");
    $finish;
  end

  // Whole-run guard
  initial begin
    #20ms;
    $fatal(1, "FAIL periphery_tb: time-out");
  end

endmodule
