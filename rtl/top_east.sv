// East link
module top_east (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,

  input  logic         result_valid,
  input  logic         result_full,
  input  logic [127:0] result_data,

  output logic         east_valid,
  output logic         east_last,
  output logic [127:0] east_data,
  input  logic         east_credit,

  input  logic         result_issue,
  input  logic         results_start,
  input  logic [6:0]   group_last_index,
  output logic         may_issue,
  output logic         group_done,
  output logic         nonfinite_event
);

  logic       credit_seen;
  logic [7:0] credit_count;
  logic [7:0] slots_in_flight;
  logic [6:0] last_index;
  logic [6:0] results_sent;
  logic       result_last;
  logic       leaving_last;
  logic       group_valid;
  logic       next_valid;
  logic [6:0] next_last_index;
  logic [3:0] field_nonfinite;

  // Register the link at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_seen <= 1'b0;
    end else begin
      credit_seen <= east_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      east_valid <= 1'b0;
      east_last <= 1'b0;
    end else begin
      east_valid <= result_valid;
      east_last <= result_valid & result_last;
    end
  end

  always_ff @(posedge clk) begin
    east_data <= result_data;
  end

  // Mark the last result of the group. The next group's size waits in a
  // second register while the previous group's results are still leaving.
  assign result_last = results_sent == last_index;
  assign leaving_last = result_valid & result_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (results_start && (!group_valid || leaving_last)) begin
      group_valid <= 1'b1;
    end else if (results_start) begin
      next_valid <= 1'b1;
    end else if (leaving_last) begin
      group_valid <= next_valid;
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_index <= 7'd0;
      next_last_index <= 7'd0;
    end else if (results_start && (!group_valid || leaving_last)) begin
      last_index <= group_last_index;
    end else if (results_start) begin
      next_last_index <= group_last_index;
    end else if (leaving_last) begin
      last_index <= next_last_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      results_sent <= 7'd0;
    end else if (leaving_last) begin
      results_sent <= 7'd0;
    end else if (result_valid) begin
      results_sent <= results_sent + 7'd1;
    end
  end

  // Count credits and slots in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= 8'd0;
      slots_in_flight <= 8'd0;
    end else begin
      credit_count <= credit_count + {7'd0, credit_seen} - {7'd0, east_valid};
      slots_in_flight <= slots_in_flight + {7'd0, result_issue} - {7'd0, east_valid};
    end
  end

  assign may_issue = credit_count > slots_in_flight;

  // Flag results with an all-ones exponent
  for (genvar f = 0; f < 4; f++) begin : g_field
    assign field_nonfinite[f] = &east_data[32 * f + 30 -: 8];
  end

  assign group_done = east_valid & east_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      nonfinite_event <= 1'b0;
    end else begin
      nonfinite_event <= east_valid & (|field_nonfinite);
    end
  end

  // Check the credit rules
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(east_valid && credit_count == 8'd0))
        else $error("result left without a credit");
      assert (!(credit_seen && !east_valid && credit_count == 8'hff))
        else $error("more than 255 credits outstanding");
      assert (!(result_issue && credit_count <= slots_in_flight))
        else $error("result slot issued without a credit");
      assert (!(result_valid && !result_full))
        else $error("empty result slot left the array");
      assert (!(results_start && next_valid))
        else $error("results of three groups in the chain");
      assert (!(result_valid && !group_valid))
        else $error("result without a group");
    end
  end

endmodule
