// Reset synchronizer giving the port gate and the synchronous control reset.
module dalea_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic ports_open,
  output logic rst
);

  logic sync_first;
  logic sync_second;
  logic rst_q;
  logic ports_open_q;

  // SYNCHRONIZER
  always_ff @(posedge clk) begin
    sync_first <= rst_n;
    sync_second <= sync_first;
  end

  // Closing the ports also reads the first stage, so that the readies fall one edge before
  // the control reset rises. On release the reset falls first and the ports open one edge later.
  always_ff @(posedge clk) begin
    rst_q <= !sync_second;
    ports_open_q <= sync_first & sync_second & !rst_q;
  end

  // TEST MODE BYPASS
  assign ports_open = test_mode ? rst_n : ports_open_q;
  assign rst = test_mode ? !rst_n : rst_q;

endmodule
