// Round-robin arbiter of the four lookup queues onto the two cache banks.
module sce_top_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic [3:0] request_bank,
  input  logic [1:0] bank_busy,
  output logic [1:0] grant_valid,
  output logic [3:0] grant_part,
  output logic [3:0] pop
);

  logic [1:0] last_served [2];

  // GRANT PER BANK
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [3:0] bank_request;
    logic       found;
    logic [1:0] chosen;

    assign bank_request = bank_busy[bank] ? 4'd0 : request & (bank == 0 ? ~request_bank : request_bank);

    // Search starts after the partition served last.
    always_comb begin
      found = 1'b0;
      chosen = last_served[bank];
      for (int offset = 1; offset <= 4; offset++) begin
        if (!found && bank_request[last_served[bank] + 2'(offset)]) begin
          found = 1'b1;
          chosen = last_served[bank] + 2'(offset);
        end
      end
    end

    assign grant_valid[bank] = found;
    assign grant_part[2*bank +: 2] = chosen;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_served[bank] <= 2'd3;
      end else if (found) begin
        last_served[bank] <= chosen;
      end
    end
  end

  // QUEUE POPS
  always_comb begin
    pop = 4'd0;
    for (int bank = 0; bank < 2; bank++) begin
      if (grant_valid[bank]) begin
        pop[grant_part[2*bank +: 2]] = 1'b1;
      end
    end
  end

endmodule
