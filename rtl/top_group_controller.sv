// Group controller
module top_group_controller
  import fpa_pkg::*;
(
  input  logic            clk,
  input  logic            reset,

  input  logic [1:0]      bank_closed,
  input  logic [1:0][6:0] header_targets,
  input  logic [1:0][9:0] header_entries,
  input  logic [1:0]      header_ends_group,
  output logic [1:0]      bank_release,

  output logic            read_enable,
  output logic            read_bank,
  output logic [8:0]      read_address,

  output logic            load_start,
  input  logic            may_issue,
  output logic            result_issue,
  output logic            results_start,
  output logic [6:0]      group_last_index,

  output logic            tile_target_valid,
  output logic            tile_list_valid,
  output logic            tile_list_last,
  output logic            tile_result_valid,
  output logic [3:0]      tile_hop,
  output logic [3:0]      tile_slot
);

  localparam int T = TARGETS_PER_TILE;
  localparam int DRAIN_WAIT = T + TILE_DRAIN;
  localparam int DRAIN_WIDTH = $clog2(DRAIN_WAIT + 1);
  localparam int SETTLE_WAIT = TILES * (T + 2) + T + PIPE_DEPTH + 4;
  localparam int SETTLE_WIDTH = $clog2(SETTLE_WAIT + 1);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    STREAM,
    DRAIN,
    RESULTS
  } state_t;

  state_t                 state;
  logic [6:0]             index;
  logic [3:0]             hop;
  logic [3:0]             slot;
  logic                   segment_valid;
  logic [9:0]             entries_left;
  logic                   segment_ends_group;
  logic [3:0]             spacing;
  logic [DRAIN_WIDTH-1:0] drain_count;
  logic [SETTLE_WIDTH-1:0] settle_count;

  logic target_issue;
  logic list_issue;
  logic last_index;
  logic segment_done;
  logic group_list_done;
  logic segment_arrives;

  // Decide this cycle's issue
  assign load_start = state == IDLE && bank_closed[read_bank] && settle_count == '0;
  assign target_issue = state == LOAD;
  assign list_issue = state == STREAM && segment_valid && spacing == 4'd0;
  assign result_issue = state == RESULTS && may_issue;
  assign results_start = state == DRAIN && drain_count == '0;
  assign read_enable = target_issue | list_issue;

  assign last_index = index == group_last_index;
  assign segment_done = entries_left == 10'd1;
  assign group_list_done = list_issue & segment_done & segment_ends_group;
  assign segment_arrives = state == STREAM && !segment_valid && bank_closed[read_bank];

  assign bank_release[0] = list_issue & segment_done & ~read_bank;
  assign bank_release[1] = list_issue & segment_done & read_bank;

  // Sequence the group
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (load_start) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (last_index) begin
            state <= STREAM;
          end
        end
        STREAM: begin
          if (group_list_done) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_count == '0) begin
            state <= RESULTS;
          end
        end
        RESULTS: begin
          if (result_issue && last_index) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Latch the group size. The reset value stands for an empty previous group.
  always_ff @(posedge clk) begin
    if (reset) begin
      group_last_index <= 7'h7f;
    end else if (load_start) begin
      group_last_index <= header_targets[read_bank] - 7'd1;
    end
  end

  // Step through targets and result slots in target order
  always_ff @(posedge clk) begin
    if (reset) begin
      index <= 7'd0;
      hop <= 4'd0;
      slot <= 4'd0;
    end else if (load_start || results_start) begin
      index <= 7'd0;
      hop <= 4'd0;
      slot <= 4'd0;
    end else if (target_issue || result_issue) begin
      index <= index + 7'd1;
      if (slot == 4'(T - 1)) begin
        slot <= 4'd0;
        hop <= hop + 4'd1;
      end else begin
        slot <= slot + 4'd1;
      end
    end
  end

  // Walk the banks
  always_ff @(posedge clk) begin
    if (reset) begin
      read_bank <= 1'b0;
      read_address <= 9'd0;
    end else if (load_start) begin
      read_address <= 9'd0;
    end else if (list_issue && segment_done) begin
      read_bank <= ~read_bank;
      read_address <= 9'd0;
    end else if (read_enable) begin
      read_address <= read_address + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      segment_valid <= 1'b0;
      entries_left <= 10'd0;
      segment_ends_group <= 1'b0;
    end else if (load_start || segment_arrives) begin
      segment_valid <= 1'b1;
      entries_left <= header_entries[read_bank];
      segment_ends_group <= header_ends_group[read_bank];
    end else if (list_issue && segment_done) begin
      segment_valid <= 1'b0;
    end else if (list_issue) begin
      entries_left <= entries_left - 10'd1;
    end
  end

  // Space list entries exactly T cycles apart
  always_ff @(posedge clk) begin
    if (reset) begin
      spacing <= 4'd0;
    end else if (list_issue) begin
      spacing <= 4'(T - 1);
    end else if (spacing != 4'd0) begin
      spacing <= spacing - 4'd1;
    end
  end

  // Count the drain from the last list read. With the two cycles that this
  // state machine adds, the first result slot reaches tile 0 exactly
  // T + 2 + TILE_DRAIN cycles after the last list entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_count <= '0;
    end else if (group_list_done) begin
      drain_count <= DRAIN_WIDTH'(DRAIN_WAIT);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 1'b1;
    end
  end

  // Hold the next load until the last list entry has passed every tile's
  // pipeline. The load makes the held softening value active, and tile 11
  // still uses the old one well after the last result slot has been issued.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= '0;
    end else if (group_list_done) begin
      settle_count <= SETTLE_WIDTH'(SETTLE_WAIT);
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  // Delay the issue tags to match the SRAM read
  logic       stage1_target;
  logic       stage1_list;
  logic       stage1_last;
  logic       stage1_result;
  logic [3:0] stage1_hop;
  logic [3:0] stage1_slot;
  logic       stage2_target;
  logic       stage2_list;
  logic       stage2_last;
  logic       stage2_result;
  logic [3:0] stage2_hop;
  logic [3:0] stage2_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_target <= 1'b0;
      stage1_list <= 1'b0;
      stage1_last <= 1'b0;
      stage1_result <= 1'b0;
      stage2_target <= 1'b0;
      stage2_list <= 1'b0;
      stage2_last <= 1'b0;
      stage2_result <= 1'b0;
      tile_target_valid <= 1'b0;
      tile_list_valid <= 1'b0;
      tile_list_last <= 1'b0;
      tile_result_valid <= 1'b0;
    end else begin
      stage1_target <= target_issue;
      stage1_list <= list_issue;
      stage1_last <= group_list_done;
      stage1_result <= result_issue;
      stage2_target <= stage1_target;
      stage2_list <= stage1_list;
      stage2_last <= stage1_last;
      stage2_result <= stage1_result;
      tile_target_valid <= stage2_target;
      tile_list_valid <= stage2_list;
      tile_list_last <= stage2_last;
      tile_result_valid <= stage2_result;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_hop <= 4'd0;
      stage1_slot <= 4'd0;
      stage2_hop <= 4'd0;
      stage2_slot <= 4'd0;
      tile_hop <= 4'd0;
      tile_slot <= 4'd0;
    end else begin
      stage1_hop <= hop;
      stage1_slot <= slot;
      stage2_hop <= stage1_hop;
      stage2_slot <= stage1_slot;
      tile_hop <= stage2_hop;
      tile_slot <= stage2_slot;
    end
  end

  // Check the group order
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(load_start && index != group_last_index + 7'd1))
        else $error("targets of a new group issued before the last result slot of the previous group");
      assert (!(read_enable && result_issue))
        else $error("list buffer read and result slot in one cycle");
      assert (!(state == LOAD && header_targets[read_bank] == 7'd0))
        else $error("group without targets");
    end
  end

endmodule
