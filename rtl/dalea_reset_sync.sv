// Reset synchronizer giving the port gate and the synchronous control reset.
module dalea_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic ports_open,
  output logic ports_open_next,   // ports_open after the next edge, held high in test mode
  output logic ports_test_open,   // low only while rst_n is low in test mode
  output logic rst,
  output logic in_reset           // assertions only
);

  logic sync_first;
  logic sync_second;
  logic sync_third;
  logic rst_q;
  logic ports_open_q;
  logic ports_open_d;

  // SYNCHRONIZER
  // The first stage feeds the second and nothing else. The third stage delays the control reset
  // by one edge behind the port gate.
  always_ff @(posedge clk) begin
    sync_first <= rst_n;
    sync_second <= sync_first;
    sync_third <= sync_second;
  end

  // Closing the ports reads the second stage, so that the readies fall one edge before the
  // control reset rises. On release the reset falls first and the ports open one edge later.
  assign ports_open_d = sync_second & sync_third & !rst_q;

  always_ff @(posedge clk) begin
    rst_q <= !sync_third;
    ports_open_q <= ports_open_d;
  end

  // TEST MODE BYPASS
  assign ports_open = test_mode ? rst_n : ports_open_q;
  assign rst = test_mode ? !rst_n : rst_q;

  // ASSERTION GATE
  // The assertions wait for the first control reset, because a simulation started from random
  // values can read the control reset low in the edges before the synchronizer has filled. Only
  // assertions read this flag, so synthesis removes it and its initial value.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  assign in_reset = rst || !reset_seen;

  // READY FLOP TERMS
  // The port readies are registered in intake from ports_open_next, so that a ready pin sees
  // one flop and one gate. In test mode rst_n reaches the pins through ports_test_open.
  assign ports_open_next = test_mode | ports_open_d;
  assign ports_test_open = rst_n | !test_mode;

endmodule
