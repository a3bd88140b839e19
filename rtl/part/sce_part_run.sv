// Run former that sorts each group of 32 landed anchors and writes it back in place.
module sce_part_run (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             read_start,
  input  logic             collected,
  input  logic             read_failed,
  input  logic [10:0]      anchor_count,
  input  logic [5:0]       landed_groups,

  input  logic [1:0]       grant,
  output logic [1:0]       request_valid,
  output logic             request_write,
  output logic [1:0][7:0]  request_row,
  output logic [1:0][91:0] request_data,
  input  logic [1:0][91:0] read_word,

  output logic             runs_sorted
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] FILL  = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;

  // GROUP SELECTION

  logic [1:0]  state;
  logic [5:0]  group;
  logic [5:0]  group_size;
  logic [10:0] group_base;
  logic        full_group;
  logic        tail_group;
  logic        start;

  assign group_base = {group, 5'd0};

  // The pad slot of a flushed odd word lands too, so a full group also needs its 32 anchors.
  assign full_group = landed_groups > group && anchor_count[10:5] > group;

  assign tail_group = collected && anchor_count > group_base;
  assign start = state == IDLE && !read_failed && (full_group || tail_group);
  assign runs_sorted = state == IDLE && (read_failed || anchor_count <= group_base);

  // WORD READS

  logic [4:0]       words;
  logic [4:0]       word_issue;
  logic             read_fire;
  logic             read_pending;
  logic             read_macro;
  logic             read_single;
  logic [1:0][45:0] buffer;
  logic [1:0]       buffer_count;
  logic [5:0]       inserted;
  logic             insert;
  logic [45:0]      insert_anchor;

  assign words = 5'((group_size + 6'd1) >> 1);
  assign read_fire = state == FILL && !read_pending && word_issue < words && grant[word_issue[0]];

  // DRAIN ROWS

  logic [2:0] drain_row;
  logic [2:0] last_row;
  logic       drain_fire;

  assign last_row = 3'((group_size - 6'd1) >> 2);
  assign drain_fire = state == DRAIN && grant == 2'b11;

  always_ff @(posedge clk) begin
    if (!rst_n || read_start) begin
      state <= IDLE;
      group <= '0;
      read_pending <= 1'b0;
      buffer_count <= '0;
      insert <= 1'b0;
    end else begin
      read_pending <= read_fire;
      insert <= buffer_count != '0;
      if (read_pending) begin
        buffer_count <= read_single ? 2'd1 : 2'd2;
      end else if (buffer_count != '0) begin
        buffer_count <= buffer_count - 2'd1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= FILL;
          end
        end
        FILL: begin
          if (insert && inserted == group_size - 6'd1) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (drain_fire && drain_row == last_row) begin
            state <= IDLE;
            group <= group + 6'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      group_size <= full_group ? 6'd32 : {1'b0, anchor_count[4:0]};
      word_issue <= '0;
      inserted <= '0;
      drain_row <= '0;
    end else begin
      if (read_fire) begin
        word_issue <= word_issue + 5'd1;
      end
      if (insert) begin
        inserted <= inserted + 6'd1;
      end
      if (drain_fire) begin
        drain_row <= drain_row + 3'd1;
      end
    end
    if (read_fire) begin
      read_macro <= word_issue[0];
      read_single <= word_issue == words - 5'd1 && group_size[0];
    end
  end

  // The read word is registered, and each anchor is registered once more, because
  // the anchor under insertion fans out to all 32 comparators.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      buffer <= read_word[read_macro];
    end
    if (buffer_count != '0) begin
      insert_anchor <= buffer_count == 2'd2 ? buffer[1] : buffer[0];
    end
  end

  // INSERTION SORTER

  logic [31:0][45:0] sorted;
  logic [31:0]       sorted_valid;
  logic [31:0]       greater;
  logic              sorter_clk;

  sce_clock_gate u_sorter_gate (
    .clk        (clk),
    .enable     (insert),
    .test_enable(test_mode),
    .gated_clk  (sorter_clk)
  );

  // An empty place counts as greater than every key, so the new anchor lands after its equals.
  always_comb begin
    for (int place = 0; place < 32; place++) begin
      greater[place] = !sorted_valid[place] || sorted[place] > insert_anchor;
    end
  end

  always_ff @(posedge sorter_clk) begin
    if (greater[0]) begin
      sorted[0] <= insert_anchor;
    end
    for (int place = 1; place < 32; place++) begin
      if (greater[place - 1]) begin
        sorted[place] <= sorted[place - 1];
      end else if (greater[place]) begin
        sorted[place] <= insert_anchor;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      sorted_valid <= '0;
    end else if (insert) begin
      sorted_valid <= {sorted_valid[30:0], 1'b1} | sorted_valid;
    end
  end

  // STORE REQUESTS

  always_comb begin
    request_valid = '0;
    request_write = drain_fire;
    request_row = {2{group[4:0], word_issue[3:1]}};
    request_data[0] = {sorted[{drain_row, 2'd1}], sorted[{drain_row, 2'd0}]};
    request_data[1] = {sorted[{drain_row, 2'd3}], sorted[{drain_row, 2'd2}]};
    if (drain_fire) begin
      request_valid = 2'b11;
      request_row = {2{group[4:0], drain_row}};
    end else if (read_fire) begin
      request_valid[word_issue[0]] = 1'b1;
    end
  end

endmodule
