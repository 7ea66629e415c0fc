// Status and counters
module top_status
  import fpa_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        orphan_event,
  input  logic        overflow_event,
  input  logic        last_on_target_event,
  input  logic        nonfinite_event,
  input  logic        nonfinite_mass_event,
  input  logic        group_done,
  input  logic        entry_issued,

  input  logic        status_request,
  output logic        status_acknowledge,
  output logic [31:0] snapshot_groups,
  output logic [31:0] snapshot_interactions,
  output logic [4:0]  snapshot_events
);

  logic        request_seen;
  logic        armed;
  logic        take;
  logic [4:0]  new_events;
  logic [4:0]  events;
  logic [31:0] groups;
  logic [31:0] interactions;

  // Count groups and interactions
  always_ff @(posedge clk) begin
    if (reset) begin
      groups <= 32'd0;
      interactions <= 32'd0;
    end else begin
      if (group_done) begin
        groups <= groups + 32'd1;
      end
      if (entry_issued) begin
        interactions <= interactions + 32'(GROUP_TARGETS);
      end
    end
  end

  // Collect sticky events
  assign new_events = {nonfinite_mass_event, nonfinite_event, last_on_target_event, overflow_event, orphan_event};

  fpa_sync u_request_sync (
    .clk      (clk),
    .async_in (status_request),
    .sync_out (request_seen)
  );

  // Take a request only once it has been seen low after a reset, and never in
  // reset. A request that is high when the reset ends may already have been
  // answered, and its snapshot may still be being copied, so it waits until
  // the register side lowers it, which it does while it sees the compute
  // reset. The acknowledge rises only with a take.
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  assign take = request_seen & ~status_acknowledge & armed & ~reset;

  // Hand a snapshot to the register side. Events move into the snapshot and
  // are cleared here, so each one is reported once.
  always_ff @(posedge clk) begin
    if (reset) begin
      events <= 5'd0;
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= request_seen & (status_acknowledge | take);
      if (take) begin
        events <= 5'd0;
      end else begin
        events <= events | new_events;
      end
    end
  end

  // Leave the snapshot out of reset. It changes only on a take, so a reset
  // of either domain does not change it while the register side copies it.
  always_ff @(posedge clk) begin
    if (take) begin
      snapshot_groups <= groups;
      snapshot_interactions <= interactions;
      snapshot_events <= events | new_events;
    end
  end

endmodule
