// Reset synchronizer
module top_reset (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset,
  output logic port_reset
);

  logic released;

  fpa_sync u_sync (
    .clk      (clk),
    .async_in (async_reset_n),
    .sync_out (released)
  );

  // Distribute as an active-high synchronous reset
  always_ff @(posedge clk) begin
    reset <= ~released;
  end

  // Reset the handshake outputs one edge early, so that they are already
  // low in the first cycle in which the rest of the domain is in reset.
  assign port_reset = reset | ~released;

endmodule
