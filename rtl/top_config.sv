// Configuration receiver
module top_config (
  input  logic        clk,
  input  logic        reset,

  input  logic        config_request,
  input  logic [15:0] transfer_eps2,
  output logic        config_acknowledge,
  output logic        config_needed,

  input  logic        load_start,
  output logic [15:0] active_eps2
);

  logic        request_seen;
  logic        take;
  logic [15:0] held_eps2;

  fpa_sync u_request_sync (
    .clk      (clk),
    .async_in (config_request),
    .sync_out (request_seen)
  );

  assign take = request_seen & ~config_acknowledge;

  // Hold the crossed value. The register side keeps the transfer register
  // still until this acknowledge has been seen, so it is sampled once here.
  always_ff @(posedge clk) begin
    if (reset) begin
      config_acknowledge <= 1'b0;
      config_needed <= 1'b1;
      held_eps2 <= 16'd0;
    end else begin
      config_acknowledge <= request_seen;
      if (take) begin
        config_needed <= 1'b0;
        held_eps2 <= transfer_eps2;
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
