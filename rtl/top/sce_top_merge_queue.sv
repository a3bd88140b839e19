// Four-entry receive queue of one partition's chn_ records.
module sce_top_merge_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // PARTITION
  input  logic        chn_valid,
  input  logic [63:0] chn_data,
  input  logic        chn_last,
  output logic        chn_credit,

  // MERGE
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_last,
  input  logic        pop
);

  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [64:0] entry [4];

  // The partition sends only against credits, so the queue never overflows
  // and a beat is written straight from the partition's port.
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic        entry_clk;
    logic [64:0] beat;

    sce_clock_gate u_gate (
      .clk        (clk),
      .enable     (chn_valid && (write_pointer == 2'(index))),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= {chn_last, chn_data};
    end

    assign entry[index] = beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      chn_credit <= 1'b0;
    end else begin
      if (chn_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(chn_valid) - 3'(pop);
      chn_credit <= pop;
    end
  end

  assign head_valid = count != 3'd0;
  assign head_data = entry[read_pointer][63:0];
  assign head_last = entry[read_pointer][64];

endmodule
