// Staging ring of two macros and the table of staged reads.
module sce_top_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // PER-READ CONFIGURATION
  input  logic [4:0]   cfg_k,
  input  logic [4:0]   cfg_w,
  input  logic [15:0]  cfg_max_dist,
  input  logic [9:0]   cfg_band,
  input  logic [5:0]   cfg_max_skip,
  input  logic [7:0]   cfg_gap_scale,
  input  logic [14:0]  cfg_min_score,

  // INTAKE
  input  logic         header_load,
  input  logic [31:0]  header_id,
  input  logic [14:0]  header_length,
  input  logic [8:0]   alloc_word,
  input  logic         word_write,
  input  logic [8:0]   word_address,
  input  logic [255:0] word_data,
  input  logic         read_staged,
  input  logic [9:0]   read_end,
  output logic         table_room,
  output logic [9:0]   free_pointer,

  // DISPATCH
  output logic         staged_valid,
  output logic [2:0]   staged_entry,
  output logic [63:0]  staged_header0,
  output logic [63:0]  staged_header1,
  output logic [14:0]  staged_length,
  output logic [8:0]   staged_start,
  input  logic         dispatch_take,
  input  logic [7:0]   read_done,
  output logic         table_empty,

  // RING READS
  input  logic [3:0]   read_request,
  input  logic [35:0]  read_word,       // 9 bits per stream
  input  logic [7:0]   read_lane,       // 2 bits per stream
  input  logic [3:0]   read_last,
  output logic [3:0]   read_grant,
  output logic [1:0]   bank_valid,
  output logic [3:0]   bank_stream,     // 2 bits per bank
  output logic [1:0]   bank_last,
  output logic [127:0] bank_data        // 64 bits per bank
);

  // TABLE POINTERS
  logic [3:0] tail_pointer;
  logic [3:0] staged_pointer;
  logic [3:0] dispatch_pointer;
  logic [3:0] waiting;          // staged, not yet dispatched
  logic [3:0] head_pointer;
  logic [7:0] done;
  logic [9:0] end_pointer [8];
  logic       retire;

  assign table_room = tail_pointer != (head_pointer ^ 4'h8);
  assign table_empty = tail_pointer == head_pointer;

  assign staged_entry = dispatch_pointer[2:0];
  assign retire = !table_empty && done[head_pointer[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_pointer <= 4'd0;
      staged_pointer <= 4'd0;
      dispatch_pointer <= 4'd0;
      waiting <= 4'd0;
      head_pointer <= 4'd0;
      done <= 8'd0;
      free_pointer <= 10'd0;
    end else begin
      if (header_load) begin
        tail_pointer <= tail_pointer + 4'd1;
      end
      if (read_staged) begin
        staged_pointer <= staged_pointer + 4'd1;
      end
      if (dispatch_take) begin
        dispatch_pointer <= dispatch_pointer + 4'd1;
      end
      waiting <= waiting + 4'(read_staged) - 4'(dispatch_take);
      if (retire) begin
        head_pointer <= head_pointer + 4'd1;
        free_pointer <= end_pointer[head_pointer[2:0]];
      end
      for (int index = 0; index < 8; index++) begin
        if (read_done[index]) begin
          done[index] <= 1'b1;
        end else if (retire && (head_pointer[2:0] == 3'(index))) begin
          done[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_staged) begin
      end_pointer[staged_pointer[2:0]] <= read_end;
    end
  end

  // TABLE ENTRIES
  // An entry holds both header beats as sent on seq_ and the first ring word.
  logic [56:0] new_header0;
  logic [54:0] new_header1;
  logic [56:0] entry_header0 [8];
  logic [54:0] entry_header1 [8];
  logic [8:0]  entry_start [8];

  assign new_header0 = {cfg_w, cfg_k, header_length, header_id};
  assign new_header1 = {cfg_min_score, cfg_gap_scale, cfg_max_skip, cfg_band, cfg_max_dist};

  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic        entry_clk;
    logic [56:0] header0;
    logic [54:0] header1;
    logic [8:0]  start;

    sce_clock_gate u_gate (
      .clk        (clk),
      .enable     (header_load && (tail_pointer[2:0] == 3'(index))),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      header0 <= new_header0;
      header1 <= new_header1;
      start <= alloc_word;
    end

    assign entry_header0[index] = header0;
    assign entry_header1[index] = header1;
    assign entry_start[index] = start;
  end

  // OLDEST STAGED READ
  // The entry at the dispatch pointer is read into a register, which is
  // reloaded in every cycle in which it may be stale. The read is offered
  // only from the cycle after such a reload.
  logic [56:0] next_header0;
  logic [54:0] next_header1;
  logic [8:0]  next_start;
  logic        next_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= (waiting != 4'd0) && !dispatch_take;
    end
  end

  sce_clock_gate u_next_gate (
    .clk        (clk),
    .enable     (!staged_valid),
    .test_enable(test_mode),
    .gated_clk  (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_header0 <= entry_header0[staged_entry];
    next_header1 <= entry_header1[staged_entry];
    next_start <= entry_start[staged_entry];
  end

  assign staged_header0 = {7'd0, next_header0};
  assign staged_header1 = {9'd0, next_header1};
  assign staged_length = next_header0[46:32];
  assign staged_start = next_start;

  // RING BANKS
  // Even ring words are in bank 0. The intake's write takes the bank, and the
  // streams share what is left in round-robin order.
  logic [1:0]  macro_enable;
  logic [1:0]  macro_write;
  logic [7:0]  macro_address [2];
  logic [1:0]  tag_valid;
  logic [1:0]  tag_stream [2];
  logic [3:0]  tag_lane [2];         // one-hot
  logic [1:0]  tag_last;
  logic [1:0]  read_valid;
  logic [1:0]  read_stream [2];
  logic [3:0]  read_lane_held [2];   // one-hot
  logic [1:0]  read_last_held;
  logic [255:0] macro_data [2];
  logic [3:0]  grant_bank [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       write_here;
    logic [3:0] want;
    logic [1:0] next_stream;
    logic [1:0] chosen;

    assign write_here = word_write && (word_address[0] == 1'(bank));

    for (genvar stream = 0; stream < 4; stream++) begin : g_want
      assign want[stream] = read_request[stream] && (read_word[9*stream] == 1'(bank));
    end

    always_comb begin
      grant_bank[bank] = 4'd0;
      chosen = next_stream;
      for (int step = 3; step >= 0; step--) begin
        if (want[2'(next_stream + 2'(step))]) begin
          chosen = 2'(next_stream + 2'(step));
        end
      end
      if (!write_here && (want != 4'd0)) begin
        grant_bank[bank][chosen] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_stream <= 2'd0;
        macro_enable[bank] <= 1'b0;
        macro_write[bank] <= 1'b0;
        tag_valid[bank] <= 1'b0;
        read_valid[bank] <= 1'b0;
      end else begin
        if (!write_here && (want != 4'd0)) begin
          next_stream <= chosen + 2'd1;
        end
        macro_enable[bank] <= write_here || (want != 4'd0);
        macro_write[bank] <= write_here;
        tag_valid[bank] <= !write_here && (want != 4'd0);
        read_valid[bank] <= tag_valid[bank];
      end
    end

    always_ff @(posedge clk) begin
      macro_address[bank] <= write_here ? word_address[8:1] : read_word[9*chosen+1 +: 8];
      tag_stream[bank] <= chosen;
      tag_lane[bank] <= 4'b0001 << read_lane[2*chosen +: 2];
      tag_last[bank] <= read_last[chosen];
      read_stream[bank] <= tag_stream[bank];
      read_lane_held[bank] <= tag_lane[bank];
      read_last_held[bank] <= tag_last[bank];
    end

    sce_sram_256x256 u_ring (
      .clk       (clk),
      .enable    (macro_enable[bank]),
      .write     (macro_write[bank]),
      .address   (macro_address[bank]),
      .write_data(word_data),
      .read_data (macro_data[bank])
    );

    // The read data arrives late in the cycle, so only a one-hot lane select
    // is placed before the register.
    logic [63:0] lane_data;

    always_comb begin
      lane_data = 64'd0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_data = lane_data | (macro_data[bank][64*lane +: 64] & {64{read_lane_held[bank][lane]}});
      end
    end

    always_ff @(posedge clk) begin
      bank_data[64*bank +: 64] <= lane_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_valid[bank] <= 1'b0;
      end else begin
        bank_valid[bank] <= read_valid[bank];
      end
    end

    always_ff @(posedge clk) begin
      bank_stream[2*bank +: 2] <= read_stream[bank];
      bank_last[bank] <= read_last_held[bank];
    end
  end

  assign read_grant = grant_bank[0] | grant_bank[1];

endmodule
