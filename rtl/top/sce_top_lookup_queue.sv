// Four-entry lookup queue of one partition with credit return.
module sce_top_lookup_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        push,
  input  logic [3:0]  push_tag,
  input  logic [23:0] push_bucket,
  input  logic        pop,
  output logic        head_valid,
  output logic [3:0]  head_tag,
  output logic [23:0] head_bucket,
  output logic        credit
);

  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [27:0] entry [4];

  // POINTERS AND CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
      credit <= pop;
    end
  end

  // ENTRIES
  for (genvar slot = 0; slot < 4; slot++) begin : g_entry
    logic        entry_clk;
    logic [27:0] stored;

    sce_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_pointer == slot),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {push_tag, push_bucket};
    end

    assign entry[slot] = stored;
  end

  assign head_valid = count != 3'd0;
  assign {head_tag, head_bucket} = entry[read_pointer];

endmodule
