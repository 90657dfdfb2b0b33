module dalea_ifs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WEST = 0;
  localparam int NORTH = 1;
  localparam int STREAM_DEPTH = 8192;
  localparam int PACKET_DEPTH = 1024;
  localparam int ENTRY_DEPTH = 256;
  localparam int RESULT_WORDS = 26;
  localparam int ENTRY_LINES = RESULT_WORDS + 1;
  localparam int RESET_DEPTH = 16;
  localparam int RESET_FIELDS = 8;
  localparam int HEADER_DEPTH = 512;
  localparam int STALL_LIMIT = 5000;
  localparam int DRAIN_CYCLES = 400;
  localparam int PRINT_LIMIT = 24;
  localparam int BACKLOG_HOLD = 1200;        // three block times of 308 cycles, and the latency
  localparam int BACKLOG_PACKETS = 3;        // decided blocks that four level slots can hold
  localparam int BACKLOG_SPACING = RESULT_WORDS + 4;
  localparam logic [63:0] ABORT_WORD = 64'h0000_0000_000f_0000;
  localparam int CONTROL_DEPTH = 128;
  localparam int STALL_DEPTH = 48;
  localparam int STALL_GAP = 4;              // cycles from one result word to the next that count as back to back
  localparam int STALL_LATE_WORDS = 14;      // words of the packet taken from which a third block waits
  localparam int STALL_BLOCKS = 2;           // decided blocks waiting behind the packet in a stall
  localparam int STALL_LATE_BLOCKS = 3;      // the same once STALL_LATE_WORDS words were taken

  // control file fields
  localparam int CONTROL_WEST_WORDS = 0;
  localparam int CONTROL_NORTH_WORDS = 1;
  localparam int CONTROL_ENTRIES = 2;
  localparam int CONTROL_RESETS = 3;
  localparam int CONTROL_WEST_GAP = 4;
  localparam int CONTROL_NORTH_GAP = 5;
  localparam int CONTROL_RESULT_BUSY = 6;
  localparam int CONTROL_HOLD_EVERY = 7;
  localparam int CONTROL_HOLD_CYCLES = 8;
  localparam int CONTROL_POWER_ON = 9;
  localparam int CONTROL_MAX_CYCLES = 10;
  localparam int CONTROL_FLAGS = 11;
  localparam int CONTROL_HOLD_LONG_CYCLES = 12;
  localparam int CONTROL_STALL_CYCLES = 13;
  localparam int CONTROL_STALLS = 14;
  localparam int CONTROL_STALL_TABLE = 32;   // result ordinal and words taken, two fields a stall

  // result stall states
  localparam int STALL_IDLE = 0;
  localparam int STALL_WAIT = 1;
  localparam int STALL_OPEN = 2;
  localparam int STALL_LOW = 3;

  // reset file fields
  localparam int RESET_WEST_INDEX = 0;
  localparam int RESET_NORTH_INDEX = 1;
  localparam int RESET_EAST_WORDS = 2;
  localparam int RESET_SETTLE = 3;
  localparam int RESET_LOW_CYCLES = 4;
  localparam int RESET_FALL_PERMILLE = 5;
  localparam int RESET_RISE_PERMILLE = 6;

  // entry classes
  localparam int CLASS_UNSENT = 0;
  localparam int CLASS_FORBIDDEN = 1;
  localparam int CLASS_OPTIONAL = 2;
  localparam int CLASS_REQUIRED = 3;

  // DEVICE UNDER TEST
  logic        clk;
  logic        rst_n;
  logic        ref_valid;
  logic        ref_last;
  logic [63:0] ref_data;
  logic        ref_ready;
  logic        src_valid;
  logic        src_last;
  logic [63:0] src_data;
  logic        src_ready;
  logic        res_valid;
  logic        res_last;
  logic [63:0] res_data;
  logic        res_ready;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  dalea_ifs dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ref_valid (ref_valid),
    .ref_last  (ref_last),
    .ref_data  (ref_data),
    .ref_ready (ref_ready),
    .src_valid (src_valid),
    .src_last  (src_last),
    .src_data  (src_data),
    .src_ready (src_ready),
    .res_valid (res_valid),
    .res_last  (res_last),
    .res_data  (res_data),
    .res_ready (res_ready),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // VECTORS
  string       test_name;
  string       case_path;
  logic [79:0] stream_memory [2 * STREAM_DEPTH];  // {delay[11:0], after_results, repeat, after, last, data}
  logic [63:0] expect_memory [ENTRY_DEPTH * ENTRY_LINES];
  logic [31:0] control_memory [CONTROL_DEPTH];
  logic [31:0] reset_memory [RESET_DEPTH * RESET_FIELDS];

  int unsigned stream_words [2];
  int unsigned stream_gap_percent [2];
  int unsigned entry_count;
  int unsigned reset_count;
  int unsigned result_busy_percent;
  int unsigned hold_every;
  int unsigned hold_cycles;
  int unsigned hold_long_cycles;
  int unsigned power_on_cycles;
  int unsigned max_cycles;
  int unsigned flags;
  int unsigned stall_cycles;
  int unsigned stall_count;
  int unsigned lanes;
  logic        verbose;

  // RUN STATE
  int unsigned cycle;
  int unsigned error_count;
  int unsigned random_state;
  realtime     edge_time;
  logic        reset_acted;
  int unsigned low_edges;
  int unsigned high_edges;
  int unsigned resets_fired;     // mid-run resets started
  int unsigned resets_done;      // mid-run resets released, written by the reset thread
  logic        power_on_done;
  logic        reset_active;
  int unsigned settle_left;
  logic        settling;
  int unsigned idle_cycles;
  int unsigned drain_left;
  logic        draining;
  event        reset_start;
  realtime     reset_move_time;
  int unsigned fall_permille;
  int unsigned rise_permille;
  int unsigned low_cycles;

  // STREAM DRIVERS
  int unsigned stream_index [2];
  int unsigned stream_packet [2];
  int unsigned stream_epoch [2];
  int unsigned stream_wait [2];
  int unsigned stream_copies [2];   // copies of a repeated one-word packet still to send
  int unsigned stream_opened [2];   // packets opened since the sync
  logic [1:0]  stream_delay_loaded;
  logic [1:0]  stream_in_packet;
  logic [1:0]  stream_tainted;
  logic [1:0]  stream_pending_sync;
  logic [1:0]  stream_sending_sync;
  logic [1:0]  stream_at_marker;
  logic [1:0]  drive_valid;
  logic [1:0]  drive_last;
  logic [63:0] drive_data [2];
  logic        packet_done [2][PACKET_DEPTH];
  logic        packet_clean [2][PACKET_DEPTH];
  int unsigned packet_epoch [2][PACKET_DEPTH];

  // RESULT RECEIVER
  logic [63:0] frame [RESULT_WORDS];
  int unsigned frame_count;
  int unsigned frame_start_cycle;
  logic        frame_discarding;
  logic        expect_abort;
  int unsigned epoch_words;
  int unsigned packets_ended;
  logic        hold_armed;
  int unsigned hold_count;
  int unsigned hold_length;
  int unsigned holds_started;
  int unsigned backlog_left;      // packets still expected back to back after a long hold
  int unsigned backlog_start;
  logic        receive_ready;
  logic        received [ENTRY_DEPTH];
  int          last_received;
  int unsigned results_exact;
  int unsigned aborts_seen;
  int unsigned header_cycle [HEADER_DEPTH];
  int unsigned header_count;
  logic        last_res_valid;
  logic        last_res_ready;
  logic        last_res_last;
  logic [63:0] last_res_data;

  // RESULT STALL
  int unsigned stall_state;
  int unsigned stall_next;
  int unsigned stall_taken;
  int unsigned stall_start;
  int unsigned stall_counted;       // stall whose packets are being counted, plus one
  int unsigned stall_reference;
  int unsigned stall_backlog;
  logic        stall_broken;
  int unsigned stalls_reported;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic roll(input int unsigned percent);
    return (next_random() % 100) < percent;
  endfunction

  task automatic fail(input string message);
    error_count++;
    if (error_count <= PRINT_LIMIT)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [79:0] stream_line(input int s, input int unsigned index);
    return stream_memory[s * STREAM_DEPTH + index];
  endfunction

  function automatic int unsigned reset_field(input int unsigned r, input int field);
    return reset_memory[r * RESET_FIELDS + field];
  endfunction

  // SETUP
  initial begin
    int unsigned seed;

    clk = 1'b0;
    rst_n = 1'b0;
    ref_valid = 1'b0;
    ref_last = 1'b0;
    ref_data = '0;
    src_valid = 1'b0;
    src_last = 1'b0;
    src_data = '0;
    res_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = $test$plusargs("test_mode");
    scan_in = '0;

    cycle = 0;
    error_count = 0;
    edge_time = 0;
    reset_acted = 1'b0;
    low_edges = 0;
    high_edges = 0;
    resets_fired = 0;
    resets_done = 0;
    power_on_done = 1'b0;
    reset_active = 1'b1;
    settle_left = 0;
    settling = 1'b0;
    idle_cycles = 0;
    drain_left = 0;
    draining = 1'b0;
    fall_permille = 0;
    rise_permille = 0;
    low_cycles = 0;
    reset_move_time = 0;

    for (int s = 0; s < 2; s++) begin
      stream_index[s] = 0;
      stream_packet[s] = 0;
      stream_epoch[s] = 0;
      stream_wait[s] = 0;
      stream_copies[s] = 0;
      stream_opened[s] = 0;
      drive_data[s] = '0;
      for (int p = 0; p < PACKET_DEPTH; p++) begin
        packet_done[s][p] = 1'b0;
        packet_clean[s][p] = 1'b0;
        packet_epoch[s][p] = 0;
      end
    end
    stream_delay_loaded = '0;
    stream_in_packet = '0;
    stream_tainted = '0;
    stream_pending_sync = 2'b11;
    stream_sending_sync = '0;
    stream_at_marker = '0;
    drive_valid = '0;
    drive_last = '0;

    for (int w = 0; w < RESULT_WORDS; w++)
      frame[w] = '0;
    frame_count = 0;
    frame_start_cycle = 0;
    frame_discarding = 1'b0;
    expect_abort = 1'b1;
    epoch_words = 0;
    packets_ended = 0;
    hold_armed = 1'b0;
    hold_count = 0;
    hold_length = 0;
    holds_started = 0;
    backlog_left = 0;
    backlog_start = 0;
    receive_ready = 1'b0;
    for (int e = 0; e < ENTRY_DEPTH; e++)
      received[e] = 1'b0;
    last_received = -1;
    results_exact = 0;
    aborts_seen = 0;
    header_count = 0;
    last_res_valid = 1'b0;
    last_res_ready = 1'b0;
    last_res_last = 1'b0;
    last_res_data = '0;
    stall_state = STALL_IDLE;
    stall_next = 0;
    stall_taken = 0;
    stall_start = 0;
    stall_counted = 0;
    stall_reference = 0;
    stall_backlog = 0;
    stall_broken = 1'b0;
    stalls_reported = 0;

    for (int i = 0; i < 2 * STREAM_DEPTH; i++)
      stream_memory[i] = '0;
    for (int i = 0; i < ENTRY_DEPTH * ENTRY_LINES; i++)
      expect_memory[i] = '0;
    for (int i = 0; i < CONTROL_DEPTH; i++)
      control_memory[i] = '0;
    for (int i = 0; i < RESET_DEPTH * RESET_FIELDS; i++)
      reset_memory[i] = '0;

    // Case folder
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    lanes = 0;
    void'($value$plusargs("lanes=%d", lanes));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0100_0193);
    if (random_state == 0)
      random_state = 1;
    // The verification group's own cases sit one folder down.
    if ($test$plusargs("verify"))
      case_path = {"tests/cases/verify/", test_name, "/"};
    else
      case_path = {"tests/cases/", test_name, "/"};
    $readmemh({case_path, "control.hex"}, control_memory);
    $readmemh({case_path, "west.hex"}, stream_memory, 0);
    $readmemh({case_path, "north.hex"}, stream_memory, STREAM_DEPTH);
    $readmemh({case_path, "expect.hex"}, expect_memory);
    $readmemh({case_path, "resets.hex"}, reset_memory);

    stream_words[WEST] = control_memory[CONTROL_WEST_WORDS];
    stream_words[NORTH] = control_memory[CONTROL_NORTH_WORDS];
    entry_count = control_memory[CONTROL_ENTRIES];
    reset_count = control_memory[CONTROL_RESETS];
    stream_gap_percent[WEST] = control_memory[CONTROL_WEST_GAP];
    stream_gap_percent[NORTH] = control_memory[CONTROL_NORTH_GAP];
    result_busy_percent = control_memory[CONTROL_RESULT_BUSY];
    hold_every = control_memory[CONTROL_HOLD_EVERY];
    hold_cycles = control_memory[CONTROL_HOLD_CYCLES];
    hold_long_cycles = control_memory[CONTROL_HOLD_LONG_CYCLES];
    power_on_cycles = control_memory[CONTROL_POWER_ON];
    max_cycles = control_memory[CONTROL_MAX_CYCLES];
    flags = control_memory[CONTROL_FLAGS];
    stall_cycles = control_memory[CONTROL_STALL_CYCLES];
    stall_count = control_memory[CONTROL_STALLS];

    if (stream_words[WEST] == 0 || stream_words[WEST] > STREAM_DEPTH || stream_words[NORTH] > STREAM_DEPTH
        || entry_count > ENTRY_DEPTH || reset_count > RESET_DEPTH || max_cycles == 0 || power_on_cycles < 4
        || stall_count > STALL_DEPTH || (stall_count != 0 && stall_cycles == 0)) begin
      $display("BENCH FAIL case %s has no usable control file", test_name);
      $finish;
    end
    // Packets behind each stall
    for (int n = 0; n < stall_count; n++)
      if (stall_end_ordinal(n) < stall_ordinal(n) + 1 + stall_expected_blocks(n))
        fail($sformatf("stall %0d has %0d result packets behind it, too few to show %0d blocks decided in the stall",
                       n + 1, stall_end_ordinal(n) - stall_ordinal(n) - 1, stall_expected_blocks(n)));
    $display("BENCH case %s seed %0d: %0d west words, %0d north words, %0d results, %0d resets",
             test_name, seed, stream_words[WEST], stream_words[NORTH], entry_count, reset_count);
    if (test_mode)
      $display("BENCH test_mode high and scan_en low, so rst_n bypasses the synchronizer");
  end

  // CLOCK
  initial begin
    real period_ns;
    realtime high_time;
    realtime low_time;

    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = period_ns / 2.0;
    low_time = period_ns - high_time;
    #(low_time);
    forever begin
      edge_time = $realtime;
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
      #(low_time);
    end
  end

  // RESET SEQUENCER
  // rst_n moves only between edges, at the fraction of the period that each reset names.
  initial begin
    real period_ns;

    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    #0;
    repeat (power_on_cycles) @(posedge clk);
    #(period_ns * 0.4);
    reset_move_time = $realtime;
    rst_n = 1'b1;
    power_on_done = 1'b1;

    forever begin
      @(reset_start);
      #(period_ns * fall_permille / 1000.0);
      reset_move_time = $realtime;
      rst_n = 1'b0;
      repeat (low_cycles) @(posedge clk);
      #(period_ns * rise_permille / 1000.0);
      reset_move_time = $realtime;
      rst_n = 1'b1;
      resets_done++;
    end
  end

  // EDGE-ONLY OUTPUTS
  // In test_mode the pin reaches the port gates without the synchronizer, so the outputs may
  // also move in the instant that rst_n does.
  always @(ref_ready or src_ready or res_valid) begin
    if (reset_acted && $realtime != edge_time && !(test_mode && $realtime == reset_move_time))
      fail($sformatf("ready or res_valid moved at %0.3f ns, between clock edges", $realtime));
  end

  // ENTRY CLASSIFICATION
  function automatic int classify(input int unsigned e);
    int unsigned descriptor_west;
    int unsigned descriptor_north;

    descriptor_west = expect_memory[e * ENTRY_LINES][31:16];
    descriptor_north = expect_memory[e * ENTRY_LINES][47:32];
    if (!packet_done[WEST][descriptor_west] || !packet_done[NORTH][descriptor_north])
      return CLASS_UNSENT;
    if (!packet_clean[WEST][descriptor_west] || !packet_clean[NORTH][descriptor_north]
        || packet_epoch[WEST][descriptor_west] != packet_epoch[NORTH][descriptor_north])
      return CLASS_FORBIDDEN;
    if (packet_epoch[WEST][descriptor_west] == resets_fired + 1)
      return CLASS_REQUIRED;
    return CLASS_OPTIONAL;
  endfunction

  function automatic logic [15:0] entry_tag(input int unsigned e);
    return expect_memory[e * ENTRY_LINES][15:0];
  endfunction

  // RESULT CHECK
  task automatic check_result();
    int          found;
    int          entry_class;
    int unsigned mismatches;
    logic [15:0] tag;

    tag = frame[0][15:0];
    found = -1;
    for (int e = 0; e < entry_count; e++)
      if (entry_tag(e) == tag)
        found = e;
    if (found < 0) begin
      fail($sformatf("result for tag %0d, which the model drops", tag));
      return;
    end

    entry_class = classify(found);
    if (entry_class == CLASS_UNSENT)
      fail($sformatf("result for tag %0d before its window and block packet were sent", tag));
    else if (entry_class == CLASS_FORBIDDEN)
      fail($sformatf("result for tag %0d, whose packets a reset cut", tag));
    if (found <= last_received)
      fail($sformatf("result for tag %0d out of order or repeated", tag));
    for (int e = last_received + 1; e < found; e++)
      if (!received[e] && classify(e) == CLASS_REQUIRED)
        fail($sformatf("result for tag %0d missing ahead of tag %0d", entry_tag(e), tag));

    mismatches = 0;
    for (int w = 0; w < RESULT_WORDS; w++) begin
      if (frame[w] !== expect_memory[found * ENTRY_LINES + 1 + w]) begin
        if (mismatches == 0)
          fail($sformatf("tag %0d word %0d is %h, model %h", tag, w, frame[w],
                         expect_memory[found * ENTRY_LINES + 1 + w]));
        mismatches++;
      end
    end
    if (mismatches > 1)
      fail($sformatf("tag %0d has %0d words wrong in all", tag, mismatches));

    if (verbose)
      $display("BENCH result tag %0d pair %0d class %0d at cycle %0d", tag, frame[0][19:16], entry_class, cycle);
    received[found] = 1'b1;
    if (found > last_received)
      last_received = found;
    if (mismatches == 0)
      results_exact++;
    if (header_count < HEADER_DEPTH) begin
      header_cycle[header_count] = frame_start_cycle;
      header_count++;
    end
  endtask

  task automatic take_result_word(input logic last, input logic [63:0] data);
    // The first word after a reset must be the abort packet, which also ends any cut packet.
    if (expect_abort && !reset_active) begin
      if (!(last && data == ABORT_WORD))
        fail($sformatf("first result word after reset is %h (last %b), not the abort packet", data, last));
      expect_abort = 1'b0;
      aborts_seen++;
      frame_count = 0;
      frame_discarding = 1'b0;
      epoch_words = 0;
      return;
    end

    epoch_words++;
    if (frame_discarding) begin
      if (last)
        frame_discarding = 1'b0;
      return;
    end

    if (stall_counted != 0)
      count_stall_word();

    if (frame_count == 0) begin
      frame_start_cycle = cycle;
      if (backlog_left != 0) begin
        if (backlog_left < BACKLOG_PACKETS && cycle - backlog_start > BACKLOG_SPACING)
          fail($sformatf("packet %0d after a long hold came %0d cycles after the one before it",
                         BACKLOG_PACKETS + 1 - backlog_left, cycle - backlog_start));
        backlog_start = cycle;
        backlog_left--;
      end
    end
    frame[frame_count] = data;
    frame_count++;
    if (last) begin
      // Hold res_ready low at the header of every few packets
      packets_ended++;
      if (hold_every != 0 && packets_ended % hold_every == 0) begin
        hold_armed = 1'b1;
        hold_count = 0;
        hold_length = hold_long_cycles != 0 && holds_started % 2 == 1 ? hold_long_cycles : hold_cycles;
        holds_started++;
      end

      if (frame_count == RESULT_WORDS)
        check_result();
      else if (frame_count == 1 && data == ABORT_WORD)
        fail("abort packet with no reset before it");
      else
        fail($sformatf("result packet of %0d words", frame_count));
      frame_count = 0;
      if (stall_counted != 0 && packets_ended == stall_end_ordinal(stall_counted - 1))
        report_stall();
    end else if (frame_count == RESULT_WORDS) begin
      fail("result packet runs past 26 words");
      frame_count = 0;
      frame_discarding = 1'b1;
    end
  endtask

  // RESULT STALL
  function automatic int unsigned stall_ordinal(input int unsigned number);
    return control_memory[CONTROL_STALL_TABLE + 2 * number];
  endfunction

  function automatic int unsigned stall_words(input int unsigned number);
    return control_memory[CONTROL_STALL_TABLE + 2 * number + 1];
  endfunction

  function automatic int unsigned stall_end_ordinal(input int unsigned number);
    return number + 1 < stall_count ? stall_ordinal(number + 1) : entry_count;
  endfunction

  function automatic int unsigned stall_expected_blocks(input int unsigned number);
    return stall_words(number) >= STALL_LATE_WORDS ? STALL_LATE_BLOCKS : STALL_BLOCKS;
  endfunction

  // Called for each result word taken after a stall, before the word joins its frame. A packet
  // after the stalled one counts as decided in the stall when it follows the word before it, or
  // the return of res_ready, back to back.
  task automatic count_stall_word();
    if (frame_count == 0 && packets_ended > stall_ordinal(stall_counted - 1)) begin
      if (!stall_broken && cycle - stall_reference <= STALL_GAP)
        stall_backlog++;
      else
        stall_broken = 1'b1;
    end
    stall_reference = cycle;
  endtask

  task automatic report_stall();
    int unsigned number;

    number = stall_counted - 1;
    $display("BENCH stall %0d with %0d words of result %0d taken: %0d blocks decided in the stall, leaving back to back",
             number + 1, stall_words(number), stall_ordinal(number), stall_backlog);
    if (stall_backlog != stall_expected_blocks(number))
      fail($sformatf("stall %0d with %0d words of result %0d taken: %0d blocks decided in the stall, not %0d",
                     number + 1, stall_words(number), stall_ordinal(number), stall_backlog,
                     stall_expected_blocks(number)));
    stalls_reported++;
    stall_counted = 0;
  endtask

  // res_ready falls at the stalled packet's header and rises for exactly the words to be taken,
  // then stays low for the stall. A packet that the stall does not cut starts at once when
  // res_ready returns.
  task automatic stall_result_ready(input logic taken);
    case (stall_state)
      STALL_WAIT: begin
        receive_ready = 1'b0;
        if (res_valid && !res_ready) begin
          stall_taken = 0;
          stall_state = stall_words(stall_next) == 0 ? STALL_LOW : STALL_OPEN;
          stall_start = cycle;
          receive_ready = stall_state == STALL_OPEN;
        end
      end
      STALL_OPEN: begin
        if (taken)
          stall_taken++;
        if (stall_taken >= stall_words(stall_next)) begin
          stall_state = STALL_LOW;
          stall_start = cycle;
          receive_ready = 1'b0;
        end else
          receive_ready = 1'b1;
      end
      default: begin
        receive_ready = 1'b0;
        if (cycle - stall_start >= stall_cycles) begin
          $display("BENCH stall %0d: res_ready low from cycle %0d to %0d", stall_next + 1, stall_start, cycle);
          stall_state = STALL_IDLE;
          stall_counted = stall_next + 1;
          stall_reference = cycle;
          stall_backlog = 0;
          stall_broken = 1'b0;
          stall_next++;
          receive_ready = 1'b1;
        end
      end
    endcase
  endtask

  // RESULT READY
  task automatic decide_result_ready(input logic taken);
    logic east_hold;

    east_hold = 1'b0;
    if (resets_fired < reset_count && !reset_active) begin
      if (reset_field(resets_fired, RESET_EAST_WORDS) != 0
          && epoch_words >= reset_field(resets_fired, RESET_EAST_WORDS) && !expect_abort)
        east_hold = 1'b1;
    end

    if (stall_state == STALL_IDLE && stall_next < stall_count && !expect_abort && !reset_active
        && packets_ended == stall_ordinal(stall_next) && frame_count == 0)
      stall_state = STALL_WAIT;

    if (east_hold)
      receive_ready = 1'b0;
    else if (stall_state != STALL_IDLE)
      stall_result_ready(taken);
    else if (hold_armed) begin
      if (res_valid)
        hold_count++;
      if (hold_count >= hold_length) begin
        hold_armed = 1'b0;
        // While res_ready is low the unit keeps costing until its winner slots are full, so the
        // blocks decided in a long hold leave back to back.
        if (flags[1] && hold_length >= BACKLOG_HOLD)
          backlog_left = BACKLOG_PACKETS;
        receive_ready = 1'b1;
      end else
        receive_ready = 1'b0;
    end else if (result_busy_percent != 0)
      receive_ready = !roll(result_busy_percent);
    else
      receive_ready = 1'b1;
  endtask

  // STREAM DRIVER
  task automatic drive_stream(input int s, input logic ready);
    logic [79:0] line;
    logic        marker;
    logic        after_other;
    logic        after_results;

    // Word taken at this edge
    if (drive_valid[s] && ready) begin
      drive_valid[s] = 1'b0;
      if (stream_sending_sync[s]) begin
        stream_sending_sync[s] = 1'b0;
        stream_pending_sync[s] = 1'b0;
        stream_epoch[s]++;
        stream_opened[s] = 0;
      end else begin
        if (!stream_in_packet[s]) begin
          stream_in_packet[s] = 1'b1;
          stream_opened[s]++;
          stream_tainted[s] = stream_pending_sync[s];
          packet_epoch[s][stream_packet[s]] = stream_epoch[s];
        end
        if (drive_last[s] && stream_copies[s] != 0) begin
          // The line stays put until its last copy is taken, and all its copies count as one packet.
          stream_copies[s]--;
          stream_in_packet[s] = 1'b0;
        end else begin
          if (drive_last[s]) begin
            packet_done[s][stream_packet[s]] = 1'b1;
            packet_clean[s][stream_packet[s]] = !stream_tainted[s];
            stream_packet[s]++;
            stream_in_packet[s] = 1'b0;
          end
          stream_index[s]++;
          stream_delay_loaded[s] = 1'b0;
        end
      end
    end

    marker = resets_fired < reset_count
             && stream_index[s] == reset_field(resets_fired, s == WEST ? RESET_WEST_INDEX : RESET_NORTH_INDEX);

    // Next word
    if (!drive_valid[s]) begin
      if (stream_pending_sync[s] && !stream_in_packet[s]) begin
        if (!reset_active) begin
          drive_valid[s] = 1'b1;
          drive_last[s] = 1'b1;
          drive_data[s] = s == WEST ? {next_random(), next_random()} : 64'h0;
          stream_sending_sync[s] = 1'b1;
        end
      end else if (stream_index[s] < stream_words[s] && !marker) begin
        line = stream_line(s, stream_index[s]);
        // With the after bit set, the delay field is the number of packets that the other stream
        // must have sent before this word, and with the after_results bit set the number of result
        // packets that must have ended. With the repeat bit set, the line is a one-word packet and
        // the delay field the number of further copies.
        after_other = line[65] && stream_packet[1 - s] < line[79:68];
        after_results = line[67] && packets_ended < line[79:68];
        if (!stream_delay_loaded[s]) begin
          stream_wait[s] = line[65] || line[66] || line[67] ? 0 : line[79:68];
          stream_copies[s] = line[66] ? line[79:68] : 0;
          stream_delay_loaded[s] = 1'b1;
          if (line[66] && !line[64])
            fail($sformatf("repeated word %0d of stream %0d is not a one-word packet", stream_index[s], s));
        end
        if (stream_wait[s] != 0)
          stream_wait[s]--;
        else if (!after_other && !after_results && !roll(stream_gap_percent[s])) begin
          drive_valid[s] = 1'b1;
          drive_last[s] = line[64];
          drive_data[s] = line[63:0];
        end
      end
    end

    stream_at_marker[s] = marker && !drive_valid[s];
  endtask

  function automatic logic streams_finished();
    for (int s = 0; s < 2; s++)
      if (stream_index[s] < stream_words[s] || stream_in_packet[s] || stream_pending_sync[s] || drive_valid[s])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic required_outstanding();
    for (int e = 0; e < entry_count; e++)
      if (!received[e] && classify(e) == CLASS_REQUIRED)
        return 1'b1;
    return 1'b0;
  endfunction

  // MAIN TICK
  always @(posedge clk) begin
    logic ref_taken;
    logic src_taken;
    logic res_taken;

    cycle++;
    reset_active = !power_on_done || resets_fired != resets_done;

    // Reset response
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
      low_edges = 0;
    end
    if (low_edges >= 4) begin
      reset_acted = 1'b1;
      if (ref_ready || src_ready || res_valid)
        fail($sformatf("ready %b%b or res_valid %b high at edge %0d of reset", ref_ready, src_ready, res_valid,
                       low_edges));
    end
    if (reset_acted && !test_mode && high_edges == 2 && (ref_ready || src_ready))
      fail("a ready rose at the first edge after reset release");
    if (power_on_done && test_mode && !rst_n && (ref_ready || src_ready || res_valid))
      fail($sformatf("ready %b%b or res_valid %b high at edge %0d of a test_mode reset", ref_ready, src_ready,
                     res_valid, low_edges));

    // Unknown outputs
    // Reduction XOR rather than $isunknown, which Icarus gets wrong on a concatenation.
    if (reset_acted) begin
      if ((^{ref_ready, src_ready, res_valid, scan_out}) === 1'bx)
        fail($sformatf("unknown on a control output: ref_ready %b src_ready %b res_valid %b scan_out %h",
                       ref_ready, src_ready, res_valid, scan_out));
      if (res_valid && (^{res_last, res_data}) === 1'bx)
        fail($sformatf("unknown result word %h last %b", res_data, res_last));
    end

    // Window intake after reset
    // Both reference banks are empty after a reset, so each of the first two windows has a bank
    // and intake must not stall inside them.
    if (reset_acted && !reset_active && rst_n && !stream_pending_sync[WEST] && stream_in_packet[WEST]
        && stream_opened[WEST] <= 2 && !ref_ready)
      fail($sformatf("ref_ready low inside window %0d after the reset, with a reference bank free",
                     stream_opened[WEST]));

    // Result stream rules
    if (reset_acted && rst_n && low_edges == 0 && !expect_abort && last_res_valid && !last_res_ready) begin
      if (!res_valid)
        fail("res_valid fell before the word was taken");
      else if (res_last != last_res_last || res_data != last_res_data)
        fail($sformatf("result word changed from %h to %h before it was taken", last_res_data, res_data));
    end
    last_res_valid = res_valid;
    last_res_ready = res_ready;
    last_res_last = res_last;
    last_res_data = res_data;

    ref_taken = ref_valid && ref_ready;
    src_taken = src_valid && src_ready;
    res_taken = res_valid && res_ready;
    if (ref_taken || src_taken || res_taken)
      idle_cycles = 0;
    else
      idle_cycles++;

    if (res_taken && reset_acted)
      take_result_word(res_last, res_data);

    // Reset firing
    if (resets_fired < reset_count && !reset_active && stream_at_marker == 2'b11
        && (reset_field(resets_fired, RESET_EAST_WORDS) == 0
            || (epoch_words >= reset_field(resets_fired, RESET_EAST_WORDS) && !expect_abort))) begin
      if (!settling) begin
        settling = 1'b1;
        settle_left = reset_field(resets_fired, RESET_SETTLE);
      end
      if (settle_left != 0)
        settle_left--;
      else begin
        settling = 1'b0;
        fall_permille = reset_field(resets_fired, RESET_FALL_PERMILLE);
        rise_permille = reset_field(resets_fired, RESET_RISE_PERMILLE);
        low_cycles = reset_field(resets_fired, RESET_LOW_CYCLES);
        for (int s = 0; s < 2; s++) begin
          stream_pending_sync[s] = 1'b1;
          if (stream_in_packet[s])
            stream_tainted[s] = 1'b1;
        end
        $display("BENCH reset %0d at cycle %0d", resets_fired + 1, cycle);
        resets_fired++;
        reset_active = 1'b1;
        expect_abort = 1'b1;
        -> reset_start;
      end
    end

    // Drivers and receiver
    drive_stream(WEST, ref_ready);
    drive_stream(NORTH, src_ready);
    decide_result_ready(res_taken && reset_acted);

    ref_valid <= drive_valid[WEST];
    ref_last <= drive_last[WEST];
    ref_data <= drive_data[WEST];
    src_valid <= drive_valid[NORTH];
    src_last <= drive_last[NORTH];
    src_data <= drive_data[NORTH];
    res_ready <= receive_ready;

    // End of run
    if (!draining && resets_fired == reset_count && !reset_active && streams_finished() && !expect_abort
        && cycle % 8 == 0 && !required_outstanding()) begin
      draining = 1'b1;
      drain_left = DRAIN_CYCLES;
    end
    if (draining) begin
      if (drain_left == 0)
        finish_run();
      else
        drain_left--;
    end

    // Watchdog
    if (cycle >= max_cycles || idle_cycles >= STALL_LIMIT) begin
      fail($sformatf("watchdog: %s after %0d cycles, west word %0d of %0d, north word %0d of %0d, reset %0d of %0d",
                     cycle >= max_cycles ? "cycle limit" : "no transfer", cycle, stream_index[WEST],
                     stream_words[WEST], stream_index[NORTH], stream_words[NORTH], resets_fired, reset_count));
      finish_run();
    end
  end

  // FINAL REPORT
  task automatic finish_run();
    int unsigned missing;
    int unsigned cut;
    int unsigned block_cycles;
    int unsigned first;

    missing = 0;
    cut = 0;
    for (int e = 0; e < entry_count; e++) begin
      if (!received[e] && classify(e) == CLASS_REQUIRED) begin
        missing++;
        fail($sformatf("no result for tag %0d", entry_tag(e)));
      end else if (!received[e])
        cut++;
    end
    if (frame_count != 0)
      fail($sformatf("run ends inside a result packet, %0d words in", frame_count));
    if (stalls_reported != stall_count)
      fail($sformatf("%0d of %0d result stalls ran to the end of their packets", stalls_reported, stall_count));

    $display("BENCH %s: %0d cycles, %0d results exact, %0d missing, %0d lost to a reset, %0d aborts",
             test_name, cycle, results_exact, missing, cut, aborts_seen);
    if (flags[0]) begin
      if (header_count < 8)
        fail("too few results to measure block cycles");
      else begin
        first = header_count / 2;
        block_cycles = (header_cycle[header_count - 1] - header_cycle[first] + (header_count - 1 - first) - 1)
                       / (header_count - 1 - first);
        $display("FIGURE block_cycles %0d", block_cycles);
        if (lanes != 2 && lanes != 4)
          fail("the throughput limit needs +lanes=2 or +lanes=4");
        else if (block_cycles * lanes > 616)
          fail($sformatf("%0d cycles a block at %0d lanes, above the limit of %0d", block_cycles, lanes,
                         616 / lanes));
      end
    end
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

endmodule
