// Register block
module top_registers
  import fpa_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        port_reset,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        config_request,
  output logic [15:0] transfer_eps2,
  output logic        transfer_needed,
  input  logic        config_acknowledge,
  input  logic        config_needed,

  output logic        status_request,
  input  logic        status_acknowledge,
  input  logic [31:0] snapshot_groups,
  input  logic [31:0] snapshot_interactions,
  input  logic [4:0]  snapshot_events
);

  localparam logic [31:0] ID_VALUE = {24'h465041, 8'(TARGETS_PER_TILE)};
  localparam logic [15:0] EPS2_RESET = 16'h3f80;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0104;

  logic        config_acknowledge_seen;
  logic        compute_reset_seen;
  logic        status_acknowledge_seen;

  logic        access;
  logic        write;
  logic [9:0]  word;
  logic        write_eps2;
  logic        write_status;
  logic [31:0] read_value;

  logic [15:0] eps2;
  logic        pending;
  logic [1:0]  settle;
  logic        settled;
  logic        crossing;
  logic        start;
  logic        handshake;
  logic        capture;
  logic [31:0] groups;
  logic [31:0] interactions;
  logic [4:0]  sticky;
  logic [31:0] status;

  // Synchronize the compute side
  fpa_sync u_config_acknowledge_sync (
    .clk      (reg_clk),
    .async_in (config_acknowledge),
    .sync_out (config_acknowledge_seen)
  );

  fpa_sync u_config_needed_sync (
    .clk      (reg_clk),
    .async_in (config_needed),
    .sync_out (compute_reset_seen)
  );

  fpa_sync u_status_acknowledge_sync (
    .clk      (reg_clk),
    .async_in (status_acknowledge),
    .sync_out (status_acknowledge_seen)
  );

  // Decode the access
  assign access = reg_req & ~reg_ack;
  assign write = access & reg_we;
  assign word = reg_addr[11:2];
  assign write_eps2 = write && word == 10'd1;
  assign write_status = write && word == 10'd2;

  // Softening register
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      eps2 <= EPS2_RESET;
    end else if (write_eps2) begin
      eps2 <= reg_wdata[15:0];
    end
  end

  // Let the handshakes settle after a register reset. An acknowledge that the
  // compute side raised just before the reset may still be in a synchronizer,
  // and it falls within three cycles once the compute side sees the request
  // low. No request rises before then, so none is answered by an old level.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      settle <= 2'd3;
    end else if (!settled) begin
      settle <= settle - 2'd1;
    end
  end

  assign settled = settle == 2'd0;

  // Send the softening value across. A crossing does not start in the cycle
  // of a write, so it carries every write acknowledged before it. A write
  // during a crossing sets the flag again, so its value follows next. While
  // the compute side needs a configuration the flag is set again after each
  // crossing, and a crossing started then tells the compute side so, which
  // lets it end its configuration-needed level.
  assign crossing = config_request | config_acknowledge_seen;
  assign start = pending & ~crossing & ~write_eps2 & settled;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      pending <= 1'b1;
      config_request <= 1'b0;
    end else begin
      pending <= write_eps2 | (pending & ~start) | (compute_reset_seen & ~crossing & ~start);
      if (start) begin
        config_request <= 1'b1;
      end else if (config_acknowledge_seen) begin
        config_request <= 1'b0;
      end
    end
  end

  // Leave the transfer registers out of reset. A register reset must not
  // change them while the compute side may still take the last request.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      transfer_eps2 <= eps2;
      transfer_needed <= compute_reset_seen;
    end
  end

  // Fetch status and counters in a free-running loop. Each acknowledge
  // answers one request, and its snapshot is copied unless the compute side
  // needs a configuration. No request is raised then, so every snapshot
  // taken after a compute reset is copied.
  assign handshake = status_request & status_acknowledge_seen;
  assign capture = handshake & ~compute_reset_seen;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      status_request <= 1'b0;
    end else if (handshake || compute_reset_seen) begin
      status_request <= 1'b0;
    end else if (!status_acknowledge_seen && settled) begin
      status_request <= 1'b1;
    end
  end

  // Keep the register side copies. They read 0 while the compute domain is
  // in reset or waits for its configuration, and a new event wins over a
  // clear in the same cycle.
  always_ff @(posedge reg_clk) begin
    if (reg_reset || compute_reset_seen) begin
      groups <= 32'd0;
      interactions <= 32'd0;
      sticky <= 5'd0;
    end else begin
      if (capture) begin
        groups <= snapshot_groups;
        interactions <= snapshot_interactions;
      end
      sticky <= (sticky & ~(write_status ? reg_wdata[6:2] : 5'd0)) | (capture ? snapshot_events : 5'd0);
    end
  end

  // Hide the copies in the cycle in which the compute reset is first seen,
  // before the clear above has taken effect.
  assign status = {25'd0, sticky & ~{5{compute_reset_seen}}, pending | crossing, compute_reset_seen};

  // Answer the access
  always_comb begin
    case (word)
      10'd0: read_value = ID_VALUE;
      10'd1: read_value = {16'd0, eps2};
      10'd2: read_value = status;
      10'd3: read_value = groups;
      10'd4: read_value = interactions;
      10'd5: read_value = REVISION_VALUE;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (port_reset) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (access) begin
      reg_ack <= 1'b1;
      reg_rdata <= reg_we ? 32'd0 : read_value;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end
  end

endmodule
