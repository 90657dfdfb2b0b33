// One 8-tap filter lane, products in the first stage and the rounded sum in the second.
module dalea_filter_lane #(
  parameter int SAMPLE_WIDTH = 9,
  parameter int SHIFT        = 2,
  parameter bit CLIP         = 1'b0,
  parameter int RESULT_WIDTH = 16
) (
  input  logic                      clk,
  input  logic [8*SAMPLE_WIDTH-1:0] samples,     // sample t at [SAMPLE_WIDTH*t +: SAMPLE_WIDTH], signed
  input  logic [34:0]               half_taps,    // packed as in the tap table
  output logic [RESULT_WIDTH-1:0]   result
);

  localparam int SUM_WIDTH = SAMPLE_WIDTH + 11;

  function automatic int tap_bits(input int t);
    case (t)
      0, 7: tap_bits = 2;
      1, 6: tap_bits = 4;
      2, 5: tap_bits = 5;
      3: tap_bits = 7;
      default: tap_bits = 6;
    endcase
  endfunction

  function automatic int tap_low(input int t);
    tap_low = 0;
    for (int i = 0; i < t; i++) begin
      tap_low = tap_low + tap_bits(i);
    end
  endfunction

  logic signed [SUM_WIDTH-1:0] terms [8];
  logic signed [SUM_WIDTH-1:0] sum;

  // PRODUCTS
  // The two centre taps are never negative and are widened with a zero.
  for (genvar t = 0; t < 8; t++) begin : g_tap
    localparam int BITS = tap_bits(t);
    localparam int LOW = tap_low(t);
    localparam int TAP_WIDTH = (t == 3 || t == 4) ? BITS + 1 : BITS;

    logic signed [TAP_WIDTH-1:0]              tap;
    logic signed [SAMPLE_WIDTH+TAP_WIDTH-1:0] product;

    if (t == 3 || t == 4) begin : g_centre
      assign tap = {1'b0, half_taps[LOW +: BITS]};
    end else begin : g_side
      assign tap = half_taps[LOW +: BITS];
    end

    always_ff @(posedge clk) begin
      product <= $signed(samples[SAMPLE_WIDTH*t +: SAMPLE_WIDTH]) * tap;
    end

    assign terms[t] = SUM_WIDTH'(product);
  end

  // ROUNDED SUM
  always_comb begin
    sum = SUM_WIDTH'(1) <<< (SHIFT - 1);
    for (int t = 0; t < 8; t++) begin
      sum = sum + terms[t];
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
