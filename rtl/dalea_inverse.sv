// Dequantizer, decoder inverse DCT, reconstruction and distortion of the costing chain.
module dalea_inverse (
  input  logic        clk,
  input  logic        rst,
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
  input  logic [63:0] r2_data,
  output logic        w2_enable,
  output logic [2:0]  w2_slot,
  output logic [1:0]  w2_row,
  output logic [63:0] w2_data,
  output logic        r3_enable,
  output logic [2:0]  r3_slot,
  output logic [1:0]  r3_column,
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

  // DEQUANTIZER FIRST STAGE
  // |L| * q is formed as (L ^ s) * q + s * q in two 15x8 halves. Only the low 24 bits of the
  // product survive the mask, so 16 bits of the high half are kept.
  logic [22:0] dequant_low_next [4];
  logic [22:0] dequant_high_next [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic        negative;
      logic [14:0] magnitude_ones;
      logic [15:0] step;

      negative = r2_data[16*i + 15];
      magnitude_ones = r2_data[16*i +: 15] ^ {15{negative}};
      step = (i == 0 && level_row == 2'd0) ? cfg_q_dc : cfg_q_ac;
      dequant_low_next[i] = 23'(magnitude_ones) * 23'(step[7:0]) + (negative ? 23'(step[7:0]) : 23'd0);
      dequant_high_next[i] = 23'(magnitude_ones) * 23'(step[15:8]) + (negative ? 23'(step[15:8]) : 23'd0);
    end
  end

  logic        dequant_valid;
  logic        dequant_clk;
  logic [22:0] dequant_low [4];
  logic [15:0] dequant_high [4];
  logic [3:0]  dequant_negative;
  logic [2:0]  dequant_slot;
  logic [1:0]  dequant_row;

  dalea_clock_gate u_gate_dequant (
    .clk     (clk),
    .enable  (level_valid),
    .scan_en (scan_en),
    .gclk    (dequant_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      dequant_valid <= 1'b0;
    end else begin
      dequant_valid <= level_valid;
    end
  end

  always_ff @(posedge dequant_clk) begin
    for (int i = 0; i < 4; i++) begin
      dequant_low[i] <= dequant_low_next[i];
      dequant_high[i] <= dequant_high_next[i][15:0];
      dequant_negative[i] <= r2_data[16*i + 15];
    end
    dequant_slot <= level_slot;
    dequant_row <= level_row;
  end

  // DEQUANTIZER SECOND STAGE
  logic signed [15:0] dequant_next [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [23:0] masked;
      logic        saturate;

      masked = {dequant_high[i], 8'd0} + 24'(dequant_low[i]);
      saturate = masked[23:15] != 9'd0;
      if (dequant_negative[i]) begin
        dequant_next[i] = saturate ? -16'sd32768 : -$signed(masked[15:0]);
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
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (coefficient_valid),
    .in_data   ({coefficient[3], coefficient[2], coefficient[1], coefficient[0]}),
    .in_tag    ({coefficient_slot, coefficient_row}),
    .out_valid (row_valid),
    .out_data  (w2_data),
    .out_tag   ({w2_slot, w2_row})
  );

  assign w2_enable = row_valid;

  // R3 COLUMN SEQUENCE
  // The four column reads of a tile start in the cycle after its last row is written.
  logic column_start;

  assign column_start = w2_enable && w2_row == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      r3_enable <= 1'b0;
      r3_column <= 2'd0;
    end else if (column_start) begin
      r3_enable <= 1'b1;
      r3_column <= 2'd0;
    end else if (r3_enable) begin
      r3_enable <= r3_column != 2'd3;
      r3_column <= r3_column + 2'd1;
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
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (residual_read_valid),
    .in_data   (r3_data),
    .in_tag    ({residual_read_tile, residual_read_column}),
    .out_valid (residual_valid),
    .out_data  (residual_data),
    .out_tag   ({residual_tile, residual_column})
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
      delay_read <= 1'b0;
      delay_data_valid <= 1'b0;
    end else begin
      delay_read <= residual_read_valid;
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
  logic [31:0] recon_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [15:0] sum;

      sum = $signed(residual_data[16*i +: 16]) + $signed({8'd0, delay_data[16*i +: 8]});
      if (sum < 16'sd0) begin
        recon_next[8*i +: 8] = 8'd0;
      end else if (sum > 16'sd255) begin
        recon_next[8*i +: 8] = 8'd255;
      end else begin
        recon_next[8*i +: 8] = sum[7:0];
      end
    end
  end

  logic        recon_clk;
  logic        recon_first;
  logic        recon_last;
  logic [31:0] recon_src;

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
      recon_src[8*i +: 8] <= delay_data[16*i + 8 +: 8];
    end
    recon_tile <= residual_tile;
    recon_column <= residual_column;
    recon_first <= residual_first;
    recon_last <= residual_tile == 2'd3 && residual_column == 2'd3;
  end

  // SQUARED ERROR
  logic [15:0] square_next [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [8:0] error;

      error = $signed({1'b0, recon_src[8*i +: 8]}) - $signed({1'b0, recon_data[8*i +: 8]});
      square_next[i] = 16'(error * error);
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
  logic [17:0] column_error;
  logic        sum_clk;

  assign column_error = 18'(square[0]) + 18'(square[1]) + 18'(square[2]) + 18'(square[3]);

  dalea_clock_gate u_gate_sum (
    .clk     (clk),
    .enable  (square_valid),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (square_first) begin
      dist_value <= 22'(column_error);
    end else begin
      dist_value <= dist_value + 22'(column_error);
    end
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
    if (!rst && column_start) begin
      assert (!r3_enable || r3_column == 2'd3) else $error("tile columns requested while a column sequence runs");
    end
  end

endmodule
