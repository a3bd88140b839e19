// Record queue and the credit sender of chn_.
module sce_part_record (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        push,
  input  logic        push_chain,
  input  logic [31:0] push_id,
  input  logic [15:0] push_value,
  input  logic [10:0] push_count,
  input  logic        push_strand,
  input  logic [1:0]  push_cause,
  input  logic [30:0] push_head_ref,
  input  logic [13:0] push_head_query,
  input  logic        push_end,          // end position of the chain pushed in the cycle before
  input  logic [30:0] push_end_ref,
  input  logic [13:0] push_end_query,
  output logic [3:0]  queue_room,
  output logic        pending,
  output logic        chn_valid,
  output logic [63:0] chn_data,
  output logic        chn_last,
  input  logic        chn_credit
);

  // QUEUE

  // Two records cost nothing at four lanes, except that backtracking slows a little in reads
  // where nearly every anchor closes a chain above MIN_SCORE.
  localparam int DEPTH = 2;

  logic [1:0]  queue_count;
  logic        entry_chain [DEPTH];
  logic [63:0] entry_first [DEPTH];
  logic [44:0] entry_head [DEPTH];
  logic [44:0] entry_end [DEPTH];
  logic        write_pointer;
  logic        end_pointer;
  logic        read_pointer;
  logic        pop;

  assign queue_room = 4'(DEPTH) - 4'(queue_count);
  assign pending = queue_count != 2'd0;
  assign end_pointer = !write_pointer;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic        end_clk;
    logic        stored_chain;
    logic [63:0] stored_first;
    logic [44:0] stored_head;
    logic [44:0] stored_end;

    sce_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push && write_pointer == 1'(entry)),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    sce_clock_gate u_end_gate (
      .clk        (clk),
      .enable     (push_end && end_pointer == 1'(entry)),
      .test_enable(test_mode),
      .gated_clk  (end_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_chain <= push_chain;
      if (push_chain) begin
        stored_first <= {2'b01, 2'b00, push_strand, push_count, push_value, push_id};
      end else begin
        stored_first <= {2'b10, 12'd0, push_cause, push_value, push_id};
      end
      stored_head <= {push_head_ref, push_head_query};
    end

    always_ff @(posedge end_clk) begin
      stored_end <= {push_end_ref, push_end_query};
    end

    assign entry_chain[entry] = stored_chain;
    assign entry_first[entry] = stored_first;
    assign entry_head[entry] = stored_head;
    assign entry_end[entry] = stored_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      if (push && !pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  // BEATS

  // The end position lands one cycle after its record, before beat 1 can be sent.
  logic [2:0]  credits;
  logic [1:0]  beat;
  logic        send;
  logic        send_last;
  logic [63:0] send_data;
  logic [44:0] send_head;
  logic [44:0] send_end;

  assign send = queue_count != 2'd0 && credits != 3'd0;
  assign send_last = !entry_chain[read_pointer] || beat == 2'd2;
  assign pop = send && send_last;
  assign send_head = entry_head[read_pointer];
  assign send_end = entry_end[read_pointer];

  always_comb begin
    case (beat)
      2'd1: send_data = {1'b0, send_end[44:14], 1'b0, send_head[44:14]};
      2'd2: send_data = {34'd0, send_end[13:0], 2'b00, send_head[13:0]};
      default: send_data = entry_first[read_pointer];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd4;
      beat <= 2'd0;
      chn_valid <= 1'b0;
    end else begin
      if (send && !chn_credit) begin
        credits <= credits - 3'd1;
      end else if (chn_credit && !send) begin
        credits <= credits + 3'd1;
      end
      if (pop) begin
        beat <= 2'd0;
      end else if (send) begin
        beat <= beat + 2'd1;
      end
      chn_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      chn_data <= send_data;
      chn_last <= send_last;
    end
  end

endmodule
