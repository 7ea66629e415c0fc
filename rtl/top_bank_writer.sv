// List buffer writer and bank headers
module top_bank_writer
  import fpa_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         record_valid,
  input  logic         record_kind,
  input  logic         record_last,
  input  logic [127:0] record_data,
  output logic         record_pop,

  output logic         write_enable,
  output logic         write_bank,
  output logic [8:0]   write_address,
  output logic [127:0] write_data,

  input  logic [1:0]   bank_release,
  output logic [1:0]   bank_closed,
  output logic [1:0][6:0] header_targets,
  output logic [1:0][9:0] header_entries,
  output logic [1:0]   header_ends_group,

  output logic         orphan_event,
  output logic         overflow_event,
  output logic         last_on_target_event
);

  logic       fill_bank;
  logic [8:0] fill_address;
  logic [6:0] segment_targets;
  logic [9:0] segment_entries;
  logic       group_open;
  logic       list_started;
  logic [6:0] group_targets;
  logic       group_full;
  logic       at_last_address;

  logic is_target;
  logic target_dropped;
  logic entry_dropped;
  logic bank_free;
  logic closes;
  logic ends_group;

  // Classify the record at the head of the skid buffer
  assign is_target = ~record_kind;
  assign target_dropped = is_target & group_open & (list_started | group_full);
  assign entry_dropped = ~is_target & ~group_open;
  assign bank_free = ~bank_closed[fill_bank];

  assign record_pop = record_valid & (target_dropped | entry_dropped | bank_free);
  assign write_enable = record_valid & ~target_dropped & ~entry_dropped & bank_free;
  assign write_bank = fill_bank;
  assign write_address = fill_address;
  assign write_data = record_data;

  assign ends_group = write_enable & ~is_target & record_last;
  assign closes = ends_group | (write_enable & at_last_address);

  // Fill the open segment
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_bank <= 1'b0;
      fill_address <= 9'd0;
      segment_targets <= 7'd0;
      segment_entries <= 10'd0;
    end else if (closes) begin
      fill_bank <= ~fill_bank;
      fill_address <= 9'd0;
      segment_targets <= 7'd0;
      segment_entries <= 10'd0;
    end else if (write_enable) begin
      fill_address <= fill_address + 9'd1;
      segment_targets <= segment_targets + {6'd0, is_target};
      segment_entries <= segment_entries + {9'd0, ~is_target};
    end
  end

  // Flag the last address and a full group a cycle ahead
  always_ff @(posedge clk) begin
    if (reset || closes) begin
      at_last_address <= 1'b0;
    end else if (write_enable) begin
      at_last_address <= fill_address == 9'(BANK_RECORDS - 2);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || ends_group) begin
      group_full <= 1'b0;
    end else if (write_enable && is_target) begin
      group_full <= group_open ? group_targets == 7'(GROUP_TARGETS - 1) : GROUP_TARGETS == 1;
    end
  end

  // Track the group on the link
  always_ff @(posedge clk) begin
    if (reset) begin
      group_open <= 1'b0;
      list_started <= 1'b0;
      group_targets <= 7'd0;
    end else if (ends_group) begin
      group_open <= 1'b0;
      list_started <= 1'b0;
    end else if (write_enable && is_target) begin
      group_open <= 1'b1;
      group_targets <= group_open ? group_targets + 7'd1 : 7'd1;
    end else if (write_enable) begin
      list_started <= 1'b1;
    end
  end

  // Close a bank and hand it to the controller
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (reset) begin
        bank_closed[b] <= 1'b0;
      end else if (closes && fill_bank == 1'(b)) begin
        bank_closed[b] <= 1'b1;
      end else if (bank_release[b]) begin
        bank_closed[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        header_targets[b] <= 7'd0;
        header_entries[b] <= 10'd0;
        header_ends_group[b] <= 1'b0;
      end else if (closes && fill_bank == 1'(b)) begin
        header_targets[b] <= segment_targets + {6'd0, is_target};
        header_entries[b] <= segment_entries + {9'd0, ~is_target};
        header_ends_group[b] <= ends_group;
      end
    end
  end

  // Flag malformed input
  always_ff @(posedge clk) begin
    if (reset) begin
      orphan_event <= 1'b0;
      overflow_event <= 1'b0;
      last_on_target_event <= 1'b0;
    end else begin
      orphan_event <= record_valid & entry_dropped;
      overflow_event <= record_valid & target_dropped;
      last_on_target_event <= record_pop & is_target & record_last;
    end
  end

  // Check the bank hand-over
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(bank_release[0] && !bank_closed[0]) && !(bank_release[1] && !bank_closed[1]))
        else $error("bank released while not closed");
    end
  end

endmodule
