// Dispatcher of staged reads to the partitions' seq_ channels.
module sce_top_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         startup_done,

  // STAGING
  input  logic         staged_valid,
  input  logic [2:0]   staged_entry,
  input  logic [63:0]  staged_header0,
  input  logic [63:0]  staged_header1,
  input  logic [14:0]  staged_length,
  input  logic [8:0]   staged_start,
  output logic         dispatch_take,
  output logic [7:0]   read_done,
  output logic [3:0]   read_request,
  output logic [35:0]  read_word,
  output logic [7:0]   read_lane,
  output logic [3:0]   read_last,
  input  logic [3:0]   read_grant,
  input  logic [1:0]   bank_valid,
  input  logic [3:0]   bank_stream,
  input  logic [1:0]   bank_last,
  input  logic [127:0] bank_data,

  // PARTITIONS
  output logic [3:0]   seq_valid,
  output logic [255:0] seq_data,
  output logic [3:0]   seq_hdr,
  output logic [3:0]   seq_last,
  input  logic [3:0]   seq_credit,
  output logic         quiet
);

  logic [3:0] ready;
  logic [3:0] stream_quiet;
  logic [3:0] start;
  logic [3:0] done;
  logic [2:0] done_entry [4];
  logic [1:0] phase;
  logic [1:0] next_partition;
  logic [1:0] pick;
  logic       assign_now;

  // PARTITION CHOICE
  always_comb begin
    pick = next_partition;
    for (int step = 3; step >= 0; step--) begin
      if (ready[2'(next_partition + 2'(step))]) begin
        pick = 2'(next_partition + 2'(step));
      end
    end
  end

  // The chosen stream sends the two header beats, and the staged read is
  // taken as the second one leaves.
  assign assign_now = startup_done && (phase == 2'd0) && staged_valid && (ready != 4'd0);
  assign dispatch_take = phase == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      next_partition <= 2'd0;
    end else if (assign_now) begin
      phase <= 2'd1;
      next_partition <= pick + 2'd1;
    end else if (phase != 2'd0) begin
      phase <= (phase == 2'd2) ? 2'd0 : 2'd2;
    end
  end

  always_comb begin
    start = 4'd0;
    if (assign_now) begin
      start[pick] = 1'b1;
    end
  end

  // STREAMS
  for (genvar partition = 0; partition < 4; partition++) begin : g_stream
    logic        hit0;
    logic        hit1;

    assign hit0 = bank_valid[0] && (bank_stream[1:0] == 2'(partition));
    assign hit1 = bank_valid[1] && (bank_stream[3:2] == 2'(partition));

    sce_top_dispatch_stream u_stream (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .start        (start[partition]),
      .start_entry  (staged_entry),
      .start_length (staged_length),
      .start_word   (staged_start),
      .header0      (staged_header0),
      .header1      (staged_header1),
      .ready        (ready[partition]),
      .quiet        (stream_quiet[partition]),
      .request      (read_request[partition]),
      .request_word (read_word[9*partition +: 9]),
      .request_lane (read_lane[2*partition +: 2]),
      .request_last (read_last[partition]),
      .grant        (read_grant[partition]),
      .data_valid   (hit0 || hit1),
      .data         (hit1 ? bank_data[127:64] : bank_data[63:0]),
      .data_last    (hit1 ? bank_last[1] : bank_last[0]),
      .done         (done[partition]),
      .done_entry   (done_entry[partition]),
      .seq_valid    (seq_valid[partition]),
      .seq_data     (seq_data[64*partition +: 64]),
      .seq_hdr      (seq_hdr[partition]),
      .seq_last     (seq_last[partition]),
      .seq_credit   (seq_credit[partition])
    );
  end

  // COMPLETION
  always_comb begin
    read_done = 8'd0;
    for (int partition = 0; partition < 4; partition++) begin
      if (done[partition]) begin
        read_done[done_entry[partition]] = 1'b1;
      end
    end
  end

  assign quiet = (stream_quiet == 4'hf) && (phase == 2'd0);

endmodule
