// Two-pass interpolator sending the tile columns of the nine filter pairs to the costing chain.
module dalea_interp #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_reset, // assertions only
  input  logic         scan_en,

  // REFERENCE BANK WRITES
  input  logic         ref_write,
  input  logic         ref_write_bank,
  input  logic [4:0]   ref_write_address,
  input  logic [63:0]  ref_write_data,
  output logic         ref_release,
  output logic         ref_release_bank,

  // HORIZONTAL PASS START
  output logic         hpass_free,
  input  logic         hpass_start,
  input  logic [1:0]   hpass_entry,
  input  logic         hpass_ref_bank,
  input  logic [3:0]   hpass_phase_x,

  // HEADER QUEUE
  input  logic [1:0]   queue_head,
  input  logic [1:0]   queue_count,
  input  logic [47:0]  entry_tag,
  input  logic [11:0]  entry_phase_y,
  input  logic [23:0]  entry_round_offset,
  input  logic [2:0]   entry_settled,
  input  logic [2:0]   entry_paired,
  input  logic [2:0]   entry_dead,
  input  logic [2:0]   entry_source_done,
  input  logic [2:0]   entry_source_buffer,
  output logic         block_retire,

  // SOURCE BUFFER READ
  output logic         source_read_buffer,
  output logic         source_read_lower,
  output logic [2:0]   source_read_column,
  input  logic [31:0]  source_read_data,

  // TILE COLUMN STREAM
  input  logic         pair_issue_ok,
  output logic         col_valid,
  output logic [31:0]  col_pred,
  output logic [31:0]  col_src,
  output logic [3:0]   col_index,
  output logic [3:0]   col_pair,
  output logic [15:0]  col_tag,
  output logic [7:0]   col_round_offset
);

  localparam int STEPS = 24 / LANES;           // cycles for one window row of three filters
  localparam int LAST_STEP = STEPS - 1;
  localparam int HSPAN = LANES + 7;            // window columns read by one horizontal group
  localparam int VSPAN = LANES + 7;            // intermediate rows read by one vertical group

  function automatic logic [1:0] wrap(input logic [2:0] index);
    wrap = (index >= 3'd3) ? 2'(index - 3'd3) : index[1:0];
  endfunction

  function automatic logic [1:0] pair_window(input logic [3:0] pair);
    pair_window = (pair >= 4'd6) ? 2'd2 : (pair >= 4'd3) ? 2'd1 : 2'd0;
  endfunction

  function automatic logic [1:0] pair_vertical(input logic [3:0] pair);
    pair_vertical = 2'(pair - 4'(3 * pair_window(pair)));
  endfunction

  // HORIZONTAL PASS SEQUENCER

  logic       hp_run;                          // slots still being stepped
  logic       hp_busy;                         // until the last intermediate is written
  logic       hp_ref_bank;
  logic       hp_bank;
  logic [3:0] hp_phase_x;
  logic [3:0] hp_slot;                         // slot s reads row s and filters row s - 1
  logic [3:0] hp_step;
  logic [1:0] bank_busy;
  logic [1:0] bank_written;
  logic [1:0] bank_entry [2];
  logic       hp_write_q;
  logic       hp_write_last_q;
  logic       loader_release;
  logic       loader_release_bank;

  assign hpass_free = !hp_busy & !(bank_busy[0] & bank_busy[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      hp_run <= 1'b0;
      hp_busy <= 1'b0;
      hp_slot <= '0;
      hp_step <= '0;
    end else if (hpass_start) begin
      hp_run <= 1'b1;
      hp_busy <= 1'b1;
      hp_slot <= '0;
      hp_step <= '0;
    end else begin
      if (hp_run) begin
        if (hp_step == 4'(LAST_STEP)) begin
          hp_step <= '0;
          hp_slot <= hp_slot + 4'd1;
          if (hp_slot == 4'd15) begin
            hp_run <= 1'b0;
          end
        end else begin
          hp_step <= hp_step + 4'd1;
        end
      end
      if (hp_write_q && hp_write_last_q) begin
        hp_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hpass_start) begin
      hp_ref_bank <= hpass_ref_bank;
      hp_phase_x <= hpass_phase_x;
      hp_bank <= bank_busy[0];
      bank_entry[bank_busy[0]] <= hpass_entry;
    end
  end

  // H-PASS BANK OWNERSHIP
  // A bank is busy from the start of its horizontal pass until the loader has read the third
  // window, which happens while the previous block still runs its last three pairs.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_busy <= '0;
      bank_written <= '0;
    end else begin
      if (hpass_start) begin
        bank_busy[bank_busy[0]] <= 1'b1;
        bank_written[bank_busy[0]] <= 1'b0;
      end
      if (hp_write_q && hp_write_last_q) begin
        bank_written[hp_bank] <= 1'b1;
      end
      if (loader_release) begin
        bank_busy[loader_release_bank] <= 1'b0;
      end
    end
  end

  // REFERENCE READS
  logic       hp_read;
  logic [4:0] hp_read_address;
  logic       hp_read_d1;
  logic       hp_read_d2;
  logic       hp_word_d1;
  logic       hp_word_d2;

  assign hp_read = hp_run & (hp_slot != 4'd15) & (hp_step < 4'd2);
  assign hp_read_address = {hp_slot, hp_step[0]};
  assign ref_release = hp_run & (hp_slot == 4'd14) & (hp_step == 4'(LAST_STEP));
  assign ref_release_bank = hp_ref_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      hp_read_d1 <= 1'b0;
      hp_read_d2 <= 1'b0;
    end else begin
      hp_read_d1 <= hp_read;
      hp_read_d2 <= hp_read_d1;
    end
  end

  always_ff @(posedge clk) begin
    hp_word_d1 <= hp_step[0];
    hp_word_d2 <= hp_word_d1;
  end

  // REFERENCE BANKS

  logic [1:0]   ref_bank_write;
  logic [1:0]   ref_bank_read;
  logic [127:0] ref_read_data;                // bank b at [64b +: 64]
  logic [127:0] ref_read_q;

  assign ref_bank_write = {ref_write & ref_write_bank, ref_write & !ref_write_bank};
  assign ref_bank_read = {hp_read & hp_ref_bank, hp_read & !hp_ref_bank};

  dalea_sram_sp u_ref_bank0 (
    .clk        (clk),
    .enable     (ref_bank_write[0] | ref_bank_read[0]),
    .write      (ref_bank_write[0]),
    .address    (ref_bank_write[0] ? {2'b00, ref_write_address} : {2'b00, hp_read_address}),
    .write_data (ref_write_data),
    .read_data  (ref_read_data[63:0])
  );

  dalea_sram_sp u_ref_bank1 (
    .clk        (clk),
    .enable     (ref_bank_write[1] | ref_bank_read[1]),
    .write      (ref_bank_write[1]),
    .address    (ref_bank_write[1] ? {2'b00, ref_write_address} : {2'b00, hp_read_address}),
    .write_data (ref_write_data),
    .read_data  (ref_read_data[127:64])
  );

  for (genvar b = 0; b < 2; b++) begin : g_ref_read
    logic read_clock;

    dalea_clock_gate u_read_gate (
      .clk     (clk),
      .enable  (hp_read_d1 & (hp_ref_bank == 1'(b))),
      .scan_en (scan_en),
      .gclk    (read_clock)
    );

    logic [63:0] read_q;

    always_ff @(posedge read_clock) begin
      read_q <= ref_read_data[64*b +: 64];
    end

    assign ref_read_q[64*b +: 64] = read_q;
  end

  // ROW BUFFERS
  logic [63:0]  next_row_left;
  logic [55:0]  next_row_right;
  logic [119:0] current_row;                  // pixel p at [8p +: 8]
  logic [1:0]   next_row_clock;
  logic         current_row_clock;
  logic [63:0]  ref_word;

  assign ref_word = ref_read_q[64*hp_ref_bank +: 64];

  for (genvar w = 0; w < 2; w++) begin : g_next_row
    dalea_clock_gate u_gate (
      .clk     (clk),
      .enable  (hp_read_d2 & (hp_word_d2 == 1'(w))),
      .scan_en (scan_en),
      .gclk    (next_row_clock[w])
    );
  end

  always_ff @(posedge next_row_clock[0]) begin
    next_row_left <= ref_word;
  end

  always_ff @(posedge next_row_clock[1]) begin
    next_row_right <= ref_word[55:0];
  end

  dalea_clock_gate u_current_row_gate (
    .clk     (clk),
    .enable  (hp_run & (hp_slot != 4'd15) & (hp_step == 4'(LAST_STEP))),
    .scan_en (scan_en),
    .gclk    (current_row_clock)
  );

  always_ff @(posedge current_row_clock) begin
    current_row <= {next_row_right, next_row_left};
  end

  // HORIZONTAL FILTER

  // Each slot after the first filters one row: filter h, output group g of four columns and,
  // at two lanes, the half of that group.
  logic       hc_valid;
  logic [3:0] hc_group;
  logic [1:0] hc_filter;
  logic       hc_second;
  logic       hc_half;
  logic [2:0] hc_base;
  logic [6:0] hc_address;
  logic       hc_last;
  logic [34:0] hc_taps;

  assign hc_valid = hp_run & (hp_slot != 4'd0);
  assign hc_group = (LANES == 4) ? hp_step : hp_step >> 1;
  assign hc_filter = 2'(hc_group >> 1);
  assign hc_second = hc_group[0];
  assign hc_half = (LANES == 4) ? 1'b0 : hp_step[0];
  assign hc_base = {hc_second, hc_half, 1'b0};
  assign hc_address = {hc_filter, 4'(hp_slot - 4'd1), hc_second};
  assign hc_last = (hp_slot == 4'd15) & (hp_step == 4'(LAST_STEP));

  dalea_tap_table u_horizontal_taps (
    .filter    (hc_filter),
    .phase     (hp_phase_x),
    .half_taps (hc_taps)
  );

  // PIPELINE
  logic [HSPAN*9-1:0] h1_pixels;               // zero-extended window pixels
  logic [34:0]        h1_taps;
  logic               h1_valid;
  logic               h2_valid;
  logic               h3_valid;
  logic               h4_valid;
  logic [6:0]         h1_address;
  logic [6:0]         h2_address;
  logic [6:0]         h3_address;
  logic [6:0]         h4_address;
  logic               h1_half;
  logic               h2_half;
  logic               h3_half;
  logic               h4_half;
  logic               h1_last;
  logic               h2_last;
  logic               h3_last;
  logic               h4_last;
  logic               h1_clock;
  logic               hlane_clock;

  dalea_clock_gate u_h1_gate (
    .clk     (clk),
    .enable  (hc_valid),
    .scan_en (scan_en),
    .gclk    (h1_clock)
  );

  dalea_clock_gate u_hlane_gate (
    .clk     (clk),
    .enable  (h1_valid | h2_valid | h3_valid),
    .scan_en (scan_en),
    .gclk    (hlane_clock)
  );

  always_ff @(posedge h1_clock) begin
    for (int i = 0; i < HSPAN; i++) begin
      h1_pixels[9*i +: 9] <= {1'b0, current_row[8*(32'(hc_base) + i) +: 8]};
    end
    h1_taps <= hc_taps;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h1_valid <= 1'b0;
      h2_valid <= 1'b0;
      h3_valid <= 1'b0;
      h4_valid <= 1'b0;
    end else begin
      h1_valid <= hc_valid;
      h2_valid <= h1_valid;
      h3_valid <= h2_valid;
      h4_valid <= h3_valid;
    end
  end

  always_ff @(posedge clk) begin
    h1_address <= hc_address;
    h2_address <= h1_address;
    h3_address <= h2_address;
    h4_address <= h3_address;
    h1_half <= hc_half;
    h2_half <= h1_half;
    h3_half <= h2_half;
    h4_half <= h3_half;
    h1_last <= hc_last;
    h2_last <= h1_last;
    h3_last <= h2_last;
    h4_last <= h3_last;
  end

  // LANES
  logic [14*LANES-1:0] h4_result;

  for (genvar l = 0; l < LANES; l++) begin : g_hlane
    dalea_filter_lane #(
      .SAMPLE_WIDTH (9),
      .SHIFT        (2),
      .CLIP         (1'b0),
      .RESULT_WIDTH (14)
    ) u_lane (
      .clk       (hlane_clock),
      .samples   (h1_pixels[9*l +: 72]),
      .half_taps (h1_taps),
      .result    (h4_result[14*l +: 14])
    );
  end

  // H-PASS WRITE
  logic [6:0]  hp_write_address_q;
  logic [63:0] hp_write_data_q;
  logic [63:0] h4_word;
  logic        h4_write;

  if (LANES == 4) begin : g_hword_full
    for (genvar l = 0; l < 4; l++) begin : g_slot
      assign h4_word[16*l +: 16] = {{2{h4_result[14*l + 13]}}, h4_result[14*l +: 14]};
    end

  end else begin : g_hword_halves
    logic [31:0] low_half;

    always_ff @(posedge clk) begin
      if (h4_valid && !h4_half) begin
        low_half <= {{2{h4_result[27]}}, h4_result[27:14], {2{h4_result[13]}}, h4_result[13:0]};
      end
    end

    assign h4_word = {{2{h4_result[27]}}, h4_result[27:14], {2{h4_result[13]}}, h4_result[13:0], low_half};
  end

  assign h4_write = h4_valid & ((LANES == 4) | h4_half);

  always_ff @(posedge clk) begin
    if (rst) begin
      hp_write_q <= 1'b0;
      hp_write_last_q <= 1'b0;
    end else begin
      hp_write_q <= h4_write;
      hp_write_last_q <= h4_last;
    end
  end

  always_ff @(posedge clk) begin
    if (h4_write) begin
      hp_write_address_q <= h4_address;
      hp_write_data_q <= h4_word;
    end
  end

  // WINDOW LOADER

  logic       ld_active;
  logic [1:0] ld_offset;                       // entries ahead of the loader's entry
  logic [1:0] ld_window;
  logic [4:0] ld_word;
  logic       ld_buffer;
  logic       ld_bank;
  logic [1:0] ld_entry;
  logic       ld_exists;
  logic [1:0] ld_match;
  logic       ld_bank_ready;
  logic       ld_skip;
  logic       ld_release_dead;
  logic       ld_begin;
  logic       ld_end;
  logic       ld_d1;
  logic       ld_d2;
  logic       ld_bank_d1;
  logic       ld_bank_d2;
  logic       ld_buffer_d1;
  logic       ld_buffer_d2;
  logic [4:0] ld_word_d1;
  logic [4:0] ld_word_d2;
  logic [1:0] win_full;
  logic [1:0] win_loading;
  logic [1:0] win_free;
  logic [1:0] win_entry [2];
  logic [1:0] win_window [2];
  logic [1:0] win_clear;
  logic [1:0] win_set;

  assign ld_entry = wrap({1'b0, queue_head} + {1'b0, ld_offset});
  assign ld_exists = ld_offset < queue_count;
  assign ld_match[0] = bank_busy[0] & (bank_entry[0] == ld_entry);
  assign ld_match[1] = bank_busy[1] & (bank_entry[1] == ld_entry);
  assign ld_bank_ready = |(ld_match & bank_written);
  assign win_free = ~win_full & ~win_loading;

  // A dead entry that never paired has no bank. One that paired keeps its bank until its
  // horizontal pass has finished, and is skipped after that.
  assign ld_skip = !ld_active & ld_exists & entry_dead[ld_entry] & entry_settled[ld_entry] &
                   (!entry_paired[ld_entry] | ld_bank_ready);
  assign ld_release_dead = ld_skip & entry_paired[ld_entry];
  assign ld_begin = !ld_active & ld_exists & !entry_dead[ld_entry] & ld_bank_ready & (|win_free);
  assign ld_end = ld_active & (ld_word == 5'd29);

  assign loader_release = ld_release_dead | (ld_end & (ld_window == 2'd2));
  assign loader_release_bank = ld_active ? ld_bank : ld_match[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      ld_active <= 1'b0;
      ld_offset <= '0;
      ld_window <= '0;
    end else begin
      if (ld_begin) begin
        ld_active <= 1'b1;
      end
      if (ld_end) begin
        ld_active <= 1'b0;
        ld_window <= (ld_window == 2'd2) ? 2'd0 : ld_window + 2'd1;
      end
      if (ld_skip) begin
        ld_window <= 2'd0;
      end
      ld_offset <= ld_offset + {1'b0, ld_skip | (ld_end & (ld_window == 2'd2))} - {1'b0, block_retire};
    end
  end

  always_ff @(posedge clk) begin
    if (ld_begin) begin
      ld_word <= '0;
      ld_buffer <= !win_free[0];
      ld_bank <= ld_match[1];
    end else if (ld_active) begin
      ld_word <= ld_word + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ld_d1 <= 1'b0;
      ld_d2 <= 1'b0;
    end else begin
      ld_d1 <= ld_active;
      ld_d2 <= ld_d1;
    end
  end

  always_ff @(posedge clk) begin
    ld_bank_d1 <= ld_bank;
    ld_bank_d2 <= ld_bank_d1;
    ld_buffer_d1 <= ld_buffer;
    ld_buffer_d2 <= ld_buffer_d1;
    ld_word_d1 <= ld_word;
    ld_word_d2 <= ld_word_d1;
  end

  // WINDOW BUFFER STATE
  assign win_set = (ld_d2 && ld_word_d2 == 5'd29) ? 2'(2'b01 << ld_buffer_d2) : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      win_full <= '0;
      win_loading <= '0;
    end else begin
      if (ld_begin) begin
        win_loading[!win_free[0]] <= 1'b1;
      end
      if (ld_d2 && ld_word_d2 == 5'd29) begin
        win_loading[ld_buffer_d2] <= 1'b0;
      end
      win_full <= (win_full | win_set) & ~win_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (ld_begin) begin
      win_entry[!win_free[0]] <= ld_entry;
      win_window[!win_free[0]] <= ld_window;
    end
  end

  // H-PASS BANKS

  logic [1:0]   hpass_bank_write;
  logic [1:0]   hpass_bank_read;
  logic [127:0] hpass_read_data;              // bank b at [64b +: 64]
  logic [127:0] hpass_read_q;

  assign hpass_bank_write = {hp_write_q & hp_bank, hp_write_q & !hp_bank};
  assign hpass_bank_read = {ld_active & ld_bank, ld_active & !ld_bank};

  dalea_sram_sp u_hpass_bank0 (
    .clk        (clk),
    .enable     (hpass_bank_write[0] | hpass_bank_read[0]),
    .write      (hpass_bank_write[0]),
    .address    (hpass_bank_write[0] ? hp_write_address_q : {ld_window, ld_word}),
    .write_data (hp_write_data_q),
    .read_data  (hpass_read_data[63:0])
  );

  dalea_sram_sp u_hpass_bank1 (
    .clk        (clk),
    .enable     (hpass_bank_write[1] | hpass_bank_read[1]),
    .write      (hpass_bank_write[1]),
    .address    (hpass_bank_write[1] ? hp_write_address_q : {ld_window, ld_word}),
    .write_data (hp_write_data_q),
    .read_data  (hpass_read_data[127:64])
  );

  for (genvar b = 0; b < 2; b++) begin : g_hpass_read
    logic read_clock;

    dalea_clock_gate u_read_gate (
      .clk     (clk),
      .enable  (ld_d1 & (ld_bank_d1 == 1'(b))),
      .scan_en (scan_en),
      .gclk    (read_clock)
    );

    logic [63:0] read_q;

    always_ff @(posedge read_clock) begin
      read_q <= hpass_read_data[64*b +: 64];
    end

    assign hpass_read_q[64*b +: 64] = read_q;
  end

  // WINDOW BUFFERS
  // Word i of a window holds row i / 2, columns 4 (i % 2) to 4 (i % 2) + 3, and lands at
  // [56i +: 56] with 14 bits an intermediate.
  logic [1679:0] window_data [2];
  logic [55:0]   window_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]   hpass_word;                  // sign extensions unused
  /* verilator lint_on UNUSEDSIGNAL */

  assign hpass_word = hpass_read_q[64*ld_bank_d2 +: 64];
  assign window_word = {hpass_word[61:48], hpass_word[45:32], hpass_word[29:16], hpass_word[13:0]};

  for (genvar x = 0; x < 2; x++) begin : g_window
    for (genvar i = 0; i < 30; i++) begin : g_word
      logic        word_clock;
      logic [55:0] word_q;

      dalea_clock_gate u_gate (
        .clk     (clk),
        .enable  (ld_d2 & (ld_buffer_d2 == 1'(x)) & (ld_word_d2 == 5'(i))),
        .scan_en (scan_en),
        .gclk    (word_clock)
      );

      always_ff @(posedge word_clock) begin
        word_q <= window_word;
      end

      assign window_data[x][56*i +: 56] = word_q;
    end
  end

  // PAIR SEQUENCER

  logic        vs_block;                       // the head block is being costed
  logic        vs_active;                      // a tile column is read this cycle
  logic [3:0]  vs_pair;
  logic [3:0]  vs_index;
  logic        vs_half;
  logic        vs_buffer;
  logic [3:0]  vs_phase_y;
  logic [15:0] vs_tag;
  logic [7:0]  vs_round_offset;
  logic        vs_source_buffer;
  logic        column_end;
  logic        pair_end;
  logic [3:0]  next_pair;
  logic [1:0]  next_hit;
  logic        next_go;
  logic        block_begin;
  logic        dead_retire;
  logic        head_present;

  assign head_present = queue_count != 2'd0;
  assign column_end = vs_active & ((LANES == 4) | vs_half);
  assign pair_end = column_end & (vs_index == 4'd15);
  assign next_pair = !vs_block ? 4'd0 : vs_active ? vs_pair + 4'd1 : vs_pair;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      next_hit[x] = win_full[x] & (win_entry[x] == queue_head) & (win_window[x] == pair_window(next_pair));
    end
  end

  // Column 0 of a pair is read only in a cycle that follows pair_issue_ok high, and leaves on
  // the column stream four cycles later (five at two lanes).
  assign next_go = pair_issue_ok & (|next_hit);
  assign block_begin = !vs_block & head_present & !entry_dead[queue_head] & entry_source_done[queue_head] & next_go;

  // A dead head leaves once the loader has passed it and no window load is in flight for it.
  assign dead_retire = !vs_block & head_present & entry_dead[queue_head] & (ld_offset != 2'd0) & (win_loading == 2'b00);
  assign block_retire = dead_retire | (pair_end & (vs_pair == 4'd8));

  always_comb begin
    win_clear = '0;
    if (pair_end && pair_vertical(vs_pair) == 2'd2) begin
      win_clear[vs_buffer] = 1'b1;
    end
    if (dead_retire) begin
      for (int x = 0; x < 2; x++) begin
        if (win_entry[x] == queue_head) begin
          win_clear[x] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vs_block <= 1'b0;
      vs_active <= 1'b0;
      vs_pair <= '0;
      vs_index <= '0;
      vs_half <= 1'b0;
    end else if (!vs_block) begin
      if (block_begin) begin
        vs_block <= 1'b1;
        vs_active <= 1'b1;
        vs_pair <= '0;
        vs_index <= '0;
        vs_half <= 1'b0;
      end
    end else if (vs_active) begin
      vs_half <= (LANES == 2) & !vs_half;
      if (column_end) begin
        vs_index <= vs_index + 4'd1;
      end
      if (pair_end) begin
        if (vs_pair == 4'd8) begin
          vs_block <= 1'b0;
          vs_active <= 1'b0;
        end else begin
          vs_pair <= next_pair;
          vs_active <= next_go;
        end
      end
    end else if (next_go) begin
      vs_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((!vs_block && block_begin) || (vs_block && next_go && (pair_end || !vs_active))) begin
      vs_buffer <= next_hit[1];
    end
    if (block_begin) begin
      vs_phase_y <= entry_phase_y[4*queue_head +: 4];
      vs_tag <= entry_tag[16*queue_head +: 16];
      vs_round_offset <= entry_round_offset[8*queue_head +: 8];
      vs_source_buffer <= entry_source_buffer[queue_head];
    end
  end

  // VERTICAL FILTER

  // COLUMN SELECT
  logic [2:0]          vc_column;
  logic [2:0]          vc_row_base;
  logic [14*15-1:0]    vc_column_samples;      // row r at [14r +: 14]
  logic [34:0]         vc_taps;

  assign vc_column = vs_index[2:0];
  assign vc_row_base = {vs_index[3], (LANES == 2) & vs_half, 1'b0};
  assign source_read_buffer = vs_source_buffer;
  assign source_read_lower = vs_index[3];
  assign source_read_column = vc_column;

  always_comb begin
    for (int r = 0; r < 15; r++) begin
      vc_column_samples[14*r +: 14] = window_data[vs_buffer][14*(8*r + 32'(vc_column)) +: 14];
    end
  end

  dalea_tap_table u_vertical_taps (
    .filter    (pair_vertical(vs_pair)),
    .phase     (vs_phase_y),
    .half_taps (vc_taps)
  );

  // PIPELINE
  logic [14*VSPAN-1:0] v1_samples;
  logic [34:0]         v1_taps;
  logic                v1_valid;
  logic                v2_valid;
  logic                v3_valid;
  logic                v4_valid;
  logic [3:0]          v1_pair;
  logic [3:0]          v2_pair;
  logic [3:0]          v3_pair;
  logic [3:0]          v4_pair;
  logic [3:0]          v1_index;
  logic [3:0]          v2_index;
  logic [3:0]          v3_index;
  logic [3:0]          v4_index;
  logic                v1_half;
  logic                v2_half;
  logic                v3_half;
  logic                v4_half;
  logic [31:0]         v1_source;
  logic [31:0]         v2_source;
  logic [31:0]         v3_source;
  logic [31:0]         v4_source;
  logic [15:0]         v1_tag;
  logic [15:0]         v2_tag;
  logic [15:0]         v3_tag;
  logic [15:0]         v4_tag;
  logic [7:0]          v1_round_offset;
  logic [7:0]          v2_round_offset;
  logic [7:0]          v3_round_offset;
  logic [7:0]          v4_round_offset;
  logic                v1_clock;
  logic                vlane_clock;

  dalea_clock_gate u_v1_gate (
    .clk     (clk),
    .enable  (vs_active),
    .scan_en (scan_en),
    .gclk    (v1_clock)
  );

  dalea_clock_gate u_vlane_gate (
    .clk     (clk),
    .enable  (v1_valid | v2_valid | v3_valid),
    .scan_en (scan_en),
    .gclk    (vlane_clock)
  );

  always_ff @(posedge v1_clock) begin
    v1_samples <= vc_column_samples[14*vc_row_base +: 14*VSPAN];
    v1_taps <= vc_taps;
    v1_pair <= vs_pair;
    v1_index <= vs_index;
    v1_half <= vs_half;
    v1_source <= source_read_data;
    v1_tag <= vs_tag;
    v1_round_offset <= vs_round_offset;
  end

  always_ff @(posedge vlane_clock) begin
    v2_pair <= v1_pair;
    v3_pair <= v2_pair;
    v4_pair <= v3_pair;
    v2_index <= v1_index;
    v3_index <= v2_index;
    v4_index <= v3_index;
    v2_half <= v1_half;
    v3_half <= v2_half;
    v4_half <= v3_half;
    v2_source <= v1_source;
    v3_source <= v2_source;
    v4_source <= v3_source;
    v2_tag <= v1_tag;
    v3_tag <= v2_tag;
    v4_tag <= v3_tag;
    v2_round_offset <= v1_round_offset;
    v3_round_offset <= v2_round_offset;
    v4_round_offset <= v3_round_offset;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      v1_valid <= 1'b0;
      v2_valid <= 1'b0;
      v3_valid <= 1'b0;
      v4_valid <= 1'b0;
    end else begin
      v1_valid <= vs_active;
      v2_valid <= v1_valid;
      v3_valid <= v2_valid;
      v4_valid <= v3_valid;
    end
  end

  // LANES
  logic [8*LANES-1:0] v4_pred;

  for (genvar l = 0; l < LANES; l++) begin : g_vlane
    dalea_filter_lane #(
      .SAMPLE_WIDTH (14),
      .SHIFT        (10),
      .CLIP         (1'b1),
      .RESULT_WIDTH (8)
    ) u_lane (
      .clk       (vlane_clock),
      .samples   (v1_samples[14*l +: 112]),
      .half_taps (v1_taps),
      .result    (v4_pred[8*l +: 8])
    );
  end

  // COLUMN STREAM
  assign col_valid = v4_valid & ((LANES == 4) | v4_half);

  if (LANES == 4) begin : g_column_full
    assign col_pred = v4_pred;
  end else begin : g_column_halves
    logic [15:0] upper_rows_pending;

    always_ff @(posedge clk) begin
      if (v4_valid && !v4_half) begin
        upper_rows_pending <= v4_pred;
      end
    end

    assign col_pred = {v4_pred, upper_rows_pending};
  end

  assign col_src = v4_source;
  assign col_index = v4_index;
  assign col_pair = v4_pair;
  assign col_tag = v4_tag;
  assign col_round_offset = v4_round_offset;

  // CHECKS

  always_ff @(posedge clk) begin
    if (!in_reset && hpass_start) begin
      assert (hpass_free)
        else $error("horizontal pass started while busy");
    end
    if (!in_reset && hp_write_q) begin
      assert (bank_busy[hp_bank] && !bank_written[hp_bank])
        else $error("h-pass bank written outside its horizontal pass");
    end
    if (!in_reset && ld_begin) begin
      assert (!(hp_busy && ld_match[hp_bank]))
        else $error("window load from a bank still being written");
    end
  end

endmodule
