// Behavioural model of the fakeram7_128x64 single-port SRAM.
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:127];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

  // IDLE ENABLE CHECK
  // A read of the word that the previous cycle read, with no write between, only burns power,
  // because rd_out already holds it. An enable left high while the macro is idle shows up this
  // way. The first edges are skipped so that the state before the power-on reset is not judged.
  localparam int SETTLE_EDGES = 16;

  int unsigned edges;
  logic        read_before;
  logic [6:0]  address_before;

  initial begin
    edges = 0;
    read_before = 1'b0;
    address_before = '0;
  end

// The scan shift simulation drives the controls with scan data and compiles the model with
// DALEA_NO_MACRO_USAGE_CHECKS, which leaves this check out.
`ifndef DALEA_NO_MACRO_USAGE_CHECKS
  always @(posedge clk) begin
    if (edges < SETTLE_EDGES) begin
      edges++;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && read_before && addr_in === address_before) begin
      $error("%m: word %0d read on two successive cycles with no write between", addr_in);
    end
    read_before = ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in);
    address_before = addr_in;
  end
`endif

endmodule
