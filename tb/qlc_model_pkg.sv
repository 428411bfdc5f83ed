// ============================================================================
// qlc_model_pkg.sv : bit-exact reference model of qlc_ldpc
// ============================================================================

package qlc_model_pkg;

  import qlc_code_pkg::*;

  // ==========================================================================
  // Sizes and types
  // ==========================================================================

  localparam int CELLS          = COLUMNS * CIRCULANT;
  localparam int DATA_BITS      = 4096;
  localparam int PARITY_BITS    = CELLS - DATA_BITS;
  localparam int PAGES          = 4;
  localparam int LEVELS         = 16;
  localparam int BINS           = 32;
  localparam int CANDIDATES     = 3;
  localparam int STRIPE_BEATS   = 384;
  localparam int CELLS_PER_BEAT = 12;
  localparam int DATA_BEATS     = 32;
  localparam int PAGE_BEATS     = DATA_BEATS + 1;
  localparam int PACKET_BEATS   = PAGES * PAGE_BEATS;
  localparam int MAX_ITERATIONS = 16;
  localparam int LINK_LAYER     = DEGREE * CIRCULANT;
  localparam int LINKS          = LAYERS * LINK_LAYER;

  typedef bit [CELLS-1:0]     word_t;
  typedef bit [DATA_BITS-1:0] data_t;
  typedef bit [4:0]           bin_t;
  typedef bit [5:0]           metric_t;
  typedef bit [127:0]         beat_t;

  typedef struct packed {
    bit [15:0] stripe;
    bit [8:0]  beats;
    bit        early_tlast;
    bit        missing_tlast;
    bit [7:0]  generation;
  } stripe_info_t;

  // ==========================================================================
  // Levels and pages
  // ==========================================================================

  function automatic bit [3:0] gray(input int level);
    return 4'(level ^ (level >> 1));
  endfunction

  function automatic int level_of(input bit [3:0] code);
    bit [3:0] level;
    level[3] = code[3];
    level[2] = level[3] ^ code[2];
    level[1] = level[2] ^ code[1];
    level[0] = level[1] ^ code[0];
    return int'(level);
  endfunction

  // ==========================================================================
  // Random source
  // ==========================================================================

  // xorshift64, so that a seed gives the same stripes in every simulator
  function automatic bit [63:0] next_random(inout bit [63:0] state);
    if (state == 0)
      state = 64'h9E37_79B9_7F4A_7C15;
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic real uniform(inout bit [63:0] state);
    bit [63:0] value;
    value = next_random(state);
    return real'(value[63:11]) / 9007199254740992.0;
  endfunction

  // Irwin-Hall sum of twelve uniforms, within 6 sigma
  function automatic real gaussian(inout bit [63:0] state);
    real sum;
    sum = 0.0;
    for (int i = 0; i < 12; i++)
      sum += uniform(state);
    return sum - 6.0;
  endfunction

  function automatic data_t random_data(inout bit [63:0] state);
    data_t data;
    for (int w = 0; w < DATA_BITS / 64; w++)
      data[64*w +: 64] = next_random(state);
    return data;
  endfunction

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic int saturate(input int value, input int limit);
    if (value > limit)
      return limit;
    if (value < -limit)
      return -limit;
    return value;
  endfunction

  function automatic int max0(input int value);
    return value > 0 ? value : 0;
  endfunction

  function automatic int centre_level(input bin_t bin);
    int hard;
    hard = int'(bin[4:1]);
    if (hard < 1)
      return 1;
    if (hard > 14)
      return 14;
    return hard;
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  // The model is a class because the simulator inlines package functions at
  // every call and unrolls the loops around them, which blows the build up
  // to gigabytes. Methods stay functions of their own. Loops over the whole
  // code run over the flat link list for the same reason.
  class qlc_model;

    // connection[layer][position][row] is the bit that the row sees through
    // the layer's circulant at that position
    int connection [LAYERS][DEGREE][CIRCULANT];
    int link_bit   [LINKS];
    int link_check [LINKS];
    int free_parity;

    // Rows of [H_p | E] after Gauss-Jordan elimination. Parity bit j is the
    // parity of E & syndrome in row pivot_row[j], and the last row holds
    // the all-ones combination left without a pivot.
    bit [2*PARITY_BITS-1:0] rows [PARITY_BITS];
    int                     pivot_row [PARITY_BITS];
    int                     rank;

    // decoder state
    int posterior   [PAGES][CELLS];
    int llr         [PAGES][CELLS];
    int min1        [PAGES][LAYERS][CIRCULANT];
    int min2        [PAGES][LAYERS][CIRCULANT];
    int min_index   [PAGES][LAYERS][CIRCULANT];
    bit sign_parity [PAGES][LAYERS][CIRCULANT];
    bit edge_sign   [PAGES][ENTRIES][CIRCULANT];

    // pages of the last decode that converged in the check pass, and
    // violations of the model's own assertions
    bit [PAGES-1:0] check_pass_converged;
    int             faults;

    // ========================================================================
    // Code tables
    // ========================================================================

    function new();
      bit [17:0]              entry;
      int                     column;
      int                     shift;
      int                     link;
      int                     pivot;
      bit [2*PARITY_BITS-1:0] swap;

      // connections
      for (int index = 0; index < ENTRIES; index++) begin
        entry  = code_entry(10'(index));
        column = int'(entry[17:10]);
        shift  = int'(entry[9:5]);
        for (int row = 0; row < CIRCULANT; row++) begin
          link = CIRCULANT * index + row;
          connection[index / DEGREE][index % DEGREE][row] = CIRCULANT * column + (row + shift) % CIRCULANT;
          link_bit[link]   = CIRCULANT * column + (row + shift) % CIRCULANT;
          link_check[link] = CIRCULANT * (index / DEGREE) + row;
        end
      end

      // parity part with an identity beside it
      free_parity = FREE_PARITY_BIT - DATA_BITS;
      for (int check = 0; check < PARITY_BITS; check++) begin
        rows[check] = '0;
        rows[check][PARITY_BITS + check] = 1'b1;
      end
      for (int l = 0; l < LINKS; l++)
        if (link_bit[l] >= DATA_BITS)
          rows[link_check[l]][link_bit[l] - DATA_BITS] ^= 1'b1;

      // Gauss-Jordan over every parity column but the free one
      rank = 0;
      for (int j = 0; j < PARITY_BITS; j++) begin
        pivot_row[j] = -1;
        if (j == free_parity)
          continue;
        pivot = -1;
        for (int r = rank; r < PARITY_BITS; r++)
          if (rows[r][j]) begin
            pivot = r;
            break;
          end
        if (pivot < 0)
          continue;
        swap        = rows[pivot];
        rows[pivot] = rows[rank];
        rows[rank]  = swap;
        for (int r = 0; r < PARITY_BITS; r++)
          if (r != rank && rows[r][j])
            rows[r] ^= rows[rank];
        pivot_row[j] = rank;
        rank++;
      end
      if (rank != PARITY_BITS - 1)
        $error("qlc_model: parity part has rank %0d without the free bit, expected %0d",
               rank, PARITY_BITS - 1);
    endfunction

    // ========================================================================
    // Encoder and syndrome
    // ========================================================================

    // Parity bits p with H_p p equal to the given syndrome. An even-weight
    // syndrome always satisfies the row left without a pivot.
    function bit [PARITY_BITS-1:0] solve_parity(input bit [PARITY_BITS-1:0] syndrome);
      bit [PARITY_BITS-1:0] parity;

      if (^(rows[PARITY_BITS-1][2*PARITY_BITS-1:PARITY_BITS] & syndrome))
        $error("qlc_model: syndrome outside the parity part's column space");

      parity = '0;
      for (int j = 0; j < PARITY_BITS; j++)
        if (pivot_row[j] >= 0)
          parity[j] = ^(rows[pivot_row[j]][2*PARITY_BITS-1:PARITY_BITS] & syndrome);
      return parity;
    endfunction

    function word_t encode(input data_t data);
      bit [PARITY_BITS-1:0] syndrome;

      syndrome = '0;
      for (int l = 0; l < LINKS; l++)
        if (link_bit[l] < DATA_BITS && data[link_bit[l]])
          syndrome[link_check[l]] ^= 1'b1;
      return {solve_parity(syndrome), data};
    endfunction

    // Error pattern in the parity bits that fails exactly the two given
    // checks (index 32 * layer + row)
    function word_t error_for_checks(input int first, input int second);
      bit [PARITY_BITS-1:0] syndrome;
      syndrome         = '0;
      syndrome[first]  = 1'b1;
      syndrome[second] = 1'b1;
      return {solve_parity(syndrome), {DATA_BITS{1'b0}}};
    endfunction

    function int failed_checks(input word_t word);
      bit [PARITY_BITS-1:0] parity;
      parity = '0;
      for (int l = 0; l < LINKS; l++)
        parity[link_check[l]] ^= word[link_bit[l]];
      return $countones(parity);
    endfunction

    // ========================================================================
    // Channel
    // ========================================================================

    function void map_levels(input word_t pages [PAGES], output bit [3:0] levels [CELLS]);
      for (int n = 0; n < CELLS; n++)
        levels[n] = 4'(level_of({pages[3][n], pages[2][n], pages[1][n], pages[0][n]}));
    endfunction

    // A cell of level v reads as x = v + offset[v] + sigma[v] * noise, in
    // units of the level spacing. The hard level is x rounded and clamped,
    // and the soft bit is set when x lies in the upper half of that level's
    // window.
    function void read_cells(input bit [3:0] levels [CELLS], input real offset [LEVELS],
                             input real sigma [LEVELS], inout bit [63:0] state,
                             output bin_t reads [CELLS]);
      real x;
      int  hard;
      for (int n = 0; n < CELLS; n++) begin
        x    = real'(levels[n]) + offset[levels[n]] + sigma[levels[n]] * gaussian(state);
        hard = int'($floor(x + 0.5));
        if (hard < 0)
          hard = 0;
        if (hard > LEVELS - 1)
          hard = LEVELS - 1;
        reads[n] = {4'(hard), x >= real'(hard)};
      end
    endfunction

    // Metric of candidate k for bin b: scale * d^2 / (2 sigma^2), where d is
    // the distance from the middle of the bin's half window to the
    // candidate, less the smallest of the three and limited to 63.
    function void noise_metrics(input real sigma, input real scale,
                                output metric_t metric [BINS][CANDIDATES]);
      real point;
      real cost [CANDIDATES];
      real lowest;
      int  centre;
      int  value;
      for (int b = 0; b < BINS; b++) begin
        point  = real'(b >> 1) + ((b & 1) != 0 ? 0.25 : -0.25);
        centre = centre_level(bin_t'(b));
        lowest = 1.0e9;
        for (int k = 0; k < CANDIDATES; k++) begin
          cost[k] = scale * (point - real'(centre - 1 + k)) ** 2 / (2.0 * sigma * sigma);
          if (cost[k] < lowest)
            lowest = cost[k];
        end
        for (int k = 0; k < CANDIDATES; k++) begin
          value = int'($floor(cost[k] - lowest + 0.5));
          metric[b][k] = value > 63 ? 6'd63 : 6'(value);
        end
      end
    endfunction

    function void random_metrics(inout bit [63:0] state, output metric_t metric [BINS][CANDIDATES]);
      bit [63:0] value;
      for (int b = 0; b < BINS; b++)
        for (int k = 0; k < CANDIDATES; k++) begin
          value = next_random(state);
          metric[b][k] = value[37:32];
        end
    endfunction

    // ========================================================================
    // Demapper
    // ========================================================================

    function void demap(input bin_t reads [CELLS], input metric_t metric [BINS][CANDIDATES],
                        input bit first, input bit [PAGES-1:0] frozen);
      int       extrinsic [PAGES];
      int       score;
      int       best_one;
      int       best_zero;
      int       updated [PAGES];
      int       centre;
      bit [3:0] code;

      for (int n = 0; n < CELLS; n++) begin
        centre = centre_level(reads[n]);
        for (int q = 0; q < PAGES; q++)
          extrinsic[q] = first ? 0 : saturate(posterior[q][n] - llr[q][n], 31);

        for (int p = 0; p < PAGES; p++) begin
          best_one  = -1;
          best_zero = -1;
          for (int k = 0; k < CANDIDATES; k++) begin
            code  = gray(centre - 1 + k);
            score = int'(metric[reads[n]][k]);
            for (int q = 0; q < PAGES; q++)
              if (q != p)
                score += code[q] ? max0(extrinsic[q]) : max0(-extrinsic[q]);
            if (code[p]) begin
              if (best_one < 0 || score < best_one)
                best_one = score;
            end else begin
              if (best_zero < 0 || score < best_zero)
                best_zero = score;
            end
          end
          if (best_one < 0)
            updated[p] = 7;
          else if (best_zero < 0)
            updated[p] = -7;
          else
            updated[p] = saturate(best_one - best_zero, 7);
        end

        for (int p = 0; p < PAGES; p++) begin
          if (first) begin
            posterior[p][n] = updated[p];
            llr[p][n]       = updated[p];
          end else if (!frozen[p]) begin
            posterior[p][n] = saturate(posterior[p][n] - llr[p][n] + updated[p], 63);
            llr[p][n]       = updated[p];
          end
        end
      end
    endfunction

    // ========================================================================
    // Layered min-sum
    // ========================================================================

    // Message of one edge from a row's stored state and the edge's sign
    function int message(input int page, input int layer, input int row, input int position,
                         input bit sign);
      int magnitude;
      if (position == min_index[page][layer][row])
        magnitude = max0(min2[page][layer][row] - 1);
      else
        magnitude = max0(min1[page][layer][row] - 1);
      return (sign_parity[page][layer][row] ^ sign) ? -magnitude : magnitude;
    endfunction

    function void decode_layer(input int page, input int layer, input bit first_iteration,
                               inout bit parity_failed, inout bit decision_changed);
      int q;
      int magnitude;
      int r_old;
      int bit_index;
      int new_min1;
      int new_min2;
      int new_index;
      bit new_parity;
      bit hard_parity;
      int updated;

      for (int row = 0; row < CIRCULANT; row++) begin

        // pass 1
        new_min1    = 15;
        new_min2    = 15;
        new_index   = 0;
        new_parity  = 1'b0;
        hard_parity = 1'b0;
        for (int position = 0; position < DEGREE; position++) begin
          bit_index = connection[layer][position][row];
          r_old     = first_iteration ? 0 :
                      message(page, layer, row, position, edge_sign[page][DEGREE*layer + position][row]);
          q         = posterior[page][bit_index] - r_old;
          magnitude = q < 0 ? -q : q;
          if (magnitude > 15)
            magnitude = 15;
          if (magnitude < new_min1) begin
            new_min2  = new_min1;
            new_min1  = magnitude;
            new_index = position;
          end else if (magnitude < new_min2) begin
            new_min2 = magnitude;
          end
          new_parity  ^= q < 0;
          hard_parity ^= posterior[page][bit_index] < 0;
        end
        if (hard_parity)
          parity_failed = 1'b1;

        // pass 2, with R_old still from the previous iteration's state
        for (int position = 0; position < DEGREE; position++) begin
          bit_index = connection[layer][position][row];
          r_old     = first_iteration ? 0 :
                      message(page, layer, row, position, edge_sign[page][DEGREE*layer + position][row]);
          q         = posterior[page][bit_index] - r_old;
          magnitude = position == new_index ? max0(new_min2 - 1) : max0(new_min1 - 1);
          updated   = saturate(q + ((new_parity ^ (q < 0)) ? -magnitude : magnitude), 63);
          if ((updated < 0) != (posterior[page][bit_index] < 0))
            decision_changed = 1'b1;
          posterior[page][bit_index] = updated;
          edge_sign[page][DEGREE*layer + position][row] = q < 0;
        end

        min1[page][layer][row]        = new_min1;
        min2[page][layer][row]        = new_min2;
        min_index[page][layer][row]   = new_index;
        sign_parity[page][layer][row] = new_parity;
      end
    endfunction

    // ========================================================================
    // Stripe decode
    // ========================================================================

    // With full_iter (CTRL.FULL_ITER) no page converges before the check
    // pass, so every page runs to the limit.
    function void decode(input bin_t reads [CELLS], input metric_t metric [BINS][CANDIDATES],
                         input int limit, output word_t hard [PAGES],
                         output bit [PAGES-1:0] converged, output int iterations [PAGES],
                         input bit full_iter = 1'b0);
      bit [PAGES-1:0] parity_failed;
      bit [PAGES-1:0] decision_changed;

      if (limit < 1)
        limit = 1;
      if (limit > MAX_ITERATIONS)
        limit = MAX_ITERATIONS;
      converged = '0;
      for (int p = 0; p < PAGES; p++)
        iterations[p] = limit;

      demap(reads, metric, 1'b1, converged);
      for (int iteration = 1; iteration <= limit; iteration++) begin
        parity_failed    = '0;
        decision_changed = '0;
        for (int layer = 0; layer < LAYERS; layer++)
          for (int p = 0; p < PAGES; p++)
            if (!converged[p])
              decode_layer(p, layer, iteration == 1, parity_failed[p], decision_changed[p]);

        // stop test and freeze
        for (int p = 0; p < PAGES; p++)
          if (!full_iter && !converged[p] && !parity_failed[p] && !decision_changed[p]) begin
            converged[p]  = 1'b1;
            iterations[p] = iteration;
          end
        if (&converged || iteration == limit)
          break;
        demap(reads, metric, 1'b0, converged);
      end

      for (int p = 0; p < PAGES; p++)
        for (int n = 0; n < CELLS; n++)
          hard[p][n] = posterior[p][n] < 0;

      // check pass at the limit
      check_pass_converged = '0;
      for (int p = 0; p < PAGES; p++)
        if (!converged[p] && failed_checks(hard[p]) == 0) begin
          converged[p]            = 1'b1;
          check_pass_converged[p] = 1'b1;
        end

      // converged exactly when the word sent is a codeword
      for (int p = 0; p < PAGES; p++)
        if (converged[p] != (failed_checks(hard[p]) == 0)) begin
          faults++;
          $error("qlc_model: page %0d converged %0d with %0d failed checks", p, converged[p],
                 failed_checks(hard[p]));
        end
    endfunction

    // ========================================================================
    // Result packet
    // ========================================================================

    function beat_t status_beat(input stripe_info_t info, input bit decoded, input bit converged,
                                input int iterations, input int page);
      beat_t beat;
      beat        = '0;
      beat[15:0]  = info.stripe;
      beat[24:16] = info.beats;
      beat[25]    = info.early_tlast;
      beat[26]    = info.missing_tlast;
      beat[27]    = decoded;
      beat[28]    = decoded && converged;
      beat[33:29] = decoded ? 5'(iterations) : 5'd0;
      beat[35:34] = 2'(page);
      beat[43:36] = info.generation;
      return beat;
    endfunction

    // Expected packet of one closed stripe, with res_tuser and res_tlast. A
    // stripe is decoded only when it has all its beats.
    function void expect_packet(input stripe_info_t info, input bin_t reads [CELLS],
                                input metric_t metric [BINS][CANDIDATES], input int limit,
                                output beat_t data [PACKET_BEATS],
                                output bit [PACKET_BEATS-1:0] user,
                                output bit [PACKET_BEATS-1:0] last,
                                output bit [PAGES-1:0] converged, output word_t hard [PAGES],
                                input bit full_iter = 1'b0);
      int iterations [PAGES];
      bit decoded;
      int beat;

      decoded = info.beats == STRIPE_BEATS;
      if (decoded) begin
        decode(reads, metric, limit, hard, converged, iterations, full_iter);
      end else begin
        converged = '0;
        for (int p = 0; p < PAGES; p++) begin
          hard[p]       = '0;
          iterations[p] = 0;
        end
      end

      user = '0;
      last = '0;
      for (int p = 0; p < PAGES; p++) begin
        for (int b = 0; b < DATA_BEATS; b++)
          data[PAGE_BEATS*p + b] = hard[p][128*b +: 128];
        beat       = PAGE_BEATS * p + DATA_BEATS;
        data[beat] = status_beat(info, decoded, converged[p], iterations[p], p);
        user[beat] = 1'b1;
      end
      last[PACKET_BEATS-1] = 1'b1;
    endfunction

    // ========================================================================
    // Input beats
    // ========================================================================

    function bit [63:0] bin_beat(input bin_t reads [CELLS], input int beat, input bit [3:0] filler);
      bit [63:0] value;
      value[63:60] = filler;
      for (int j = 0; j < CELLS_PER_BEAT; j++)
        value[5*j +: 5] = reads[CELLS_PER_BEAT * beat + j];
      return value;
    endfunction

  endclass

endpackage
