// Configuration receiver
module top_config (
  input  logic        clk,
  input  logic        reset,

  input  logic        config_request,
  input  logic [15:0] transfer_eps2,
  input  logic        transfer_needed,
  output logic        config_acknowledge,
  output logic        config_needed,

  input  logic        load_start,
  output logic [15:0] active_eps2
);

  logic        request_seen;
  logic        armed;
  logic        take;
  logic [15:0] held_eps2;

  fpa_sync u_request_sync (
    .clk      (clk),
    .async_in (config_request),
    .sync_out (request_seen)
  );

  // Take a request only once it has been seen low after a reset. A request
  // that is high when the reset ends may have started before it, so it is
  // acknowledged without a take, and the register side sends its value again.
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  assign take = request_seen & ~config_acknowledge & armed;

  // Hold the crossed value. The register side keeps the transfer registers
  // still until this acknowledge has been seen, so they are sampled once
  // here. Only a crossing that the register side started while it saw the
  // configuration-needed level ends that level, so the first group after a
  // reset uses the value that EPS2 reads back.
  always_ff @(posedge clk) begin
    if (reset) begin
      config_acknowledge <= 1'b0;
      config_needed <= 1'b1;
      held_eps2 <= 16'd0;
    end else begin
      config_acknowledge <= request_seen;
      if (take) begin
        held_eps2 <= transfer_eps2;
        if (transfer_needed) begin
          config_needed <= 1'b0;
        end
      end
    end
  end

  // Activate at the group boundary
  always_ff @(posedge clk) begin
    if (reset) begin
      active_eps2 <= 16'd0;
    end else if (load_start) begin
      active_eps2 <= held_eps2;
    end
  end

endmodule
