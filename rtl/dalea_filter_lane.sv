// One 8-tap filter lane with products, carry-save sum and rounded sum in three stages.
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

  // Row of the first product of tap t. Taps 2 to 5 give two rows each.
  function automatic int tap_row(input int t);
    tap_row = (t < 3) ? t : (t < 6) ? 2 * t - 2 : t + 4;
  endfunction

  logic [SUM_WIDTH-1:0] level0 [13];             // twelve products and the rounding constant
  logic [SUM_WIDTH-1:0] level1 [9];
  logic [SUM_WIDTH-1:0] level2 [6];
  logic [SUM_WIDTH-1:0] level3 [4];
  logic [SUM_WIDTH-1:0] level4 [3];
  logic [SUM_WIDTH-1:0] level5 [2];
  logic [SUM_WIDTH-1:0] sum_q;
  logic [SUM_WIDTH-1:0] carry_q;
  logic [SUM_WIDTH-1:0] sum;

  // PRODUCTS
  // The two centre taps are never negative and are widened with a zero. A tap of five bits or
  // more is split at bit 3, so that no multiplier sums more than four partial products.
  for (genvar t = 0; t < 8; t++) begin : g_tap
    localparam int BITS = tap_bits(t);
    localparam int LOW = tap_low(t);
    localparam bit CENTRE = (t == 3 || t == 4);
    localparam int TAP_WIDTH = CENTRE ? BITS + 1 : BITS;

    logic signed [TAP_WIDTH-1:0]    tap;
    logic signed [SAMPLE_WIDTH-1:0] sample;

    if (CENTRE) begin : g_centre
      assign tap = {1'b0, half_taps[LOW +: BITS]};
    end else begin : g_side
      assign tap = half_taps[LOW +: BITS];
    end

    assign sample = samples[SAMPLE_WIDTH*t +: SAMPLE_WIDTH];

    if (BITS < 5) begin : g_whole
      logic signed [SAMPLE_WIDTH+TAP_WIDTH-1:0] product;

      always_ff @(posedge clk) begin
        product <= sample * tap;
      end

      assign level0[tap_row(t)] = SUM_WIDTH'(product);
    end else begin : g_split
      logic signed [3:0]                        tap_lower;
      logic signed [TAP_WIDTH-4:0]              tap_upper;
      logic signed [SAMPLE_WIDTH+3:0]           product_lower;
      logic signed [SAMPLE_WIDTH+TAP_WIDTH-4:0] product_upper;

      assign tap_lower = {1'b0, tap[2:0]};
      assign tap_upper = tap[TAP_WIDTH-1:3];

      always_ff @(posedge clk) begin
        product_lower <= sample * tap_lower;
        product_upper <= sample * tap_upper;
      end

      assign level0[tap_row(t)] = SUM_WIDTH'(product_lower);
      assign level0[tap_row(t) + 1] = SUM_WIDTH'(product_upper) << 3;
    end
  end

  assign level0[12] = SUM_WIDTH'(1) << (SHIFT - 1);

  // CARRY-SAVE SUM
  // Thirteen rows reduce to two in five levels of 3:2 compressors. Carries out of the top bit
  // are dropped, as they are in the sum.
  function automatic logic [2*SUM_WIDTH-1:0] compress(input logic [SUM_WIDTH-1:0] a,
                                                      input logic [SUM_WIDTH-1:0] b,
                                                      input logic [SUM_WIDTH-1:0] c);
    compress = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      {level1[2*g + 1], level1[2*g]} = compress(level0[3*g], level0[3*g + 1], level0[3*g + 2]);
    end
    level1[8] = level0[12];

    for (int g = 0; g < 3; g++) begin
      {level2[2*g + 1], level2[2*g]} = compress(level1[3*g], level1[3*g + 1], level1[3*g + 2]);
    end

    for (int g = 0; g < 2; g++) begin
      {level3[2*g + 1], level3[2*g]} = compress(level2[3*g], level2[3*g + 1], level2[3*g + 2]);
    end

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  end

  always_ff @(posedge clk) begin
    sum_q <= level5[0];
    carry_q <= level5[1];
  end

  // ROUNDED SUM
  assign sum = sum_q + carry_q;

  generate
    if (CLIP) begin : g_clip
      logic signed [SUM_WIDTH-1:0] shifted;

      assign shifted = $signed(sum) >>> SHIFT;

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
        result <= RESULT_WIDTH'(sum >> SHIFT);
      end
    end
  endgenerate

endmodule
