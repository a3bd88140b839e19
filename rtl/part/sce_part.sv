// Hardened partition that seeds, collects, chains and backtracks one read at a time in each half.
module sce_part #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         seq_valid,
  input  logic [63:0]  seq_data,
  input  logic         seq_hdr,
  input  logic         seq_last,
  output logic         seq_credit,

  output logic         lkq_valid,
  output logic [3:0]   lkq_tag,
  output logic [31:0]  lkq_hash,
  input  logic         lkq_credit,

  input  logic         lkr_valid,
  input  logic [3:0]   lkr_tag,
  input  logic [2:0]   lkr_count,
  input  logic [127:0] lkr_pos,
  input  logic         lkr_last,
  input  logic [1:0]   lkr_status,

  output logic         chn_valid,
  output logic [63:0]  chn_data,
  output logic         chn_last,
  input  logic         chn_credit,

  output logic         sts_idle,
  output logic         sts_anchor,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // RESET

  // The pin comes from a flop at the top, so one more flop here keeps the fan-out local.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched after synthesis. The read length governs the beat count,
  // so the header and last flags of seq_ are not needed.
  assign scan_out = '0;

  // BASE INTAKE

  logic        read_allowed;
  logic        read_start;
  logic        queue_empty;
  logic        intake_idle;
  logic [31:0] read_id;
  logic [14:0] read_length;
  logic [4:0]  kmer_length;
  logic [4:0]  window_length;
  logic [15:0] max_dist;
  logic [9:0]  band;
  logic [5:0]  max_skip;
  logic [7:0]  gap_scale;
  logic [14:0] min_score;
  logic        advance;
  logic        group_valid;
  logic        group_first;
  logic        group_last;
  logic [13:0] group_position;
  logic [7:0]  group_bases;

  sce_part_intake u_intake (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .seq_valid     (seq_valid),
    .seq_data      (seq_data),
    .seq_credit    (seq_credit),
    .read_allowed  (read_allowed),
    .read_start    (read_start),
    .queue_empty   (queue_empty),
    .intake_idle   (intake_idle),
    .read_id       (read_id),
    .read_length   (read_length),
    .kmer_length   (kmer_length),
    .window_length (window_length),
    .max_dist      (max_dist),
    .band          (band),
    .max_skip      (max_skip),
    .gap_scale     (gap_scale),
    .min_score     (min_score),
    .advance       (advance),
    .group_valid   (group_valid),
    .group_first   (group_first),
    .group_last    (group_last),
    .group_position(group_position),
    .group_bases   (group_bases)
  );

  // K-MER HASH

  logic             hashed_valid;
  logic             hashed_last;
  logic [13:0]      hashed_position;
  logic [3:0][31:0] hashed_value;
  logic [3:0]       hashed_strand;
  logic [3:0]       hashed_usable;
  logic [3:0]       hashed_window;

  sce_part_hash u_hash (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .advance        (advance),
    .kmer_length    (kmer_length),
    .window_length  (window_length),
    .read_length    (read_length),
    .group_valid    (group_valid),
    .group_first    (group_first),
    .group_last     (group_last),
    .group_position (group_position),
    .group_bases    (group_bases),
    .hashed_valid   (hashed_valid),
    .hashed_last    (hashed_last),
    .hashed_position(hashed_position),
    .hashed_value   (hashed_value),
    .hashed_strand  (hashed_strand),
    .hashed_usable  (hashed_usable),
    .hashed_window  (hashed_window)
  );

  // MINIMIZER QUEUE

  logic        seeding_done;
  logic        candidate_valid;
  logic [31:0] candidate_hash;
  logic        candidate_strand;
  logic [13:0] candidate_position;
  logic        candidate_take;

  sce_part_minimizer u_minimizer (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_mode         (test_mode),
    .window_length     (window_length),
    .read_start        (read_start),
    .hashed_valid      (hashed_valid),
    .hashed_last       (hashed_last),
    .hashed_position   (hashed_position),
    .hashed_value      (hashed_value),
    .hashed_strand     (hashed_strand),
    .hashed_usable     (hashed_usable),
    .hashed_window     (hashed_window),
    .advance           (advance),
    .seeding_done      (seeding_done),
    .candidate_valid   (candidate_valid),
    .candidate_hash    (candidate_hash),
    .candidate_strand  (candidate_strand),
    .candidate_position(candidate_position),
    .candidate_take    (candidate_take)
  );

  // LOOKUP INTERFACE

  logic        read_failed;
  logic        release_valid;
  logic [3:0]  release_tag;
  logic [3:0]  table_tag;
  logic        table_strand;
  logic [13:0] table_position;
  logic        lookups_open;
  logic        overflow;
  logic        error;

  assign read_failed = overflow || error;

  sce_part_lookup u_lookup (
    .clk               (clk),
    .rst_n             (reset_n),
    .candidate_valid   (candidate_valid),
    .candidate_hash    (candidate_hash),
    .candidate_strand  (candidate_strand),
    .candidate_position(candidate_position),
    .candidate_take    (candidate_take),
    .lkq_valid         (lkq_valid),
    .lkq_tag           (lkq_tag),
    .lkq_hash          (lkq_hash),
    .lkq_credit        (lkq_credit),
    .release_valid     (release_valid),
    .release_tag       (release_tag),
    .table_tag         (table_tag),
    .table_strand      (table_strand),
    .table_position    (table_position),
    .lookups_open      (lookups_open)
  );

  // ANCHOR BUILDER

  logic             flush;
  logic [1:0]       write_valid;
  logic [1:0][7:0]  write_row;
  logic [1:0][91:0] write_data;
  logic [10:0]      anchor_count;
  logic [5:0]       landed_groups;
  logic             builder_idle;

  sce_part_anchor u_anchor (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .lkr_valid     (lkr_valid),
    .lkr_tag       (lkr_tag),
    .lkr_count     (lkr_count),
    .lkr_pos       (lkr_pos),
    .lkr_last      (lkr_last),
    .lkr_status    (lkr_status),
    .table_tag     (table_tag),
    .table_strand  (table_strand),
    .table_position(table_position),
    .release_valid (release_valid),
    .release_tag   (release_tag),
    .read_start    (read_start),
    .flush         (flush),
    .write_valid   (write_valid),
    .write_row     (write_row),
    .write_data    (write_data),
    .anchor_count  (anchor_count),
    .landed_groups (landed_groups),
    .overflow      (overflow),
    .error         (error),
    .builder_idle  (builder_idle)
  );

  // RUN FORMER

  logic             collected;
  logic [1:0]       sort_grant;
  logic [1:0]       sort_valid;
  logic             sort_write;
  logic [1:0][7:0]  sort_row;
  logic [1:0][91:0] sort_data;
  logic [1:0][91:0] front_word;
  logic             runs_sorted;

  sce_part_run u_run (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .read_start   (read_start),
    .collected    (collected),
    .read_failed  (read_failed),
    .anchor_count (anchor_count),
    .landed_groups(landed_groups),
    .grant        (sort_grant),
    .request_valid(sort_valid),
    .request_write(sort_write),
    .request_row  (sort_row),
    .request_data (sort_data),
    .read_word    (front_word),
    .runs_sorted  (runs_sorted)
  );

  // ANCHOR STORE

  logic             front_idle;
  logic [1:0]       held;
  logic             merge_start;
  logic             front_half;
  logic [1:0]       merge_cause;
  logic             merge_idle;
  logic             merge_valid;
  logic             merge_macro;
  logic [7:0]       merge_row;
  logic             merge_grant;
  logic [1:0][91:0] merge_word;
  logic             half_free;
  logic             half_free_half;
  logic             bt_read;
  logic             bt_half;
  logic [9:0]       bt_slot;
  logic [45:0]      bt_anchor;

  sce_part_store u_store (
    .clk           (clk),
    .rst_n         (reset_n),
    .read_start    (read_start),
    .seeding_done  (seeding_done),
    .lookups_open  (lookups_open),
    .builder_idle  (builder_idle),
    .runs_sorted   (runs_sorted),
    .merge_idle    (merge_idle),
    .overflow      (overflow),
    .error         (error),
    .half_free     (half_free),
    .half_free_half(half_free_half),
    .read_allowed  (read_allowed),
    .front_idle    (front_idle),
    .held          (held),
    .flush         (flush),
    .collected     (collected),
    .merge_start   (merge_start),
    .front_half    (front_half),
    .merge_cause   (merge_cause),
    .write_valid   (write_valid),
    .write_row     (write_row),
    .write_data    (write_data),
    .sort_valid    (sort_valid),
    .sort_write    (sort_write),
    .sort_row      (sort_row),
    .sort_data     (sort_data),
    .sort_grant    (sort_grant),
    .front_word    (front_word),
    .merge_valid   (merge_valid),
    .merge_macro   (merge_macro),
    .merge_row     (merge_row),
    .merge_grant   (merge_grant),
    .merge_word    (merge_word),
    .bt_read       (bt_read),
    .bt_half       (bt_half),
    .bt_slot       (bt_slot),
    .bt_anchor     (bt_anchor)
  );

  // RUN MERGE

  logic        rd_valid;
  logic        rd_ready;
  logic [31:0] rd_id;
  logic [14:0] rd_length;
  logic [4:0]  rd_k;
  logic [15:0] rd_max_dist;
  logic [9:0]  rd_band;
  logic [5:0]  rd_max_skip;
  logic [7:0]  rd_gap_scale;
  logic [14:0] rd_min_score;
  logic [10:0] rd_count;
  logic [1:0]  rd_cause;
  logic        rd_half;
  logic        an_valid;
  logic        an_ready;
  logic [45:0] an_anchor;
  logic [9:0]  an_slot;

  sce_part_merge #(
    .LANES(LANES)
  ) u_merge (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .start        (merge_start),
    .start_half   (front_half),
    .start_count  (anchor_count),
    .start_cause  (merge_cause),
    .read_id      (read_id),
    .read_length  (read_length),
    .kmer_length  (kmer_length),
    .max_dist     (max_dist),
    .band         (band),
    .max_skip     (max_skip),
    .gap_scale    (gap_scale),
    .min_score    (min_score),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_id        (rd_id),
    .rd_length    (rd_length),
    .rd_k         (rd_k),
    .rd_max_dist  (rd_max_dist),
    .rd_band      (rd_band),
    .rd_max_skip  (rd_max_skip),
    .rd_gap_scale (rd_gap_scale),
    .rd_min_score (rd_min_score),
    .rd_count     (rd_count),
    .rd_cause     (rd_cause),
    .rd_half      (rd_half),
    .an_valid     (an_valid),
    .an_ready     (an_ready),
    .an_anchor    (an_anchor),
    .an_slot      (an_slot),
    .request_valid(merge_valid),
    .request_macro(merge_macro),
    .request_row  (merge_row),
    .grant        (merge_grant),
    .read_word    (merge_word),
    .merge_idle   (merge_idle)
  );

  // CHAINING AND BACKTRACKING

  logic chain_busy;

  sce_part_chain #(
    .LANES(LANES)
  ) u_chain (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_id         (rd_id),
    .rd_length     (rd_length),
    .rd_k          (rd_k),
    .rd_max_dist   (rd_max_dist),
    .rd_band       (rd_band),
    .rd_max_skip   (rd_max_skip),
    .rd_gap_scale  (rd_gap_scale),
    .rd_min_score  (rd_min_score),
    .rd_count      (rd_count),
    .rd_cause      (rd_cause),
    .rd_half       (rd_half),
    .an_valid      (an_valid),
    .an_ready      (an_ready),
    .an_anchor     (an_anchor),
    .an_slot       (an_slot),
    .bt_read       (bt_read),
    .bt_half       (bt_half),
    .bt_slot       (bt_slot),
    .bt_anchor     (bt_anchor),
    .half_free     (half_free),
    .half_free_half(half_free_half),
    .chn_valid     (chn_valid),
    .chn_data      (chn_data),
    .chn_last      (chn_last),
    .chn_credit    (chn_credit),
    .sts_anchor    (sts_anchor),
    .busy          (chain_busy)
  );

  // STATUS

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_idle <= 1'b1;
    end else begin
      sts_idle <= queue_empty && intake_idle && front_idle && merge_idle && held == '0 && !chain_busy;
    end
  end

endmodule
