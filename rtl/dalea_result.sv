// Result stage sending the winner's packet from the level and reconstruction memories.
module dalea_result (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_reset, // assertions only
  input  logic        ports_open,
  input  logic        scan_en,

  // WINNER MEMORY WRITES
  input  logic        level_write,
  input  logic [5:0]  level_write_address,
  input  logic [63:0] level_write_data,
  input  logic        recon_write,
  input  logic [5:0]  recon_write_address,
  input  logic [63:0] recon_write_mask,
  input  logic [63:0] recon_write_data,

  // PACKET QUEUE HEAD
  input  logic        packet_valid,
  input  logic [63:0] packet_header_first,
  input  logic [39:0] packet_cost,
  input  logic [1:0]  packet_level_slot,
  input  logic [2:0]  packet_recon_slot,
  output logic        packet_done,
  output logic        level_release,
  output logic        recon_release,

  // RESULT STREAM
  output logic        res_valid,
  output logic        res_last,
  output logic [63:0] res_data,
  input  logic        res_ready,
  output logic        res_header          // header word 0 on res_data
);

  localparam int FIFO_DEPTH = 3;
  localparam logic [63:0] ABORT_WORD = 64'h0000_0000_000F_0000;

  // OUTPUT REGISTER
  logic        out_valid;
  logic        out_free;
  logic        taken;

  assign taken = out_valid && ports_open && res_ready;
  assign out_free = !out_valid || taken;
  assign res_valid = out_valid && ports_open;

  // PACKET SEQUENCE
  // Body words 2 to 17 come from the level memory, 18 to 25 from the reconstruction memory.
  // A read is issued only when the FIFO can hold every word still in flight, so a stall on
  // res_ready never loses read data.
  logic       active;
  logic       running;
  logic [1:0] header_count;
  logic [4:0] fetch_index;
  logic       fetch_pending;
  logic       pipe_empty;
  logic [1:0] fifo_count;
  logic       issue;
  logic       issue_recon;
  logic       start;
  logic       header_phase;

  logic       first_valid;
  logic       first_recon;
  logic       first_last;
  logic       second_valid;
  logic       second_recon;
  logic       second_last;

  assign pipe_empty = !first_valid && !second_valid && fifo_count == 2'd0;
  assign start = !active && packet_valid && pipe_empty;
  assign running = active || start;
  assign header_phase = running && header_count != 2'd2;
  assign fetch_pending = running && fetch_index <= 5'd25;
  assign issue = fetch_pending && (32'(fifo_count) + 32'(first_valid) + 32'(second_valid)) < FIFO_DEPTH;
  assign issue_recon = fetch_index >= 5'd18;
  assign level_release = issue && fetch_index == 5'd17;
  assign recon_release = issue && fetch_index == 5'd25;
  assign packet_done = recon_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      header_count <= 2'd0;
      fetch_index <= 5'd2;
    end else if (packet_done) begin
      active <= 1'b0;
      header_count <= 2'd0;
      fetch_index <= 5'd2;
    end else begin
      if (start) begin
        active <= 1'b1;
      end
      if (issue) begin
        fetch_index <= fetch_index + 5'd1;
      end
      if (header_phase && out_free) begin
        header_count <= header_count + 2'd1;
      end
    end
  end

  // MEMORY READS
  logic [5:0]  level_read_address;
  logic [5:0]  recon_read_address;
  logic [63:0] level_read_data;
  logic [63:0] recon_read_data;

  assign level_read_address = {packet_level_slot, 4'(fetch_index - 5'd2)};
  assign recon_read_address = {packet_recon_slot, 3'(fetch_index - 5'd18)};

  dalea_sram_rf u_level_mem (
    .clk           (clk),
    .write         (level_write),
    .write_address (level_write_address),
    .write_data    (level_write_data),
    .write_mask    ({64{1'b1}}),
    .read          (issue && !issue_recon),
    .read_address  (level_read_address),
    .read_data     (level_read_data)
  );

  dalea_sram_rf u_recon_mem (
    .clk           (clk),
    .write         (recon_write),
    .write_address (recon_write_address),
    .write_data    (recon_write_data),
    .write_mask    (recon_write_mask),
    .read          (issue && issue_recon),
    .read_address  (recon_read_address),
    .read_data     (recon_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= issue;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_recon <= issue_recon;
    first_last <= fetch_index == 5'd25;
    second_recon <= first_recon;
    second_last <= first_last;
  end

  // READ DATA REGISTERS
  logic        level_data_clk;
  logic        recon_data_clk;
  logic [63:0] level_data;
  logic [63:0] recon_data;

  dalea_clock_gate u_gate_level_data (
    .clk     (clk),
    .enable  (first_valid && !first_recon),
    .scan_en (scan_en),
    .gclk    (level_data_clk)
  );

  dalea_clock_gate u_gate_recon_data (
    .clk     (clk),
    .enable  (first_valid && first_recon),
    .scan_en (scan_en),
    .gclk    (recon_data_clk)
  );

  always_ff @(posedge level_data_clk) begin
    level_data <= level_read_data;
  end

  always_ff @(posedge recon_data_clk) begin
    recon_data <= recon_read_data;
  end

  // WORD FIFO
  logic [64:0] body_word;
  logic [64:0] fifo_entry [FIFO_DEPTH];
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_write;
  logic        load_header;
  logic        load_fifo;
  logic        load_body;
  logic        push;

  assign body_word = {second_last, second_recon ? recon_data : level_data};
  assign load_header = header_phase && out_free;
  assign load_fifo = out_free && !header_phase && fifo_count != 2'd0;
  assign load_body = out_free && !header_phase && fifo_count == 2'd0 && second_valid;
  assign push = second_valid && !load_body;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_read <= 2'd0;
      fifo_write <= 2'd0;
      fifo_count <= 2'd0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write == 2'(FIFO_DEPTH - 1) ? 2'd0 : fifo_write + 2'd1;
      end
      if (load_fifo) begin
        fifo_read <= fifo_read == 2'(FIFO_DEPTH - 1) ? 2'd0 : fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 2'(push) - 2'(load_fifo);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_entry[fifo_write] <= body_word;
    end
  end

  // OUTPUT WORD
  // The output register resets to the abort packet, which is therefore the first packet after
  // every reset.
  logic [63:0] header_word;

  assign header_word = header_count == 2'd0 ? packet_header_first : {24'd0, packet_cost};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b1;
      res_last <= 1'b1;
      res_data <= ABORT_WORD;
      res_header <= 1'b0;
    end else if (load_header) begin
      out_valid <= 1'b1;
      res_last <= 1'b0;
      res_data <= header_word;
      res_header <= header_count == 2'd0;
    end else if (load_fifo) begin
      out_valid <= 1'b1;
      res_last <= fifo_entry[fifo_read][64];
      res_data <= fifo_entry[fifo_read][63:0];
      res_header <= 1'b0;
    end else if (load_body) begin
      out_valid <= 1'b1;
      res_last <= body_word[64];
      res_data <= body_word[63:0];
      res_header <= 1'b0;
    end else if (taken) begin
      out_valid <= 1'b0;
    end
  end

  // ASSERTIONS
  always @(posedge clk) begin
    if (!in_reset) begin
      if (push) begin
        assert (fifo_count != 2'(FIFO_DEPTH)) else $error("result FIFO overflow");
      end
    end
  end

endmodule
