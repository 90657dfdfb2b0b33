// Dalea-IFS switchable interpolation filter search with reconstruction-domain costing.
module dalea_ifs #(
  parameter int LANES = 2                 // set from the first synthesis count
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ref_valid,
  input  logic        ref_last,
  input  logic [63:0] ref_data,
  output logic        ref_ready,

  input  logic        src_valid,
  input  logic        src_last,
  input  logic [63:0] src_data,
  output logic        src_ready,

  output logic        res_valid,
  output logic        res_last,
  output logic [63:0] res_data,
  input  logic        res_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESET
  logic rst;
  logic in_reset;
  logic ports_open;
  logic ports_open_next;
  logic ports_test_open;

  dalea_reset_sync u_reset_sync (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .ports_open      (ports_open),
    .ports_open_next (ports_open_next),
    .ports_test_open (ports_test_open),
    .rst             (rst),
    .in_reset        (in_reset)
  );

  // SCAN OUTPUTS
  // Chains are stitched by the flow after placement.
  assign scan_out = '0;

  // CONFIGURATION
  logic [19:0]  cfg_lambda;
  logic [15:0]  cfg_q_dc;
  logic [15:0]  cfg_q_ac;
  logic [15:0]  cfg_recip_dc;
  logic [15:0]  cfg_recip_ac;
  logic [191:0] cfg_rate_level;   // entry i at [12i+11:12i]
  logic [11:0]  cfg_rate_skip;
  logic [11:0]  cfg_rate_coded;
  logic [107:0] cfg_filter_cost;  // entry k at [12k+11:12k]

  // TILE COLUMN STREAM
  logic        col_valid;
  logic [31:0] col_pred;          // row i at [8i+7:8i]
  logic [31:0] col_src;
  logic [3:0]  col_index;         // tile in [3:2], column in [1:0]
  logic [3:0]  col_pair;
  logic [15:0] col_tag;
  logic [7:0]  col_round_offset;

  // CHAIN STATUS
  logic pair_issue_ok;
  logic chain_idle;

  // FRONT: INTAKE AND INTERPOLATOR
  logic        ref_write;
  logic        ref_write_bank;
  logic [4:0]  ref_write_address;
  logic [63:0] ref_write_data;
  logic        ref_release;
  logic        ref_release_bank;
  logic        hpass_free;
  logic        hpass_start;
  logic [1:0]  hpass_entry;
  logic        hpass_ref_bank;
  logic [3:0]  hpass_phase_x;
  logic [1:0]  queue_head;
  logic [1:0]  queue_count;
  logic [47:0] entry_tag;
  logic [11:0] entry_phase_y;
  logic [23:0] entry_round_offset;
  logic [2:0]  entry_settled;
  logic [2:0]  entry_paired;
  logic [2:0]  entry_dead;
  logic [2:0]  entry_source_done;
  logic [2:0]  entry_source_buffer;
  logic        block_retire;
  logic        source_read_buffer;
  logic        source_read_lower;
  logic [2:0]  source_read_column;
  logic [31:0] source_read_data;

  dalea_intake u_intake (
    .clk                 (clk),
    .rst                 (rst),
    .in_reset            (in_reset),
    .ports_open_next     (ports_open_next),
    .ports_test_open     (ports_test_open),
    .scan_en             (scan_en),
    .ref_valid           (ref_valid),
    .ref_last            (ref_last),
    .ref_data            (ref_data),
    .ref_ready           (ref_ready),
    .src_valid           (src_valid),
    .src_last            (src_last),
    .src_data            (src_data),
    .src_ready           (src_ready),
    .ref_write           (ref_write),
    .ref_write_bank      (ref_write_bank),
    .ref_write_address   (ref_write_address),
    .ref_write_data      (ref_write_data),
    .ref_release         (ref_release),
    .ref_release_bank    (ref_release_bank),
    .hpass_free          (hpass_free),
    .hpass_start         (hpass_start),
    .hpass_entry         (hpass_entry),
    .hpass_ref_bank      (hpass_ref_bank),
    .hpass_phase_x       (hpass_phase_x),
    .queue_head          (queue_head),
    .queue_count         (queue_count),
    .entry_tag           (entry_tag),
    .entry_phase_y       (entry_phase_y),
    .entry_round_offset  (entry_round_offset),
    .entry_settled       (entry_settled),
    .entry_paired        (entry_paired),
    .entry_dead          (entry_dead),
    .entry_source_done   (entry_source_done),
    .entry_source_buffer (entry_source_buffer),
    .block_retire        (block_retire),
    .source_read_buffer  (source_read_buffer),
    .source_read_lower   (source_read_lower),
    .source_read_column  (source_read_column),
    .source_read_data    (source_read_data),
    .chain_idle          (chain_idle),
    .cfg_lambda          (cfg_lambda),
    .cfg_q_dc            (cfg_q_dc),
    .cfg_q_ac            (cfg_q_ac),
    .cfg_recip_dc        (cfg_recip_dc),
    .cfg_recip_ac        (cfg_recip_ac),
    .cfg_rate_level      (cfg_rate_level),
    .cfg_rate_skip       (cfg_rate_skip),
    .cfg_rate_coded      (cfg_rate_coded),
    .cfg_filter_cost     (cfg_filter_cost)
  );

  dalea_interp #(
    .LANES (LANES)
  ) u_interp (
    .clk                 (clk),
    .rst                 (rst),
    .in_reset            (in_reset),
    .scan_en             (scan_en),
    .ref_write           (ref_write),
    .ref_write_bank      (ref_write_bank),
    .ref_write_address   (ref_write_address),
    .ref_write_data      (ref_write_data),
    .ref_release         (ref_release),
    .ref_release_bank    (ref_release_bank),
    .hpass_free          (hpass_free),
    .hpass_start         (hpass_start),
    .hpass_entry         (hpass_entry),
    .hpass_ref_bank      (hpass_ref_bank),
    .hpass_phase_x       (hpass_phase_x),
    .queue_head          (queue_head),
    .queue_count         (queue_count),
    .entry_tag           (entry_tag),
    .entry_phase_y       (entry_phase_y),
    .entry_round_offset  (entry_round_offset),
    .entry_settled       (entry_settled),
    .entry_paired        (entry_paired),
    .entry_dead          (entry_dead),
    .entry_source_done   (entry_source_done),
    .entry_source_buffer (entry_source_buffer),
    .block_retire        (block_retire),
    .source_read_buffer  (source_read_buffer),
    .source_read_lower   (source_read_lower),
    .source_read_column  (source_read_column),
    .source_read_data    (source_read_data),
    .pair_issue_ok       (pair_issue_ok),
    .col_valid           (col_valid),
    .col_pred            (col_pred),
    .col_src             (col_src),
    .col_index           (col_index),
    .col_pair            (col_pair),
    .col_tag             (col_tag),
    .col_round_offset    (col_round_offset)
  );

  // BACK: COSTING CHAIN
  logic        w0_enable;
  logic [2:0]  w0_slot;
  logic [1:0]  w0_column;
  logic [63:0] w0_data;
  logic        w1_enable;
  logic [2:0]  w1_slot;
  logic [1:0]  w1_row;
  logic [3:0]  w1_pair;
  logic [63:0] w1_data;
  logic        w2_enable;
  logic [2:0]  w2_slot;
  logic [1:0]  w2_row;
  logic [63:0] w2_data;
  logic        w0_enable_next;
  logic [2:0]  w0_slot_next;
  logic [1:0]  w0_column_next;
  logic        w1_enable_next;
  logic [2:0]  w1_slot_next;
  logic [1:0]  w1_row_next;
  logic        w2_enable_next;
  logic [2:0]  w2_slot_next;
  logic [1:0]  w2_row_next;
  logic        r0_enable;
  logic [2:0]  r0_slot;
  logic [1:0]  r0_row;
  logic [31:0] r0_select;
  logic [63:0] r0_data;
  logic        r1_enable;
  logic [2:0]  r1_slot;
  logic [1:0]  r1_row;
  logic [31:0] r1_select;
  logic [63:0] r1_data;
  logic        r2_enable;
  logic [2:0]  r2_slot;
  logic [1:0]  r2_row;
  logic [31:0] r2_select;
  logic [63:0] r2_data;
  logic        r3_enable;
  logic [2:0]  r3_slot;
  logic [1:0]  r3_column;
  logic [31:0] r3_select;
  logic [63:0] r3_data;
  logic        recon_valid;
  logic [1:0]  recon_tile;
  logic [1:0]  recon_column;
  logic [31:0] recon_data;
  logic        dist_valid;
  logic [21:0] dist_value;

  dalea_forward u_forward (
    .clk              (clk),
    .rst              (rst),
    .in_reset         (in_reset),
    .scan_en          (scan_en),
    .col_valid        (col_valid),
    .col_pred         (col_pred),
    .col_src          (col_src),
    .col_index        (col_index),
    .col_pair         (col_pair),
    .col_round_offset (col_round_offset),
    .cfg_recip_dc     (cfg_recip_dc),
    .cfg_recip_ac     (cfg_recip_ac),
    .w0_enable        (w0_enable),
    .w0_slot          (w0_slot),
    .w0_column        (w0_column),
    .w0_data          (w0_data),
    .w0_enable_next   (w0_enable_next),
    .w0_slot_next     (w0_slot_next),
    .w0_column_next   (w0_column_next),
    .r0_enable        (r0_enable),
    .r0_slot          (r0_slot),
    .r0_row           (r0_row),
    .r0_select        (r0_select),
    .r0_data          (r0_data),
    .w1_enable        (w1_enable),
    .w1_slot          (w1_slot),
    .w1_row           (w1_row),
    .w1_pair          (w1_pair),
    .w1_data          (w1_data),
    .w1_enable_next   (w1_enable_next),
    .w1_slot_next     (w1_slot_next),
    .w1_row_next      (w1_row_next)
  );

  dalea_regfile u_regfile (
    .clk            (clk),
    .rst            (rst),
    .in_reset       (in_reset),
    .scan_en        (scan_en),
    .w0_enable      (w0_enable),
    .w0_slot        (w0_slot),
    .w0_column      (w0_column),
    .w0_data        (w0_data),
    .w1_enable      (w1_enable),
    .w1_slot        (w1_slot),
    .w1_row         (w1_row),
    .w1_data        (w1_data),
    .w2_enable      (w2_enable),
    .w2_slot        (w2_slot),
    .w2_row         (w2_row),
    .w2_data        (w2_data),
    .w0_enable_next (w0_enable_next),
    .w0_slot_next   (w0_slot_next),
    .w0_column_next (w0_column_next),
    .w1_enable_next (w1_enable_next),
    .w1_slot_next   (w1_slot_next),
    .w1_row_next    (w1_row_next),
    .w2_enable_next (w2_enable_next),
    .w2_slot_next   (w2_slot_next),
    .w2_row_next    (w2_row_next),
    .r0_enable      (r0_enable),
    .r0_slot        (r0_slot),
    .r0_row         (r0_row),
    .r0_select      (r0_select),
    .r0_data        (r0_data),
    .r1_enable      (r1_enable),
    .r1_slot        (r1_slot),
    .r1_row         (r1_row),
    .r1_select      (r1_select),
    .r1_data        (r1_data),
    .r2_enable      (r2_enable),
    .r2_slot        (r2_slot),
    .r2_row         (r2_row),
    .r2_select      (r2_select),
    .r2_data        (r2_data),
    .r3_enable      (r3_enable),
    .r3_slot        (r3_slot),
    .r3_column      (r3_column),
    .r3_select      (r3_select),
    .r3_data        (r3_data)
  );

  dalea_inverse u_inverse (
    .clk            (clk),
    .rst            (rst),
    .in_reset       (in_reset),
    .scan_en        (scan_en),
    .col_valid      (col_valid),
    .col_pred       (col_pred),
    .col_src        (col_src),
    .cfg_q_dc       (cfg_q_dc),
    .cfg_q_ac       (cfg_q_ac),
    .w1_enable      (w1_enable),
    .w1_slot        (w1_slot),
    .w1_row         (w1_row),
    .r2_enable      (r2_enable),
    .r2_slot        (r2_slot),
    .r2_row         (r2_row),
    .r2_select      (r2_select),
    .r2_data        (r2_data),
    .w2_enable      (w2_enable),
    .w2_slot        (w2_slot),
    .w2_row         (w2_row),
    .w2_data        (w2_data),
    .w2_enable_next (w2_enable_next),
    .w2_slot_next   (w2_slot_next),
    .w2_row_next    (w2_row_next),
    .r3_enable      (r3_enable),
    .r3_slot        (r3_slot),
    .r3_column      (r3_column),
    .r3_select      (r3_select),
    .r3_data        (r3_data),
    .recon_valid    (recon_valid),
    .recon_tile     (recon_tile),
    .recon_column   (recon_column),
    .recon_data     (recon_data),
    .dist_valid     (dist_valid),
    .dist_value     (dist_value)
  );

  dalea_rate_select #(
    .LANES (LANES)
  ) u_rate_select (
    .clk             (clk),
    .rst             (rst),
    .in_reset        (in_reset),
    .ports_open      (ports_open),
    .scan_en         (scan_en),
    .col_valid       (col_valid),
    .col_index       (col_index),
    .col_pair        (col_pair),
    .col_tag         (col_tag),
    .cfg_lambda      (cfg_lambda),
    .cfg_rate_level  (cfg_rate_level),
    .cfg_rate_skip   (cfg_rate_skip),
    .cfg_rate_coded  (cfg_rate_coded),
    .cfg_filter_cost (cfg_filter_cost),
    .w1_enable       (w1_enable),
    .w1_slot         (w1_slot),
    .w1_row          (w1_row),
    .w1_pair         (w1_pair),
    .w1_data         (w1_data),
    .r1_enable       (r1_enable),
    .r1_slot         (r1_slot),
    .r1_row          (r1_row),
    .r1_select       (r1_select),
    .r1_data         (r1_data),
    .recon_valid     (recon_valid),
    .recon_tile      (recon_tile),
    .recon_column    (recon_column),
    .recon_data      (recon_data),
    .dist_valid      (dist_valid),
    .dist_value      (dist_value),
    .pair_issue_ok   (pair_issue_ok),
    .chain_idle      (chain_idle),
    .res_valid       (res_valid),
    .res_last        (res_last),
    .res_data        (res_data),
    .res_ready       (res_ready)
  );

endmodule
