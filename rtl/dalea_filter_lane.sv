// One 8-tap filter lane, products in the first stage and the rounded sum in the second.
module dalea_filter_lane #(
  parameter int SAMPLE_WIDTH = 9,
  parameter int SHIFT        = 2,
  parameter bit CLIP         = 1'b0,
  parameter int RESULT_WIDTH = 16
) (
  input  logic                      clk,
  input  logic [8*SAMPLE_WIDTH-1:0] samples,     // sample t at [SAMPLE_WIDTH*t +: SAMPLE_WIDTH], signed
  input  logic [63:0]               half_taps,
  output logic [RESULT_WIDTH-1:0]   result
);

  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + 8;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 3;

  logic signed [PRODUCT_WIDTH-1:0] products [8];
  logic signed [SUM_WIDTH-1:0]     sum;

  // PRODUCTS
  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      products[t] <= $signed(samples[SAMPLE_WIDTH*t +: SAMPLE_WIDTH]) * $signed(half_taps[8*t +: 8]);
    end
  end

  // ROUNDED SUM
  always_comb begin
    sum = SUM_WIDTH'(1) <<< (SHIFT - 1);
    for (int t = 0; t < 8; t++) begin
      sum = sum + SUM_WIDTH'(products[t]);
    end
  end

  generate
    if (CLIP) begin : g_clip
      logic signed [SUM_WIDTH-1:0] shifted;

      assign shifted = sum >>> SHIFT;

      always_ff @(posedge clk) begin
        if (shifted < 0) begin
          result <= '0;
        end else if (shifted > SUM_WIDTH'((1 << RESULT_WIDTH) - 1)) begin
          result <= '1;
        end else begin
          result <= shifted[RESULT_WIDTH-1:0];
        end
      end
    end else begin : g_wrap
      always_ff @(posedge clk) begin
        result <= RESULT_WIDTH'(sum >>> SHIFT);
      end
    end
  endgenerate

endmodule
