// AV1 8-tap interpolation kernels, regular, smooth and sharp.
module dalea_tap_table (
  input  logic [1:0]  filter,
  input  logic [3:0]  phase,
  output logic [34:0] half_taps
);

  // Every tap of the three kernels is even, so the table holds half taps and the filters round
  // by one bit less than the kernel scale suggests. Over all 48 kernels the half taps stay within
  // -2..0 (taps 0 and 7), -1..6 (1 and 6), -12..14 (2 and 5), 4..64 (3) and 0..63 (4), and each
  // is packed at that width, so that every multiplier is only as wide as its tap.
  function automatic logic [34:0] halve(input int t0, input int t1, input int t2, input int t3,
                                        input int t4, input int t5, input int t6, input int t7);
    halve = {2'(t7 / 2), 4'(t6 / 2), 5'(t5 / 2), 6'(t4 / 2), 7'(t3 / 2), 5'(t2 / 2), 4'(t1 / 2), 2'(t0 / 2)};
  endfunction

  always_comb begin
    case ({filter, phase})
      // REGULAR
      6'h00: half_taps = halve(0, 0, 0, 128, 0, 0, 0, 0);
      6'h01: half_taps = halve(0, 2, -6, 126, 8, -2, 0, 0);
      6'h02: half_taps = halve(0, 2, -10, 122, 18, -4, 0, 0);
      6'h03: half_taps = halve(0, 2, -12, 116, 28, -8, 2, 0);
      6'h04: half_taps = halve(0, 2, -14, 110, 38, -10, 2, 0);
      6'h05: half_taps = halve(0, 2, -14, 102, 48, -12, 2, 0);
      6'h06: half_taps = halve(0, 2, -16, 94, 58, -12, 2, 0);
      6'h07: half_taps = halve(0, 2, -14, 84, 66, -12, 2, 0);
      6'h08: half_taps = halve(0, 2, -14, 76, 76, -14, 2, 0);
      6'h09: half_taps = halve(0, 2, -12, 66, 84, -14, 2, 0);
      6'h0a: half_taps = halve(0, 2, -12, 58, 94, -16, 2, 0);
      6'h0b: half_taps = halve(0, 2, -12, 48, 102, -14, 2, 0);
      6'h0c: half_taps = halve(0, 2, -10, 38, 110, -14, 2, 0);
      6'h0d: half_taps = halve(0, 2, -8, 28, 116, -12, 2, 0);
      6'h0e: half_taps = halve(0, 0, -4, 18, 122, -10, 2, 0);
      6'h0f: half_taps = halve(0, 0, -2, 8, 126, -6, 2, 0);

      // SMOOTH
      6'h10: half_taps = halve(0, 0, 0, 128, 0, 0, 0, 0);
      6'h11: half_taps = halve(0, 2, 28, 62, 34, 2, 0, 0);
      6'h12: half_taps = halve(0, 0, 26, 62, 36, 4, 0, 0);
      6'h13: half_taps = halve(0, 0, 22, 62, 40, 4, 0, 0);
      6'h14: half_taps = halve(0, 0, 20, 60, 42, 6, 0, 0);
      6'h15: half_taps = halve(0, 0, 18, 58, 44, 8, 0, 0);
      6'h16: half_taps = halve(0, 0, 16, 56, 46, 10, 0, 0);
      6'h17: half_taps = halve(0, -2, 16, 54, 48, 12, 0, 0);
      6'h18: half_taps = halve(0, -2, 14, 52, 52, 14, -2, 0);
      6'h19: half_taps = halve(0, 0, 12, 48, 54, 16, -2, 0);
      6'h1a: half_taps = halve(0, 0, 10, 46, 56, 16, 0, 0);
      6'h1b: half_taps = halve(0, 0, 8, 44, 58, 18, 0, 0);
      6'h1c: half_taps = halve(0, 0, 6, 42, 60, 20, 0, 0);
      6'h1d: half_taps = halve(0, 0, 4, 40, 62, 22, 0, 0);
      6'h1e: half_taps = halve(0, 0, 4, 36, 62, 26, 0, 0);
      6'h1f: half_taps = halve(0, 0, 2, 34, 62, 28, 2, 0);

      // SHARP
      6'h20: half_taps = halve(0, 0, 0, 128, 0, 0, 0, 0);
      6'h21: half_taps = halve(-2, 2, -6, 126, 8, -2, 2, 0);
      6'h22: half_taps = halve(-2, 6, -12, 124, 16, -6, 4, -2);
      6'h23: half_taps = halve(-2, 8, -18, 120, 26, -10, 6, -2);
      6'h24: half_taps = halve(-4, 10, -22, 116, 38, -14, 6, -2);
      6'h25: half_taps = halve(-4, 10, -22, 108, 48, -18, 8, -2);
      6'h26: half_taps = halve(-4, 10, -24, 100, 60, -20, 8, -2);
      6'h27: half_taps = halve(-4, 10, -24, 90, 70, -22, 10, -2);
      6'h28: half_taps = halve(-4, 12, -24, 80, 80, -24, 12, -4);
      6'h29: half_taps = halve(-2, 10, -22, 70, 90, -24, 10, -4);
      6'h2a: half_taps = halve(-2, 8, -20, 60, 100, -24, 10, -4);
      6'h2b: half_taps = halve(-2, 8, -18, 48, 108, -22, 10, -4);
      6'h2c: half_taps = halve(-2, 6, -14, 38, 116, -22, 10, -4);
      6'h2d: half_taps = halve(-2, 6, -10, 26, 120, -18, 8, -2);
      6'h2e: half_taps = halve(-2, 4, -6, 16, 124, -12, 6, -2);
      6'h2f: half_taps = halve(0, 2, -2, 8, 126, -6, 2, -2);

      default: half_taps = '0;
    endcase
  end

endmodule
