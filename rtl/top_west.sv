// West link interface
module top_west (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         config_needed,

  input  logic         west_valid,
  input  logic         west_kind,
  input  logic         west_last,
  input  logic [127:0] west_data,
  output logic         west_ready,

  output logic         record_valid,
  output logic         record_kind,
  output logic         record_last,
  output logic [127:0] record_data,
  input  logic         record_pop,

  output logic         nonfinite_mass_event
);

  localparam int DEPTH = 4;

  logic         pin_valid;
  logic         pin_ready;
  logic         pin_kind;
  logic         pin_last;
  logic [127:0] pin_data;
  logic         accepted;

  logic [127:0]     fifo_data [DEPTH];
  logic [DEPTH-1:0] fifo_kind;
  logic [DEPTH-1:0] fifo_last;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [2:0]       fill_count;
  logic [2:0]       occupancy;

  // Register the link at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= west_valid;
      pin_ready <= west_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_kind <= west_kind;
    pin_last <= west_last;
    pin_data <= west_data;
  end

  assign accepted = pin_valid & pin_ready;

  // Flag a list entry whose FP32 mass is Inf or NaN as it is accepted
  assign nonfinite_mass_event = accepted & pin_kind & (&pin_data[126:119]);

  // Skid buffer with one-hot pointers
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (accepted && write_select[i]) begin
        fifo_data[i] <= pin_data;
        fifo_kind[i] <= pin_kind;
        fifo_last[i] <= pin_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      fill_count <= 3'd0;
    end else begin
      if (accepted) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (record_pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      fill_count <= fill_count + {2'd0, accepted} - {2'd0, record_pop};
    end
  end

  // Select the head
  assign record_valid = fill_count != 3'd0;
  assign record_kind = |(fifo_kind & read_select);
  assign record_last = |(fifo_last & read_select);

  always_comb begin
    record_data = 128'd0;
    for (int i = 0; i < DEPTH; i++) begin
      record_data = record_data | (fifo_data[i] & {128{read_select[i]}});
    end
  end

  // Drive ready from a flip-flop. The estimate ignores this cycle's pop and
  // leaves room for the record in the pin register and one more transfer.
  assign occupancy = fill_count + {2'd0, accepted};

  always_ff @(posedge clk) begin
    if (port_reset) begin
      west_ready <= 1'b0;
    end else begin
      west_ready <= ~config_needed & (occupancy + {2'd0, west_ready} <= 3'(DEPTH - 1));
    end
  end

  // Check the buffer bounds
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(record_pop && fill_count == 3'd0))
        else $error("west buffer popped while empty");
      assert (!(accepted && !record_pop && fill_count == 3'(DEPTH)))
        else $error("west buffer overflow");
    end
  end

endmodule
