// An empty chip that places the block alone, for the supply grid check.
module chip_top (
  input         clk,
  input         rst_n,
  input         ref_valid,
  input         ref_last,
  input  [63:0] ref_data,
  output        ref_ready,
  input         src_valid,
  input         src_last,
  input  [63:0] src_data,
  output        src_ready,
  output        res_valid,
  output        res_last,
  output [63:0] res_data,
  input         res_ready,
  input         scan_en,
  input         test_mode,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);
  dalea_ifs u_ifs (
    .clk(clk), .rst_n(rst_n),
    .ref_valid(ref_valid), .ref_last(ref_last), .ref_data(ref_data), .ref_ready(ref_ready),
    .src_valid(src_valid), .src_last(src_last), .src_data(src_data), .src_ready(src_ready),
    .res_valid(res_valid), .res_last(res_last), .res_data(res_data), .res_ready(res_ready),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );
endmodule
