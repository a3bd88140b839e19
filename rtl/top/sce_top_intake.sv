// Read stream slave with header parse and staging word assembly.
module sce_top_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         run,              // tready may rise next cycle
  input  logic [64:0]  read_config,      // per-read configuration in force

  // STREAM
  input  logic [63:0]  s_read_tdata,
  input  logic         s_read_tvalid,
  output logic         s_read_tready,

  // STAGING
  input  logic         table_room,
  input  logic [9:0]   free_pointer,
  output logic         header_load,
  output logic [31:0]  header_id,
  output logic [14:0]  header_length,
  output logic [64:0]  header_config,
  output logic [8:0]   alloc_word,
  output logic         word_write,
  output logic [8:0]   word_address,
  output logic [255:0] word_data,
  output logic         read_staged,
  output logic [9:0]   read_end,

  // TOO-LONG RECORD
  output logic         long_valid,
  output logic [31:0]  long_id,
  input  logic         long_taken
);

  localparam logic [23:0] MAX_STAGED = 24'd16384;
  localparam logic [9:0]  RING_LIMIT = 10'd511;

  // BOUNDARY QUEUE
  // Two entries behind a registered tready sustain a beat a cycle. The length
  // checks are made as a beat is written, so that they are flops when the
  // beat is taken. Each entry also takes the configuration in force, since a
  // header may wait here after its acceptance until the table has room.
  logic        accept;
  logic        pop;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        head_valid;
  logic [63:0] head_data;
  logic [63:0] entry_data [2];
  logic [64:0] entry_config [2];
  logic [1:0]  entry_too_long;
  logic [1:0]  entry_empty;
  logic        too_long;
  logic        empty_read;
  logic [23:0] input_length;

  assign accept = s_read_tvalid && s_read_tready;
  assign count_next = count + 2'(accept) - 2'(pop);
  assign input_length = s_read_tdata[55:32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      s_read_tready <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
      s_read_tready <= run && (count_next != 2'd2);
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;
    logic [64:0] data_config;
    logic        data_too_long;
    logic        data_empty;

    sce_clock_gate u_gate (
      .clk        (clk),
      .enable     (accept && (write_pointer == 1'(index))),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= s_read_tdata;
      data_config <= read_config;
      data_too_long <= input_length > MAX_STAGED;
      data_empty <= input_length[14:0] == 15'd0;
    end

    assign entry_data[index] = data;
    assign entry_config[index] = data_config;
    assign entry_too_long[index] = data_too_long;
    assign entry_empty[index] = data_empty;
  end

  assign head_valid = count != 2'd0;
  assign head_data = entry_data[read_pointer];
  assign too_long = entry_too_long[read_pointer];
  assign empty_read = entry_empty[read_pointer];

  // READ STATE
  logic [9:0]  alloc_pointer;
  logic        in_read;
  logic        dropping;
  logic [23:0] remaining;
  logic [1:0]  lane;
  logic [8:0]  word_address_held;
  logic        last_beat;
  logic        ring_room;
  logic        header_pop;
  logic        base_pop;

  assign last_beat = (remaining[23:6] == 18'd0) && (!remaining[5] || (remaining[4:0] == 5'd0));

  // Ring room is registered and so one cycle old. Words are allocated at most
  // every other cycle, so one word is held back to cover the lag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_room <= 1'b1;
    end else begin
      ring_room <= (alloc_pointer - free_pointer) < RING_LIMIT;
    end
  end

  always_comb begin
    if (!in_read) begin
      pop = head_valid && (too_long ? !long_valid : table_room);
    end else if (dropping) begin
      pop = head_valid;
    end else begin
      pop = head_valid && ((lane != 2'd0) || ring_room);
    end
  end

  assign header_pop = pop && !in_read;
  assign base_pop = pop && in_read && !dropping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_read <= 1'b0;
      dropping <= 1'b0;
      lane <= 2'd0;
      alloc_pointer <= 10'd0;
    end else if (header_pop) begin
      in_read <= too_long || !empty_read;
      dropping <= too_long;
      lane <= 2'd0;
    end else if (pop) begin
      if (last_beat) begin
        in_read <= 1'b0;
      end
      if (!dropping) begin
        lane <= last_beat ? 2'd0 : lane + 2'd1;
        if (lane == 2'd0) begin
          alloc_pointer <= alloc_pointer + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_pop) begin
      remaining <= head_data[55:32];
    end else if (pop) begin
      remaining <= remaining - 24'd32;
    end
    if (base_pop && (lane == 2'd0)) begin
      word_address_held <= alloc_pointer[8:0];
    end
  end

  // STAGING OUTPUTS
  assign header_load = header_pop && !too_long;
  assign header_id = head_data[31:0];
  assign header_length = head_data[46:32];
  assign header_config = entry_config[read_pointer];
  assign alloc_word = alloc_pointer[8:0];

  assign word_write = base_pop && ((lane == 2'd3) || last_beat);
  assign word_address = (lane == 2'd0) ? alloc_pointer[8:0] : word_address_held;

  assign read_staged = (header_load && empty_read) || (base_pop && last_beat);
  assign read_end = (in_read && (lane == 2'd0)) ? alloc_pointer + 10'd1 : alloc_pointer;

  // WORD ASSEMBLY
  // The lanes drive the macros' write data directly. A word is written one
  // edge after its last lane is loaded, before the next word can change it.
  for (genvar index = 0; index < 4; index++) begin : g_lane
    logic        lane_clk;
    logic [63:0] lane_data;

    sce_clock_gate u_gate (
      .clk        (clk),
      .enable     (base_pop && (lane == 2'(index))),
      .test_enable(test_mode),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= head_data;
    end

    assign word_data[64*index +: 64] = lane_data;
  end

  // TOO-LONG RECORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      long_valid <= 1'b0;
    end else if (header_pop && too_long) begin
      long_valid <= 1'b1;
    end else if (long_taken) begin
      long_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_pop && too_long) begin
      long_id <= head_data[31:0];
    end
  end

endmodule
