// ============================================================================
// first_beat_probe.sv : first bin beat after each core reset
// ============================================================================

`timescale 1ns/1ps

// Cycle numbers are the bench's core_cycle, and a value given for cycle N is
// the one sampled at that edge.
module first_beat_probe;

  localparam int SHOWN = 10;

  // ==========================================================================
  // Reset records
  // ==========================================================================

  typedef struct {
    longint port_low;
    longint port_release;
    longint bench_release;
    longint core_release;
    longint offered;
    longint ready_from;
    longint bank_from;
    longint first_beat;
    int     bank;
    int     early_beats;
    bit     valid_at_port;
    bit     valid_at_bench;
    bit     valid_at_core;
    bit     core_low_seen;
    bit     forbid_seen;
    bit     expected;
  } reset_record_t;

  reset_record_t resets [$];
  int            expected_resets [$];
  int            errors;
  int            accepted_beats;
  int            early_beats;
  longint        cycle;
  longint        valid_since;

  // Values of the last edge, kept for the bench-side view at the falling edge
  logic          last_valid;

  // ==========================================================================
  // Expected first-cycle beats
  // ==========================================================================

  // +first_beat_resets=2,3 names the resets, counted from 1, that must offer
  // a beat in the first cycle after they end.
  initial begin
    string text;
    int    start;
    errors         = 0;
    accepted_beats = 0;
    early_beats    = 0;
    cycle          = 0;
    valid_since    = -1;
    last_valid     = 1'b0;
    if ($value$plusargs("first_beat_resets=%s", text)) begin
      start = 0;
      for (int i = 0; i <= text.len(); i++)
        if (i == text.len() || text[i] == ",") begin
          if (i > start)
            expected_resets.push_back(text.substr(start, i - 1).atoi());
          start = i + 1;
        end
    end
  end

  function automatic bit is_expected(input int number);
    foreach (expected_resets[i])
      if (expected_resets[i] == number)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $error("first_beat: cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Core side, sampled at every core clock edge
  // ==========================================================================

  always @(posedge qlc_ldpc_tb.clk_core) begin
    logic port_n;
    logic core_n;
    logic valid;
    logic ready;
    logic bank_ok;
    int   bank;
    int   last;

    cycle++;
    port_n  = qlc_ldpc_tb.rst_core_n;
    core_n  = qlc_ldpc_tb.dut.core_rst_n;
    valid   = qlc_ldpc_tb.bin_tvalid;
    ready   = qlc_ldpc_tb.bin_tready;
    bank    = int'(qlc_ldpc_tb.dut.u_ingress.port_buf);
    bank_ok = qlc_ldpc_tb.dut.bank_valid[bank];

    // start of the offer now on the port
    if (valid === 1'b1 && last_valid !== 1'b1)
      valid_since = cycle;
    last_valid = valid;

    // new reset at the port
    if (port_n !== 1'b1 && (resets.size() == 0 || resets[$].port_release >= 0)) begin
      reset_record_t record;
      record.port_low       = cycle;
      record.port_release   = -1;
      record.bench_release  = -1;
      record.core_release   = -1;
      record.offered        = -1;
      record.ready_from     = -1;
      record.bank_from      = -1;
      record.first_beat     = -1;
      record.bank           = -1;
      record.early_beats    = 0;
      record.valid_at_port  = 1'b0;
      record.valid_at_bench = 1'b0;
      record.valid_at_core  = 1'b0;
      record.core_low_seen  = 1'b0;
      record.forbid_seen    = 1'b0;
      record.expected       = is_expected(resets.size() + 1);
      resets.push_back(record);
    end

    if (resets.size() > 0) begin
      last = resets.size() - 1;

      // port and internal release
      if (port_n !== 1'b1)
        resets[last].port_release = -1;
      if (port_n === 1'b1 && resets[last].port_release < 0) begin
        resets[last].port_release  = cycle;
        resets[last].valid_at_port = valid === 1'b1;
      end
      if (core_n === 1'b0)
        resets[last].core_low_seen = 1'b1;
      if (core_n === 1'b1 && resets[last].core_low_seen && resets[last].core_release < 0 &&
          resets[last].port_release >= 0) begin
        resets[last].core_release  = cycle;
        resets[last].valid_at_core = valid === 1'b1;
        resets[last].bank          = bank;
      end

      // ready, bank and first beat
      if (resets[last].core_release >= 0) begin
        if (ready === 1'b1 && resets[last].ready_from < 0)
          resets[last].ready_from = cycle;
        if (qlc_ldpc_tb.dut.bank_valid[resets[last].bank] === 1'b1 && resets[last].bank_from < 0)
          resets[last].bank_from = cycle;
        if (valid === 1'b1 && ready === 1'b1 && resets[last].first_beat < 0) begin
          resets[last].first_beat = cycle;
          resets[last].offered    = valid_since;
        end
      end
    end

    // every accepted beat needs the bank of its buffer
    if (valid === 1'b1 && ready === 1'b1) begin
      accepted_beats++;
      // A bad ready takes every beat of a stripe, so only the first are shown.
      if (bank_ok !== 1'b1) begin
        early_beats++;
        if (resets.size() > 0)
          resets[$].early_beats++;
      end
      if (bank_ok !== 1'b1 && early_beats <= SHOWN)
        fail($sformatf("beat accepted into buffer %0d while its table bank is not valid (bank_valid %b, reset %0d)",
                       bank, qlc_ldpc_tb.dut.bank_valid, resets.size()));
    end
  end

  // ==========================================================================
  // Bench side, read once its edge process has run
  // ==========================================================================

  // The bench's reset model moves at the same edge as the probe, so it is
  // read at the falling edge to avoid a race between the two processes.
  always @(negedge qlc_ldpc_tb.clk_core) begin
    int last;
    if (qlc_ldpc_tb.core_cycle != cycle)
      fail($sformatf("bench at cycle %0d, probe at %0d", qlc_ldpc_tb.core_cycle, cycle));
    if (resets.size() > 0) begin
      last = resets.size() - 1;
      if (qlc_ldpc_tb.core_forbid)
        resets[last].forbid_seen = 1'b1;
      if (!qlc_ldpc_tb.core_forbid && resets[last].forbid_seen && resets[last].bench_release < 0) begin
        resets[last].bench_release  = cycle;
        resets[last].valid_at_bench = last_valid === 1'b1;
      end
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  function automatic string shown(input longint value);
    return value < 0 ? "none" : $sformatf("%0d", value);
  endfunction

  function automatic string after(input longint value, input longint origin);
    if (value < 0 || origin < 0)
      return "none";
    if (value < origin)
      return $sformatf("-%0d", origin - value);
    return $sformatf("+%0d", value - origin);
  endfunction

  final begin
    string run;
    if (!$value$plusargs("test=%s", run))
      run = "random";
    foreach (resets[i]) begin
      reset_record_t record;
      string         name;
      record = resets[i];
      name   = $sformatf("reset %0d of %s:", i + 1, run);
      $display("%s port low %0d, port release %s, bench first cycle %s, core release %s", name, record.port_low,
               shown(record.port_release), shown(record.bench_release), shown(record.core_release));
      $display("%s tvalid at port/bench/core release %b/%b/%b, first beat offered %s", name, record.valid_at_port,
               record.valid_at_bench, record.valid_at_core, shown(record.offered));
      $display("%s tready high %s, bank %0d valid %s, first beat accepted %s, %0d accepted with the bank not valid",
               name, shown(record.ready_from), record.bank, shown(record.bank_from), shown(record.first_beat),
               record.early_beats);
      $display("%s from port release: bank valid %s, first beat %s; from core release: bank valid %s, first beat %s",
               name, after(record.bank_from, record.port_release), after(record.first_beat, record.port_release),
               after(record.bank_from, record.core_release), after(record.first_beat, record.core_release));
      $display("%s first-cycle beat %s", name, record.expected ? "expected" : "not expected");

      // The first cycle is taken as the bench takes it, once its reset model
      // has let go, and also at the internal release, which comes later.
      if (record.core_release < 0) begin
        fail($sformatf("reset %0d: the core reset never ended", i + 1));
      end else if (record.expected) begin
        if (!(record.valid_at_bench && record.valid_at_core))
          fail($sformatf("reset %0d: no beat offered in the first cycle after the reset", i + 1));
        if (record.first_beat < 0)
          fail($sformatf("reset %0d: the held beat was never accepted", i + 1));
      end
    end
    if (early_beats > SHOWN)
      fail($sformatf("%0d more beats accepted while the bank of their buffer was not valid", early_beats - SHOWN));
    foreach (expected_resets[i])
      if (expected_resets[i] < 1 || expected_resets[i] > resets.size())
        fail($sformatf("reset %0d expected to offer a first-cycle beat, but the run had %0d resets",
                       expected_resets[i], resets.size()));
    $display("first_beat: %s at LANES %0d, %0d resets, %0d beats accepted, %0d with the bank not valid, %0d errors",
             run, qlc_ldpc_tb.dut.LANES, resets.size(), accepted_beats, early_beats, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d errors, see the reset lines", errors);
  end

endmodule
