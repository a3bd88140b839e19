// Anchor store of two halves, with read collection sequencing and macro arbitration.
module sce_part_store (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             read_start,
  input  logic             seeding_done,
  input  logic             lookups_open,
  input  logic             builder_idle,
  input  logic             runs_sorted,
  input  logic             merge_idle,
  input  logic             overflow,
  input  logic             error,
  input  logic             half_free,
  input  logic             half_free_half,

  output logic             read_allowed,
  output logic             front_idle,
  output logic [1:0]       held,
  output logic             flush,
  output logic             collected,
  output logic             merge_start,
  output logic             front_half,
  output logic [1:0]       merge_cause,

  input  logic [1:0]       write_valid,
  input  logic [1:0][7:0]  write_row,
  input  logic [1:0][91:0] write_data,

  input  logic [1:0]       sort_valid,
  input  logic             sort_write,
  input  logic [1:0][7:0]  sort_row,
  input  logic [1:0][91:0] sort_data,
  output logic [1:0]       sort_grant,
  output logic [1:0][91:0] front_word,

  input  logic             merge_valid,
  input  logic             merge_macro,
  input  logic [7:0]       merge_row,
  output logic             merge_grant,
  output logic [1:0][91:0] merge_word,

  input  logic             bt_read,
  input  logic             bt_half,
  input  logic [9:0]       bt_slot,
  output logic [45:0]      bt_anchor
);

  localparam logic [2:0] FRONT_IDLE = 3'd0;
  localparam logic [2:0] SEEDING    = 3'd1;
  localparam logic [2:0] FLUSHING   = 3'd2;
  localparam logic [2:0] SETTLING   = 3'd3;
  localparam logic [2:0] SORTING    = 3'd4;
  localparam logic [2:0] CLOSED     = 3'd5;

  // COLLECTION SEQUENCE

  logic [2:0] state;
  logic       merge_half;

  // A read takes its half with the header and keeps it until the chaining unit frees it.
  assign read_allowed = state == FRONT_IDLE && held != 2'b11;
  assign front_idle = state == FRONT_IDLE;
  assign flush = state == FLUSHING;
  assign collected = state == SORTING;
  assign merge_start = state == CLOSED && merge_idle;
  assign merge_cause = error ? 2'd2 : overflow ? 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FRONT_IDLE;
      held <= '0;
      front_half <= 1'b0;
      merge_half <= 1'b0;
    end else begin
      if (half_free) begin
        held[half_free_half] <= 1'b0;
      end
      case (state)
        FRONT_IDLE: begin
          if (read_start) begin
            state <= SEEDING;
            front_half <= held[0];
            held[held[0]] <= 1'b1;
          end
        end
        SEEDING: begin
          if (seeding_done && !lookups_open && builder_idle) begin
            state <= FLUSHING;
          end
        end
        FLUSHING: begin
          state <= SETTLING;
        end
        SETTLING: begin
          if (builder_idle) begin
            state <= SORTING;
          end
        end
        SORTING: begin
          if (runs_sorted) begin
            state <= CLOSED;
          end
        end
        default: begin
          if (merge_idle) begin
            state <= FRONT_IDLE;
            merge_half <= front_half;
          end
        end
      endcase
    end
  end

  // MACRO ARBITRATION

  // Landing writes come first because lkr_ beats cannot be held back. Backtracking reads
  // come next because their data is due in the following cycle.
  logic [3:0]             landing_hit;
  logic [3:0]             backtrack_hit;
  logic [3:0]             sort_hit;
  logic [3:0]             merge_hit;
  logic [3:0]             macro_enable;
  logic [3:0]             macro_write;
  logic [3:0][7:0]        macro_row;
  logic [3:0][91:0]       macro_data;
  logic [3:0][127:0]      macro_read;

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      landing_hit[macro] = write_valid[macro % 2] && front_half == 1'(macro / 2);
      backtrack_hit[macro] = bt_read && bt_half == 1'(macro / 2) && bt_slot[1] == 1'(macro % 2);
      sort_hit[macro] = sort_valid[macro % 2] && front_half == 1'(macro / 2);
      merge_hit[macro] = merge_valid && merge_half == 1'(macro / 2) && merge_macro == 1'(macro % 2);
      macro_enable[macro] = landing_hit[macro] || backtrack_hit[macro] || sort_hit[macro] || merge_hit[macro];
      macro_data[macro] = landing_hit[macro] ? write_data[macro % 2] : sort_data[macro % 2];
      if (landing_hit[macro]) begin
        macro_write[macro] = 1'b1;
        macro_row[macro] = write_row[macro % 2];
      end else if (backtrack_hit[macro]) begin
        macro_write[macro] = 1'b0;
        macro_row[macro] = bt_slot[9:2];
      end else if (sort_hit[macro]) begin
        macro_write[macro] = sort_write;
        macro_row[macro] = sort_row[macro % 2];
      end else begin
        macro_write[macro] = 1'b0;
        macro_row[macro] = merge_row;
      end
    end
  end

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      sort_grant[macro] = !landing_hit[{front_half, 1'(macro)}] && !backtrack_hit[{front_half, 1'(macro)}];
    end
    merge_grant = !landing_hit[{merge_half, merge_macro}] && !backtrack_hit[{merge_half, merge_macro}]
                  && !sort_hit[{merge_half, merge_macro}];
  end

  // MACROS

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    sce_sram_256x128 u_sram (
      .clk       (clk),
      .enable    (macro_enable[macro]),
      .write     (macro_write[macro]),
      .address   (macro_row[macro]),
      .write_data({18'd0, macro_data[macro][91:46], 18'd0, macro_data[macro][45:0]}),
      .read_data (macro_read[macro])
    );
  end

  // READ DATA

  logic       backtrack_half;
  logic [1:0] backtrack_place;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      front_word[macro] = {macro_read[{front_half, 1'(macro)}][109:64], macro_read[{front_half, 1'(macro)}][45:0]};
      merge_word[macro] = {macro_read[{merge_half, 1'(macro)}][109:64], macro_read[{merge_half, 1'(macro)}][45:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (bt_read) begin
      backtrack_half <= bt_half;
      backtrack_place <= bt_slot[1:0];
    end
  end

  assign bt_anchor = backtrack_place[0] ? macro_read[{backtrack_half, backtrack_place[1]}][109:64]
                                        : macro_read[{backtrack_half, backtrack_place[1]}][45:0];

endmodule
