// Register file of eight 4x4 tiles with three write and four read ports.
module dalea_regfile (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_reset,       // assertions only

  // WRITE PORTS
  // The *_next inputs are the port enables after the next edge, and the slot, row and column
  // that the port registers take with them.
  input  logic        w0_enable,
  input  logic [2:0]  w0_slot,
  input  logic [1:0]  w0_column,
  input  logic [63:0] w0_data,        // row i at [16i+15:16i]
  input  logic        w1_enable,
  input  logic [2:0]  w1_slot,
  input  logic [1:0]  w1_row,
  input  logic [63:0] w1_data,        // column j at [16j+15:16j]
  input  logic        w2_enable,
  input  logic [2:0]  w2_slot,
  input  logic [1:0]  w2_row,
  input  logic [63:0] w2_data,
  input  logic        w0_enable_next,
  input  logic [2:0]  w0_slot_next,
  input  logic [1:0]  w0_column_next,
  input  logic        w1_enable_next,
  input  logic [2:0]  w1_slot_next,
  input  logic [1:0]  w1_row_next,
  input  logic        w2_enable_next,
  input  logic [2:0]  w2_slot_next,
  input  logic [1:0]  w2_row_next,

  // READ PORTS
  // Each select bit 4t + k picks row (R3 column) k of tile t. The binary address is kept for
  // the assertions only.
  input  logic        r0_enable,
  input  logic [2:0]  r0_slot,
  input  logic [1:0]  r0_row,
  input  logic [31:0] r0_select,
  output logic [63:0] r0_data,
  input  logic        r1_enable,
  input  logic [2:0]  r1_slot,
  input  logic [1:0]  r1_row,
  input  logic [31:0] r1_select,
  output logic [63:0] r1_data,
  input  logic        r2_enable,
  input  logic [2:0]  r2_slot,
  input  logic [1:0]  r2_row,
  input  logic [31:0] r2_select,
  output logic [63:0] r2_data,
  input  logic        r3_enable,
  input  logic [2:0]  r3_slot,
  input  logic [1:0]  r3_column,
  input  logic [31:0] r3_select,
  output logic [63:0] r3_data
);

  // Tile t, row r, column c at [256t + 64r + 16c +: 16].
  logic [2047:0] storage;

  // ENTRIES
  // Every 16-bit entry has its own clock gate, so the entries need no hold mux. The gate's enable
  // is decoded a cycle ahead from the port registers' next values and registered beside the gate,
  // because the gate's clock arrives early and leaves no time for a decode after the ports.
  logic [127:0] write_hit;

  for (genvar t = 0; t < 8; t++) begin : g_tile
    for (genvar r = 0; r < 4; r++) begin : g_row
      for (genvar c = 0; c < 4; c++) begin : g_column
        logic column_hit;
        logic row_hit_first;
        logic row_hit_second;
        logic write_next;
        logic write_enable;
        logic entry_clk;
        logic [15:0] value;

        assign column_hit = w0_enable && w0_slot == 3'(t) && w0_column == 2'(c);
        assign row_hit_first = w1_enable && w1_slot == 3'(t) && w1_row == 2'(r);
        assign row_hit_second = w2_enable && w2_slot == 3'(t) && w2_row == 2'(r);
        assign write_hit[16*t + 4*r + c] = column_hit || row_hit_first || row_hit_second;

        assign write_next = (w0_enable_next && w0_slot_next == 3'(t) && w0_column_next == 2'(c))
                         || (w1_enable_next && w1_slot_next == 3'(t) && w1_row_next == 2'(r))
                         || (w2_enable_next && w2_slot_next == 3'(t) && w2_row_next == 2'(r));

        always_ff @(posedge clk) begin
          if (rst) begin
            write_enable <= 1'b0;
          end else begin
            write_enable <= write_next;
          end
        end

        dalea_clock_gate u_gate (
          .clk     (clk),
          .enable  (write_enable),
          .scan_en (scan_en),
          .gclk    (entry_clk)
        );

        always @(posedge clk) begin
          if (!in_reset) begin
            assert (write_enable == write_hit[16*t + 4*r + c])
            else $error("entry enable of tile %0d row %0d column %0d is not its port hit", t, r, c);
          end
        end

        // The three hits never meet, which the assertions below check, so the write data is
        // an AND-OR of the ports rather than a priority mux.
        always_ff @(posedge entry_clk) begin
          value <= ({16{column_hit}} & w0_data[16*r +: 16])
                 | ({16{row_hit_first}} & w1_data[16*c +: 16])
                 | ({16{row_hit_second}} & w2_data[16*c +: 16]);
        end

        assign storage[256*t + 64*r + 16*c +: 16] = value;
      end
    end
  end

  // READ SELECT
  // Each port ORs the entries picked by its registered one-hot select. The producers decode the
  // address a cycle early, so no decode sits between the select flops and the AND-OR tree.
  logic [63:0] r0_next;
  logic [63:0] r1_next;
  logic [63:0] r2_next;
  logic [63:0] r3_next;

  always_comb begin
    r0_next = '0;
    r1_next = '0;
    r2_next = '0;
    r3_next = '0;
    for (int t = 0; t < 8; t++) begin
      for (int r = 0; r < 4; r++) begin
        r0_next = r0_next | ({64{r0_select[4*t + r]}} & storage[256*t + 64*r +: 64]);
        r1_next = r1_next | ({64{r1_select[4*t + r]}} & storage[256*t + 64*r +: 64]);
        r2_next = r2_next | ({64{r2_select[4*t + r]}} & storage[256*t + 64*r +: 64]);
        for (int c = 0; c < 4; c++) begin
          r3_next[16*r +: 16] = r3_next[16*r +: 16] | ({16{r3_select[4*t + c]}} & storage[256*t + 64*r + 16*c +: 16]);
        end
      end
    end
  end

  // READ DATA
  logic r0_clk;
  logic r1_clk;
  logic r2_clk;
  logic r3_clk;

  dalea_clock_gate u_gate_r0 (
    .clk     (clk),
    .enable  (r0_enable),
    .scan_en (scan_en),
    .gclk    (r0_clk)
  );

  dalea_clock_gate u_gate_r1 (
    .clk     (clk),
    .enable  (r1_enable),
    .scan_en (scan_en),
    .gclk    (r1_clk)
  );

  dalea_clock_gate u_gate_r2 (
    .clk     (clk),
    .enable  (r2_enable),
    .scan_en (scan_en),
    .gclk    (r2_clk)
  );

  dalea_clock_gate u_gate_r3 (
    .clk     (clk),
    .enable  (r3_enable),
    .scan_en (scan_en),
    .gclk    (r3_clk)
  );

  always_ff @(posedge r0_clk) begin
    r0_data <= r0_next;
  end

  always_ff @(posedge r1_clk) begin
    r1_data <= r1_next;
  end

  always_ff @(posedge r2_clk) begin
    r2_data <= r2_next;
  end

  always_ff @(posedge r3_clk) begin
    r3_data <= r3_next;
  end

  // TILE LIFE TRACKING
  // Set when W2 writes a row, cleared when W0 starts the tile again. Only the assertions read
  // these flags, so synthesis removes them.
  logic [31:0] row_overwritten;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_overwritten <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (w0_enable && w0_column == 2'd0 && w0_slot == 3'(t)) begin
          row_overwritten[4*t +: 4] <= 4'b0000;
        end
      end
      for (int b = 0; b < 32; b++) begin
        if (w2_enable && {w2_slot, w2_row} == 5'(b)) begin
          row_overwritten[b] <= 1'b1;
        end
      end
    end
  end

  // ASSERTIONS
  always @(posedge clk) begin
    if (!in_reset) begin
      if (w0_enable && w1_enable) begin
        assert (w0_slot != w1_slot) else $error("W0 and W1 write tile %0d in one cycle", w0_slot);
      end
      if (w0_enable && w2_enable) begin
        assert (w0_slot != w2_slot) else $error("W0 and W2 write tile %0d in one cycle", w0_slot);
      end
      if (w1_enable && w2_enable) begin
        assert (w1_slot != w2_slot) else $error("W1 and W2 write tile %0d in one cycle", w1_slot);
      end
      if (r1_enable) begin
        assert (!row_overwritten[4*r1_slot + 32'(r1_row)])
        else $error("R1 reads tile %0d row %0d after W2 wrote it", r1_slot, r1_row);
      end
      if (r0_enable) begin
        assert (r0_select == 32'd1 << {r0_slot, r0_row})
        else $error("R0 select %h is not tile %0d row %0d", r0_select, r0_slot, r0_row);
      end
      if (r1_enable) begin
        assert (r1_select == 32'd1 << {r1_slot, r1_row})
        else $error("R1 select %h is not tile %0d row %0d", r1_select, r1_slot, r1_row);
      end
      if (r2_enable) begin
        assert (r2_select == 32'd1 << {r2_slot, r2_row})
        else $error("R2 select %h is not tile %0d row %0d", r2_select, r2_slot, r2_row);
      end
      if (r3_enable) begin
        assert (r3_select == 32'd1 << {r3_slot, r3_column})
        else $error("R3 select %h is not tile %0d column %0d", r3_select, r3_slot, r3_column);
      end
    end
  end

endmodule
