// Rate estimate, pair cost, winner choice and winner-slot accounting of the costing chain.
module dalea_rate_select #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_reset, // assertions only
  input  logic         ports_open,
  input  logic         scan_en,

  // TILE COLUMN STREAM
  input  logic         col_valid,
  input  logic [3:0]   col_index,
  input  logic [3:0]   col_pair,
  input  logic [15:0]  col_tag,

  // CONFIGURATION
  input  logic [19:0]  cfg_lambda,
  input  logic [191:0] cfg_rate_level,
  input  logic [11:0]  cfg_rate_skip,
  input  logic [11:0]  cfg_rate_coded,
  input  logic [107:0] cfg_filter_cost,

  // LEVEL ROWS
  input  logic         w1_enable,
  input  logic [2:0]   w1_slot,
  input  logic [1:0]   w1_row,
  input  logic [3:0]   w1_pair,
  input  logic [63:0]  w1_data,
  output logic         r1_enable,
  output logic [2:0]   r1_slot,
  output logic [1:0]   r1_row,
  output logic [31:0]  r1_select,
  input  logic [63:0]  r1_data,

  // RECONSTRUCTION AND DISTORTION
  input  logic         recon_valid,
  input  logic [1:0]   recon_tile,
  input  logic [1:0]   recon_column,
  input  logic [31:0]  recon_data,
  input  logic         dist_valid,
  input  logic [21:0]  dist_value,

  // CHAIN STATUS
  output logic         pair_issue_ok,
  output logic         chain_idle,

  // RESULT STREAM
  output logic         res_valid,
  output logic         res_last,
  output logic [63:0]  res_data,
  input  logic         res_ready
);

  // Cycles from the first column of a pair to the edge of its first level-memory write and of
  // its first reconstruction-memory write, and from the last column of a pair to its compare.
  localparam int LEVEL_WRITE_LEAD = LANES == 4 ? 12 : 15;
  localparam int RECON_WRITE_LEAD = LANES == 4 ? 31 : 34;
  localparam int COMPARE_DELAY = 34;
  localparam int LEVEL_WINDOW_LOW = COMPARE_DELAY - 1 - LEVEL_WRITE_LEAD;
  localparam int RECON_WINDOW_LOW = COMPARE_DELAY - 1 - RECON_WRITE_LEAD < 0 ? 0 : COMPARE_DELAY - 1 - RECON_WRITE_LEAD;

  // PREFIX ADDER
  // Kogge-Stone carries for the digit products of lambda * rate. Narrower operands are
  // zero-extended, and synthesis trims the unused bits.
  function automatic logic [39:0] prefix_add(input logic [39:0] left, input logic [39:0] right);
    logic [39:0] half_sum;
    logic [39:0] carry_generate;
    logic [39:0] carry_propagate;

    half_sum = left ^ right;
    carry_generate = left & right;
    carry_propagate = half_sum;
    for (int span = 1; span < 40; span = span * 2) begin
      for (int i = 39; i >= span; i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - span]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - span];
      end
    end
    return half_sum ^ {carry_generate[38:0], 1'b0};
  endfunction

  logic pair_first_column;
  logic last_residual;

  assign pair_first_column = col_valid && col_index == 4'd0;
  assign last_residual = col_valid && col_pair == 4'd8 && col_index == 4'd15;

  // R1 LEVEL ROW READ
  logic [3:0] r1_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_enable <= 1'b0;
    end else begin
      r1_enable <= w1_enable;
    end
  end

  always_ff @(posedge clk) begin
    r1_slot <= w1_slot;
    r1_row <= w1_row;
    r1_select <= 32'd1 << {w1_slot, w1_row};
    r1_pair <= w1_pair;
  end

  logic       lookup_valid;
  logic [1:0] lookup_tile;
  logic [1:0] lookup_row;
  logic [3:0] lookup_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= r1_enable;
    end
  end

  always_ff @(posedge clk) begin
    lookup_tile <= r1_slot[1:0];
    lookup_row <= r1_row;
    lookup_pair <= r1_pair;
  end

  // LEVEL RATE LOOKUP
  logic [11:0] level_rate_next [4];
  logic [3:0]  level_nonzero;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [15:0] level;
      logic [3:0]         index;

      level = $signed(r1_data[16*i +: 16]);
      if (level > 16'sd14 || level < -16'sd14) begin
        index = 4'd15;
      end else if (level < 16'sd0) begin
        index = 4'(-level);
      end else begin
        index = 4'(level);
      end
      level_rate_next[i] = cfg_rate_level[12*index +: 12];
      level_nonzero[i] = level != 16'sd0;
    end
  end

  logic        rate_valid;
  logic        rate_clk;
  logic [11:0] level_rate [4];
  logic        row_nonzero;
  logic [1:0]  rate_tile;
  logic [1:0]  rate_row;
  logic [3:0]  rate_pair;

  dalea_clock_gate u_gate_rate (
    .clk     (clk),
    .enable  (lookup_valid),
    .scan_en (scan_en),
    .gclk    (rate_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_valid <= 1'b0;
    end else begin
      rate_valid <= lookup_valid;
    end
  end

  always_ff @(posedge rate_clk) begin
    for (int i = 0; i < 4; i++) begin
      level_rate[i] <= level_rate_next[i];
    end
    row_nonzero <= level_nonzero != 4'd0;
    rate_tile <= lookup_tile;
    rate_row <= lookup_row;
    rate_pair <= lookup_pair;
  end

  // TILE RATE
  // The coded-tile rate joins the first row's sum, so the pair stage adds only one term.
  logic [13:0] row_rate;
  logic        tile_clk;
  logic [16:0] tile_rate;
  logic        tile_nonzero;
  logic        tile_done;
  logic [1:0]  tile_index;
  logic [3:0]  tile_pair;
  logic [11:0] tile_filter_cost;

  assign row_rate = 14'(level_rate[0]) + 14'(level_rate[1]) + 14'(level_rate[2]) + 14'(level_rate[3]);

  dalea_clock_gate u_gate_tile (
    .clk     (clk),
    .enable  (rate_valid),
    .scan_en (scan_en),
    .gclk    (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    if (rate_row == 2'd0) begin
      tile_rate <= 17'(cfg_rate_coded) + 17'(row_rate);
      tile_nonzero <= row_nonzero;
    end else begin
      tile_rate <= tile_rate + 17'(row_rate);
      tile_nonzero <= tile_nonzero || row_nonzero;
    end
    tile_index <= rate_tile;
    tile_pair <= rate_pair;
    tile_filter_cost <= cfg_filter_cost[12*rate_pair +: 12];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_done <= 1'b0;
    end else begin
      tile_done <= rate_valid && rate_row == 2'd3;
    end
  end

  // PAIR RATE
  logic [16:0] tile_cost;
  logic [18:0] pair_rate;
  logic [18:0] pair_start;
  logic        pair_clk;
  logic        pair_done;
  logic [3:0]  pair_index;

  assign tile_cost = tile_nonzero ? tile_rate : 17'(cfg_rate_skip);
  assign pair_start = tile_index == 2'd0 ? 19'(tile_filter_cost) : pair_rate;

  dalea_clock_gate u_gate_pair (
    .clk     (clk),
    .enable  (tile_done),
    .scan_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_rate <= pair_start + 19'(tile_cost);
    pair_index <= tile_pair;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_done <= 1'b0;
    end else begin
      pair_done <= tile_done && tile_index == 2'd3;
    end
  end

  // LAMBDA TIMES RATE
  // The 20x19 product is formed from one product for each 5-bit digit of the rate, summed in the
  // next stage. The local copy of lambda keeps the wire from the intake tables out of the
  // multiplier stage, and the tables change only while the chain is idle. The copy of 3 * lambda
  // lets each digit product take two bits of the rate per term.
  logic [19:0] lambda;
  logic [21:0] lambda_triple;

  always_ff @(posedge clk) begin
    lambda <= cfg_lambda;
    lambda_triple <= 22'(lambda) + (22'(lambda) << 1);
  end

  // The three terms of each digit product are reduced to two by a carry-save row first.
  logic [24:0] scale_digit_next [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [4:0]  digit;
      logic [21:0] low;
      logic [21:0] high;
      logic [24:0] term_low;
      logic [24:0] term_high;
      logic [24:0] term_top;
      logic [24:0] save_sum;
      logic [24:0] save_carry;
      logic [39:0] product;

      digit = 20'(pair_rate) >> (5*k);
      case (digit[1:0])
        2'd0:    low = 22'd0;
        2'd1:    low = 22'(lambda);
        2'd2:    low = 22'(lambda) << 1;
        default: low = lambda_triple;
      endcase
      case (digit[3:2])
        2'd0:    high = 22'd0;
        2'd1:    high = 22'(lambda);
        2'd2:    high = 22'(lambda) << 1;
        default: high = lambda_triple;
      endcase
      term_low = 25'(low);
      term_high = 25'(high) << 2;
      term_top = digit[4] ? 25'(lambda) << 4 : 25'd0;
      save_sum = term_low ^ term_high ^ term_top;
      save_carry = ((term_low & term_high) | (term_low & term_top) | (term_high & term_top)) << 1;
      product = prefix_add(40'(save_sum), 40'(save_carry));
      scale_digit_next[k] = product[24:0];
    end
  end

  logic        scale_valid;
  logic        scale_clk;
  logic [24:0] scale_digit [4];
  logic [18:0] scale_rate;
  logic [3:0]  scale_pair;

  dalea_clock_gate u_gate_scale (
    .clk     (clk),
    .enable  (pair_done),
    .scan_en (scan_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= pair_done;
    end
  end

  always_ff @(posedge scale_clk) begin
    for (int k = 0; k < 4; k++) begin
      scale_digit[k] <= scale_digit_next[k];
    end
    scale_rate <= pair_rate;
    scale_pair <= pair_index;
  end

  logic        hold_valid;
  logic        hold_clk;
  logic [38:0] hold_lambda_rate;
  logic [18:0] hold_rate;
  logic [3:0]  hold_pair;

  dalea_clock_gate u_gate_hold (
    .clk     (clk),
    .enable  (scale_valid),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_lambda_rate <= 39'(scale_digit[0])
                      + (39'(scale_digit[1]) << 5)
                      + (39'(scale_digit[2]) << 10)
                      + (39'(scale_digit[3]) << 15);
    hold_rate <= scale_rate;
    hold_pair <= scale_pair;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (scale_valid) begin
      hold_valid <= 1'b1;
    end else if (dist_valid) begin
      hold_valid <= 1'b0;
    end
  end

  // PAIR COST
  // The distortion meets only bits 8 to 29 of lambda * rate. The bits above take its carry by a
  // select between the held value and its increment, both ready before the distortion.
  logic [22:0] judge_low_next;
  logic [9:0]  judge_high_plain;
  logic [9:0]  judge_high_carry;
  logic [39:0] judge_cost_next;

  always_comb begin
    judge_low_next = 23'(dist_value) + 23'(hold_lambda_rate[29:8]);
    judge_high_plain = 10'(hold_lambda_rate[38:30]);
    judge_high_carry = 10'(hold_lambda_rate[38:30]) + 10'd1;
    judge_cost_next = {judge_low_next[22] ? judge_high_carry : judge_high_plain, judge_low_next[21:0],
                       hold_lambda_rate[7:0]};
  end

  logic        judge_valid;
  logic        judge_clk;
  logic [39:0] judge_cost;
  logic [21:0] judge_dist;
  logic [18:0] judge_rate;
  logic [3:0]  judge_pair;

  dalea_clock_gate u_gate_judge (
    .clk     (clk),
    .enable  (dist_valid),
    .scan_en (scan_en),
    .gclk    (judge_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      judge_valid <= 1'b0;
    end else begin
      judge_valid <= dist_valid;
    end
  end

  always_ff @(posedge judge_clk) begin
    judge_cost <= judge_cost_next;
    judge_dist <= dist_value;
    judge_rate <= hold_rate;
    judge_pair <= hold_pair;
  end

  // CANDIDATE SLOT QUEUES
  // Pairs take their slots at their first write and are decided in the same order.
  logic [1:0] level_queue [4];
  logic [2:0] recon_queue [4];
  logic [1:0] level_queue_read;
  logic [1:0] level_queue_write;
  logic [1:0] recon_queue_read;
  logic [1:0] recon_queue_write;
  logic       level_first;
  logic       recon_first;
  logic [1:0] level_alloc_slot;
  logic [2:0] recon_alloc_slot;
  logic [3:0] level_busy;
  logic [7:0] recon_busy;

  assign level_first = w1_enable && w1_slot[1:0] == 2'd0 && w1_row == 2'd0;
  assign recon_first = recon_valid && recon_tile == 2'd0 && recon_column == 2'd0;

  always_comb begin
    level_alloc_slot = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (!level_busy[i]) begin
        level_alloc_slot = 2'(i);
      end
    end
    recon_alloc_slot = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (!recon_busy[i]) begin
        recon_alloc_slot = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level_queue_read <= 2'd0;
      level_queue_write <= 2'd0;
      recon_queue_read <= 2'd0;
      recon_queue_write <= 2'd0;
    end else begin
      if (level_first) begin
        level_queue_write <= level_queue_write + 2'd1;
      end
      if (recon_first) begin
        recon_queue_write <= recon_queue_write + 2'd1;
      end
      if (judge_valid) begin
        level_queue_read <= level_queue_read + 2'd1;
        recon_queue_read <= recon_queue_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (level_first) begin
      level_queue[level_queue_write] <= level_alloc_slot;
    end
    if (recon_first) begin
      recon_queue[recon_queue_write] <= recon_alloc_slot;
    end
  end

  // WINNER MEMORY WRITES
  logic [1:0]  level_write_slot;
  logic [2:0]  recon_write_slot;
  logic [5:0]  level_write_address;
  logic [5:0]  recon_write_address;
  logic [63:0] recon_write_mask;

  always_ff @(posedge clk) begin
    if (level_first) begin
      level_write_slot <= level_alloc_slot;
    end
    if (recon_first) begin
      recon_write_slot <= recon_alloc_slot;
    end
  end

  assign level_write_address = {level_first ? level_alloc_slot : level_write_slot, w1_slot[1:0], w1_row};
  assign recon_write_address = {recon_first ? recon_alloc_slot : recon_write_slot, recon_tile, recon_column[1]};
  assign recon_write_mask = recon_column[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // COMPARE
  logic        best_valid;
  logic [39:0] best_cost;
  logic [21:0] best_dist;
  logic [18:0] best_rate;
  logic [3:0]  best_pair;
  logic [1:0]  best_level_slot;
  logic [2:0]  best_recon_slot;
  logic [1:0]  candidate_level_slot;
  logic [2:0]  candidate_recon_slot;
  logic        candidate_wins;
  logic        block_decided;

  assign candidate_level_slot = level_queue[level_queue_read];
  assign candidate_recon_slot = recon_queue[recon_queue_read];
  assign candidate_wins = judge_pair == 4'd0 || judge_cost < best_cost;
  assign block_decided = judge_valid && judge_pair == 4'd8;

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
    end else if (block_decided) begin
      best_valid <= 1'b0;
    end else if (judge_valid) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (judge_valid && candidate_wins) begin
      best_cost <= judge_cost;
      best_dist <= judge_dist;
      best_rate <= judge_rate;
      best_pair <= judge_pair;
      best_level_slot <= candidate_level_slot;
      best_recon_slot <= candidate_recon_slot;
    end
  end

  // SLOT ACCOUNTING
  // A decision of pair 1 to 8 frees exactly one slot in each memory, the loser's. The winner of
  // pair 8 keeps its slots until the result stage has read them.
  logic       level_release;
  logic       recon_release;
  logic [1:0] freed_level_slot;
  logic [2:0] freed_recon_slot;
  logic       decision_frees;
  logic [1:0] packet_level_slot;
  logic [2:0] packet_recon_slot;

  assign decision_frees = judge_valid && judge_pair != 4'd0;
  assign freed_level_slot = candidate_wins ? best_level_slot : candidate_level_slot;
  assign freed_recon_slot = candidate_wins ? best_recon_slot : candidate_recon_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      level_busy <= 4'd0;
      recon_busy <= 8'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (level_first && level_alloc_slot == 2'(i)) begin
          level_busy[i] <= 1'b1;
        end else if (decision_frees && freed_level_slot == 2'(i)) begin
          level_busy[i] <= 1'b0;
        end else if (level_release && packet_level_slot == 2'(i)) begin
          level_busy[i] <= 1'b0;
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (recon_first && recon_alloc_slot == 3'(i)) begin
          recon_busy[i] <= 1'b1;
        end else if (decision_frees && freed_recon_slot == 3'(i)) begin
          recon_busy[i] <= 1'b0;
        end else if (recon_release && packet_recon_slot == 3'(i)) begin
          recon_busy[i] <= 1'b0;
        end
      end
    end
  end

  // PAIR ISSUE
  // A pair may issue when a slot will be free at its first write in each memory. Slots that
  // decisions already on their way will free by then are counted, a draining winner only once
  // its reads are done.
  logic [COMPARE_DELAY-1:0] compare_ahead;
  logic [COMPARE_DELAY-1:0] compare_ahead_next;
  logic [2:0]               level_pending;
  logic [2:0]               recon_pending;
  logic [3:0]               level_free;
  logic [3:0]               recon_free;
  logic [3:0]               level_coming;
  logic [3:0]               recon_coming;
  logic [3:0]               level_coming_next;
  logic [3:0]               recon_coming_next;
  logic [2:0]               level_pending_next;
  logic [2:0]               recon_pending_next;
  logic signed [5:0]        level_deficit;    // pending minus coming
  logic signed [5:0]        recon_deficit;
  logic signed [5:0]        level_deficit_next;
  logic signed [5:0]        recon_deficit_next;
  logic                     level_enter;
  logic                     recon_enter;
  logic                     level_ok;
  logic                     recon_ok;

  // The compares in each window are kept as running counts, which take the bit entering the
  // window and drop the bit leaving it. A count over the whole window is too deep for the cycle.
  always_comb begin
    compare_ahead_next = {compare_ahead[COMPARE_DELAY-2:0], col_valid && col_index == 4'd15 && col_pair != 4'd0};
    level_coming_next = level_coming + 4'(compare_ahead_next[LEVEL_WINDOW_LOW]) - 4'(compare_ahead[COMPARE_DELAY-1]);
    recon_coming_next = recon_coming + 4'(compare_ahead_next[RECON_WINDOW_LOW]) - 4'(compare_ahead[COMPARE_DELAY-1]);
    level_pending_next = level_pending + 3'(pair_first_column) - 3'(level_first);
    recon_pending_next = recon_pending + 3'(pair_first_column) - 3'(recon_first);
  end

  // The next deficit is formed from registers alone and moved by one at the end, because the
  // first column of a pair and a compare entering at the window edge both arrive late.
  assign level_enter = compare_ahead_next[LEVEL_WINDOW_LOW];
  assign recon_enter = compare_ahead_next[RECON_WINDOW_LOW];

  always_comb begin
    logic signed [5:0] level_base;
    logic signed [5:0] recon_base;

    level_base = $signed(6'(level_pending)) - $signed(6'(level_first)) - $signed(6'(level_coming))
               + $signed(6'(compare_ahead[COMPARE_DELAY-1]));
    recon_base = $signed(6'(recon_pending)) - $signed(6'(recon_first)) - $signed(6'(recon_coming))
               + $signed(6'(compare_ahead[COMPARE_DELAY-1]));
    case ({pair_first_column, level_enter})
      2'b10:   level_deficit_next = level_base + 6'sd1;
      2'b01:   level_deficit_next = level_base - 6'sd1;
      default: level_deficit_next = level_base;
    endcase
    case ({pair_first_column, recon_enter})
      2'b10:   recon_deficit_next = recon_base + 6'sd1;
      2'b01:   recon_deficit_next = recon_base - 6'sd1;
      default: recon_deficit_next = recon_base;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_ahead <= '0;
      level_coming <= 4'd0;
      recon_coming <= 4'd0;
      level_pending <= 3'd0;
      recon_pending <= 3'd0;
      level_deficit <= 6'sd0;
      recon_deficit <= 6'sd0;
    end else begin
      compare_ahead <= compare_ahead_next;
      level_coming <= level_coming_next;
      recon_coming <= recon_coming_next;
      level_pending <= level_pending_next;
      recon_pending <= recon_pending_next;
      level_deficit <= level_deficit_next;
      recon_deficit <= recon_deficit_next;
    end
  end

  // FREE SLOTS
  always_comb begin
    level_free = 4'd0;
    for (int i = 0; i < 4; i++) begin
      level_free = level_free + 4'(!level_busy[i]);
    end
    recon_free = 4'd0;
    for (int i = 0; i < 8; i++) begin
      recon_free = recon_free + 4'(!recon_busy[i]);
    end
  end

  // ISSUE TEST
  // free + coming > pending + first is tested as free > deficit + first, with the deficit
  // registered. The first column of a pair arrives late, so it picks between two compares.
  always_comb begin
    if (pair_first_column) begin
      level_ok = $signed(6'(level_free)) > level_deficit + 6'sd1;
      recon_ok = $signed(6'(recon_free)) > recon_deficit + 6'sd1;
    end else begin
      level_ok = $signed(6'(level_free)) > level_deficit;
      recon_ok = $signed(6'(recon_free)) > recon_deficit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_issue_ok <= 1'b0;
    end else begin
      pair_issue_ok <= level_ok && recon_ok;
    end
  end

  // CHAIN IDLE
  logic [2:0] pairs_open;
  logic [2:0] pairs_open_next;

  assign pairs_open_next = pairs_open + 3'(pair_first_column) - 3'(judge_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      pairs_open <= 3'd0;
      chain_idle <= 1'b1;
    end else begin
      pairs_open <= pairs_open_next;
      chain_idle <= pairs_open_next == 3'd0;
    end
  end

  // PACKET QUEUE
  // A packet keeps its entry until its last read, but frees its level slot at word 17. The other
  // three level slots then let three more blocks be decided, so the queue holds four packets.
  localparam int QUEUE_DEPTH = 4;

  logic [15:0] block_tag;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [15:0] queue_tag [QUEUE_DEPTH];
  logic [3:0]  queue_pair [QUEUE_DEPTH];
  logic [21:0] queue_dist [QUEUE_DEPTH];
  logic [18:0] queue_rate [QUEUE_DEPTH];
  // Packed, so that the netlist keeps one register for each RTL bit: as a 4 x 40 memory, synthesis
  // merged its words into two of 80 bits, and the registers' names no longer matched the RTL's.
  logic [QUEUE_DEPTH-1:0][39:0] queue_cost;
  logic [1:0]  queue_level_slot [QUEUE_DEPTH];
  logic [2:0]  queue_recon_slot [QUEUE_DEPTH];
  logic [1:0]  queue_slot;

  always_ff @(posedge clk) begin
    if (last_residual) begin
      block_tag <= col_tag;
    end
  end

  assign queue_push = block_decided;
  assign queue_slot = 2'(queue_pop ? queue_count - 3'd1 : queue_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_push && queue_slot == 2'(i)) begin
        queue_tag[i] <= block_tag;
        queue_pair[i] <= candidate_wins ? judge_pair : best_pair;
        queue_dist[i] <= candidate_wins ? judge_dist : best_dist;
        queue_rate[i] <= candidate_wins ? judge_rate : best_rate;
        queue_cost[i] <= candidate_wins ? judge_cost : best_cost;
        queue_level_slot[i] <= candidate_wins ? candidate_level_slot : best_level_slot;
        queue_recon_slot[i] <= candidate_wins ? candidate_recon_slot : best_recon_slot;
      end else if (queue_pop && i < QUEUE_DEPTH - 1) begin
        queue_tag[i] <= queue_tag[i+1];
        queue_pair[i] <= queue_pair[i+1];
        queue_dist[i] <= queue_dist[i+1];
        queue_rate[i] <= queue_rate[i+1];
        queue_cost[i] <= queue_cost[i+1];
        queue_level_slot[i] <= queue_level_slot[i+1];
        queue_recon_slot[i] <= queue_recon_slot[i+1];
      end
    end
  end

  assign packet_level_slot = queue_level_slot[0];
  assign packet_recon_slot = queue_recon_slot[0];

  // RESULT STAGE
  logic res_header;

  dalea_result u_result (
    .clk                 (clk),
    .rst                 (rst),
    .in_reset            (in_reset),
    .ports_open          (ports_open),
    .scan_en             (scan_en),
    .level_write         (w1_enable),
    .level_write_address (level_write_address),
    .level_write_data    (w1_data),
    .recon_write         (recon_valid),
    .recon_write_address (recon_write_address),
    .recon_write_mask    (recon_write_mask),
    .recon_write_data    ({recon_data, recon_data}),
    .packet_valid        (queue_count != 3'd0),
    .packet_header_first ({3'd0, queue_rate[0], queue_dist[0], queue_pair[0], queue_tag[0]}),
    .packet_cost         (queue_cost[0]),
    .packet_level_slot   (packet_level_slot),
    .packet_recon_slot   (packet_recon_slot),
    .packet_done         (queue_pop),
    .level_release       (level_release),
    .recon_release       (recon_release),
    .res_valid           (res_valid),
    .res_last            (res_last),
    .res_data            (res_data),
    .res_ready           (res_ready),
    .res_header          (res_header)
  );

  // LATENCY MEASUREMENT
  // Only the assertions below read these registers, so synthesis removes them.
  logic [7:0]  latency_count;
  logic        latency_armed;
  logic        latency_clean;
  logic [15:0] latency_tag;
  logic        header_sent;

  assign header_sent = res_header && res_valid && res_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      latency_armed <= 1'b0;
      latency_clean <= 1'b0;
      latency_count <= 8'd0;
    end else if (last_residual) begin
      latency_armed <= 1'b1;
      latency_clean <= queue_count == 3'd0 && res_ready;
      latency_count <= 8'd1;
    end else if (latency_armed) begin
      latency_armed <= !(header_sent && res_data[15:0] == latency_tag);
      latency_clean <= latency_clean && res_ready;
      latency_count <= latency_count == 8'hFF ? latency_count : latency_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (last_residual) begin
      latency_tag <= col_tag;
    end
  end

  // ASSERTIONS
  logic [3:0] level_window_count;
  logic [3:0] recon_window_count;

  always_comb begin
    level_window_count = 4'd0;
    for (int i = LEVEL_WINDOW_LOW; i < COMPARE_DELAY; i++) begin
      level_window_count = level_window_count + 4'(compare_ahead[i]);
    end
    recon_window_count = 4'd0;
    for (int i = RECON_WINDOW_LOW; i < COMPARE_DELAY; i++) begin
      recon_window_count = recon_window_count + 4'(compare_ahead[i]);
    end
  end

  initial begin
    assert (LANES == 2 || LANES == 4) $display("FIGURE lanes %0d", LANES);
    else $error("LANES must be 2 or 4, not %0d", LANES);
  end

  always @(posedge clk) begin
    if (!in_reset) begin
      if (header_sent && latency_armed && latency_clean && res_data[15:0] == latency_tag) begin
        assert (latency_count <= 8'd40) $display("FIGURE latency_cycles %0d", latency_count);
        else $error("block %0d took %0d cycles from its last residual to its header", latency_tag, latency_count);
      end
      if (level_first) begin
        assert (level_busy != 4'hF) else $error("no free level-memory slot at a pair's first write");
      end
      if (recon_first) begin
        assert (recon_busy != 8'hFF) else $error("no free reconstruction-memory slot at a pair's first write");
      end
      if (judge_valid) begin
        assert (level_queue_read != level_queue_write && recon_queue_read != recon_queue_write)
        else $error("pair %0d decided without its memory slots", judge_pair);
        assert (compare_ahead[COMPARE_DELAY-1] == (judge_pair != 4'd0))
        else $error("compare of pair %0d off the slot accounting schedule", judge_pair);
        assert ((judge_pair == 4'd0) != best_valid) else $error("pair %0d decided out of block order", judge_pair);
      end else begin
        assert (!compare_ahead[COMPARE_DELAY-1]) else $error("scheduled compare did not happen");
      end
      assert (level_coming == level_window_count && recon_coming == recon_window_count)
      else $error("running compare counts %0d %0d differ from the windows", level_coming, recon_coming);
      assert (level_deficit == $signed(6'(level_pending)) - $signed(6'(level_coming))
              && recon_deficit == $signed(6'(recon_pending)) - $signed(6'(recon_coming)))
      else $error("slot deficits %0d %0d differ from pending minus coming", level_deficit, recon_deficit);
      if (dist_valid) begin
        assert (hold_valid) else $error("distortion arrived without the pair's rate");
      end
      if (scale_valid) begin
        assert (!hold_valid || dist_valid) else $error("pair rate overwritten before its distortion");
      end
      if (queue_push) begin
        assert (queue_count != 3'(QUEUE_DEPTH) || queue_pop) else $error("packet queue overflow");
      end
    end
  end

endmodule
