// Bucket-head cache in two banks with tag compare, fills and the clearing sweep.
module sce_top_cache (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  grant_valid,
  input  logic [3:0]  grant_part,
  input  logic [15:0] head_tag,
  input  logic [95:0] head_bucket,
  input  logic        fill_valid,
  input  logic [23:0] fill_bucket,
  input  logic [5:0]  fill_count,
  input  logic        sweep_start,
  output logic        sweep_busy,
  output logic [1:0]  bank_busy,
  output logic [1:0]  stage1_valid,
  output logic [3:0]  stage1_part,
  output logic [1:0]  stage2_valid,
  output logic [3:0]  stage2_part,
  output logic [7:0]  stage2_tag,
  output logic [47:0] stage2_bucket,
  output logic [1:0]  hit_empty
);

  // SWEEP
  logic        sweep_active;
  logic [10:0] sweep_row;

  // The sweep flag comes out of reset set, so the cache is cleared after every core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_row <= 11'd0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_row <= 11'd0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 11'd1;
      if (sweep_row == 11'd2047) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_busy = sweep_active;

  // BANKS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        fill_here;
    logic [1:0]  part;
    logic        enable;
    logic        write;
    logic [10:0] address;
    logic [38:0] write_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [38:0] read_data;     // bits 17:0 of an entry are zero
    /* verilator lint_on UNUSEDSIGNAL */
    logic        s1_valid;
    logic [1:0]  s1_part;
    logic [3:0]  s1_tag;
    logic [23:0] s1_bucket;
    logic        s2_valid;
    logic [1:0]  s2_part;
    logic [3:0]  s2_tag;
    logic [23:0] s2_bucket;
    logic        entry_valid;
    logic [11:0] entry_tag;
    logic [7:0]  entry_count;

    assign fill_here = fill_valid && fill_bucket[0] == bank;
    assign part = grant_part[2*bank +: 2];

    // Bank port: sweep, then fill, then the granted lookup
    assign enable = sweep_active || fill_here || grant_valid[bank];
    assign write = sweep_active || fill_here;
    always_comb begin
      if (sweep_active) begin
        address = sweep_row;
        write_data = 39'd0;
      end else if (fill_here) begin
        address = fill_bucket[11:1];
        write_data = {1'b1, fill_bucket[23:12], 2'd0, fill_count, 18'd0};
      end else begin
        address = head_bucket[24*part + 1 +: 11];
        write_data = 39'd0;
      end
    end

    sce_sram_2048x39 u_sram (
      .clk       (clk),
      .enable    (enable),
      .write     (write),
      .address   (address),
      .write_data(write_data),
      .read_data (read_data)
    );

    // Stage 1 travels with the bank read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s1_valid <= 1'b0;
      end else begin
        s1_valid <= grant_valid[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (grant_valid[bank]) begin
        s1_part <= part;
        s1_tag <= head_tag[4*part +: 4];
        s1_bucket <= head_bucket[24*part +: 24];
      end
    end

    // Stage 2 and the read-data register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s2_valid <= 1'b0;
      end else begin
        s2_valid <= s1_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (s1_valid) begin
        s2_part <= s1_part;
        s2_tag <= s1_tag;
        s2_bucket <= s1_bucket;
        entry_valid <= read_data[38];
        entry_tag <= read_data[37:26];
        entry_count <= read_data[25:18];
      end
    end

    // Tag compare
    assign hit_empty[bank] = entry_valid && entry_tag == s2_bucket[23:12] && entry_count == 8'd0;

    assign bank_busy[bank] = sweep_active || fill_here;
    assign stage1_valid[bank] = s1_valid;
    assign stage1_part[2*bank +: 2] = s1_part;
    assign stage2_valid[bank] = s2_valid;
    assign stage2_part[2*bank +: 2] = s2_part;
    assign stage2_tag[4*bank +: 4] = s2_tag;
    assign stage2_bucket[24*bank +: 24] = s2_bucket;
  end

endmodule
