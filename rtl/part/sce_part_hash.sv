// Canonical k-mer codes and their 32-bit hashes, four positions a cycle.
module sce_part_hash (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             advance,

  input  logic [4:0]       kmer_length,
  input  logic [4:0]       window_length,
  input  logic [14:0]      read_length,

  input  logic             group_valid,
  input  logic             group_first,
  input  logic             group_last,
  input  logic [13:0]      group_position,
  input  logic [7:0]       group_bases,

  output logic             hashed_valid,
  output logic             hashed_last,
  output logic [13:0]      hashed_position,
  output logic [3:0][31:0] hashed_value,
  output logic [3:0]       hashed_strand,
  output logic [3:0]       hashed_usable,
  output logic [3:0]       hashed_window
);

  // PIPELINE CONTROL

  logic [5:0] stage_valid;
  logic [5:0] stage_load;
  logic [5:0] stage_clk;

  assign stage_load = {6{advance}} & {stage_valid[4:0], group_valid};

  for (genvar stage = 0; stage < 6; stage++) begin : g_stage_gate
    sce_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_load[stage]),
      .test_enable(test_mode),
      .gated_clk  (stage_clk[stage])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[4:0], group_valid};
    end
  end

  // READ SETTINGS

  // k and w change only between reads, so their decodes are registered.
  logic [31:0] forward_mask;
  logic [15:0] first_base;
  logic [3:0]  kmer_start;
  logic [4:0]  window_start;

  always_ff @(posedge clk) begin
    for (int base = 0; base < 16; base++) begin
      forward_mask[2 * base +: 2] <= {2{5'(base) < kmer_length}};
      first_base[base] <= 5'(base) == kmer_length - 5'd1;
    end
    kmer_start <= 4'(kmer_length - 5'd1);
    window_start <= kmer_length + window_length - 5'd2;
  end

  // FORWARD AND REVERSE CODES

  logic [31:0]      forward_state;
  logic [31:0]      reverse_state;
  logic [31:0]      forward_next;
  logic [31:0]      reverse_next;
  logic [3:0][31:0] forward_code;
  logic [3:0][31:0] reverse_code;

  // The reverse code shifts down one base at a time and takes the new complement at base k - 1.
  always_comb begin
    forward_next = forward_state;
    reverse_next = group_first ? '0 : reverse_state;
    for (int lane = 0; lane < 4; lane++) begin
      forward_next = {forward_next[29:0], group_bases[2 * lane +: 2]};
      reverse_next = reverse_next >> 2;
      for (int base = 0; base < 16; base++) begin
        if (first_base[base]) begin
          reverse_next[2 * base +: 2] = ~group_bases[2 * lane +: 2];
        end
      end
      forward_code[lane] = forward_next & forward_mask;
      reverse_code[lane] = reverse_next;
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    forward_state <= forward_next;
    reverse_state <= reverse_next;
  end

  // STAGE A: CANONICAL CODE

  // Side information travels with each group as {position, last, window, usable, strand}.
  localparam int SIDE = 27;

  logic [3:0]       strand;
  logic [3:0]       usable;
  logic [3:0]       window;
  logic [3:0][31:0] canonical;
  logic [SIDE-1:0]  side_a;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [14:0] position;
      position = 15'(group_position) + 15'(lane);
      strand[lane] = reverse_code[lane] < forward_code[lane];
      usable[lane] = position >= 15'(kmer_start) && position < read_length && forward_code[lane] != reverse_code[lane];
      window[lane] = position >= 15'(window_start) && position < read_length;
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    for (int lane = 0; lane < 4; lane++) begin
      canonical[lane] <= strand[lane] ? reverse_code[lane] : forward_code[lane];
    end
    side_a <= {group_position, group_last, window, usable, strand};
  end

  // STAGE B: h = ~x + (x << 15), h ^= h >> 12

  logic [3:0][31:0] sum_b;
  logic [3:0][31:0] hash_b;
  logic [SIDE-1:0]  side_b;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      sum_b[lane] = {~canonical[lane][31:15] + canonical[lane][16:0], ~canonical[lane][14:0]};
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    for (int lane = 0; lane < 4; lane++) begin
      hash_b[lane] <= sum_b[lane] ^ (sum_b[lane] >> 12);
    end
    side_b <= side_a;
  end

  // STAGE C: LOW HALF OF h + (h << 2)

  logic [3:0][15:0] low_c;
  logic [3:0]       carry_c;
  logic [3:0][17:0] high_c;
  logic [SIDE-1:0]  side_c;

  always_ff @(posedge stage_clk[2]) begin
    for (int lane = 0; lane < 4; lane++) begin
      {carry_c[lane], low_c[lane]} <= 17'(hash_b[lane][15:0]) + 17'({hash_b[lane][13:0], 2'd0});
      high_c[lane] <= hash_b[lane][31:14];
    end
    side_c <= side_b;
  end

  // STAGE D: HIGH HALF, h ^= h >> 4

  logic [3:0][31:0] sum_d;
  logic [3:0][31:0] hash_d;
  logic [SIDE-1:0]  side_d;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      sum_d[lane] = {high_c[lane][17:2] + high_c[lane][15:0] + 16'(carry_c[lane]), low_c[lane]};
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    for (int lane = 0; lane < 4; lane++) begin
      hash_d[lane] <= sum_d[lane] ^ (sum_d[lane] >> 4);
    end
    side_d <= side_c;
  end

  // STAGE E: h + (h << 3) + (h << 11) AS TWO TERMS, LOW HALF ADDED

  logic [3:0][31:0] save_sum;
  logic [3:0][31:0] save_carry;
  logic [3:0][15:0] low_e;
  logic [3:0]       carry_e;
  logic [3:0][15:0] sum_high_e;
  logic [3:0][15:0] carry_high_e;
  logic [SIDE-1:0]  side_e;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] term0;
      logic [31:0] term1;
      logic [31:0] term2;
      term0 = hash_d[lane];
      term1 = hash_d[lane] << 3;
      term2 = hash_d[lane] << 11;
      save_sum[lane] = term0 ^ term1 ^ term2;
      save_carry[lane] = ((term0 & term1) | (term0 & term2) | (term1 & term2)) << 1;
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    for (int lane = 0; lane < 4; lane++) begin
      {carry_e[lane], low_e[lane]} <= 17'(save_sum[lane][15:0]) + 17'(save_carry[lane][15:0]);
      sum_high_e[lane] <= save_sum[lane][31:16];
      carry_high_e[lane] <= save_carry[lane][31:16];
    end
    side_e <= side_d;
  end

  // STAGE F: HIGH HALF, h ^= h >> 16

  logic [3:0][15:0] high_f;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      high_f[lane] = sum_high_e[lane] + carry_high_e[lane] + 16'(carry_e[lane]);
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    for (int lane = 0; lane < 4; lane++) begin
      hashed_value[lane] <= {high_f[lane], low_e[lane] ^ high_f[lane]};
    end
    {hashed_position, hashed_last, hashed_window, hashed_usable, hashed_strand} <= side_e;
  end

  assign hashed_valid = stage_valid[5];

endmodule
