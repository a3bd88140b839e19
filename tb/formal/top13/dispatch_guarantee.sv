// Guarantee of the staging ring and the dispatcher to stream 3, which the quiet miter assumes.
module dispatch_guarantee (
  input logic         clk,
  input logic         rst_n,
  input logic         startup_done,
  input logic [4:0]   cfg_k,
  input logic [4:0]   cfg_w,
  input logic [15:0]  cfg_max_dist,
  input logic [9:0]   cfg_band,
  input logic [5:0]   cfg_max_skip,
  input logic [7:0]   cfg_gap_scale,
  input logic [14:0]  cfg_min_score,
  input logic         header_load,
  input logic [31:0]  header_id,
  input logic [14:0]  header_length,
  input logic [8:0]   alloc_word,
  input logic         word_write,
  input logic [8:0]   word_address,
  input logic [255:0] word_data,
  input logic         read_staged,
  input logic [9:0]   read_end,
  input logic [3:0]   seq_credit
);

  logic         table_room;
  logic [9:0]   free_pointer;
  logic         staged_valid;
  logic [2:0]   staged_entry;
  logic [63:0]  staged_header0;
  logic [63:0]  staged_header1;
  logic [14:0]  staged_length;
  logic [8:0]   staged_start;
  logic         dispatch_take;
  logic [7:0]   read_done;
  logic         table_empty;
  logic [3:0]   read_request;
  logic [35:0]  read_word;
  logic [7:0]   read_lane;
  logic [3:0]   read_last;
  logic [3:0]   read_grant;
  logic [1:0]   bank_valid;
  logic [3:0]   bank_stream;
  logic [1:0]   bank_last;
  logic [127:0] bank_data;
  logic [3:0]   seq_valid;
  logic [255:0] seq_data;
  logic [3:0]   seq_hdr;
  logic [3:0]   seq_last;
  logic         quiet;

  sce_top_staging u_staging (
    .clk, .rst_n, .test_mode(1'b0), .cfg_k, .cfg_w, .cfg_max_dist, .cfg_band, .cfg_max_skip, .cfg_gap_scale,
    .cfg_min_score, .header_load, .header_id, .header_length, .alloc_word, .word_write, .word_address, .word_data,
    .read_staged, .read_end, .table_room, .free_pointer, .staged_valid, .staged_entry, .staged_header0,
    .staged_header1, .staged_length, .staged_start, .dispatch_take, .read_done, .table_empty, .read_request,
    .read_word, .read_lane, .read_last, .read_grant, .bank_valid, .bank_stream, .bank_last, .bank_data
  );

  sce_top_dispatch u_dispatch (
    .clk, .rst_n, .test_mode(1'b0), .startup_done, .staged_valid, .staged_entry, .staged_header0, .staged_header1,
    .staged_length, .staged_start, .dispatch_take, .read_done, .read_request, .read_word, .read_lane, .read_last,
    .read_grant, .bank_valid, .bank_stream, .bank_last, .bank_data, .seq_valid, .seq_data, .seq_hdr, .seq_last,
    .seq_credit, .quiet
  );

  // RESET
  logic [1:0] cycle = '0;
  logic       check;

  always_ff @(posedge clk) begin
    if (cycle != 2'd2) cycle <= cycle + 2'd1;
  end

  assign check = cycle != 2'd0;

  always_comb begin
    assume (!clk);
    if (cycle == 2'd0) assume (!rst_n);
  end

  // GRANTS IN FLIGHT
  // The same three registers are written in the quiet miter, which assumes what is asserted here.
  logic granted1;
  logic granted2;
  logic granted3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted1 <= 1'b0;
      granted2 <= 1'b0;
      granted3 <= 1'b0;
    end else begin
      granted1 <= read_grant[3];
      granted2 <= granted1;
      granted3 <= granted2;
    end
  end

  // RING STAGES
  always_comb begin
    if (check) begin
      assert (granted1 == ((u_staging.tag_valid[0] && u_staging.tag_stream[0] == 2'd3)
                           || (u_staging.tag_valid[1] && u_staging.tag_stream[1] == 2'd3)));
      assert (granted2 == ((u_staging.read_valid[0] && u_staging.read_stream[0] == 2'd3)
                           || (u_staging.read_valid[1] && u_staging.read_stream[1] == 2'd3)));
    end
  end

  // GUARANTEE TO STREAM 3
  always_comb begin
    if (check) begin
      assert (!read_grant[3] || u_dispatch.g_stream[3].u_stream.request);
      assert (u_dispatch.g_stream[3].u_stream.data_valid == granted3);
      assert (!u_dispatch.g_stream[3].u_stream.start || u_dispatch.g_stream[3].u_stream.ready);
    end
  end

endmodule
