// One partition's seq_ channel, streaming a staged read out of the ring.
module sce_top_dispatch_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // ASSIGNMENT
  input  logic        start,
  input  logic [2:0]  start_entry,
  input  logic [14:0] start_length,
  input  logic [8:0]  start_word,
  input  logic [63:0] header0,
  input  logic [63:0] header1,
  output logic        ready,
  output logic        quiet,

  // RING
  output logic        request,
  output logic [8:0]  request_word,
  output logic [1:0]  request_lane,
  output logic        request_last,
  input  logic        grant,
  input  logic        data_valid,
  input  logic [63:0] data,
  input  logic        data_last,
  output logic        done,
  output logic [2:0]  done_entry,

  // PARTITION
  output logic        seq_valid,
  output logic [63:0] seq_data,
  output logic        seq_hdr,
  output logic        seq_last,
  input  logic        seq_credit
);

  typedef enum logic [2:0] {
    IDLE,
    HEADER0,
    HEADER1,
    BASE,
    DRAIN
  } state_t;

  state_t      state;
  logic [14:0] remaining;
  logic        drain_count;
  logic [2:0]  credit_count;
  logic        last_beat;
  logic        header_beat;

  // The read is assigned only with two credits, so both header beats go out
  // in the two cycles after the assignment.
  assign header_beat = (state == HEADER0) || (state == HEADER1);

  assign last_beat = (remaining[14:6] == 9'd0) && (!remaining[5] || (remaining[4:0] == 5'd0));

  // CREDITS
  // The credit input comes straight from the partition's flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 3'd4;
    end else begin
      credit_count <= credit_count + 3'(seq_credit) - 3'(header_beat || grant);
    end
  end

  assign ready = (state == IDLE) && (credit_count >= 3'd2);
  assign quiet = (state == IDLE) && (credit_count == 3'd4);
  assign request = (state == BASE) && (credit_count != 3'd0);
  assign request_last = last_beat;

  // STREAM STATE
  // A base beat reaches seq_data three edges after its grant, and a header
  // beat two edges after the assignment, so the stream drains for two cycles
  // after its last grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      drain_count <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= HEADER0;
          end
        end
        HEADER0: begin
          state <= HEADER1;
        end
        HEADER1: begin
          state <= (remaining == 15'd0) ? IDLE : BASE;
        end
        BASE: begin
          if (grant && last_beat) begin
            state <= DRAIN;
            drain_count <= 1'b1;
          end
        end
        DRAIN: begin
          if (!drain_count) begin
            state <= IDLE;
          end else begin
            drain_count <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      done_entry <= start_entry;
      remaining <= start_length;
      request_word <= start_word;
      request_lane <= 2'd0;
    end else if (grant) begin
      remaining <= remaining - 15'd32;
      request_lane <= request_lane + 2'd1;
      if (request_lane == 2'd3) begin
        request_word <= request_word + 9'd1;
      end
    end
  end

  assign done = ((state == HEADER1) && (remaining == 15'd0)) || (grant && last_beat);

  // SEQ OUTPUT
  logic seq_clk;

  sce_clock_gate u_gate (
    .clk        (clk),
    .enable     (header_beat || data_valid),
    .test_enable(test_mode),
    .gated_clk  (seq_clk)
  );

  always_ff @(posedge seq_clk) begin
    if (state == HEADER0) begin
      seq_data <= header0;
    end else if (state == HEADER1) begin
      seq_data <= header1;
    end else begin
      seq_data <= data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
    end else begin
      seq_valid <= header_beat || data_valid;
    end
  end

  always_ff @(posedge clk) begin
    seq_hdr <= header_beat;
    seq_last <= header_beat ? ((state == HEADER1) && (remaining == 15'd0)) : data_last;
  end

endmodule
