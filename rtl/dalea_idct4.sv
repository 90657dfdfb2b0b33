// Four-point inverse DCT of the decoder in three pipeline stages.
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
  output logic [TAG_WIDTH-1:0] out_tag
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

  // ROTATIONS
  // The column pass adds its Round2-by-4 offset (8 << 12) to the two even terms here, which
  // carries it into all four outputs of the Hadamard stage.
  localparam int PRODUCT_WIDTH = INPUT_WIDTH + 14;
  localparam logic signed [PRODUCT_WIDTH-1:0] EVEN_ROUND = COLUMN ? PRODUCT_WIDTH'(34816) : PRODUCT_WIDTH'(2048);

  logic signed [PRODUCT_WIDTH-1:0] product_0;
  logic signed [PRODUCT_WIDTH-1:0] product_1;
  logic signed [PRODUCT_WIDTH-1:0] product_2;
  logic signed [PRODUCT_WIDTH-1:0] product_3;

  always_comb begin
    product_0 = PRODUCT_WIDTH'(even_sum) * PRODUCT_WIDTH'(2896) + EVEN_ROUND;
    product_1 = PRODUCT_WIDTH'(even_diff) * PRODUCT_WIDTH'(2896) + EVEN_ROUND;
    product_2 = PRODUCT_WIDTH'(odd_first) * PRODUCT_WIDTH'(1567) - PRODUCT_WIDTH'(odd_second) * PRODUCT_WIDTH'(3784) + PRODUCT_WIDTH'(2048);
    product_3 = PRODUCT_WIDTH'(odd_first) * PRODUCT_WIDTH'(3784) + PRODUCT_WIDTH'(odd_second) * PRODUCT_WIDTH'(1567) + PRODUCT_WIDTH'(2048);
  end

  localparam int ROTATED_WIDTH = PRODUCT_WIDTH - 12;

  logic                            rotation_valid;
  logic                            rotation_clk;
  logic signed [ROTATED_WIDTH-1:0] rotated [4];
  logic [TAG_WIDTH-1:0]            rotation_tag;

  dalea_clock_gate u_gate_rotation (
    .clk     (clk),
    .enable  (butterfly_valid),
    .scan_en (scan_en),
    .gclk    (rotation_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rotation_valid <= 1'b0;
    end else begin
      rotation_valid <= butterfly_valid;
    end
  end

  always_ff @(posedge rotation_clk) begin
    rotated[0] <= ROTATED_WIDTH'(product_0 >>> 12);
    rotated[1] <= ROTATED_WIDTH'(product_1 >>> 12);
    rotated[2] <= ROTATED_WIDTH'(product_2 >>> 12);
    rotated[3] <= ROTATED_WIDTH'(product_3 >>> 12);
    rotation_tag <= butterfly_tag;
  end

  // HADAMARD STAGE
  logic signed [ROTATED_WIDTH:0] hadamard [4];
  logic [63:0]                   result;

  always_comb begin
    hadamard[0] = (ROTATED_WIDTH+1)'(rotated[0]) + (ROTATED_WIDTH+1)'(rotated[3]);
    hadamard[1] = (ROTATED_WIDTH+1)'(rotated[1]) + (ROTATED_WIDTH+1)'(rotated[2]);
    hadamard[2] = (ROTATED_WIDTH+1)'(rotated[1]) - (ROTATED_WIDTH+1)'(rotated[2]);
    hadamard[3] = (ROTATED_WIDTH+1)'(rotated[0]) - (ROTATED_WIDTH+1)'(rotated[3]);
    for (int i = 0; i < 4; i++) begin
      if (COLUMN) begin
        result[16*i +: 16] = 16'(hadamard[i] >>> 4);
      end else if (hadamard[i] > (ROTATED_WIDTH+1)'(32767)) begin
        result[16*i +: 16] = 16'h7FFF;
      end else if (hadamard[i] < -(ROTATED_WIDTH+1)'(32768)) begin
        result[16*i +: 16] = 16'h8000;
      end else begin
        result[16*i +: 16] = 16'(hadamard[i]);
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
