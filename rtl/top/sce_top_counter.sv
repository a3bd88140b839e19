// Counters of end-of-read records sent and anchors scored.
module sce_top_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_sent,
  input  logic [3:0]  sts_anchor,
  output logic [31:0] reads,
  output logic [31:0] anchors,
  output logic        settled
);

  logic       read_event;
  logic [3:0] anchor_event;
  logic [2:0] anchor_sum;

  // The partitions' pulses and the stream handshake are registered first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_event <= 1'b0;
      anchor_event <= 4'd0;
    end else begin
      read_event <= read_sent;
      anchor_event <= sts_anchor;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      anchor_sum <= 3'd0;
    end else begin
      anchor_sum <= 3'(anchor_event[0]) + 3'(anchor_event[1]) + 3'(anchor_event[2]) + 3'(anchor_event[3]);
    end
  end

  // COUNTER HALVES
  // Each counter is two 16-bit halves with the carry registered between them.
  // A value is read only while no carry is pending.
  logic        reads_carry;
  logic        anchors_carry;
  logic [16:0] anchors_low_sum;

  assign anchors_low_sum = {1'b0, anchors[15:0]} + 17'(anchor_sum);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads <= 32'd0;
      anchors <= 32'd0;
      reads_carry <= 1'b0;
      anchors_carry <= 1'b0;
    end else begin
      reads[15:0] <= reads[15:0] + 16'(read_event);
      reads_carry <= read_event && (reads[15:0] == 16'hffff);
      reads[31:16] <= reads[31:16] + 16'(reads_carry);
      anchors[15:0] <= anchors_low_sum[15:0];
      anchors_carry <= anchors_low_sum[16];
      anchors[31:16] <= anchors[31:16] + 16'(anchors_carry);
    end
  end

  assign settled = !reads_carry && !anchors_carry;

endmodule
