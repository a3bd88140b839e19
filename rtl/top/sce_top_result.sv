// Result queues that merge R beats and hit-path finals onto each partition's lkr_ port.
module sce_top_result (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         beat_valid,
  input  logic [5:0]   beat_id,
  input  logic [2:0]   beat_count,
  input  logic         beat_last,
  input  logic [1:0]   beat_status,
  input  logic         beat_record_start,
  input  logic [127:0] beat_data,

  input  logic [1:0]   empty_valid,
  input  logic [3:0]   empty_part,
  input  logic [7:0]   empty_tag,

  input  logic [1:0]   stage1_valid,
  input  logic [3:0]   stage1_part,
  input  logic [1:0]   stage2_valid,
  input  logic [3:0]   stage2_part,
  output logic [3:0]   allow,

  output logic [3:0]   lkr_valid,
  output logic [15:0]  lkr_tag,
  output logic [11:0]  lkr_count,
  output logic [511:0] lkr_pos,
  output logic [3:0]   lkr_last,
  output logic [7:0]   lkr_status,

  output logic         busy
);

  localparam logic [1:0] STATUS_EMPTY = 2'd1;

  logic [3:0] queue_busy;

  // POSITIONS
  // One register feeds all four ports. A partition reads it only with its own lkr_valid.
  logic         position_clk;
  logic [127:0] positions;

  sce_clock_gate u_position_gate (
    .clk        (clk),
    .enable     (beat_valid),
    .test_enable(test_mode),
    .gated_clk  (position_clk)
  );

  // Record beat 0 carries positions 0 and 1 in its upper half.
  always_ff @(posedge position_clk) begin
    positions <= beat_record_start ? {64'd0, beat_data[127:64]} : beat_data;
  end

  assign lkr_pos = {4{positions}};

  // PARTITIONS
  for (genvar part = 0; part < 4; part++) begin : g_part
    logic       route;
    logic       push;
    logic [3:0] push_tag;
    logic       pop;
    logic [1:0] count;
    logic       write_slot;
    logic [3:0] slot [2];
    logic       in_stage1;
    logic       in_stage2;

    assign route = beat_valid && beat_id[5:4] == part;
    assign pop = !route && count != 2'd0;

    // At most one bank compares a lookup of this partition in a cycle.
    assign push = (empty_valid[0] && empty_part[1:0] == part) || (empty_valid[1] && empty_part[3:2] == part);
    assign push_tag = empty_valid[0] && empty_part[1:0] == part ? empty_tag[3:0] : empty_tag[7:4];

    // Hit-path final queue, R beats first
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 2'd0;
      end else if (push && !pop) begin
        count <= count + 2'd1;
      end else if (pop && !push) begin
        count <= count - 2'd1;
      end
    end

    // Slot a push lands in, after this cycle's pop
    assign write_slot = count[0] ^ pop;

    always_ff @(posedge clk) begin
      if (pop) begin
        slot[0] <= slot[1];
      end
      if (push) begin
        slot[write_slot] <= push_tag;
      end
    end

    // Each lookup in stage 1 or 2 holds a queue entry until its compare, since it may hit empty.
    // A partition has one lookup at most in each stage.
    assign in_stage1 = (stage1_valid[0] && stage1_part[1:0] == part) || (stage1_valid[1] && stage1_part[3:2] == part);
    assign in_stage2 = (stage2_valid[0] && stage2_part[1:0] == part) || (stage2_valid[1] && stage2_part[3:2] == part);
    assign allow[part] = count == 2'd0 ? !(in_stage1 && in_stage2) : count == 2'd1 && !in_stage1 && !in_stage2;

    // Output register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lkr_valid[part] <= 1'b0;
      end else begin
        lkr_valid[part] <= route || pop;
      end
    end

    always_ff @(posedge clk) begin
      if (route) begin
        lkr_tag[4*part +: 4] <= beat_id[3:0];
        lkr_count[3*part +: 3] <= beat_count;
        lkr_last[part] <= beat_last;
        lkr_status[2*part +: 2] <= beat_status;
      end else if (pop) begin
        lkr_tag[4*part +: 4] <= slot[0];
        lkr_count[3*part +: 3] <= 3'd0;
        lkr_last[part] <= 1'b1;
        lkr_status[2*part +: 2] <= STATUS_EMPTY;
      end
    end

    assign queue_busy[part] = count != 2'd0 || lkr_valid[part];
  end

  assign busy = |queue_busy;

endmodule
