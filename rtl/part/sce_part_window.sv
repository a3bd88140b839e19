// Anchor intake queue and the positions of the current anchor and the 32 before it.
module sce_part_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        an_valid,
  output logic        an_ready,
  input  logic [45:0] an_anchor,
  input  logic [9:0]  an_slot,
  output logic        intake_valid,
  output logic [9:0]  intake_slot,
  input  logic        take,           // slot boundary that loads the intake head
  input  logic        new_read,       // the loaded anchor is the first of its read
  output logic        current_strand,
  output logic [30:0] current_ref,
  output logic [13:0] current_query,
  output logic        older_valid [32],
  output logic        older_strand [32],
  output logic [30:0] older_ref [32],
  output logic [13:0] older_query [32]
);

  // INTAKE QUEUE

  logic [45:0] queue_anchor [2];
  logic [9:0]  queue_slot [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  queue_count;
  logic        push;

  assign an_ready = queue_count != 2'd2;
  assign push = an_valid && an_ready;
  assign intake_valid = queue_count != 2'd0;
  assign intake_slot = queue_slot[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (take) begin
        read_pointer <= !read_pointer;
      end
      if (push && !take) begin
        queue_count <= queue_count + 2'd1;
      end else if (take && !push) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_anchor[write_pointer] <= an_anchor;
      queue_slot[write_pointer] <= an_slot;
    end
  end

  // WINDOW

  logic window_clk;

  sce_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(test_mode),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk) begin
    current_strand <= queue_anchor[read_pointer][45];
    current_ref <= queue_anchor[read_pointer][44:14];
    current_query <= queue_anchor[read_pointer][13:0];
    older_strand[0] <= current_strand;
    older_ref[0] <= current_ref;
    older_query[0] <= current_query;
    for (int age = 1; age < 32; age++) begin
      older_strand[age] <= older_strand[age - 1];
      older_ref[age] <= older_ref[age - 1];
      older_query[age] <= older_query[age - 1];
    end
  end

  // A new read clears the window, so no pair crosses two reads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int age = 0; age < 32; age++) begin
        older_valid[age] <= 1'b0;
      end
    end else if (take) begin
      older_valid[0] <= !new_read;
      for (int age = 1; age < 32; age++) begin
        older_valid[age] <= older_valid[age - 1] && !new_read;
      end
    end
  end

endmodule
