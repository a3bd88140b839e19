// Receive queue, read header capture and base unpacking of the partition.
module sce_part_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        seq_valid,
  input  logic [63:0] seq_data,
  output logic        seq_credit,

  input  logic        read_allowed,
  output logic        read_start,
  output logic        queue_empty,
  output logic        intake_idle,

  output logic [31:0] read_id,
  output logic [14:0] read_length,
  output logic [4:0]  kmer_length,
  output logic [4:0]  window_length,
  output logic [15:0] max_dist,
  output logic [9:0]  band,
  output logic [5:0]  max_skip,
  output logic [7:0]  gap_scale,
  output logic [14:0] min_score,

  input  logic        advance,
  output logic        group_valid,
  output logic        group_first,
  output logic        group_last,
  output logic [13:0] group_position,
  output logic [7:0]  group_bases
);

  localparam logic [1:0] WAIT_HEADER = 2'd0;
  localparam logic [1:0] PARAMETERS  = 2'd1;
  localparam logic [1:0] BASES       = 2'd2;
  localparam logic [1:0] EMPTY_READ  = 2'd3;

  // RECEIVE QUEUE

  logic [3:0][63:0] queue_data;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       queue_count;
  logic             pop;
  logic [63:0]      head;

  for (genvar entry = 0; entry < 4; entry++) begin : g_queue_entry
    logic        entry_clk;
    logic [63:0] entry_data;

    sce_clock_gate u_gate (
      .clk        (clk),
      .enable     (seq_valid && write_pointer == entry),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= seq_data;
    end

    assign queue_data[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      seq_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(seq_valid);
      read_pointer <= read_pointer + 2'(pop);
      queue_count <= queue_count + 3'(seq_valid) - 3'(pop);
      seq_credit <= pop;
    end
  end

  assign queue_empty = queue_count == '0;
  assign head = queue_data[read_pointer];

  // HEADER AND BASE SEQUENCING

  logic [1:0]  state;
  logic [14:0] position;
  logic [2:0]  group_index;
  logic        take_header;
  logic        take_parameters;
  logic        emit;
  logic        end_of_read;

  assign take_header = state == WAIT_HEADER && !queue_empty && read_allowed;
  assign take_parameters = state == PARAMETERS && !queue_empty;
  assign end_of_read = position + 15'd4 >= read_length;
  assign emit = advance && ((state == BASES && !queue_empty) || state == EMPTY_READ);

  always_comb begin
    pop = take_header || take_parameters;
    if (state == BASES && emit && (group_index == 3'd7 || end_of_read)) begin
      pop = 1'b1;
    end
  end

  assign read_start = take_header;
  assign intake_idle = state == WAIT_HEADER;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_HEADER;
      position <= '0;
      group_index <= '0;
    end else begin
      case (state)
        WAIT_HEADER: begin
          if (take_header) begin
            state <= PARAMETERS;
          end
        end
        PARAMETERS: begin
          if (take_parameters) begin
            state <= read_length == '0 ? EMPTY_READ : BASES;
            position <= '0;
            group_index <= '0;
          end
        end
        BASES: begin
          if (emit) begin
            position <= position + 15'd4;
            group_index <= end_of_read ? 3'd0 : group_index + 3'd1;
            if (end_of_read) begin
              state <= WAIT_HEADER;
            end
          end
        end
        default: begin
          if (emit) begin
            state <= WAIT_HEADER;
          end
        end
      endcase
    end
  end

  // HEADER FIELDS

  logic header_clk;
  logic parameters_clk;

  sce_clock_gate u_header_gate (
    .clk        (clk),
    .enable     (take_header),
    .test_enable(test_mode),
    .gated_clk  (header_clk)
  );

  sce_clock_gate u_parameters_gate (
    .clk        (clk),
    .enable     (take_parameters),
    .test_enable(test_mode),
    .gated_clk  (parameters_clk)
  );

  // k and w outside 1 to 16 are clamped
  function automatic logic [4:0] clamp(input logic [4:0] value);
    if (value == '0) begin
      return 5'd1;
    end
    if (value > 5'd16) begin
      return 5'd16;
    end
    return value;
  endfunction

  always_ff @(posedge header_clk) begin
    read_id <= head[31:0];
    read_length <= head[46:32];
    kmer_length <= clamp(head[51:47]);
    window_length <= clamp(head[56:52]);
  end

  always_ff @(posedge parameters_clk) begin
    max_dist <= head[15:0];
    band <= head[25:16];
    max_skip <= head[31:26];
    gap_scale <= head[39:32];
    min_score <= head[54:40];
  end

  // GROUP OF FOUR BASES

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (advance) begin
      group_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      group_first <= position == '0;
      group_last <= state == EMPTY_READ || end_of_read;
      group_position <= position[13:0];
      group_bases <= head[8 * group_index +: 8];
    end
  end

endmodule
