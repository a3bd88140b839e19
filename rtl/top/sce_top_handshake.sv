// Core side of the register handshake, with the core's copy of the configuration.
module sce_top_handshake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        apb_rst_n,         // APB reset, from pclk

  // REQUEST FROM PCLK
  input  logic        request,
  input  logic [1:0]  request_op,
  input  logic [3:0]  request_index,
  input  logic [31:0] request_data,
  input  logic [9:0]  image_seed,        // w, k
  input  logic [25:0] image_chain0,      // BAND, MAX_DIST
  input  logic [28:0] image_chain1,      // MIN_SCORE, GAP_SCALE, MAX_SKIP
  input  logic [31:0] image_table_base,
  input  logic [4:0]  image_bucket_bits,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_data,

  // CORE STATUS
  input  logic        engine_quiet,
  input  logic        sweep_busy,
  input  logic [31:0] reads,
  input  logic [31:0] anchors,
  input  logic        counters_settled,

  // CONFIGURATION
  output logic [4:0]  cfg_k,
  output logic [4:0]  cfg_w,
  output logic [15:0] cfg_max_dist,
  output logic [9:0]  cfg_band,
  output logic [5:0]  cfg_max_skip,
  output logic [7:0]  cfg_gap_scale,
  output logic [14:0] cfg_min_score,
  output logic [31:0] table_base,
  output logic [4:0]  bucket_bits,
  output logic        sweep_start,
  output logic        sweep_starting
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_REFRESH = 2'd2;

  localparam logic [3:0] INDEX_STATUS = 4'd1;
  localparam logic [3:0] INDEX_SEED = 4'd2;
  localparam logic [3:0] INDEX_CHAIN0 = 4'd3;
  localparam logic [3:0] INDEX_CHAIN1 = 4'd4;
  localparam logic [3:0] INDEX_TABLE_BASE = 4'd5;
  localparam logic [3:0] INDEX_BUCKET_BITS = 4'd6;
  localparam logic [3:0] INDEX_READS = 4'd7;

  // HANDSHAKE RESET
  // Both sides are held in reset while either domain is.
  logic apb_up;
  logic handshake_rst_n;
  logic request_seen;
  logic armed;
  logic accept;

  sce_sync u_apb_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (apb_rst_n),
    .q    (apb_up)
  );

  assign handshake_rst_n = rst_n && apb_up;

  sce_sync u_request_sync (
    .clk  (clk),
    .rst_n(handshake_rst_n),
    .d    (request),
    .q    (request_seen)
  );

  // A request already high when the reset ended belongs to an access that
  // the APB side has given up, so the request must first be seen low. The
  // synchronizer's reset value does not count, only a sample that has passed
  // both of its stages.
  logic [1:0] sync_filled;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      sync_filled <= 2'b00;
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      sync_filled <= {sync_filled[0], 1'b1};
      if (sync_filled[1] && !request_seen) begin
        armed <= 1'b1;
      end
      if (accept) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign accept = armed && request_seen && !acknowledge && counters_settled;

  // ENGINE IDLE
  // The partitions' status arrives a few cycles after a read reaches them, so
  // the engine counts as idle only after eight quiet cycles.
  logic [3:0] quiet_count;
  logic       engine_idle;

  always_ff @(posedge clk) begin
    if (!rst_n || !engine_quiet) begin
      quiet_count <= 4'd0;
    end else if (!quiet_count[3]) begin
      quiet_count <= quiet_count + 4'd1;
    end
  end

  assign engine_idle = quiet_count[3];

  // REQUEST DECODE
  logic write;
  logic refresh;
  logic layout_write;
  logic load_seed;
  logic load_chain0;
  logic load_chain1;
  logic load_table;
  logic load_bits;
  logic [9:0]  value_seed;
  logic [25:0] value_chain0;
  logic [28:0] value_chain1;
  logic [31:0] value_table_base;
  logic [4:0]  value_bucket_bits;

  assign write = accept && (request_op == OP_WRITE);
  assign refresh = accept && (request_op == OP_REFRESH);
  assign layout_write = write && ((request_index == INDEX_TABLE_BASE) || (request_index == INDEX_BUCKET_BITS));

  assign load_seed = refresh || (write && (request_index == INDEX_SEED));
  assign load_chain0 = refresh || (write && (request_index == INDEX_CHAIN0));
  assign load_chain1 = refresh || (write && (request_index == INDEX_CHAIN1));
  assign load_table = refresh || (layout_write && engine_idle && (request_index == INDEX_TABLE_BASE));
  assign load_bits = refresh || (layout_write && engine_idle && (request_index == INDEX_BUCKET_BITS));
  assign sweep_starting = layout_write && engine_idle;

  // A refresh after a core reset restores every value from the APB registers.
  assign value_seed = refresh ? image_seed : {request_data[12:8], request_data[4:0]};
  assign value_chain0 = refresh ? image_chain0 : request_data[25:0];
  assign value_chain1 = refresh ? image_chain1 : {request_data[30:16], request_data[15:8], request_data[5:0]};
  assign value_table_base = refresh ? image_table_base : request_data;
  assign value_bucket_bits = refresh ? image_bucket_bits : request_data[4:0];

  // RESPONSE
  logic response_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_start <= 1'b0;
    end else begin
      sweep_start <= sweep_starting;
    end
  end

  sce_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(test_mode),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= layout_write && !engine_idle;
    if (request_op != OP_READ) begin
      response_data <= 32'd0;
    end else if (request_index == INDEX_STATUS) begin
      response_data <= {29'd0, sweep_busy, engine_idle, 1'b0};
    end else if (request_index == INDEX_READS) begin
      response_data <= reads;
    end else begin
      response_data <= anchors;
    end
  end

  // CONFIGURATION COPY
  // k and w are clamped to 1 to 16 here, and the APB registers keep the
  // values as written.
  function automatic logic [4:0] clamp(input logic [4:0] value);
    if (value == 5'd0) begin
      return 5'd1;
    end else if (value > 5'd16) begin
      return 5'd16;
    end
    return value;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_k <= 5'd15;
      cfg_w <= 5'd10;
      bucket_bits <= 5'd24;
    end else begin
      if (load_seed) begin
        cfg_k <= clamp(value_seed[4:0]);
        cfg_w <= clamp(value_seed[9:5]);
      end
      if (load_bits) begin
        bucket_bits <= value_bucket_bits;
      end
    end
  end

  logic chain0_clk;
  logic chain1_clk;
  logic table_clk;

  sce_clock_gate u_chain0_gate (
    .clk        (clk),
    .enable     (load_chain0 || !rst_n),
    .test_enable(test_mode),
    .gated_clk  (chain0_clk)
  );

  sce_clock_gate u_chain1_gate (
    .clk        (clk),
    .enable     (load_chain1 || !rst_n),
    .test_enable(test_mode),
    .gated_clk  (chain1_clk)
  );

  sce_clock_gate u_table_gate (
    .clk        (clk),
    .enable     (load_table || !rst_n),
    .test_enable(test_mode),
    .gated_clk  (table_clk)
  );

  always_ff @(posedge chain0_clk) begin
    if (!rst_n) begin
      cfg_max_dist <= 16'd5000;
      cfg_band <= 10'd500;
    end else begin
      {cfg_band, cfg_max_dist} <= value_chain0;
    end
  end

  always_ff @(posedge chain1_clk) begin
    if (!rst_n) begin
      cfg_max_skip <= 6'd25;
      cfg_gap_scale <= 8'd38;
      cfg_min_score <= 15'd40;
    end else begin
      {cfg_min_score, cfg_gap_scale, cfg_max_skip} <= value_chain1;
    end
  end

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      table_base <= 32'd0;
    end else begin
      table_base <= value_table_base;
    end
  end

endmodule
