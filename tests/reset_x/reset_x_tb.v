// Four-state reset checks
`timescale 1ns/1ps

module reset_x_tile_tb;

  localparam CLOCK_NS = 1.176;
  localparam RESET_CYCLES = 12;
  localparam CHECK_FROM = 5;
  localparam RUN_CYCLES = 60;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          scan_en = 1'b0;
  reg  [3:0]   scan_in = 4'h0;
  wire [3:0]   scan_out;
  reg  [15:0]  cfg_eps2 = 16'h3F80;
  reg          list_in_valid = 1'b0;
  reg          list_in_last = 1'b0;
  reg  [127:0] list_in_data = 128'h0;
  wire         list_out_valid;
  wire         list_out_last;
  wire [127:0] list_out_data;
  reg          tgt_in_valid = 1'b0;
  reg  [3:0]   tgt_in_hop = 4'h0;
  reg  [3:0]   tgt_in_slot = 4'h0;
  reg  [95:0]  tgt_in_data = 96'h0;
  wire         tgt_out_valid;
  wire [3:0]   tgt_out_hop;
  wire [3:0]   tgt_out_slot;
  wire [95:0]  tgt_out_data;
  reg          res_in_valid = 1'b0;
  reg          res_in_full = 1'b0;
  reg  [3:0]   res_in_hop = 4'h0;
  reg  [3:0]   res_in_slot = 4'h0;
  reg  [127:0] res_in_data = 128'h0;
  wire         res_out_valid;
  wire         res_out_full;
  wire [3:0]   res_out_hop;
  wire [3:0]   res_out_slot;
  wire [127:0] res_out_data;

  fpa_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cfg_eps2       (cfg_eps2),
    .list_in_valid  (list_in_valid),
    .list_in_last   (list_in_last),
    .list_in_data   (list_in_data),
    .list_out_valid (list_out_valid),
    .list_out_last  (list_out_last),
    .list_out_data  (list_out_data),
    .tgt_in_valid   (tgt_in_valid),
    .tgt_in_hop     (tgt_in_hop),
    .tgt_in_slot    (tgt_in_slot),
    .tgt_in_data    (tgt_in_data),
    .tgt_out_valid  (tgt_out_valid),
    .tgt_out_hop    (tgt_out_hop),
    .tgt_out_slot   (tgt_out_slot),
    .tgt_out_data   (tgt_out_data),
    .res_in_valid   (res_in_valid),
    .res_in_full    (res_in_full),
    .res_in_hop     (res_in_hop),
    .res_in_slot    (res_in_slot),
    .res_in_data    (res_in_data),
    .res_out_valid  (res_out_valid),
    .res_out_full   (res_out_full),
    .res_out_hop    (res_out_hop),
    .res_out_slot   (res_out_slot),
    .res_out_data   (res_out_data)
  );

  always #(CLOCK_NS / 2.0) clk = ~clk;

  // count edges and release the reset
  integer edges = 0;
  always @(posedge clk) begin
    edges = edges + 1;
    if (edges == RESET_CYCLES) rst_n <= 1'b1;
  end

  // sample at mid-cycle from the edge at which the reset holds
  reg [4:0] unknown = 5'b0;
  integer   first [0:4];
  integer   index;
  initial for (index = 0; index < 5; index = index + 1) first[index] = -1;

  always @(negedge clk) begin
    if (edges >= CHECK_FROM) begin
      check_bit(0, list_out_valid);
      check_bit(1, list_out_last);
      check_bit(2, tgt_out_valid);
      check_bit(3, res_out_valid);
      check_bit(4, res_out_full);
    end
  end

  task check_bit(input integer which, input value);
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        if (!unknown[which]) first[which] = edges;
        unknown[which] = 1'b1;
      end
    end
  endtask

  // report each output
  task report(input integer which, input [8*16-1:0] name);
    begin
      if (unknown[which])
        $display("reset_x: tile %0s FAIL, X or Z after clk edge %0d", name, first[which]);
      else
        $display("reset_x: tile %0s PASS", name);
    end
  endtask

  initial begin
    $display("reset_x: tile, rst_n low for %0d clk edges, outputs checked from edge %0d to %0d",
             RESET_CYCLES, CHECK_FROM, RUN_CYCLES);
    wait (edges == RUN_CYCLES);
    @(negedge clk);
    report(0, "list_out_valid");
    report(1, "list_out_last");
    report(2, "tgt_out_valid");
    report(3, "res_out_valid");
    report(4, "res_out_full");
    $display("reset_x: tile done");
    $finish;
  end

endmodule

module reset_x_top_tb;

  localparam CLOCK_NS = 1.176;
  localparam REG_CLOCK_NS = 5.0;
  localparam REG_PHASE_NS = 1.7;
  localparam RESET_REG_CYCLES = 8;
  localparam CHECK_FROM = 4;
  localparam RUN_REG_CYCLES = 40;

  reg          clk = 1'b0;
  reg          reg_clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          reg_rst_n = 1'b0;
  reg          scan_en = 1'b0;
  reg  [25:0]  scan_in = 26'h0;
  wire [25:0]  scan_out;
  reg          west_valid = 1'b0;
  reg          west_kind = 1'b0;
  reg          west_last = 1'b0;
  reg  [127:0] west_data = 128'h0;
  wire         west_ready;
  wire         east_valid;
  wire         east_last;
  wire [127:0] east_data;
  reg          east_credit = 1'b0;
  reg          reg_req = 1'b0;
  reg          reg_we = 1'b0;
  reg  [11:0]  reg_addr = 12'h0;
  reg  [31:0]  reg_wdata = 32'h0;
  wire         reg_ack;
  wire [31:0]  reg_rdata;

  fpa_top dut (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .rst_n       (rst_n),
    .reg_rst_n   (reg_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .west_valid  (west_valid),
    .west_kind   (west_kind),
    .west_last   (west_last),
    .west_data   (west_data),
    .west_ready  (west_ready),
    .east_valid  (east_valid),
    .east_last   (east_last),
    .east_data   (east_data),
    .east_credit (east_credit),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
  );

  always #(CLOCK_NS / 2.0) clk = ~clk;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_CLOCK_NS / 2.0) reg_clk = ~reg_clk;
  end

  // count edges and release both resets together
  integer edges = 0;
  integer reg_edges = 0;
  always @(posedge clk) edges = edges + 1;
  always @(posedge reg_clk) begin
    reg_edges = reg_edges + 1;
    if (reg_edges == RESET_REG_CYCLES) begin
      rst_n <= 1'b1;
      reg_rst_n <= 1'b1;
    end
  end

  // sample each domain at mid-cycle from the edge at which its reset holds
  reg [3:0] unknown = 4'b0;
  integer   first [0:3];
  integer   index;
  initial for (index = 0; index < 4; index = index + 1) first[index] = -1;

  always @(negedge clk) begin
    if (edges >= CHECK_FROM) begin
      check_bit(0, west_ready, edges);
      check_bit(1, east_valid, edges);
      check_bit(2, east_last, edges);
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edges >= CHECK_FROM) check_bit(3, reg_ack, reg_edges);
  end

  task check_bit(input integer which, input value, input integer edge_count);
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        if (!unknown[which]) first[which] = edge_count;
        unknown[which] = 1'b1;
      end
    end
  endtask

  // report each output
  task report(input integer which, input [8*16-1:0] name, input [8*8-1:0] clock_name);
    begin
      if (unknown[which])
        $display("reset_x: top %0s FAIL, X or Z after %0s edge %0d", name, clock_name, first[which]);
      else
        $display("reset_x: top %0s PASS", name);
    end
  endtask

  initial begin
    $display("reset_x: top, rst_n and reg_rst_n low for %0d reg_clk edges, outputs checked from edge %0d of each clock to reg_clk edge %0d",
             RESET_REG_CYCLES, CHECK_FROM, RUN_REG_CYCLES);
    wait (reg_edges == RUN_REG_CYCLES);
    @(negedge reg_clk);
    report(0, "west_ready", "clk");
    report(1, "east_valid", "clk");
    report(2, "east_last", "clk");
    report(3, "reg_ack", "reg_clk");
    $display("reset_x: top done");
    $finish;
  end

endmodule
