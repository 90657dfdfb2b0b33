// Four-point inverse DCT of the decoder in four pipeline stages.
module dalea_idct4 #(
  parameter int INPUT_WIDTH = 16,
  parameter int TAG_WIDTH   = 5,      // position of the row or column, carried alongside
  parameter bit COLUMN      = 0       // 1: column pass with Round2 by 4, 0: row pass with 16-bit clamp
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [63:0] in_data,        // element i at [16i+15:16i]
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic        out_valid_next,     // out_valid after the next edge, and out_tag if set
  output logic [TAG_WIDTH-1:0] out_tag_next
);

  // EVEN INPUT BUTTERFLY
  logic signed [INPUT_WIDTH-1:0] element [4];
  logic signed [INPUT_WIDTH:0]   even_sum_next;
  logic signed [INPUT_WIDTH:0]   even_diff_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      element[i] = $signed(in_data[16*i +: INPUT_WIDTH]);
    end
    even_sum_next = (INPUT_WIDTH+1)'(element[0]) + (INPUT_WIDTH+1)'(element[2]);
    even_diff_next = (INPUT_WIDTH+1)'(element[0]) - (INPUT_WIDTH+1)'(element[2]);
  end

  logic                          butterfly_valid;
  logic                          butterfly_clk;
  logic signed [INPUT_WIDTH:0]   even_sum;
  logic signed [INPUT_WIDTH:0]   even_diff;
  logic signed [INPUT_WIDTH-1:0] odd_first;
  logic signed [INPUT_WIDTH-1:0] odd_second;
  logic [TAG_WIDTH-1:0]          butterfly_tag;

  dalea_clock_gate u_gate_butterfly (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (butterfly_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      butterfly_valid <= 1'b0;
    end else begin
      butterfly_valid <= in_valid;
    end
  end

  always_ff @(posedge butterfly_clk) begin
    even_sum <= even_sum_next;
    even_diff <= even_diff_next;
    odd_first <= element[1];
    odd_second <= element[3];
    butterfly_tag <= in_tag;
  end

  // PRODUCTS
  // The constant multiplies are written as signed-digit shift-adds, which map to a much shallower
  // adder tree than a multiply by a constant. The column pass adds its Round2-by-4 offset
  // (8 << 12) to the two even terms here, which carries it into all four outputs of the Hadamard
  // stage.
  localparam int PRODUCT_WIDTH = INPUT_WIDTH + 14;
  localparam int ROTATED_WIDTH = PRODUCT_WIDTH - 12;
  localparam logic signed [PRODUCT_WIDTH-1:0] EVEN_ROUND = COLUMN ? PRODUCT_WIDTH'(34816) : PRODUCT_WIDTH'(2048);

  logic signed [PRODUCT_WIDTH-1:0] sum_wide;
  logic signed [PRODUCT_WIDTH-1:0] diff_wide;
  logic signed [PRODUCT_WIDTH-1:0] first_wide;
  logic signed [PRODUCT_WIDTH-1:0] second_wide;
  logic signed [PRODUCT_WIDTH-1:0] even_product_0;
  logic signed [PRODUCT_WIDTH-1:0] even_product_1;
  logic signed [PRODUCT_WIDTH-1:0] first_by_1567_next;
  logic signed [PRODUCT_WIDTH-1:0] first_by_3784_next;
  logic signed [PRODUCT_WIDTH-1:0] second_by_1567_next;
  logic signed [PRODUCT_WIDTH-1:0] second_by_3784_next;

  always_comb begin
    sum_wide = PRODUCT_WIDTH'(even_sum);
    diff_wide = PRODUCT_WIDTH'(even_diff);
    first_wide = PRODUCT_WIDTH'(odd_first);
    second_wide = PRODUCT_WIDTH'(odd_second);

    // 2896 = 2048 + 1024 - 128 - 64 + 16
    even_product_0 = (sum_wide <<< 11) + (sum_wide <<< 10) - (sum_wide <<< 7) - (sum_wide <<< 6) + (sum_wide <<< 4) + EVEN_ROUND;
    even_product_1 = (diff_wide <<< 11) + (diff_wide <<< 10) - (diff_wide <<< 7) - (diff_wide <<< 6) + (diff_wide <<< 4) + EVEN_ROUND;

    // 1567 = 1024 + 512 + 32 - 1, 3784 = 4096 - 256 - 64 + 8
    first_by_1567_next = (first_wide <<< 10) + (first_wide <<< 9) + (first_wide <<< 5) - first_wide + PRODUCT_WIDTH'(2048);
    first_by_3784_next = (first_wide <<< 12) - (first_wide <<< 8) - (first_wide <<< 6) + (first_wide <<< 3) + PRODUCT_WIDTH'(2048);
    second_by_1567_next = (second_wide <<< 10) + (second_wide <<< 9) + (second_wide <<< 5) - second_wide;
    second_by_3784_next = (second_wide <<< 12) - (second_wide <<< 8) - (second_wide <<< 6) + (second_wide <<< 3);
  end

  logic                            product_valid;
  logic                            product_clk;
  logic signed [ROTATED_WIDTH-1:0] even_rotated [2];
  logic signed [PRODUCT_WIDTH-1:0] first_by_1567;
  logic signed [PRODUCT_WIDTH-1:0] first_by_3784;
  logic signed [PRODUCT_WIDTH-1:0] second_by_1567;
  logic signed [PRODUCT_WIDTH-1:0] second_by_3784;
  logic [TAG_WIDTH-1:0]            product_tag;

  dalea_clock_gate u_gate_product (
    .clk     (clk),
    .enable  (butterfly_valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= butterfly_valid;
    end
  end

  always_ff @(posedge product_clk) begin
    even_rotated[0] <= ROTATED_WIDTH'(even_product_0 >>> 12);
    even_rotated[1] <= ROTATED_WIDTH'(even_product_1 >>> 12);
    first_by_1567 <= first_by_1567_next;
    first_by_3784 <= first_by_3784_next;
    second_by_1567 <= second_by_1567_next;
    second_by_3784 <= second_by_3784_next;
    product_tag <= butterfly_tag;
  end

  // ROTATIONS
  logic signed [PRODUCT_WIDTH-1:0] odd_product_2;
  logic signed [PRODUCT_WIDTH-1:0] odd_product_3;

  assign odd_product_2 = first_by_1567 - second_by_3784;
  assign odd_product_3 = first_by_3784 + second_by_1567;

  logic                            rotation_valid;
  logic                            rotation_clk;
  logic signed [ROTATED_WIDTH-1:0] rotated [4];
  logic [TAG_WIDTH-1:0]            rotation_tag;

  dalea_clock_gate u_gate_rotation (
    .clk     (clk),
    .enable  (product_valid),
    .scan_en (scan_en),
    .gclk    (rotation_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rotation_valid <= 1'b0;
    end else begin
      rotation_valid <= product_valid;
    end
  end

  always_ff @(posedge rotation_clk) begin
    rotated[0] <= even_rotated[0];
    rotated[1] <= even_rotated[1];
    rotated[2] <= ROTATED_WIDTH'(odd_product_2 >>> 12);
    rotated[3] <= ROTATED_WIDTH'(odd_product_3 >>> 12);
    rotation_tag <= product_tag;
  end

  // HADAMARD STAGE
  logic signed [ROTATED_WIDTH:0] hadamard [4];
  logic [63:0]                   result;

  always_comb begin
    hadamard[0] = (ROTATED_WIDTH+1)'(rotated[0]) + (ROTATED_WIDTH+1)'(rotated[3]);
    hadamard[1] = (ROTATED_WIDTH+1)'(rotated[1]) + (ROTATED_WIDTH+1)'(rotated[2]);
    hadamard[2] = (ROTATED_WIDTH+1)'(rotated[1]) - (ROTATED_WIDTH+1)'(rotated[2]);
    hadamard[3] = (ROTATED_WIDTH+1)'(rotated[0]) - (ROTATED_WIDTH+1)'(rotated[3]);
    // A sum is out of the 16-bit range exactly when its bits above bit 15 differ from its sign,
    // which is quicker than two magnitude compares after the adder.
    for (int i = 0; i < 4; i++) begin
      logic in_range;

      in_range = hadamard[i][ROTATED_WIDTH:15] == '0 || hadamard[i][ROTATED_WIDTH:15] == '1;
      if (COLUMN) begin
        result[16*i +: 16] = 16'(hadamard[i] >>> 4);
      end else if (in_range) begin
        result[16*i +: 16] = 16'(hadamard[i]);
      end else if (hadamard[i][ROTATED_WIDTH]) begin
        result[16*i +: 16] = 16'h8000;
      end else begin
        result[16*i +: 16] = 16'h7FFF;
      end
    end
  end

  logic output_clk;

  dalea_clock_gate u_gate_output (
    .clk     (clk),
    .enable  (rotation_valid),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  assign out_valid_next = rotation_valid;
  assign out_tag_next = rotation_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= rotation_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    out_data <= result;
    out_tag <= rotation_tag;
  end

endmodule
