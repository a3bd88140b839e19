// Outstanding-read table of the index port with R routing and the AR request pick.
module sce_top_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [31:0]  table_base,

  input  logic [1:0]   open_valid,
  input  logic [11:0]  open_id,
  input  logic [47:0]  open_bucket,

  input  logic         beat_valid,
  input  logic [5:0]   beat_id,
  input  logic         beat_error,
  input  logic         beat_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  beat_header,     // bits 31:8 are reserved
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         result_valid,
  output logic [2:0]   result_count,
  output logic         result_last,
  output logic [1:0]   result_status,
  output logic         result_record_start,

  output logic         fill_valid,
  output logic [23:0]  fill_bucket,
  output logic [5:0]   fill_count,

  input  logic         request_ready,
  output logic         request_valid,
  output logic [5:0]   request_id,
  output logic [39:0]  request_address,
  output logic [7:0]   request_length,

  output logic         busy
);

  localparam logic [1:0] STATUS_FOUND = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd2;
  localparam logic [5:0] MAX_COUNT = 6'd38;

  // TABLE
  logic [63:0] entry_open;      // lookup fetching from the index
  logic [63:0] entry_request;   // AR request waiting for the pick
  logic [63:0] entry_rest;      // in the rest-of-list access
  logic [63:0] entry_page;      // rest continued after a 4 KB boundary
  logic [63:0] entry_second;    // record beat 0 taken
  logic [63:0] entry_drain;     // errored access still returning beats
  logic [5:0]  entry_left [64]; // positions not yet forwarded
  logic [5:0]  entry_count [64];
  logic [31:0] entry_rest_pointer [64];
  logic [23:0] entry_bucket [64];

  // R STAGE
  logic        beat_open;
  logic        beat_taken;
  logic        beat_record_start;
  logic        beat_record_end;
  logic [5:0]  left;
  logic [5:0]  header_count;
  logic [2:0]  first_count;
  logic [2:0]  left_count;
  logic        close;
  logic        rest_request;
  logic        set_drain;
  logic        load_header;
  logic        load_left;
  logic [5:0]  next_left;

  assign left = entry_left[beat_id];
  assign beat_open = entry_open[beat_id] && !entry_request[beat_id];
  assign beat_taken = beat_valid && !entry_drain[beat_id] && beat_open;
  assign beat_record_start = !entry_rest[beat_id] && !entry_second[beat_id];
  assign beat_record_end = !entry_rest[beat_id] && entry_second[beat_id];

  // A record longer than 38 positions is read as 38.
  assign header_count = beat_header[7:0] > 8'(MAX_COUNT) ? MAX_COUNT : beat_header[5:0];
  assign first_count = header_count >= 6'd2 ? 3'd2 : 3'(header_count);
  assign left_count = left >= 6'd4 ? 3'd4 : 3'(left);

  always_comb begin
    result_count = left_count;
    result_last = 1'b0;
    result_status = STATUS_FOUND;
    close = 1'b0;
    rest_request = 1'b0;
    set_drain = 1'b0;
    load_header = 1'b0;
    load_left = 1'b0;
    next_left = left - 6'(left_count);
    if (beat_error) begin
      result_count = 3'd0;
      result_last = 1'b1;
      result_status = STATUS_ERROR;
      close = 1'b1;
      set_drain = !beat_last;
    end else if (beat_record_start) begin
      result_count = first_count;
      load_header = 1'b1;
      load_left = 1'b1;
      next_left = header_count - 6'(first_count);
    end else if (beat_record_end) begin
      load_left = 1'b1;
      if (left <= 6'd4) begin
        result_last = 1'b1;
        close = 1'b1;
      end else begin
        rest_request = 1'b1;
      end
    end else if (beat_last && left > 6'd4) begin
      load_left = 1'b1;
      rest_request = 1'b1;
    end else begin
      load_left = 1'b1;
      result_last = beat_last;
      close = beat_last;
    end
  end

  assign result_valid = beat_taken;
  assign result_record_start = beat_record_start;

  // FILL
  logic fill_clk;

  sce_clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (beat_taken && !beat_error && beat_record_end),
    .test_enable(test_mode),
    .gated_clk  (fill_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= beat_taken && !beat_error && beat_record_end;
    end
  end

  always_ff @(posedge fill_clk) begin
    fill_bucket <= entry_bucket[beat_id];
    fill_count <= entry_count[beat_id];
  end

  // REQUEST PICK
  // Round robin over the pending ARIDs, rest requests before record requests. A record request
  // waits while its ARID drains an errored access, so one access at most is open per ARID. Both
  // kinds are picked side by side and chosen at the end, to keep the any-rest test off the path.
  logic [63:0] rest_pending;
  logic [63:0] record_pending;
  logic [63:0] round_mask;      // ARIDs above the last pick
  logic [63:0] rest_one_hot;
  logic [63:0] rest_next_mask;
  logic [63:0] record_one_hot;
  logic [63:0] record_next_mask;
  logic        any_rest;
  logic [63:0] pick_one_hot;
  logic [5:0]  pick;
  logic        pick_found;
  logic        pick_load;
  logic        pick_valid;
  logic        pick_rest;
  logic [5:0]  pick_id;

  // Bits below each position, as a prefix OR of log depth
  function automatic logic [63:0] lower_set(input logic [63:0] bits);
    logic [63:0] below;
    below = bits << 1;
    for (int span = 1; span < 64; span = span * 2) begin
      below = below | (below << span);
    end
    return below;
  endfunction

  assign rest_pending = entry_open & entry_request & entry_rest;
  assign record_pending = entry_open & entry_request & ~entry_rest & ~entry_drain;

  // First pending ARID after the last pick, else the first one. The bits set below the chosen
  // vector's lowest bit are exactly those above the pick, so they are the next round mask.
  for (genvar kind = 0; kind < 2; kind++) begin : g_kind
    logic [63:0] pending;
    logic [63:0] after_last;
    logic [63:0] below_after_last;
    logic [63:0] below_pending;
    logic [63:0] one_hot;
    logic [63:0] next_mask;

    assign pending = kind == 0 ? rest_pending : record_pending;
    assign after_last = pending & round_mask;
    assign below_after_last = lower_set(after_last);
    assign below_pending = lower_set(pending);
    assign one_hot = |after_last ? after_last & ~below_after_last : pending & ~below_pending;
    assign next_mask = |after_last ? below_after_last : below_pending;

    if (kind == 0) begin : g_rest
      assign rest_one_hot = one_hot;
      assign rest_next_mask = next_mask;
    end else begin : g_record
      assign record_one_hot = one_hot;
      assign record_next_mask = next_mask;
    end
  end

  assign any_rest = |rest_pending;
  assign pick_one_hot = any_rest ? rest_one_hot : record_one_hot;
  assign pick_found = any_rest || |record_pending;

  always_comb begin
    pick = 6'd0;
    for (int index = 0; index < 64; index++) begin
      if (pick_one_hot[index]) begin
        pick = pick | 6'(index);
      end
    end
  end

  // The pick and address stages move together, and stand still while the AR register waits.
  assign pick_load = request_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      round_mask <= 64'd0;
    end else if (pick_load) begin
      pick_valid <= pick_found;
      if (pick_found) begin
        round_mask <= any_rest ? rest_next_mask : record_next_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load && pick_found) begin
      pick_id <= pick;
      pick_rest <= any_rest;
    end
  end

  // AR ADDRESS
  // The record address TABLE_BASE + bucket is added in 8-bit slices, one stage each, because a
  // wider ripple add does not fit a cycle. The last slice is added into the AR register. A rest
  // address adds nothing, or one page where the list goes on past a 4 KB boundary.
  logic        stage_valid [4];
  logic [5:0]  stage_id [4];
  logic        stage_rest [4];
  logic [1:0]  stage_extra_blocks [4];
  logic [31:0] stage_address [4];     // slices below the stage hold the sum
  logic        stage_carry [4];     // none into the first slice
  logic        stage_page;          // rest from the next 4 KB page
  logic [5:0]  pick_count;
  logic [2:0]  rest_blocks;
  logic [2:0]  page_end;
  logic        page_cross;
  logic [1:0]  burst_extra_blocks;
  logic [8:0]  high_sum;

  // 2 x ceil((n - 6) / 8) beats for n of 7 to 38
  assign pick_count = entry_count[pick_id];
  assign rest_blocks = 3'((pick_count + 6'd1) >> 3);

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
    end else if (request_ready) begin
      stage_valid[0] <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_ready) begin
      stage_id[0] <= pick_id;
      stage_rest[0] <= pick_rest;
      stage_extra_blocks[0] <= pick_rest ? 2'(rest_blocks - 3'd1) : 2'd0;
      stage_address[0] <= pick_rest ? entry_rest_pointer[pick_id] : {8'd0, entry_bucket[pick_id]};
      stage_page <= pick_rest && entry_page[pick_id];
    end
  end

  // Page split
  // A rest list of up to four blocks crosses a 4 KB page only from one of the page's last three
  // blocks. It is then read as the blocks up to the boundary and, after their last beat, the
  // blocks from the next page, whose address the first slice adds.
  assign page_end = {1'b0, stage_extra_blocks[0]} + {1'b0, stage_address[0][1:0]};
  assign page_cross = stage_rest[0] && &stage_address[0][6:2] && page_end[2];
  assign burst_extra_blocks = !page_cross ? stage_extra_blocks[0]
                              : stage_page ? page_end[1:0] : ~stage_address[0][1:0];

  // Slice stages
  for (genvar slice = 0; slice < 3; slice++) begin : g_slice
    logic [7:0] base;
    logic [7:0] operand;
    logic       carry;
    logic [8:0] sum;

    if (slice == 0) begin : g_page
      assign base = stage_rest[0] ? {stage_page, 7'd0} : table_base[7:0];
      assign operand = stage_page ? {stage_address[0][7], 7'd0} : stage_address[0][7:0];
    end else begin : g_plain
      assign base = stage_rest[slice] ? 8'd0 : table_base[8*slice +: 8];
      assign operand = stage_address[slice][8*slice +: 8];
    end
    assign carry = slice == 0 ? 1'b0 : stage_carry[slice];
    assign sum = {1'b0, base} + {1'b0, operand} + {8'd0, carry};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[slice + 1] <= 1'b0;
      end else if (request_ready) begin
        stage_valid[slice + 1] <= stage_valid[slice];
      end
    end

    always_ff @(posedge clk) begin
      if (request_ready) begin
        stage_id[slice + 1] <= stage_id[slice];
        stage_rest[slice + 1] <= stage_rest[slice];
        stage_extra_blocks[slice + 1] <= slice == 0 ? burst_extra_blocks : stage_extra_blocks[slice];
        stage_address[slice + 1] <= stage_address[slice];
        stage_address[slice + 1][8*slice +: 8] <= sum[7:0];
        stage_carry[slice + 1] <= sum[8];
      end
    end
  end

  assign high_sum = {1'b0, stage_rest[3] ? 8'd0 : table_base[31:24]} + {1'b0, stage_address[3][31:24]}
                    + {8'd0, stage_carry[3]};

  assign request_valid = stage_valid[3];
  assign request_id = stage_id[3];
  assign request_address = {2'd0, high_sum, stage_address[3][23:0], 5'd0};
  assign request_length = {5'd0, stage_extra_blocks[3], 1'b1};

  // TABLE UPDATE
  for (genvar id = 0; id < 64; id++) begin : g_entry
    logic        open_here;
    logic        beat_here;
    logic        picked_here;
    logic        bucket_clk;
    logic        header_clk;
    logic [23:0] bucket;
    logic [5:0]  count;
    logic [31:0] rest_pointer;

    assign open_here = (open_valid[0] && open_id[5:0] == id) || (open_valid[1] && open_id[11:6] == id);
    assign beat_here = beat_taken && beat_id == id;
    assign picked_here = pick_load && pick_one_hot[id];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_open[id] <= 1'b0;
        entry_request[id] <= 1'b0;
        entry_rest[id] <= 1'b0;
        entry_page[id] <= 1'b0;
        entry_second[id] <= 1'b0;
        entry_drain[id] <= 1'b0;
      end else begin
        if (open_here) begin
          entry_open[id] <= 1'b1;
          entry_request[id] <= 1'b1;
          entry_rest[id] <= 1'b0;
          entry_page[id] <= 1'b0;
          entry_second[id] <= 1'b0;
        end else if (beat_here) begin
          if (close) begin
            entry_open[id] <= 1'b0;
          end
          if (rest_request) begin
            entry_request[id] <= 1'b1;
            entry_rest[id] <= 1'b1;
            entry_page[id] <= entry_rest[id];
          end
          if (load_header) begin
            entry_second[id] <= 1'b1;
          end
        end else if (picked_here) begin
          entry_request[id] <= 1'b0;
        end
        if (beat_here && set_drain) begin
          entry_drain[id] <= 1'b1;
        end else if (beat_valid && beat_id == id && entry_drain[id] && beat_last) begin
          entry_drain[id] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (beat_here && load_left && !beat_error) begin
        entry_left[id] <= next_left;
      end
    end

    sce_clock_gate u_bucket_gate (
      .clk        (clk),
      .enable     (open_here),
      .test_enable(test_mode),
      .gated_clk  (bucket_clk)
    );

    always_ff @(posedge bucket_clk) begin
      bucket <= open_valid[0] && open_id[5:0] == id ? open_bucket[23:0] : open_bucket[47:24];
    end

    sce_clock_gate u_header_gate (
      .clk        (clk),
      .enable     (beat_here && load_header),
      .test_enable(test_mode),
      .gated_clk  (header_clk)
    );

    always_ff @(posedge header_clk) begin
      count <= header_count;
      rest_pointer <= beat_header[63:32];
    end

    assign entry_bucket[id] = bucket;
    assign entry_count[id] = count;
    assign entry_rest_pointer[id] = rest_pointer;
  end

  assign busy = |entry_open || |entry_drain || pick_valid || stage_valid[0] || stage_valid[1]
                || stage_valid[2] || stage_valid[3] || fill_valid;

endmodule
