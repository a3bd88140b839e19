// APB register block in pclk and the APB side of the register handshake.
module sce_top_regs (
  input  logic        pclk,
  input  logic        rst_n,             // APB reset, synchronized
  input  logic        core_up,           // core reset released, synchronized

  // APB
  input  logic [7:2]  apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // HANDSHAKE
  output logic        request,
  output logic [1:0]  request_op,
  output logic [3:0]  request_index,
  output logic [31:0] request_data,
  output logic [9:0]  image_seed,
  output logic [25:0] image_chain0,
  output logic [28:0] image_chain1,
  output logic [31:0] image_table_base,
  output logic [4:0]  image_bucket_bits,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_REFRESH = 2'd2;

  localparam logic [5:0] INDEX_ID = 6'd0;
  localparam logic [5:0] INDEX_STATUS = 6'd1;
  localparam logic [5:0] INDEX_SEED = 6'd2;
  localparam logic [5:0] INDEX_CHAIN0 = 6'd3;
  localparam logic [5:0] INDEX_CHAIN1 = 6'd4;
  localparam logic [5:0] INDEX_TABLE_BASE = 6'd5;
  localparam logic [5:0] INDEX_BUCKET_BITS = 6'd6;
  localparam logic [5:0] INDEX_READS = 6'd7;
  localparam logic [5:0] INDEX_ANCHORS = 6'd8;

  localparam logic [31:0] ID_VALUE = 32'h5CE0_0001;

  // APB INPUT REGISTERS
  // The master holds address and data through the access phase, so these
  // registers also carry the request to the core.
  logic        select;
  logic        enable;
  logic        write;
  logic [5:0]  index;
  logic [31:0] write_data;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      select <= 1'b0;
      enable <= 1'b0;
    end else begin
      select <= apb_psel;
      enable <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    write <= apb_pwrite;
    index <= apb_paddr[7:2];
    write_data <= apb_pwdata;
  end

  assign request_index = index[3:0];
  assign request_data = write_data;

  // CONFIGURATION REGISTERS
  logic [4:0]  seed_k;
  logic [4:0]  seed_w;
  logic [15:0] max_dist;
  logic [9:0]  band;
  logic [5:0]  max_skip;
  logic [7:0]  gap_scale;
  logic [14:0] min_score;
  logic [31:0] table_base;
  logic [4:0]  bucket_bits;

  assign image_seed = {seed_w, seed_k};
  assign image_chain0 = {band, max_dist};
  assign image_chain1 = {min_score, gap_scale, max_skip};
  assign image_table_base = table_base;
  assign image_bucket_bits = bucket_bits;

  // ACCESS DECODE
  logic start;
  logic core_register;
  logic local_error;
  logic [31:0] local_data;

  // An access whose setup phase fell inside the synchronized APB reset is
  // first seen in its access phase, so an access phase counts as a start
  // until a start has been taken for the current selection.
  logic started;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (start) begin
      started <= 1'b1;
    end else if (!select) begin
      started <= 1'b0;
    end
  end

  assign start = select && (!enable || !started);

  always_comb begin
    core_register = 1'b0;
    local_error = 1'b0;
    local_data = 32'd0;
    case (index)
      INDEX_ID: begin
        local_data = ID_VALUE;
        local_error = write;
      end
      INDEX_STATUS: begin
        core_register = !write;
        local_data = 32'd1;
        local_error = write;
      end
      INDEX_SEED: begin
        core_register = write;
        local_error = write;
        local_data = {19'd0, seed_w, 3'd0, seed_k};
      end
      INDEX_CHAIN0: begin
        core_register = write;
        local_error = write;
        local_data = {6'd0, band, max_dist};
      end
      INDEX_CHAIN1: begin
        core_register = write;
        local_error = write;
        local_data = {1'b0, min_score, gap_scale, 2'd0, max_skip};
      end
      INDEX_TABLE_BASE: begin
        core_register = write;
        local_error = write;
        local_data = table_base;
      end
      INDEX_BUCKET_BITS: begin
        core_register = write;
        local_error = write;
        local_data = {27'd0, bucket_bits};
      end
      INDEX_READS, INDEX_ANCHORS: begin
        core_register = !write;
        local_error = 1'b1;
      end
      default: begin
        local_error = 1'b1;
      end
    endcase
  end

  // HANDSHAKE
  // Both sides are held in reset while either domain is.
  logic handshake_rst_n;
  logic acknowledge_seen;
  logic releasing;
  logic access_waiting;
  logic refresh_pending;
  logic issue_refresh;
  logic issue_access;
  logic answered;
  logic access_done;
  logic abort;

  assign handshake_rst_n = rst_n && core_up;

  sce_sync u_acknowledge_sync (
    .clk  (pclk),
    .rst_n(handshake_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  // A request rises only once the previous acknowledge is seen low, and the
  // synchronizer's reset value does not count as seen. The refresh goes
  // first, so that an access never overtakes it.
  logic       handshake_free;
  logic [1:0] sync_filled;

  always_ff @(posedge pclk) begin
    if (!handshake_rst_n) begin
      sync_filled <= 2'b00;
    end else begin
      sync_filled <= {sync_filled[0], 1'b1};
    end
  end

  assign handshake_free = sync_filled[1] && !request && !releasing && !acknowledge_seen;
  assign issue_refresh = handshake_free && refresh_pending;
  assign issue_access = handshake_free && !refresh_pending && access_waiting;
  assign answered = request && acknowledge_seen;
  assign access_done = answered && (request_op != OP_REFRESH);
  assign abort = access_waiting && !core_up;

  always_ff @(posedge pclk) begin
    if (!handshake_rst_n) begin
      request <= 1'b0;
      releasing <= 1'b0;
      request_op <= OP_READ;
    end else if (issue_refresh || issue_access) begin
      request <= 1'b1;
      request_op <= issue_refresh ? OP_REFRESH : (write ? OP_WRITE : OP_READ);
    end else if (answered) begin
      request <= 1'b0;
      releasing <= 1'b1;
    end else if (!acknowledge_seen) begin
      releasing <= 1'b0;
    end
  end

  // A core reset seen here schedules a refresh of the core's configuration.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      access_waiting <= 1'b0;
      refresh_pending <= 1'b0;
    end else begin
      if (start && core_register && core_up) begin
        access_waiting <= 1'b1;
      end else if (access_done || abort) begin
        access_waiting <= 1'b0;
      end
      if (!core_up) begin
        refresh_pending <= 1'b1;
      end else if (answered && (request_op == OP_REFRESH)) begin
        refresh_pending <= 1'b0;
      end
    end
  end

  // COMPLETION
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      if (start && !(core_register && core_up)) begin
        apb_pready <= 1'b1;
        apb_pslverr <= local_error;
        apb_prdata <= write ? 32'd0 : local_data;
      end else if (abort) begin
        apb_pready <= 1'b1;
        apb_pslverr <= index != INDEX_STATUS;
        apb_prdata <= (index == INDEX_STATUS) ? 32'd1 : 32'd0;
      end else if (access_done) begin
        apb_pready <= 1'b1;
        apb_pslverr <= response_error;
        apb_prdata <= response_data;
      end
    end
  end

  // REGISTER WRITES
  // A write takes effect here only once the core has taken it.
  logic commit;

  assign commit = access_done && write && !response_error;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      seed_k <= 5'd15;
      seed_w <= 5'd10;
      max_dist <= 16'd5000;
      band <= 10'd500;
      max_skip <= 6'd25;
      gap_scale <= 8'd38;
      min_score <= 15'd40;
      table_base <= 32'd0;
      bucket_bits <= 5'd24;
    end else if (commit) begin
      case (index)
        INDEX_SEED: begin
          seed_k <= write_data[4:0];
          seed_w <= write_data[12:8];
        end
        INDEX_CHAIN0: begin
          max_dist <= write_data[15:0];
          band <= write_data[25:16];
        end
        INDEX_CHAIN1: begin
          max_skip <= write_data[5:0];
          gap_scale <= write_data[15:8];
          min_score <= write_data[30:16];
        end
        INDEX_TABLE_BASE: begin
          table_base <= write_data;
        end
        INDEX_BUCKET_BITS: begin
          bucket_bits <= write_data[4:0];
        end
        default: begin
        end
      endcase
    end
  end

endmodule
