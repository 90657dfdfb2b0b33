// Residual, forward 4x4 DCT and quantizer of the costing chain.
module dalea_forward (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_reset, // assertions only
  input  logic        scan_en,

  // TILE COLUMN STREAM
  input  logic        col_valid,
  input  logic [31:0] col_pred,
  input  logic [31:0] col_src,
  input  logic [3:0]  col_index,
  input  logic [3:0]  col_pair,
  input  logic [7:0]  col_round_offset,

  // CONFIGURATION
  input  logic [15:0] cfg_recip_dc,
  input  logic [15:0] cfg_recip_ac,

  // REGISTER FILE
  output logic        w0_enable,
  output logic [2:0]  w0_slot,
  output logic [1:0]  w0_column,
  output logic [63:0] w0_data,
  output logic        w0_enable_next,
  output logic [2:0]  w0_slot_next,
  output logic [1:0]  w0_column_next,
  output logic        r0_enable,
  output logic [2:0]  r0_slot,
  output logic [1:0]  r0_row,
  output logic [31:0] r0_select,
  input  logic [63:0] r0_data,
  output logic        w1_enable,
  output logic [2:0]  w1_slot,
  output logic [1:0]  w1_row,
  output logic [3:0]  w1_pair,
  output logic [63:0] w1_data,
  output logic        w1_enable_next,
  output logic [2:0]  w1_slot_next,
  output logic [1:0]  w1_row_next
);

  // TILE SLOT
  // The slot's top bit toggles with every pair rather than following the pair index, because
  // pair 8 and the next block's pair 0 are both even and can follow each other directly.
  logic slot_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_parity <= 1'b0;
    end else if (col_valid && col_index == 4'd15) begin
      slot_parity <= !slot_parity;
    end
  end

  // COLUMN BUTTERFLY
  logic signed [8:0]  residual [4];
  logic signed [9:0]  column_s0;
  logic signed [9:0]  column_s1;
  logic signed [10:0] column_sum_next;
  logic signed [10:0] column_diff_next;
  logic signed [9:0]  column_d0_next;
  logic signed [9:0]  column_d1_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      residual[i] = $signed({1'b0, col_src[8*i +: 8]}) - $signed({1'b0, col_pred[8*i +: 8]});
    end
    column_s0 = 10'(residual[0]) + 10'(residual[3]);
    column_s1 = 10'(residual[1]) + 10'(residual[2]);
    column_d0_next = 10'(residual[0]) - 10'(residual[3]);
    column_d1_next = 10'(residual[1]) - 10'(residual[2]);
    column_sum_next = 11'(column_s0) + 11'(column_s1);
    column_diff_next = 11'(column_s0) - 11'(column_s1);
  end

  logic               column_valid;
  logic               column_clk;
  logic signed [10:0] column_sum;
  logic signed [10:0] column_diff;
  logic signed [9:0]  column_d0;
  logic signed [9:0]  column_d1;
  logic [2:0]         column_slot;
  logic [1:0]         column_position;
  logic [3:0]         column_pair;
  logic [7:0]         column_offset;

  dalea_clock_gate u_gate_column (
    .clk     (clk),
    .enable  (col_valid),
    .scan_en (scan_en),
    .gclk    (column_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= col_valid;
    end
  end

  always_ff @(posedge column_clk) begin
    column_sum <= column_sum_next;
    column_diff <= column_diff_next;
    column_d0 <= column_d0_next;
    column_d1 <= column_d1_next;
    column_slot <= {slot_parity, col_index[3:2]};
    column_position <= col_index[1:0];
    column_pair <= col_pair;
    column_offset <= col_round_offset;
  end

  // COLUMN PRODUCTS AND W0
  // The column pass input is 4 * E, so the Round2 by 12 becomes a Round2 by 10 on E.
  logic signed [23:0] column_x0;
  logic signed [23:0] column_x1;
  logic signed [23:0] column_x2;
  logic signed [23:0] column_x3;

  // The constant multiplies are written as signed-digit shift-adds (2896 = 2048 + 1024 - 128 -
  // 64 + 16, 1567 = 1024 + 512 + 32 - 1, 3784 = 4096 - 256 - 64 + 8), which map to a much
  // shallower adder tree than a multiply by a constant.
  logic signed [23:0] column_sum_wide;
  logic signed [23:0] column_diff_wide;
  logic signed [23:0] column_d0_wide;
  logic signed [23:0] column_d1_wide;

  always_comb begin
    column_sum_wide = 24'(column_sum);
    column_diff_wide = 24'(column_diff);
    column_d0_wide = 24'(column_d0);
    column_d1_wide = 24'(column_d1);
    column_x0 = (column_sum_wide <<< 11) + (column_sum_wide <<< 10) - (column_sum_wide <<< 7) - (column_sum_wide <<< 6)
              + (column_sum_wide <<< 4) + 24'sd512;
    column_x2 = (column_diff_wide <<< 11) + (column_diff_wide <<< 10) - (column_diff_wide <<< 7) - (column_diff_wide <<< 6)
              + (column_diff_wide <<< 4) + 24'sd512;
    column_x1 = (column_d1_wide <<< 10) + (column_d1_wide <<< 9) + (column_d1_wide <<< 5) - column_d1_wide
              + (column_d0_wide <<< 12) - (column_d0_wide <<< 8) - (column_d0_wide <<< 6) + (column_d0_wide <<< 3) + 24'sd512;
    column_x3 = (column_d0_wide <<< 10) + (column_d0_wide <<< 9) + (column_d0_wide <<< 5) - column_d0_wide
              - (column_d1_wide <<< 12) + (column_d1_wide <<< 8) + (column_d1_wide <<< 6) - (column_d1_wide <<< 3) + 24'sd512;
  end

  logic       w0_clk;
  logic [3:0] w0_pair;
  logic [7:0] w0_offset;

  dalea_clock_gate u_gate_w0 (
    .clk     (clk),
    .enable  (column_valid),
    .scan_en (scan_en),
    .gclk    (w0_clk)
  );

  assign w0_enable_next = column_valid;
  assign w0_slot_next = column_slot;
  assign w0_column_next = column_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      w0_enable <= 1'b0;
    end else begin
      w0_enable <= column_valid;
    end
  end

  always_ff @(posedge w0_clk) begin
    w0_data[15:0] <= 16'(column_x0 >>> 10);
    w0_data[31:16] <= 16'(column_x1 >>> 10);
    w0_data[47:32] <= 16'(column_x2 >>> 10);
    w0_data[63:48] <= 16'(column_x3 >>> 10);
    w0_slot <= column_slot;
    w0_column <= column_position;
    w0_pair <= column_pair;
    w0_offset <= column_offset;
  end

  // R0 ROW SEQUENCE
  // The four row reads of a tile start in the cycle after its last column is written.
  logic       row_start;
  logic [3:0] r0_pair;
  logic [7:0] r0_offset;

  assign row_start = w0_enable && w0_column == 2'd3;

  // The select steps one row left with the count. After row 3 it moves into the next tile, but
  // the read enable is low by then.
  always_ff @(posedge clk) begin
    if (rst) begin
      r0_enable <= 1'b0;
      r0_row <= 2'd0;
      r0_select <= '0;
    end else if (row_start) begin
      r0_enable <= 1'b1;
      r0_row <= 2'd0;
      r0_select <= 32'd1 << {w0_slot, 2'd0};
    end else if (r0_enable) begin
      r0_enable <= r0_row != 2'd3;
      r0_row <= r0_row + 2'd1;
      r0_select <= {r0_select[30:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      r0_slot <= w0_slot;
      r0_pair <= w0_pair;
      r0_offset <= w0_offset;
    end
  end

  logic       read_valid;
  logic       read_clk;
  logic [2:0] read_slot;
  logic [1:0] read_row;
  logic [3:0] read_pair;
  logic [7:0] read_offset;

  dalea_clock_gate u_gate_read (
    .clk     (clk),
    .enable  (r0_enable),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= r0_enable;
    end
  end

  always_ff @(posedge read_clk) begin
    read_slot <= r0_slot;
    read_row <= r0_row;
    read_pair <= r0_pair;
    read_offset <= r0_offset;
  end

  // ROW BUTTERFLY
  // Column-pass outputs stay within +-2885, so 13 bits of each entry are used.
  logic signed [12:0] row_input [4];
  logic signed [13:0] row_s0;
  logic signed [13:0] row_s1;
  logic signed [14:0] row_sum_next;
  logic signed [14:0] row_diff_next;
  logic signed [13:0] row_d0_next;
  logic signed [13:0] row_d1_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row_input[i] = $signed(r0_data[16*i +: 13]);
    end
    row_s0 = 14'(row_input[0]) + 14'(row_input[3]);
    row_s1 = 14'(row_input[1]) + 14'(row_input[2]);
    row_d0_next = 14'(row_input[0]) - 14'(row_input[3]);
    row_d1_next = 14'(row_input[1]) - 14'(row_input[2]);
    row_sum_next = 15'(row_s0) + 15'(row_s1);
    row_diff_next = 15'(row_s0) - 15'(row_s1);
  end

  logic               butterfly_valid;
  logic               butterfly_clk;
  logic signed [14:0] row_sum;
  logic signed [14:0] row_diff;
  logic signed [13:0] row_d0;
  logic signed [13:0] row_d1;
  logic [2:0]         butterfly_slot;
  logic [1:0]         butterfly_row;
  logic [3:0]         butterfly_pair;
  logic [7:0]         butterfly_offset;

  dalea_clock_gate u_gate_butterfly (
    .clk     (clk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .gclk    (butterfly_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      butterfly_valid <= 1'b0;
    end else begin
      butterfly_valid <= read_valid;
    end
  end

  always_ff @(posedge butterfly_clk) begin
    row_sum <= row_sum_next;
    row_diff <= row_diff_next;
    row_d0 <= row_d0_next;
    row_d1 <= row_d1_next;
    butterfly_slot <= read_slot;
    butterfly_row <= read_row;
    butterfly_pair <= read_pair;
    butterfly_offset <= read_offset;
  end

  // QUANTIZER RECIPROCALS
  // Local copies keep the wire from the intake tables out of the multiplier stage. The tables
  // change only while the chain is idle, so the copies never lag a block.
  logic [15:0] recip_dc;
  logic [15:0] recip_ac;

  always_ff @(posedge clk) begin
    recip_dc <= cfg_recip_dc;
    recip_ac <= cfg_recip_ac;
  end

  // ROW PRODUCTS
  logic signed [27:0] row_y0;
  logic signed [27:0] row_y1;
  logic signed [27:0] row_y2;
  logic signed [27:0] row_y3;

  logic signed [27:0] row_sum_wide;
  logic signed [27:0] row_diff_wide;
  logic signed [27:0] row_d0_wide;
  logic signed [27:0] row_d1_wide;

  always_comb begin
    row_sum_wide = 28'(row_sum);
    row_diff_wide = 28'(row_diff);
    row_d0_wide = 28'(row_d0);
    row_d1_wide = 28'(row_d1);
    row_y0 = (row_sum_wide <<< 11) + (row_sum_wide <<< 10) - (row_sum_wide <<< 7) - (row_sum_wide <<< 6)
           + (row_sum_wide <<< 4) + 28'sd2048;
    row_y2 = (row_diff_wide <<< 11) + (row_diff_wide <<< 10) - (row_diff_wide <<< 7) - (row_diff_wide <<< 6)
           + (row_diff_wide <<< 4) + 28'sd2048;
    row_y1 = (row_d1_wide <<< 10) + (row_d1_wide <<< 9) + (row_d1_wide <<< 5) - row_d1_wide
           + (row_d0_wide <<< 12) - (row_d0_wide <<< 8) - (row_d0_wide <<< 6) + (row_d0_wide <<< 3) + 28'sd2048;
    row_y3 = (row_d0_wide <<< 10) + (row_d0_wide <<< 9) + (row_d0_wide <<< 5) - row_d0_wide
           - (row_d1_wide <<< 12) + (row_d1_wide <<< 8) + (row_d1_wide <<< 6) - (row_d1_wide <<< 3) + 28'sd2048;
  end

  logic               coefficient_valid;
  logic               coefficient_clk;
  logic signed [13:0] coefficient [4];
  logic [2:0]         coefficient_slot;
  logic [1:0]         coefficient_row;
  logic [3:0]         coefficient_pair;
  logic [7:0]         coefficient_offset;

  dalea_clock_gate u_gate_coefficient (
    .clk     (clk),
    .enable  (butterfly_valid),
    .scan_en (scan_en),
    .gclk    (coefficient_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      coefficient_valid <= 1'b0;
    end else begin
      coefficient_valid <= butterfly_valid;
    end
  end

  always_ff @(posedge coefficient_clk) begin
    coefficient[0] <= 14'(row_y0 >>> 12);
    coefficient[1] <= 14'(row_y1 >>> 12);
    coefficient[2] <= 14'(row_y2 >>> 12);
    coefficient[3] <= 14'(row_y3 >>> 12);
    coefficient_slot <= butterfly_slot;
    coefficient_row <= butterfly_row;
    coefficient_pair <= butterfly_pair;
    coefficient_offset <= butterfly_offset;
  end

  // LANE RECIPROCALS
  // Each lane has its own copy, so a reciprocal bit drives one multiplier only. The copies are
  // behind clock gates of their own because synthesis merges flops that share data and clock.
  logic [3:0][15:0] coefficient_recip;  // lane 0 takes the DC reciprocal on row 0

  for (genvar i = 0; i < 4; i++) begin : g_recip
    logic        recip_clk;
    logic [15:0] recip_copy;

    dalea_clock_gate u_gate_recip (
      .clk     (clk),
      .enable  (butterfly_valid),
      .scan_en (scan_en),
      .gclk    (recip_clk)
    );

    always_ff @(posedge recip_clk) begin
      recip_copy <= i == 0 && butterfly_row == 2'd0 ? recip_dc : recip_ac;
    end

    assign coefficient_recip[i] = recip_copy;
  end

  // QUANTIZER PRODUCTS
  // |Y| * recip is formed as (Y ^ s) * recip + s * recip, so no negation sits before the
  // multiplier. Each 16-bit reciprocal is split into four 4-bit digits with a product each.
  logic [16:0] digit_product_next [4][4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic        negative;
      logic [12:0] magnitude_ones;
      logic [15:0] recip;

      negative = coefficient[i][13];
      magnitude_ones = coefficient[i][12:0] ^ {13{negative}};
      recip = coefficient_recip[i];
      for (int j = 0; j < 4; j++) begin
        digit_product_next[i][j] = 17'(magnitude_ones) * 17'(recip[4*j +: 4]) + (negative ? 17'(recip[4*j +: 4]) : 17'd0);
      end
    end
  end

  logic        product_valid;
  logic        product_clk;
  logic [16:0] digit_product [4][4];
  logic [3:0]  product_negative;
  logic [2:0]  product_slot;
  logic [1:0]  product_row;
  logic [3:0]  product_pair;
  logic [7:0]  product_offset;

  dalea_clock_gate u_gate_product (
    .clk     (clk),
    .enable  (coefficient_valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= coefficient_valid;
    end
  end

  always_ff @(posedge product_clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        digit_product[i][j] <= digit_product_next[i][j];
      end
      product_negative[i] <= coefficient[i][13];
    end
    product_slot <= coefficient_slot;
    product_row <= coefficient_row;
    product_pair <= coefficient_pair;
    product_offset <= coefficient_offset;
  end

  // QUANTIZER SUM
  logic [15:0] magnitude_next [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [29:0] scaled;

      scaled = 30'(digit_product[i][0])
             + (30'(digit_product[i][1]) << 4)
             + (30'(digit_product[i][2]) << 8)
             + (30'(digit_product[i][3]) << 12)
             + (30'(product_offset) << 8);
      magnitude_next[i] = scaled[29:16];
    end
  end

  logic        magnitude_valid;
  logic        magnitude_clk;
  logic [15:0] magnitude [4];
  logic [3:0]  magnitude_negative;
  logic [2:0]  magnitude_slot;
  logic [1:0]  magnitude_row;
  logic [3:0]  magnitude_pair;

  dalea_clock_gate u_gate_magnitude (
    .clk     (clk),
    .enable  (product_valid),
    .scan_en (scan_en),
    .gclk    (magnitude_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= product_valid;
    end
  end

  always_ff @(posedge magnitude_clk) begin
    for (int i = 0; i < 4; i++) begin
      magnitude[i] <= magnitude_next[i];
    end
    magnitude_negative <= product_negative;
    magnitude_slot <= product_slot;
    magnitude_row <= product_row;
    magnitude_pair <= product_pair;
  end

  // LEVEL SIGN AND W1
  logic [15:0] level_next [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      level_next[i] = magnitude_negative[i] ? -magnitude[i] : magnitude[i];
    end
  end

  logic w1_clk;

  dalea_clock_gate u_gate_w1 (
    .clk     (clk),
    .enable  (magnitude_valid),
    .scan_en (scan_en),
    .gclk    (w1_clk)
  );

  assign w1_enable_next = magnitude_valid;
  assign w1_slot_next = magnitude_slot;
  assign w1_row_next = magnitude_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      w1_enable <= 1'b0;
    end else begin
      w1_enable <= magnitude_valid;
    end
  end

  always_ff @(posedge w1_clk) begin
    for (int i = 0; i < 4; i++) begin
      w1_data[16*i +: 16] <= level_next[i];
    end
    w1_slot <= magnitude_slot;
    w1_row <= magnitude_row;
    w1_pair <= magnitude_pair;
  end

  // ASSERTIONS
  always @(posedge clk) begin
    if (!in_reset && row_start) begin
      assert (!r0_enable || r0_row == 2'd3) else $error("tile rows requested while a row sequence runs");
    end
  end

endmodule
