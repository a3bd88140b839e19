// Miter of the run former against its copy with place 31's compare stuck at 0.
module run_miter (
  input logic             clk,
  input logic             rst_n,
  input logic             read_start,
  input logic             collected,
  input logic             read_failed,
  input logic [10:0]      anchor_count,
  input logic [5:0]       landed_groups,
  input logic [1:0]       grant,
  input logic [1:0][91:0] read_word
);

  typedef struct packed {
    logic [1:0]       request_valid;
    logic             request_write;
    logic [1:0][7:0]  request_row;
    logic [1:0][91:0] request_data;
    logic             runs_sorted;
  } ports_t;

  ports_t gold_ports;
  ports_t gate_ports;

  // Functional mode only: with test_mode 1 the sorter clock runs in every cycle.
  sce_part_run gold (
    .clk, .rst_n, .test_mode(1'b0), .read_start, .collected, .read_failed, .anchor_count, .landed_groups,
    .grant, .read_word, .request_valid(gold_ports.request_valid), .request_write(gold_ports.request_write),
    .request_row(gold_ports.request_row), .request_data(gold_ports.request_data),
    .runs_sorted(gold_ports.runs_sorted)
  );

  sce_part_run_mutant gate (
    .clk, .rst_n, .test_mode(1'b0), .read_start, .collected, .read_failed, .anchor_count, .landed_groups,
    .grant, .read_word, .request_valid(gate_ports.request_valid), .request_write(gate_ports.request_write),
    .request_row(gate_ports.request_row), .request_data(gate_ports.request_data),
    .runs_sorted(gate_ports.runs_sorted)
  );

  // RESET AND TIE

  // Both copies leave a reset cycle in one common state, and only then are compared. The
  // clock stays low so that the clock gates' latches pass their enables, as before an edge.
  logic [1:0] cycle = '0;
  logic       tie;
  logic       check;

  always_ff @(posedge clk) begin
    if (cycle != 2'd2) cycle <= cycle + 2'd1;
  end

  assign tie = cycle == 2'd1;
  assign check = cycle != 2'd0;

  always_comb begin
    assume (!clk);
    if (cycle == 2'd0) assume (!rst_n);
    if (check) assert (gold_ports == gate_ports);
  end

  // INSERT COUNT

  // The anchors in flight and inserted never exceed the group, so place 31 is empty in every
  // insert cycle.
  logic [6:0] fired;
  logic [6:0] held;

  assign fired = 7'(gold.word_issue) * 7'd2 < 7'(gold.group_size) ? 7'(gold.word_issue) * 7'd2
                                                                   : 7'(gold.group_size);
  assign held = 7'(gold.inserted) + 7'(gold.insert) + 7'(gold.buffer_count)
                + (gold.read_pending ? (gold.read_single ? 7'd1 : 7'd2) : 7'd0);

  always_comb begin
    if (check) begin
      assert (gold.state != 2'd3);
      assert (gold.buffer_count != 2'd3 && !(gold.read_pending && gold.buffer_count == 2'd2));
      if (gold.state != 2'd1) assert (!gold.insert && gold.buffer_count == '0 && !gold.read_pending);
      if (gold.state != 2'd0) begin
        assert (gold.group_size <= 6'd32 && gold.inserted <= gold.group_size);
        assert (gold.sorted_valid == 32'((33'd1 << gold.inserted) - 33'd1));
      end
      if (gold.read_pending) assert (gold.read_single == (gold.word_issue == gold.words && gold.group_size[0]));
      if (gold.state == 2'd1) assert (held == fired && gold.word_issue <= gold.words);
      if (gold.state == 2'd2) assert (gold.inserted == gold.group_size);
      if (gold.insert) assert (!gold.sorted_valid[31]);
    end
  end

  `include "registers.svh"

endmodule
