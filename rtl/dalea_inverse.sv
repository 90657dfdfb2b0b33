// Dequantizer, decoder inverse DCT, reconstruction and distortion of the costing chain.
module dalea_inverse (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_reset, // assertions only
  input  logic        scan_en,

  // TILE COLUMN STREAM
  input  logic        col_valid,
  input  logic [31:0] col_pred,
  input  logic [31:0] col_src,

  // CONFIGURATION
  input  logic [15:0] cfg_q_dc,
  input  logic [15:0] cfg_q_ac,

  // LEVEL ROW WRITES
  input  logic        w1_enable,
  input  logic [2:0]  w1_slot,
  input  logic [1:0]  w1_row,

  // REGISTER FILE
  output logic        r2_enable,
  output logic [2:0]  r2_slot,
  output logic [1:0]  r2_row,
  output logic [31:0] r2_select,
  input  logic [63:0] r2_data,
  output logic        w2_enable,
  output logic [2:0]  w2_slot,
  output logic [1:0]  w2_row,
  output logic [63:0] w2_data,
  output logic        w2_enable_next,
  output logic [2:0]  w2_slot_next,
  output logic [1:0]  w2_row_next,
  output logic        r3_enable,
  output logic [2:0]  r3_slot,
  output logic [1:0]  r3_column,
  output logic [31:0] r3_select,
  input  logic [63:0] r3_data,

  // RECONSTRUCTION AND DISTORTION
  output logic        recon_valid,
  output logic [1:0]  recon_tile,
  output logic [1:0]  recon_column,
  output logic [31:0] recon_data,     // row i at [8i+7:8i]
  output logic        dist_valid,
  output logic [21:0] dist_value
);

  // R2 LEVEL ROW READ
  always_ff @(posedge clk) begin
    if (rst) begin
      r2_enable <= 1'b0;
    end else begin
      r2_enable <= w1_enable;
    end
  end

  always_ff @(posedge clk) begin
    r2_slot <= w1_slot;
    r2_row <= w1_row;
    r2_select <= 32'd1 << {w1_slot, w1_row};
  end

  logic       level_valid;
  logic       level_clk;
  logic [2:0] level_slot;
  logic [1:0] level_row;

  dalea_clock_gate u_gate_level (
    .clk     (clk),
    .enable  (r2_enable),
    .scan_en (scan_en),
    .gclk    (level_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= r2_enable;
    end
  end

  always_ff @(posedge level_clk) begin
    level_slot <= r2_slot;
    level_row <= r2_row;
  end

  // QUANTIZER STEPS
  // Local copies keep the wire from the intake tables out of the multiplier stage. The tables
  // change only while the chain is idle, so the copies never lag a block.
  logic [15:0] step_dc;
  logic [15:0] step_ac;

  always_ff @(posedge clk) begin
    step_dc <= cfg_q_dc;
    step_ac <= cfg_q_ac;
  end

  // LEVEL INPUT
  // The R2 data crosses from the register file, so it is registered here before the multiplier.
  logic [14:0] input_magnitude_ones_next [4];
  logic [3:0]  input_negative_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      input_negative_next[i] = r2_data[16*i + 15];
      input_magnitude_ones_next[i] = r2_data[16*i +: 15] ^ {15{input_negative_next[i]}};
    end
  end

  logic        input_valid;
  logic        input_clk;
  logic [14:0] input_magnitude_ones [4];
  logic [3:0]  input_negative;
  logic [15:0] input_step_first;      // step of lane 0, DC on row 0
  logic [2:0]  input_slot;
  logic [1:0]  input_row;

  dalea_clock_gate u_gate_input (
    .clk     (clk),
    .enable  (level_valid),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= level_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    for (int i = 0; i < 4; i++) begin
      input_magnitude_ones[i] <= input_magnitude_ones_next[i];
    end
    input_step_first <= level_row == 2'd0 ? step_dc : step_ac;
    input_negative <= input_negative_next;
    input_slot <= level_slot;
    input_row <= level_row;
  end

  // DEQUANTIZER PRODUCTS
  // |L| * q is formed as (L ^ s) * q + s * q, with one product for each 4-bit digit of q.
  logic [18:0] digit_product_next [4][4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [15:0] step;

      step = i == 0 ? input_step_first : step_ac;
      for (int j = 0; j < 4; j++) begin
        digit_product_next[i][j] = 19'(input_magnitude_ones[i]) * 19'(step[4*j +: 4])
                                 + (input_negative[i] ? 19'(step[4*j +: 4]) : 19'd0);
      end
    end
  end

  logic        dequant_valid;
  logic        dequant_clk;
  logic [18:0] digit_product [4][4];
  logic [3:0]  dequant_negative;
  logic [2:0]  dequant_slot;
  logic [1:0]  dequant_row;

  dalea_clock_gate u_gate_dequant (
    .clk     (clk),
    .enable  (input_valid),
    .scan_en (scan_en),
    .gclk    (dequant_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      dequant_valid <= 1'b0;
    end else begin
      dequant_valid <= input_valid;
    end
  end

  always_ff @(posedge dequant_clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        digit_product[i][j] <= digit_product_next[i][j];
      end
    end
    dequant_negative <= input_negative;
    dequant_slot <= input_slot;
    dequant_row <= input_row;
  end

  // DEQUANTIZER SUM AND CLAMP
  // Only the low 24 bits of |L| * q survive the mask. The negated sum is formed beside the sum
  // rather than from it, so the sign costs a mux and not a second carry chain.
  logic signed [15:0] dequant_next [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [23:0] masked;
      logic [15:0] negated;
      logic        saturate;

      masked = 24'(digit_product[i][0])
             + (24'(digit_product[i][1]) << 4)
             + (24'(digit_product[i][2]) << 8)
             + (24'(digit_product[i][3]) << 12);
      negated = 16'd0
              - 16'(digit_product[i][0])
              - (16'(digit_product[i][1]) << 4)
              - (16'(digit_product[i][2]) << 8)
              - (16'(digit_product[i][3]) << 12);
      saturate = masked[23:15] != 9'd0;
      if (dequant_negative[i]) begin
        dequant_next[i] = saturate ? -16'sd32768 : $signed(negated);
      end else begin
        dequant_next[i] = saturate ? 16'sd32767 : $signed(masked[15:0]);
      end
    end
  end

  logic               coefficient_valid;
  logic               coefficient_clk;
  logic signed [15:0] coefficient [4];
  logic [2:0]         coefficient_slot;
  logic [1:0]         coefficient_row;

  dalea_clock_gate u_gate_coefficient (
    .clk     (clk),
    .enable  (dequant_valid),
    .scan_en (scan_en),
    .gclk    (coefficient_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      coefficient_valid <= 1'b0;
    end else begin
      coefficient_valid <= dequant_valid;
    end
  end

  always_ff @(posedge coefficient_clk) begin
    for (int i = 0; i < 4; i++) begin
      coefficient[i] <= dequant_next[i];
    end
    coefficient_slot <= dequant_slot;
    coefficient_row <= dequant_row;
  end

  // ROW PASS
  logic row_valid;

  dalea_idct4 #(
    .INPUT_WIDTH (16),
    .TAG_WIDTH   (5),
    .COLUMN      (0)
  ) u_row_idct (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (coefficient_valid),
    .in_data        ({coefficient[3], coefficient[2], coefficient[1], coefficient[0]}),
    .in_tag         ({coefficient_slot, coefficient_row}),
    .out_valid      (row_valid),
    .out_data       (w2_data),
    .out_tag        ({w2_slot, w2_row}),
    .out_valid_next (w2_enable_next),
    .out_tag_next   ({w2_slot_next, w2_row_next})
  );

  assign w2_enable = row_valid;

  // R3 COLUMN SEQUENCE
  // The four column reads of a tile start in the cycle after its last row is written.
  logic column_start;

  assign column_start = w2_enable && w2_row == 2'd3;

  // The select steps one column left with the count. After column 3 it moves into the next tile,
  // but the read enable is low by then.
  always_ff @(posedge clk) begin
    if (rst) begin
      r3_enable <= 1'b0;
      r3_column <= 2'd0;
      r3_select <= '0;
    end else if (column_start) begin
      r3_enable <= 1'b1;
      r3_column <= 2'd0;
      r3_select <= 32'd1 << {w2_slot, 2'd0};
    end else if (r3_enable) begin
      r3_enable <= r3_column != 2'd3;
      r3_column <= r3_column + 2'd1;
      r3_select <= {r3_select[30:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (column_start) begin
      r3_slot <= w2_slot;
    end
  end

  logic       residual_read_valid;
  logic       residual_read_clk;
  logic [1:0] residual_read_tile;
  logic [1:0] residual_read_column;

  dalea_clock_gate u_gate_residual_read (
    .clk     (clk),
    .enable  (r3_enable),
    .scan_en (scan_en),
    .gclk    (residual_read_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      residual_read_valid <= 1'b0;
    end else begin
      residual_read_valid <= r3_enable;
    end
  end

  always_ff @(posedge residual_read_clk) begin
    residual_read_tile <= r3_slot[1:0];
    residual_read_column <= r3_column;
  end

  // COLUMN PASS
  logic        residual_valid;
  logic        residual_first;
  logic [63:0] residual_data;
  logic [1:0]  residual_tile;
  logic [1:0]  residual_column;

  dalea_idct4 #(
    .INPUT_WIDTH (16),
    .TAG_WIDTH   (4),
    .COLUMN      (1)
  ) u_column_idct (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (residual_read_valid),
    .in_data        (r3_data),
    .in_tag         ({residual_read_tile, residual_read_column}),
    .out_valid      (residual_valid),
    .out_data       (residual_data),
    .out_tag        ({residual_tile, residual_column}),
    .out_valid_next (),
    .out_tag_next   ()
  );

  assign residual_first = residual_tile == 2'd0 && residual_column == 2'd0;

  // DELAY MEMORY
  // Source and prediction wait here from the residual to the reconstruction. Row i holds the
  // prediction in [16i+7:16i] and the source in [16i+15:16i+8]. The read is issued two cycles
  // ahead of the column pass output, so that its data register lines up with it.
  logic [5:0]  delay_write_address;
  logic [5:0]  delay_read_address;
  logic [63:0] delay_write_data;
  logic [63:0] delay_read_data;
  logic        delay_request;
  logic        delay_read;
  logic        delay_data_valid;
  logic        delay_clk;
  logic [63:0] delay_data;

  for (genvar i = 0; i < 4; i++) begin : g_delay_word
    assign delay_write_data[16*i +: 16] = {col_src[8*i +: 8], col_pred[8*i +: 8]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_write_address <= 6'd0;
      delay_read_address <= 6'd0;
      delay_request <= 1'b0;
      delay_read <= 1'b0;
      delay_data_valid <= 1'b0;
    end else begin
      delay_request <= residual_read_valid;
      delay_read <= delay_request;
      if (col_valid) begin
        delay_write_address <= delay_write_address + 6'd1;
      end
      if (delay_read) begin
        delay_read_address <= delay_read_address + 6'd1;
      end
      delay_data_valid <= delay_read;
    end
  end

  dalea_sram_rf u_delay_mem (
    .clk           (clk),
    .write         (col_valid),
    .write_address (delay_write_address),
    .write_data    (delay_write_data),
    .write_mask    ({64{1'b1}}),
    .read          (delay_read),
    .read_address  (delay_read_address),
    .read_data     (delay_read_data)
  );

  dalea_clock_gate u_gate_delay (
    .clk     (clk),
    .enable  (delay_data_valid),
    .scan_en (scan_en),
    .gclk    (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_data <= delay_read_data;
  end

  // RECONSTRUCTION
  // The error magnitude against the source is formed beside the clipped sum rather than from it,
  // so the square stage starts from a registered 8-bit value.
  logic [31:0] recon_next;
  logic [7:0]  error_next [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [15:0] sum;
      logic signed [15:0] above;
      logic signed [15:0] below;
      logic [7:0]         prediction;
      logic [7:0]         source;

      prediction = delay_data[16*i +: 8];
      source = delay_data[16*i + 8 +: 8];
      sum = $signed(residual_data[16*i +: 16]) + $signed({8'd0, prediction});
      above = $signed({8'd0, source}) - $signed({8'd0, prediction}) - $signed(residual_data[16*i +: 16]);
      below = $signed(residual_data[16*i +: 16]) + $signed({8'd0, prediction}) - $signed({8'd0, source});
      if (sum < 16'sd0) begin
        recon_next[8*i +: 8] = 8'd0;
        error_next[i] = source;
      end else if (sum > 16'sd255) begin
        recon_next[8*i +: 8] = 8'd255;
        error_next[i] = 8'd255 - source;
      end else begin
        recon_next[8*i +: 8] = sum[7:0];
        error_next[i] = above[15] ? below[7:0] : above[7:0];
      end
    end
  end

  logic       recon_clk;
  logic       recon_first;
  logic       recon_last;
  logic [7:0] recon_error [4];

  dalea_clock_gate u_gate_recon (
    .clk     (clk),
    .enable  (residual_valid),
    .scan_en (scan_en),
    .gclk    (recon_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      recon_valid <= 1'b0;
    end else begin
      recon_valid <= residual_valid;
    end
  end

  always_ff @(posedge recon_clk) begin
    recon_data <= recon_next;
    for (int i = 0; i < 4; i++) begin
      recon_error[i] <= error_next[i];
    end
    recon_tile <= residual_tile;
    recon_column <= residual_column;
    recon_first <= residual_first;
    recon_last <= residual_tile == 2'd3 && residual_column == 2'd3;
  end

  // SQUARED ERROR
  // Each square has a stage of its own, and the four squares join the running sum in the next.
  // The square is summed as a squarer, e^2 = sum of e[b] * (4^b + 2^(2b+2) * (e >> (b+1))), which
  // has half the partial products of a general multiplier and half the load on each error bit.
  logic [15:0] square_next [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [7:0] error;

      error = recon_error[i];
      square_next[i] = 16'd0;
      for (int b = 0; b < 8; b++) begin
        square_next[i] = square_next[i] + ({16{error[b]}} & (16'({error >> (b + 1), 2'b01}) << (2*b)));
      end
    end
  end

  logic        square_valid;
  logic        square_clk;
  logic        square_first;
  logic        square_last;
  logic [15:0] square [4];

  dalea_clock_gate u_gate_square (
    .clk     (clk),
    .enable  (recon_valid),
    .scan_en (scan_en),
    .gclk    (square_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= recon_valid;
    end
  end

  always_ff @(posedge square_clk) begin
    for (int i = 0; i < 4; i++) begin
      square[i] <= square_next[i];
    end
    square_first <= recon_first;
    square_last <= recon_last;
  end

  // DISTORTION SUM
  logic [21:0] dist_start;
  logic        sum_clk;

  assign dist_start = square_first ? 22'd0 : dist_value;

  dalea_clock_gate u_gate_sum (
    .clk     (clk),
    .enable  (square_valid),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    dist_value <= dist_start + 22'(square[0]) + 22'(square[1]) + 22'(square[2]) + 22'(square[3]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dist_valid <= 1'b0;
    end else begin
      dist_valid <= square_valid && square_last;
    end
  end

  // ASSERTIONS
  always @(posedge clk) begin
    if (!in_reset && column_start) begin
      assert (!r3_enable || r3_column == 2'd3) else $error("tile columns requested while a column sequence runs");
    end
  end

endmodule
