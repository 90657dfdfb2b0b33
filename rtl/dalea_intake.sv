// Intake of reference windows, block packets and configuration packets.
module dalea_intake (
  input  logic          clk,
  input  logic          rst,
  input  logic          in_reset, // assertions only
  input  logic          ports_open_next,
  input  logic          ports_test_open,
  input  logic          scan_en,

  // WEST STREAM
  input  logic          ref_valid,
  input  logic          ref_last,
  input  logic [63:0]   ref_data,
  output logic          ref_ready,

  // NORTH STREAM
  input  logic          src_valid,
  input  logic          src_last,
  input  logic [63:0]   src_data,
  output logic          src_ready,

  // REFERENCE BANK WRITES
  output logic          ref_write,
  output logic          ref_write_bank,
  output logic [4:0]    ref_write_address,
  output logic [63:0]   ref_write_data,
  input  logic          ref_release,
  input  logic          ref_release_bank,

  // HORIZONTAL PASS START
  input  logic          hpass_free,
  output logic          hpass_start,
  output logic [1:0]    hpass_entry,
  output logic          hpass_ref_bank,
  output logic [3:0]    hpass_phase_x,

  // HEADER QUEUE
  output logic [1:0]    queue_head,
  output logic [1:0]    queue_count,
  output logic [47:0]   entry_tag,            // entry e at [16e+15:16e]
  output logic [11:0]   entry_phase_y,
  output logic [23:0]   entry_round_offset,
  output logic [2:0]    entry_settled,
  output logic [2:0]    entry_paired,
  output logic [2:0]    entry_dead,
  output logic [2:0]    entry_source_done,
  output logic [2:0]    entry_source_buffer,
  input  logic          block_retire,

  // SOURCE BUFFER READ
  input  logic          source_read_buffer,
  input  logic          source_read_lower,    // rows 4 to 7
  input  logic [2:0]    source_read_column,
  output logic [31:0]   source_read_data,

  // CONFIGURATION
  input  logic          chain_idle,
  output logic [19:0]   cfg_lambda,
  output logic [15:0]   cfg_q_dc,
  output logic [15:0]   cfg_q_ac,
  output logic [15:0]   cfg_recip_dc,
  output logic [15:0]   cfg_recip_ac,
  output logic [191:0]  cfg_rate_level,
  output logic [11:0]   cfg_rate_skip,
  output logic [11:0]   cfg_rate_coded,
  output logic [107:0]  cfg_filter_cost
);

  localparam logic [1:0] KIND_DROP = 2'd0;
  localparam logic [1:0] KIND_BLOCK = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  localparam logic [3:0] TYPE_SYNC = 4'd0;
  localparam logic [3:0] TYPE_BLOCK = 4'd1;
  localparam logic [3:0] TYPE_LAMBDA = 4'd2;
  localparam logic [3:0] TYPE_QUANT = 4'd3;
  localparam logic [3:0] TYPE_RATE = 4'd4;
  localparam logic [3:0] TYPE_FILTER = 4'd5;

  function automatic logic [1:0] wrap(input logic [2:0] index);
    wrap = (index >= 3'd3) ? 2'(index - 3'd3) : index[1:0];
  endfunction

  // Rate and filter entries sit in the low 12 bits of each 16-bit slot.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [47:0] slots(input logic [63:0] word);
    slots = {word[59:48], word[43:32], word[27:16], word[11:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // WEST ENTRY

  logic        ref_ready_q;
  logic        ref_word_valid;
  logic        ref_word_last;
  logic [63:0] ref_word;

  assign ref_ready = ref_ready_q & ports_test_open;

  always_ff @(posedge clk) begin
    ref_word <= ref_data;
    ref_word_last <= ref_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_word_valid <= 1'b0;
    end else begin
      ref_word_valid <= ref_valid & ref_ready;
    end
  end

  // WINDOW PACKETS
  logic        ref_sync;                     // discarding until the first one-word packet
  logic        ref_first;                    // next word opens a packet
  logic        ref_drop;
  logic [4:0]  ref_count;                    // window words written
  logic [15:0] ref_header_tag;
  logic        ref_complete;

  assign ref_write = ref_word_valid & !ref_sync & !ref_first & !ref_drop;
  assign ref_write_address = ref_count;
  assign ref_write_data = ref_word;
  assign ref_complete = ref_write & ref_word_last & (ref_count == 5'd29);

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_sync <= 1'b1;
      ref_first <= 1'b1;
      ref_drop <= 1'b0;
      ref_count <= '0;
    end else if (ref_word_valid) begin
      ref_first <= ref_word_last;
      if (ref_sync) begin
        if (ref_first && ref_word_last) begin
          ref_sync <= 1'b0;
        end
      end else if (ref_first) begin
        ref_drop <= 1'b0;
        ref_count <= '0;
      end else if (!ref_drop) begin
        ref_count <= ref_count + 5'd1;
        if (ref_count == 5'd29) begin
          ref_drop <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ref_word_valid && !ref_sync && ref_first) begin
      ref_header_tag <= ref_word[15:0];
    end
  end

  // REFERENCE BANKS
  logic [1:0]  ref_full;
  logic [1:0]  ref_full_next;
  logic [1:0]  ref_paired;                   // held by the horizontal pass
  logic [15:0] ref_tag [2];
  logic        ref_write_pointer;
  logic        ref_read_pointer;
  logic        window_drop;
  logic        pair_match;

  assign ref_write_bank = ref_write_pointer;

  always_comb begin
    ref_full_next = ref_full;
    if (ref_complete) begin
      ref_full_next[ref_write_pointer] = 1'b1;
    end
    if (window_drop) begin
      ref_full_next[ref_read_pointer] = 1'b0;
    end
    if (ref_release) begin
      ref_full_next[ref_release_bank] = 1'b0;
    end
  end

  // The ready flop sees only internal state and the port gate, and drives the pin through one
  // gate. A completed window moves the write pointer, and the word already in flight is the
  // next header, which needs no bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_full <= '0;
      ref_paired <= '0;
      ref_write_pointer <= 1'b0;
      ref_read_pointer <= 1'b0;
      ref_ready_q <= 1'b0;
    end else begin
      ref_full <= ref_full_next;
      if (pair_match) begin
        ref_paired[ref_read_pointer] <= 1'b1;
      end
      if (ref_release) begin
        ref_paired[ref_release_bank] <= 1'b0;
      end
      ref_write_pointer <= ref_write_pointer ^ ref_complete;
      ref_read_pointer <= ref_read_pointer ^ (pair_match | window_drop);
      ref_ready_q <= !ref_full_next[ref_write_pointer ^ ref_complete] & ports_open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_complete) begin
      ref_tag[ref_write_pointer] <= ref_header_tag;
    end
  end

  // NORTH ENTRY

  logic        src_ready_q;
  logic [63:0] north_data [2];
  logic [1:0]  north_last;
  logic [1:0]  north_count;
  logic [1:0]  north_count_next;
  logic        north_write_pointer;
  logic        north_read_pointer;
  logic        north_push;
  logic        north_pop;
  logic        north_consume;
  logic [63:0] north_word;
  logic        north_word_last;

  assign src_ready = src_ready_q & ports_test_open;
  assign north_push = src_valid & src_ready;
  assign north_pop = (north_count != 2'd0) & north_consume;
  assign north_count_next = north_count + {1'b0, north_push} - {1'b0, north_pop};
  assign north_word = north_data[north_read_pointer];
  assign north_word_last = north_last[north_read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      north_count <= '0;
      north_write_pointer <= 1'b0;
      north_read_pointer <= 1'b0;
      src_ready_q <= 1'b0;
    end else begin
      north_count <= north_count_next;
      north_write_pointer <= north_write_pointer ^ north_push;
      north_read_pointer <= north_read_pointer ^ north_pop;
      src_ready_q <= (north_count_next != 2'd2) & ports_open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (north_push) begin
      north_data[north_write_pointer] <= src_data;
      north_last[north_write_pointer] <= src_last;
    end
  end

  // HEADER DECODE
  logic [3:0] word_type;
  logic [7:0] word_length;
  logic [7:0] type_length;
  logic       type_known;
  logic       header_known;

  assign word_type = north_word[3:0];
  assign word_length = north_word[11:4];

  always_comb begin
    type_known = 1'b1;
    case (word_type)
      TYPE_SYNC:   type_length = 8'd0;
      TYPE_BLOCK:  type_length = 8'd8;
      TYPE_LAMBDA: type_length = 8'd1;
      TYPE_QUANT:  type_length = 8'd1;
      TYPE_RATE:   type_length = 8'd5;
      TYPE_FILTER: type_length = 8'd3;
      default: begin
        type_length = 8'd0;
        type_known = 1'b0;
      end
    endcase
  end

  assign header_known = type_known & (word_length == type_length);

  // NORTH PACKETS
  logic       north_sync;
  logic       north_first;
  logic [1:0] north_kind;
  logic [3:0] north_words;                   // payload words seen
  logic [3:0] config_type;
  logic [2:0] config_last_word;
  logic       config_pending;

  logic       north_header;
  logic       block_header;
  logic       config_header;
  logic       source_word;
  logic       config_word;
  logic       queue_full;
  logic [1:0] queue_tail;

  assign north_header = !north_sync & north_first;
  // A block header with last set is still taken, as a cancelled block that pairs like any other.
  assign block_header = north_header & header_known & (word_type == TYPE_BLOCK);
  assign config_header = north_header & header_known & (word_type != TYPE_BLOCK) & (word_type != TYPE_SYNC) & !north_word_last;
  assign source_word = !north_sync & !north_first & (north_kind == KIND_BLOCK);
  assign config_word = !north_sync & !north_first & (north_kind == KIND_CONFIG);
  assign queue_full = queue_count == 2'd3;
  assign queue_tail = wrap({1'b0, queue_head} + {1'b0, queue_count});

  // SOURCE BUFFER CHOICE
  logic [1:0] source_entry;
  logic       source_live;
  logic       source_held_now;
  logic [1:0] buffer_busy;
  logic       buffer_available;
  logic       buffer_choice;
  logic       source_write;
  logic       source_write_buffer;
  logic       source_stall;
  logic [2:0] entry_source_held;

  always_comb begin
    buffer_busy = '0;
    for (int e = 0; e < 3; e++) begin
      if (entry_source_held[e]) begin
        buffer_busy[entry_source_buffer[e]] = 1'b1;
      end
    end
  end

  assign buffer_available = !(buffer_busy[0] & buffer_busy[1]);
  assign buffer_choice = buffer_busy[0];
  assign source_live = source_word & !entry_dead[source_entry];
  assign source_held_now = entry_source_held[source_entry];
  assign source_stall = source_live & !source_held_now & !buffer_available;
  assign source_write = north_pop & source_live;
  assign source_write_buffer = source_held_now ? entry_source_buffer[source_entry] : buffer_choice;

  assign north_consume = !config_pending & !(block_header & queue_full) & !source_stall;

  // Payload end checks
  logic source_end_good;
  logic source_end_bad;
  logic config_end_good;

  assign source_end_good = north_pop & source_word & (north_words == 4'd7) & north_word_last;
  assign source_end_bad = north_pop & source_word & ((north_words == 4'd7) ^ north_word_last);
  assign config_end_good = north_pop & config_word & (north_words[2:0] == config_last_word) & north_word_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      north_sync <= 1'b1;
      north_first <= 1'b1;
      north_kind <= KIND_DROP;
      north_words <= '0;
    end else if (north_pop) begin
      north_first <= north_word_last;
      if (north_sync) begin
        if (north_first && north_word_last) begin
          north_sync <= 1'b0;
        end
      end else if (north_first) begin
        north_words <= '0;
        if (block_header && !north_word_last) begin
          north_kind <= KIND_BLOCK;
        end else if (config_header) begin
          north_kind <= KIND_CONFIG;
        end else begin
          north_kind <= KIND_DROP;
        end
      end else begin
        north_words <= north_words + 4'd1;
        if (source_end_bad) begin
          north_kind <= KIND_DROP;
        end
        if (config_word && north_words[2:0] == config_last_word && !north_word_last) begin
          north_kind <= KIND_DROP;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (north_pop && block_header) begin
      source_entry <= queue_tail;
    end
    if (north_pop && config_header) begin
      config_type <= word_type;
      config_last_word <= 3'(type_length - 8'd1);
    end
  end

  // CONFIGURATION

  // STAGING
  logic [63:0]  staging_first;
  logic [143:0] staging_slots;               // payload words 1 to 3
  logic [23:0] staging_last;
  logic [4:0]  staging_clock;
  logic [4:0]  staging_enable;

  for (genvar w = 0; w < 5; w++) begin : g_staging_gate
    assign staging_enable[w] = north_pop & config_word & (north_words == 4'(w));

    dalea_clock_gate u_gate (
      .clk     (clk),
      .enable  (staging_enable[w]),
      .scan_en (scan_en),
      .gclk    (staging_clock[w])
    );
  end

  always_ff @(posedge staging_clock[0]) begin
    staging_first <= north_word;
  end

  for (genvar w = 1; w < 4; w++) begin : g_staging_slots
    logic [47:0] slots_q;

    always_ff @(posedge staging_clock[w]) begin
      slots_q <= slots(north_word);
    end

    assign staging_slots[48*(w-1) +: 48] = slots_q;
  end

  always_ff @(posedge staging_clock[4]) begin
    staging_last <= {north_word[27:16], north_word[11:0]};
  end

  // COMMIT
  logic commit;
  logic commit_lambda;
  logic commit_quant;
  logic commit_rate;
  logic commit_filter;

  assign commit = config_pending & (queue_count == 2'd0) & chain_idle;
  assign commit_lambda = commit & (config_type == TYPE_LAMBDA);
  assign commit_quant = commit & (config_type == TYPE_QUANT);
  assign commit_rate = commit & (config_type == TYPE_RATE);
  assign commit_filter = commit & (config_type == TYPE_FILTER);

  always_ff @(posedge clk) begin
    if (rst) begin
      config_pending <= 1'b0;
    end else if (config_end_good) begin
      config_pending <= 1'b1;
    end else if (commit) begin
      config_pending <= 1'b0;
    end
  end

  // REGISTERS
  // The reset is part of each gate enable, so that the gated tables reach their defaults.
  logic lambda_clock;
  logic quant_clock;
  logic rate_clock;
  logic filter_clock;

  dalea_clock_gate u_lambda_gate (
    .clk     (clk),
    .enable  (rst | commit_lambda),
    .scan_en (scan_en),
    .gclk    (lambda_clock)
  );

  dalea_clock_gate u_quant_gate (
    .clk     (clk),
    .enable  (rst | commit_quant),
    .scan_en (scan_en),
    .gclk    (quant_clock)
  );

  dalea_clock_gate u_rate_gate (
    .clk     (clk),
    .enable  (rst | commit_rate),
    .scan_en (scan_en),
    .gclk    (rate_clock)
  );

  dalea_clock_gate u_filter_gate (
    .clk     (clk),
    .enable  (rst | commit_filter),
    .scan_en (scan_en),
    .gclk    (filter_clock)
  );

  always_ff @(posedge lambda_clock) begin
    if (rst) begin
      cfg_lambda <= 20'd1024;
    end else begin
      cfg_lambda <= staging_first[19:0];
    end
  end

  always_ff @(posedge quant_clock) begin
    if (rst) begin
      cfg_q_dc <= 16'd32;
      cfg_q_ac <= 16'd40;
      cfg_recip_dc <= 16'd2048;
      cfg_recip_ac <= 16'd1638;
    end else begin
      cfg_q_dc <= staging_first[15:0];
      cfg_q_ac <= staging_first[31:16];
      cfg_recip_dc <= staging_first[47:32];
      cfg_recip_ac <= staging_first[63:48];
    end
  end

  always_ff @(posedge rate_clock) begin
    if (rst) begin
      cfg_rate_level <= {12'd320, 12'd260, 12'd252, 12'd244, 12'd234, 12'd224, 12'd214, 12'd204,
                         12'd192, 12'd180, 12'd168, 12'd152, 12'd136, 12'd112, 12'd80, 12'd16};
      cfg_rate_skip <= 12'd8;
      cfg_rate_coded <= 12'd24;
    end else begin
      cfg_rate_level <= {staging_slots, slots(staging_first)};
      cfg_rate_skip <= staging_last[11:0];
      cfg_rate_coded <= staging_last[23:12];
    end
  end

  always_ff @(posedge filter_clock) begin
    if (rst) begin
      cfg_filter_cost <= {12'd48, 12'd48, 12'd32, 12'd48, 12'd48, 12'd32, 12'd32, 12'd32, 12'd0};
    end else begin
      cfg_filter_cost <= {staging_slots[59:0], slots(staging_first)};
    end
  end

  // HEADER QUEUE

  logic [3:0]  entry_phase_x [3];
  logic [1:0]  pair_offset;                  // entries ahead of this one are settled
  logic [1:0]  pair_entry;
  logic        pair_waiting;
  logic        pair_dead;
  logic        pair_compare;
  logic        header_drop;
  logic        dead_settle;
  logic        tags_equal;
  logic        block_behind;                 // a difference of 32,768 drops the window
  logic [15:0] tag_difference;
  logic        header_take;

  assign header_take = north_pop & block_header;

  // PAIRING BY TAG
  // A cancelled block still pairs, and a window of its tag is consumed without a horizontal pass.
  assign pair_entry = wrap({1'b0, queue_head} + {1'b0, pair_offset});
  assign pair_waiting = pair_offset < queue_count;
  assign pair_dead = entry_dead[pair_entry];
  // Once a dropped window moves the read pointer, it can rest on the bank that is still being
  // filtered. That bank is not a waiting window.
  assign pair_compare = pair_waiting & ref_full[ref_read_pointer] & !ref_paired[ref_read_pointer];
  assign tag_difference = entry_tag[16*pair_entry +: 16] - ref_tag[ref_read_pointer];
  assign tags_equal = tag_difference == 16'd0;
  assign block_behind = tag_difference[15] & (tag_difference[14:0] != 15'd0);
  assign window_drop = pair_compare & (tags_equal ? pair_dead : !block_behind);
  assign header_drop = pair_compare & !pair_dead & block_behind;
  assign dead_settle = pair_compare & pair_dead & (tags_equal | block_behind);
  assign pair_match = pair_compare & !pair_dead & tags_equal & hpass_free;

  assign hpass_start = pair_match;
  assign hpass_entry = pair_entry;
  assign hpass_ref_bank = ref_read_pointer;
  assign hpass_phase_x = entry_phase_x[pair_entry];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_count <= '0;
      pair_offset <= '0;
    end else begin
      if (block_retire) begin
        queue_head <= wrap({1'b0, queue_head} + 3'd1);
      end
      queue_count <= queue_count + {1'b0, header_take} - {1'b0, block_retire};
      pair_offset <= pair_offset + {1'b0, dead_settle | header_drop | pair_match} - {1'b0, block_retire};
    end
  end

  // ENTRY FIELDS
  // Each entry is written under its own constant index. A variable part-select on the left
  // of the assignment is read back by Yosys as a shift that Verilator simulates wrongly.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      if (header_take && queue_tail == 2'(e)) begin
        entry_tag[16*e +: 16] <= north_word[27:12];
        entry_phase_x[e] <= north_word[31:28];
        entry_phase_y[4*e +: 4] <= north_word[35:32];
        entry_round_offset[8*e +: 8] <= north_word[43:36];
      end
    end
  end

  // ENTRY STATUS
  // A drop or cancel releases the source buffer after any allocation in the same cycle, so
  // that a buffer is never left held by a dead entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_settled <= '0;
      entry_paired <= '0;
      entry_dead <= '0;
      entry_source_done <= '0;
      entry_source_held <= '0;
    end else begin
      if (header_take) begin
        entry_settled[queue_tail] <= 1'b0;
        entry_paired[queue_tail] <= 1'b0;
        entry_dead[queue_tail] <= north_word_last;
        entry_source_done[queue_tail] <= 1'b0;
        entry_source_held[queue_tail] <= 1'b0;
      end

      if (dead_settle || header_drop || pair_match) begin
        entry_settled[pair_entry] <= 1'b1;
      end
      if (pair_match) begin
        entry_paired[pair_entry] <= 1'b1;
      end

      if (source_write && !source_held_now) begin
        entry_source_held[source_entry] <= 1'b1;
      end
      if (source_end_good && !entry_dead[source_entry]) begin
        entry_source_done[source_entry] <= 1'b1;
      end
      if (source_end_bad) begin
        entry_dead[source_entry] <= 1'b1;
        entry_source_held[source_entry] <= 1'b0;
      end

      if (header_drop) begin
        entry_dead[pair_entry] <= 1'b1;
        entry_source_held[pair_entry] <= 1'b0;
      end

      if (block_retire) begin
        entry_source_held[queue_head] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (source_write && !source_held_now) begin
      entry_source_buffer[source_entry] <= buffer_choice;
    end
  end

  // SOURCE BUFFERS

  logic [1023:0] source_buffer;               // buffer b, row r, pixel c at [512b+64r+8c +: 8]
  logic [15:0]   source_clock;

  for (genvar b = 0; b < 2; b++) begin : g_source_buffer
    for (genvar w = 0; w < 8; w++) begin : g_word
      dalea_clock_gate u_gate (
        .clk     (clk),
        .enable  (source_write & (source_write_buffer == 1'(b)) & (north_words[2:0] == 3'(w))),
        .scan_en (scan_en),
        .gclk    (source_clock[8*b + w])
      );

      logic [63:0] row_q;

      always_ff @(posedge source_clock[8*b + w]) begin
        row_q <= north_word;
      end

      assign source_buffer[512*b + 64*w +: 64] = row_q;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      source_read_data[8*i +: 8] = source_buffer[512*source_read_buffer + 64*{source_read_lower, 2'(i)} + 8*source_read_column +: 8];
    end
  end

  // CHECKS

  always_ff @(posedge clk) begin
    if (!in_reset && ref_write) begin
      assert (!ref_full[ref_write_pointer])
        else $error("window word written into a full reference bank");
    end
    if (!in_reset && block_retire) begin
      assert (queue_count != 2'd0 && pair_offset != 2'd0)
        else $error("retire of an unsettled header queue entry");
    end
  end

endmodule
