// Behavioural model of the fakeregfile_64x64 two-port register file.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:63];

  // A read in the cycle of a write to the same word returns the old word.
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // IDLE ENABLE CHECK
  // As in the SRAM model, a read of the word that the previous cycle read, with no write to it
  // between, only burns power. The first edges are skipped so that the state before the
  // power-on reset is not judged.
  localparam int SETTLE_EDGES = 16;

  int unsigned edges;
  logic        read_before;
  logic [5:0]  address_before;

  initial begin
    edges = 0;
    read_before = 1'b0;
    address_before = '0;
  end

// The scan shift simulation drives the controls with scan data and compiles the model with
// DALEA_NO_MACRO_USAGE_CHECKS, which leaves this check out.
`ifndef DALEA_NO_MACRO_USAGE_CHECKS
  always @(posedge rclk) begin
    if (edges < SETTLE_EDGES) begin
      edges++;
    end else if (ren_in === 1'b1 && read_before && raddr_in === address_before) begin
      $error("%m: word %0d read on two successive cycles with no write between", raddr_in);
    end
    read_before = ren_in === 1'b1 && !$isunknown(raddr_in)
                  && !(wen_in === 1'b1 && waddr_in === raddr_in);
    address_before = raddr_in;
  end
`endif

endmodule
