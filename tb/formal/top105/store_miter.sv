// Miter of two anchor stores that see different bt_slot values in cycles without bt_read.
module store_miter (
  input logic             clk,
  input logic             rst_n,
  input logic             read_start,
  input logic             seeding_done,
  input logic             lookups_open,
  input logic             builder_idle,
  input logic             runs_sorted,
  input logic             merge_idle,
  input logic             overflow,
  input logic             error,
  input logic             half_free,
  input logic             half_free_half,
  input logic [1:0]       write_valid,
  input logic [1:0][7:0]  write_row,
  input logic [1:0][91:0] write_data,
  input logic [1:0]       sort_valid,
  input logic             sort_write,
  input logic [1:0][7:0]  sort_row,
  input logic [1:0][91:0] sort_data,
  input logic             merge_valid,
  input logic             merge_macro,
  input logic [7:0]       merge_row,
  input logic             bt_read,
  input logic             bt_half,
  input logic [9:0]       bt_slot,
  input logic [9:0]       idle_slot       // the other side's bt_slot without bt_read
);

  typedef struct packed {
    logic             read_allowed;
    logic             front_idle;
    logic [1:0]       held;
    logic             flush;
    logic             collected;
    logic             merge_start;
    logic             front_half;
    logic [1:0]       merge_cause;
    logic [1:0]       sort_grant;
    logic [1:0][91:0] front_word;
    logic             merge_grant;
    logic [1:0][91:0] merge_word;
    logic [45:0]      bt_anchor;
  } ports_t;

  ports_t gold_ports;
  ports_t gate_ports;

  sce_part_store gold (
    .clk, .rst_n, .read_start, .seeding_done, .lookups_open, .builder_idle, .runs_sorted, .merge_idle, .overflow,
    .error, .half_free, .half_free_half, .write_valid, .write_row, .write_data, .sort_valid, .sort_write,
    .sort_row, .sort_data, .merge_valid, .merge_macro, .merge_row, .bt_read, .bt_half, .bt_slot,
    .read_allowed(gold_ports.read_allowed), .front_idle(gold_ports.front_idle), .held(gold_ports.held),
    .flush(gold_ports.flush), .collected(gold_ports.collected), .merge_start(gold_ports.merge_start),
    .front_half(gold_ports.front_half), .merge_cause(gold_ports.merge_cause),
    .sort_grant(gold_ports.sort_grant), .front_word(gold_ports.front_word),
    .merge_grant(gold_ports.merge_grant), .merge_word(gold_ports.merge_word),
    .bt_anchor(gold_ports.bt_anchor)
  );

  sce_part_store gate (
    .clk, .rst_n, .read_start, .seeding_done, .lookups_open, .builder_idle, .runs_sorted, .merge_idle, .overflow,
    .error, .half_free, .half_free_half, .write_valid, .write_row, .write_data, .sort_valid, .sort_write,
    .sort_row, .sort_data, .merge_valid, .merge_macro, .merge_row, .bt_read, .bt_half,
    .bt_slot(bt_read ? bt_slot : idle_slot),
    .read_allowed(gate_ports.read_allowed), .front_idle(gate_ports.front_idle), .held(gate_ports.held),
    .flush(gate_ports.flush), .collected(gate_ports.collected), .merge_start(gate_ports.merge_start),
    .front_half(gate_ports.front_half), .merge_cause(gate_ports.merge_cause),
    .sort_grant(gate_ports.sort_grant), .front_word(gate_ports.front_word),
    .merge_grant(gate_ports.merge_grant), .merge_word(gate_ports.merge_word),
    .bt_anchor(gate_ports.bt_anchor)
  );

  // RESET AND TIE

  logic [1:0] cycle = '0;
  logic       tie;
  logic       check;

  always_ff @(posedge clk) begin
    if (cycle != 2'd2) cycle <= cycle + 2'd1;
  end

  assign tie = cycle == 2'd1;
  assign check = cycle != 2'd0;

  always_comb begin
    if (cycle == 2'd0) assume (!rst_n);
    if (check) assert (gold_ports == gate_ports);
  end

  `include "registers.svh"

endmodule
