// ============================================================================
// model_tb.sv : self-test of the reference model
// ============================================================================

`timescale 1ns/1ps

module model_tb;

  import qlc_model_pkg::*;

  int       failures;
  qlc_model model;

  // ==========================================================================
  // Stripe helpers
  // ==========================================================================

  function automatic int raw_errors(input word_t sent, input bin_t reads [CELLS], input int page);
    int       errors;
    bit [3:0] code;
    errors = 0;
    for (int n = 0; n < CELLS; n++) begin
      code = gray(int'(reads[n][4:1]));
      errors += int'(code[page] != sent[n]);
    end
    return errors;
  endfunction

  task automatic run_stripe(input string name, input real sigma, input int limit, input bit expect_converged,
                            inout bit [63:0] state);
    word_t                 sent [PAGES];
    word_t                 hard [PAGES];
    bit [3:0]              levels [CELLS];
    bin_t                  reads [CELLS];
    real                   sigmas [LEVELS];
    real                   offsets [LEVELS];
    metric_t               metric [BINS][CANDIDATES];
    bit [PAGES-1:0]        converged;
    int                    iterations [PAGES];
    beat_t                 beats [PACKET_BEATS];
    bit [PACKET_BEATS-1:0] user;
    bit [PACKET_BEATS-1:0] last;
    stripe_info_t          info;

    for (int p = 0; p < PAGES; p++) begin
      sent[p] = model.encode(random_data(state));
      if (model.failed_checks(sent[p]) != 0) begin
        $error("%s: page %0d encoded word fails %0d checks", name, p, model.failed_checks(sent[p]));
        failures++;
      end
    end
    for (int v = 0; v < LEVELS; v++) begin
      sigmas[v]  = sigma;
      offsets[v] = 0.0;
    end
    model.map_levels(sent, levels);
    model.read_cells(levels, offsets, sigmas, state, reads);
    model.noise_metrics(sigma > 0.05 ? sigma : 0.05, 1.0, metric);

    model.decode(reads, metric, limit, hard, converged, iterations);
    for (int p = 0; p < PAGES; p++) begin
      $display("%s: page %0d raw errors %0d converged %0d iterations %0d residual errors %0d",
               name, p, raw_errors(sent[p], reads, p), converged[p], iterations[p],
               $countones(hard[p] ^ sent[p]));
      if (converged[p] && model.failed_checks(hard[p]) != 0) begin
        $error("%s: page %0d reported converged but fails %0d checks", name, p, model.failed_checks(hard[p]));
        failures++;
      end
      if (expect_converged && (!converged[p] || hard[p] != sent[p])) begin
        $error("%s: page %0d did not decode to the sent word", name, p);
        failures++;
      end
      if (!expect_converged && (converged[p] || iterations[p] != limit)) begin
        $error("%s: page %0d converged or ran %0d iterations, expected none in %0d", name, p,
               iterations[p], limit);
        failures++;
      end
    end

    // packet shape
    info = '{stripe: 16'd7, beats: 9'd384, early_tlast: 1'b0, missing_tlast: 1'b0, generation: 8'd3};
    model.expect_packet(info, reads, metric, limit, beats, user, last, converged, hard);
    if (user != {1'b1, 32'b0, 1'b1, 32'b0, 1'b1, 32'b0, 1'b1, 32'b0} || last != {1'b1, 131'b0}) begin
      $error("%s: packet flags wrong", name);
      failures++;
    end
    for (int p = 0; p < PAGES; p++) begin
      if (beats[PAGE_BEATS*p + 5] != hard[p][640 +: 128]) begin
        $error("%s: page %0d data beat 5 wrong", name, p);
        failures++;
      end
      if (beats[PAGE_BEATS*p + DATA_BEATS][35:34] != 2'(p) || beats[PAGE_BEATS*p + DATA_BEATS][27] != 1'b1) begin
        $error("%s: page %0d status beat wrong: %h", name, p, beats[PAGE_BEATS*p + DATA_BEATS]);
        failures++;
      end
    end
  endtask

  // With full_iter a stripe whose pages converge early runs every page to
  // the limit, and each page's flag comes from the check pass.
  task automatic run_full(input string name, input real sigma, input int limit, inout bit [63:0] state);
    word_t          sent [PAGES];
    word_t          hard [PAGES];
    bit [3:0]       levels [CELLS];
    bin_t           reads [CELLS];
    real            sigmas [LEVELS];
    real            offsets [LEVELS];
    metric_t        metric [BINS][CANDIDATES];
    bit [PAGES-1:0] converged;
    int             iterations [PAGES];

    for (int p = 0; p < PAGES; p++)
      sent[p] = model.encode(random_data(state));
    for (int v = 0; v < LEVELS; v++) begin
      sigmas[v]  = sigma;
      offsets[v] = 0.0;
    end
    model.map_levels(sent, levels);
    model.read_cells(levels, offsets, sigmas, state, reads);
    model.noise_metrics(sigma, 1.0, metric);

    model.decode(reads, metric, limit, hard, converged, iterations);
    for (int p = 0; p < PAGES; p++)
      if (!converged[p] || iterations[p] >= limit) begin
        $error("%s: page %0d does not converge before the limit without full_iter", name, p);
        failures++;
      end

    model.decode(reads, metric, limit, hard, converged, iterations, 1'b1);
    for (int p = 0; p < PAGES; p++) begin
      $display("%s: page %0d converged %0d iterations %0d in the check pass %0d", name, p, converged[p],
               iterations[p], model.check_pass_converged[p]);
      if (iterations[p] != limit || !model.check_pass_converged[p] || hard[p] != sent[p]) begin
        $error("%s: page %0d did not run to the limit and decode to the sent word in the check pass", name, p);
        failures++;
      end
    end
  endtask

  function automatic bit [PARITY_BITS-1:0] failed_set(input word_t word);
    bit [PARITY_BITS-1:0] parity;
    parity = '0;
    for (int l = 0; l < LINKS; l++)
      parity[model.link_check[l]] ^= word[model.link_bit[l]];
    return parity;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    bit [63:0] state;
    word_t     word;
    bit [3:0]  code;

    failures = 0;
    state    = 64'd20261219;
    model    = new();

    // Gray code round trip
    for (int v = 0; v < LEVELS; v++) begin
      code = gray(v);
      if (level_of(code) != v || (v > 0 && $countones(gray(v) ^ gray(v - 1)) != 1)) begin
        $error("Gray code fails at level %0d", v);
        failures++;
      end
    end

    // a flipped bit must fail its four checks
    word = model.encode(random_data(state));
    word[1234] ^= 1'b1;
    if (model.failed_checks(word) != 4) begin
      $error("one flipped bit fails %0d checks, expected 4", model.failed_checks(word));
      failures++;
    end
    word = model.encode(random_data(state));
    word[qlc_code_pkg::FREE_PARITY_BIT] ^= 1'b1;
    if (model.failed_checks(word) == 0) begin
      $error("the free parity bit is not checked");
      failures++;
    end

    // an error pattern for two checks fails exactly those two
    word = model.error_for_checks(32 * 15 + 8, 32 * 3 + 30);
    if (failed_set(word) != (PARITY_BITS'(1) << (32 * 15 + 8) | PARITY_BITS'(1) << (32 * 3 + 30))) begin
      $error("the error pattern fails %0d checks, not the two asked for", model.failed_checks(word));
      failures++;
    end

    run_stripe("clean",    0.0,  16, 1'b1, state);
    run_stripe("moderate", 0.20, 16, 1'b1, state);
    run_stripe("noisy",    0.21, 16, 1'b1, state);
    run_stripe("heavy",    0.80, 16, 1'b0, state);
    run_stripe("limit1",   0.80, 1,  1'b0, state);
    run_full("full_iter", 0.17, 6, state);

    if (failures == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL: %0d failures", failures);
    $finish;
  end

endmodule
