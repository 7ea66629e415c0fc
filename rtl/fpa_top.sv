// Force pipeline array top
module fpa_top
  import fpa_pkg::*;
(
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic [25:0]  scan_in,
  output logic [25:0]  scan_out,

  input  logic         west_valid,
  input  logic         west_kind,
  input  logic         west_last,
  input  logic [127:0] west_data,
  output logic         west_ready,

  output logic         east_valid,
  output logic         east_last,
  output logic [127:0] east_data,
  input  logic         east_credit,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  logic compute_reset;
  logic compute_port_reset;
  logic register_reset;
  logic register_port_reset;
  logic tile_rst_n;

  logic         record_valid;
  logic         record_kind;
  logic         record_last;
  logic [127:0] record_data;
  logic         record_pop;

  logic         write_enable;
  logic         write_bank;
  logic [8:0]   write_address;
  logic [127:0] write_data;
  logic         read_enable;
  logic         read_bank;
  logic [8:0]   read_address;
  logic [127:0] read_data;

  logic [1:0]      bank_release;
  logic [1:0]      bank_closed;
  logic [1:0][6:0] header_targets;
  logic [1:0][9:0] header_entries;
  logic [1:0]      header_ends_group;

  logic       load_start;
  logic       may_issue;
  logic       result_issue;
  logic       results_start;
  logic [6:0] group_last_index;
  logic       group_done;

  logic orphan_event;
  logic overflow_event;
  logic last_on_target_event;
  logic nonfinite_event;
  logic nonfinite_mass_event;

  logic        config_request;
  logic [15:0] transfer_eps2;
  logic        transfer_needed;
  logic        config_acknowledge;
  logic        config_needed;
  logic [15:0] active_eps2;

  logic        status_request;
  logic        status_acknowledge;
  logic [31:0] snapshot_groups;
  logic [31:0] snapshot_interactions;
  logic [4:0]  snapshot_events;

  // Chains between the tiles, index k at the input of tile k
  logic [12:0]        list_valid;
  logic [12:0]        list_last;
  logic [12:0][127:0] list_data;
  logic [12:0]        target_valid;
  logic [12:0][3:0]   target_hop;
  logic [12:0][3:0]   target_slot;
  logic [12:0][95:0]  target_data;
  logic [12:0]        result_valid;
  logic [12:0]        result_full;
  logic [12:0][3:0]   result_hop;
  logic [12:0][3:0]   result_slot;
  logic [12:0][127:0] result_data;

  logic [11:0][3:0] tile_scan_in;
  logic [11:0][3:0] tile_scan_out;

  // Resets
  top_reset u_compute_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .reset         (compute_reset),
    .port_reset    (compute_port_reset)
  );

  top_reset u_register_reset (
    .clk           (reg_clk),
    .async_reset_n (reg_rst_n),
    .reset         (register_reset),
    .port_reset    (register_port_reset)
  );

  assign tile_rst_n = ~compute_reset;

  // West link and list buffer
  top_west u_west (
    .clk           (clk),
    .reset         (compute_reset),
    .port_reset    (compute_port_reset),
    .config_needed (config_needed),
    .west_valid    (west_valid),
    .west_kind     (west_kind),
    .west_last     (west_last),
    .west_data     (west_data),
    .west_ready    (west_ready),
    .record_valid  (record_valid),
    .record_kind   (record_kind),
    .record_last   (record_last),
    .record_data   (record_data),
    .record_pop    (record_pop),
    .nonfinite_mass_event (nonfinite_mass_event)
  );

  top_bank_writer u_bank_writer (
    .clk                  (clk),
    .reset                (compute_reset),
    .record_valid         (record_valid),
    .record_kind          (record_kind),
    .record_last          (record_last),
    .record_data          (record_data),
    .record_pop           (record_pop),
    .write_enable         (write_enable),
    .write_bank           (write_bank),
    .write_address        (write_address),
    .write_data           (write_data),
    .bank_release         (bank_release),
    .bank_closed          (bank_closed),
    .header_targets       (header_targets),
    .header_entries       (header_entries),
    .header_ends_group    (header_ends_group),
    .orphan_event         (orphan_event),
    .overflow_event       (overflow_event),
    .last_on_target_event (last_on_target_event)
  );

  top_list_buffer u_list_buffer (
    .clk           (clk),
    .reset         (compute_reset),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Group controller
  top_group_controller u_group_controller (
    .clk               (clk),
    .reset             (compute_reset),
    .bank_closed       (bank_closed),
    .header_targets    (header_targets),
    .header_entries    (header_entries),
    .header_ends_group (header_ends_group),
    .bank_release      (bank_release),
    .read_enable       (read_enable),
    .read_bank         (read_bank),
    .read_address      (read_address),
    .load_start        (load_start),
    .may_issue         (may_issue),
    .result_issue      (result_issue),
    .results_start     (results_start),
    .group_last_index  (group_last_index),
    .tile_target_valid (target_valid[0]),
    .tile_list_valid   (list_valid[0]),
    .tile_list_last    (list_last[0]),
    .tile_result_valid (result_valid[0]),
    .tile_hop          (target_hop[0]),
    .tile_slot         (target_slot[0])
  );

  // Feed tile 0. The list buffer output register drives both data buses,
  // and result slots start empty.
  assign list_data[0] = read_data;
  assign target_data[0] = read_data[95:0];
  assign result_full[0] = 1'b0;
  assign result_hop[0] = target_hop[0];
  assign result_slot[0] = target_slot[0];
  assign result_data[0] = 128'd0;

  // East link
  top_east u_east (
    .clk              (clk),
    .reset            (compute_reset),
    .port_reset       (compute_port_reset),
    .result_valid     (result_valid[12]),
    .result_full      (result_full[12]),
    .result_data      (result_data[12]),
    .east_valid       (east_valid),
    .east_last        (east_last),
    .east_data        (east_data),
    .east_credit      (east_credit),
    .result_issue     (result_issue),
    .results_start    (results_start),
    .group_last_index (group_last_index),
    .may_issue        (may_issue),
    .group_done       (group_done),
    .nonfinite_event  (nonfinite_event)
  );

  // Status, configuration and registers
  top_status u_status (
    .clk                   (clk),
    .reset                 (compute_reset),
    .orphan_event          (orphan_event),
    .overflow_event        (overflow_event),
    .last_on_target_event  (last_on_target_event),
    .nonfinite_event       (nonfinite_event),
    .nonfinite_mass_event  (nonfinite_mass_event),
    .group_done            (group_done),
    .entry_issued          (list_valid[0]),
    .status_request        (status_request),
    .status_acknowledge    (status_acknowledge),
    .snapshot_groups       (snapshot_groups),
    .snapshot_interactions (snapshot_interactions),
    .snapshot_events       (snapshot_events)
  );

  top_config u_config (
    .clk                (clk),
    .reset              (compute_reset),
    .config_request     (config_request),
    .transfer_eps2      (transfer_eps2),
    .transfer_needed    (transfer_needed),
    .config_acknowledge (config_acknowledge),
    .config_needed      (config_needed),
    .load_start         (load_start),
    .active_eps2        (active_eps2)
  );

  top_registers u_registers (
    .reg_clk               (reg_clk),
    .reg_reset             (register_reset),
    .port_reset            (register_port_reset),
    .reg_req               (reg_req),
    .reg_we                (reg_we),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .config_request        (config_request),
    .transfer_eps2         (transfer_eps2),
    .transfer_needed       (transfer_needed),
    .config_acknowledge    (config_acknowledge),
    .config_needed         (config_needed),
    .status_request        (status_request),
    .status_acknowledge    (status_acknowledge),
    .snapshot_groups       (snapshot_groups),
    .snapshot_interactions (snapshot_interactions),
    .snapshot_events       (snapshot_events)
  );

  // Join each pair of tile chains into one top chain. The top's own chains
  // 24 (clk) and 25 (reg_clk) are stitched in layout.
  for (genvar k = 0; k < 12; k++) begin : g_scan
    assign tile_scan_in[k][0] = scan_in[2 * k];
    assign tile_scan_in[k][1] = tile_scan_out[k][0];
    assign tile_scan_in[k][2] = scan_in[2 * k + 1];
    assign tile_scan_in[k][3] = tile_scan_out[k][2];
    assign scan_out[2 * k] = tile_scan_out[k][1];
    assign scan_out[2 * k + 1] = tile_scan_out[k][3];
  end

  assign scan_out[25:24] = 2'b00;

  // Tiles
  fpa_tile u_tile_0 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[0]),
    .scan_out       (tile_scan_out[0]),
    .cfg_eps2       (active_eps2),
    .list_in_valid  (list_valid[0]),
    .list_in_last   (list_last[0]),
    .list_in_data   (list_data[0]),
    .list_out_valid (list_valid[1]),
    .list_out_last  (list_last[1]),
    .list_out_data  (list_data[1]),
    .tgt_in_valid   (target_valid[0]),
    .tgt_in_hop     (target_hop[0]),
    .tgt_in_slot    (target_slot[0]),
    .tgt_in_data    (target_data[0]),
    .tgt_out_valid  (target_valid[1]),
    .tgt_out_hop    (target_hop[1]),
    .tgt_out_slot   (target_slot[1]),
    .tgt_out_data   (target_data[1]),
    .res_in_valid   (result_valid[0]),
    .res_in_full    (result_full[0]),
    .res_in_hop     (result_hop[0]),
    .res_in_slot    (result_slot[0]),
    .res_in_data    (result_data[0]),
    .res_out_valid  (result_valid[1]),
    .res_out_full   (result_full[1]),
    .res_out_hop    (result_hop[1]),
    .res_out_slot   (result_slot[1]),
    .res_out_data   (result_data[1])
  );

  fpa_tile u_tile_1 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[1]),
    .scan_out       (tile_scan_out[1]),
    .cfg_eps2       (active_eps2),
    .list_in_valid  (list_valid[1]),
    .list_in_last   (list_last[1]),
    .list_in_data   (list_data[1]),
    .list_out_valid (list_valid[2]),
    .list_out_last  (list_last[2]),
    .list_out_data  (list_data[2]),
    .tgt_in_valid   (target_valid[1]),
    .tgt_in_hop     (target_hop[1]),
    .tgt_in_slot    (target_slot[1]),
    .tgt_in_data    (target_data[1]),
    .tgt_out_valid  (target_valid[2]),
    .tgt_out_hop    (target_hop[2]),
    .tgt_out_slot   (target_slot[2]),
    .tgt_out_data   (target_data[2]),
    .res_in_valid   (result_valid[1]),
    .res_in_full    (result_full[1]),
    .res_in_hop     (result_hop[1]),
    .res_in_slot    (result_slot[1]),
    .res_in_data    (result_data[1]),
    .res_out_valid  (result_valid[2]),
    .res_out_full   (result_full[2]),
    .res_out_hop    (result_hop[2]),
    .res_out_slot   (result_slot[2]),
    .res_out_data   (result_data[2])
  );

  fpa_tile u_tile_2 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[2]),
    .scan_out       (tile_scan_out[2]),
    .cfg_eps2       (active_eps2),
    .list_in_valid  (list_valid[2]),
    .list_in_last   (list_last[2]),
    .list_in_data   (list_data[2]),
    .list_out_valid (list_valid[3]),
    .list_out_last  (list_last[3]),
    .list_out_data  (list_data[3]),
    .tgt_in_valid   (target_valid[2]),
    .tgt_in_hop     (target_hop[2]),
    .tgt_in_slot    (target_slot[2]),
    .tgt_in_data    (target_data[2]),
    .tgt_out_valid  (target_valid[3]),
    .tgt_out_hop    (target_hop[3]),
    .tgt_out_slot   (target_slot[3]),
    .tgt_out_data   (target_data[3]),
    .res_in_valid   (result_valid[2]),
    .res_in_full    (result_full[2]),
    .res_in_hop     (result_hop[2]),
    .res_in_slot    (result_slot[2]),
    .res_in_data    (result_data[2]),
    .res_out_valid  (result_valid[3]),
    .res_out_full   (result_full[3]),
    .res_out_hop    (result_hop[3]),
    .res_out_slot   (result_slot[3]),
    .res_out_data   (result_data[3])
  );

  fpa_tile u_tile_3 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[3]),
    .scan_out       (tile_scan_out[3]),
    .cfg_eps2       (active_eps2),
    .list_in_valid  (list_valid[3]),
    .list_in_last   (list_last[3]),
    .list_in_data   (list_data[3]),
    .list_out_valid (list_valid[4]),
    .list_out_last  (list_last[4]),
    .list_out_data  (list_data[4]),
    .tgt_in_valid   (target_valid[3]),
    .tgt_in_hop     (target_hop[3]),
    .tgt_in_slot    (target_slot[3]),
    .tgt_in_data    (target_data[3]),
    .tgt_out_valid  (target_valid[4]),
    .tgt_out_hop    (target_hop[4]),
    .tgt_out_slot   (target_slot[4]),
    .tgt_out_data   (target_data[4]),
    .res_in_valid   (result_valid[3]),
    .res_in_full    (result_full[3]),
    .res_in_hop     (result_hop[3]),
    .res_in_slot    (result_slot[3]),
    .res_in_data    (result_data[3]),
    .res_out_valid  (result_valid[4]),
    .res_out_full   (result_full[4]),
    .res_out_hop    (result_hop[4]),
    .res_out_slot   (result_slot[4]),
    .res_out_data   (result_data[4])
  );

  fpa_tile u_tile_4 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[4]),
    .scan_out       (tile_scan_out[4]),
    .cfg_eps2       (active_eps2),
    .list_in_valid  (list_valid[4]),
    .list_in_last   (list_last[4]),
    .list_in_data   (list_data[4]),
    .list_out_valid (list_valid[5]),
    .list_out_last  (list_last[5]),
    .list_out_data  (list_data[5]),
    .tgt_in_valid   (target_valid[4]),
    .tgt_in_hop     (target_hop[4]),
    .tgt_in_slot    (target_slot[4]),
    .tgt_in_data    (target_data[4]),
    .tgt_out_valid  (target_valid[5]),
    .tgt_out_hop    (target_hop[5]),
    .tgt_out_slot   (target_slot[5]),
    .tgt_out_data   (target_data[5]),
    .res_in_valid   (result_valid[4]),
    .res_in_full    (result_full[4]),
    .res_in_hop     (result_hop[4]),
    .res_in_slot    (result_slot[4]),
    .res_in_data    (result_data[4]),
    .res_out_valid  (result_valid[5]),
    .res_out_full   (result_full[5]),
    .res_out_hop    (result_hop[5]),
    .res_out_slot   (result_slot[5]),
    .res_out_data   (result_data[5])
  );

  fpa_tile u_tile_5 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[5]),
    .scan_out       (tile_scan_out[5]),
    .cfg_eps2       (active_eps2),
    .list_in_valid  (list_valid[5]),
    .list_in_last   (list_last[5]),
    .list_in_data   (list_data[5]),
    .list_out_valid (list_valid[6]),
    .list_out_last  (list_last[6]),
    .list_out_data  (list_data[6]),
    .tgt_in_valid   (target_valid[5]),
    .tgt_in_hop     (target_hop[5]),
    .tgt_in_slot    (target_slot[5]),
    .tgt_in_data    (target_data[5]),
    .tgt_out_valid  (target_valid[6]),
    .tgt_out_hop    (target_hop[6]),
    .tgt_out_slot   (target_slot[6]),
    .tgt_out_data   (target_data[6]),
    .res_in_valid   (result_valid[5]),
    .res_in_full    (result_full[5]),
    .res_in_hop     (result_hop[5]),
    .res_in_slot    (result_slot[5]),
    .res_in_data    (result_data[5]),
    .res_out_valid  (result_valid[6]),
    .res_out_full   (result_full[6]),
    .res_out_hop    (result_hop[6]),
    .res_out_slot   (result_slot[6]),
    .res_out_data   (result_data[6])
  );

  fpa_tile u_tile_6 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[6]),
    .scan_out       (tile_scan_out[6]),
    .cfg_eps2       (active_eps2),
    .list_in_valid  (list_valid[6]),
    .list_in_last   (list_last[6]),
    .list_in_data   (list_data[6]),
    .list_out_valid (list_valid[7]),
    .list_out_last  (list_last[7]),
    .list_out_data  (list_data[7]),
    .tgt_in_valid   (target_valid[6]),
    .tgt_in_hop     (target_hop[6]),
    .tgt_in_slot    (target_slot[6]),
    .tgt_in_data    (target_data[6]),
    .tgt_out_valid  (target_valid[7]),
    .tgt_out_hop    (target_hop[7]),
    .tgt_out_slot   (target_slot[7]),
    .tgt_out_data   (target_data[7]),
    .res_in_valid   (result_valid[6]),
    .res_in_full    (result_full[6]),
    .res_in_hop     (result_hop[6]),
    .res_in_slot    (result_slot[6]),
    .res_in_data    (result_data[6]),
    .res_out_valid  (result_valid[7]),
    .res_out_full   (result_full[7]),
    .res_out_hop    (result_hop[7]),
    .res_out_slot   (result_slot[7]),
    .res_out_data   (result_data[7])
  );

  fpa_tile u_tile_7 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[7]),
    .scan_out       (tile_scan_out[7]),
    .cfg_eps2       (active_eps2),
    .list_in_valid  (list_valid[7]),
    .list_in_last   (list_last[7]),
    .list_in_data   (list_data[7]),
    .list_out_valid (list_valid[8]),
    .list_out_last  (list_last[8]),
    .list_out_data  (list_data[8]),
    .tgt_in_valid   (target_valid[7]),
    .tgt_in_hop     (target_hop[7]),
    .tgt_in_slot    (target_slot[7]),
    .tgt_in_data    (target_data[7]),
    .tgt_out_valid  (target_valid[8]),
    .tgt_out_hop    (target_hop[8]),
    .tgt_out_slot   (target_slot[8]),
    .tgt_out_data   (target_data[8]),
    .res_in_valid   (result_valid[7]),
    .res_in_full    (result_full[7]),
    .res_in_hop     (result_hop[7]),
    .res_in_slot    (result_slot[7]),
    .res_in_data    (result_data[7]),
    .res_out_valid  (result_valid[8]),
    .res_out_full   (result_full[8]),
    .res_out_hop    (result_hop[8]),
    .res_out_slot   (result_slot[8]),
    .res_out_data   (result_data[8])
  );

  fpa_tile u_tile_8 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[8]),
    .scan_out       (tile_scan_out[8]),
    .cfg_eps2       (active_eps2),
    .list_in_valid  (list_valid[8]),
    .list_in_last   (list_last[8]),
    .list_in_data   (list_data[8]),
    .list_out_valid (list_valid[9]),
    .list_out_last  (list_last[9]),
    .list_out_data  (list_data[9]),
    .tgt_in_valid   (target_valid[8]),
    .tgt_in_hop     (target_hop[8]),
    .tgt_in_slot    (target_slot[8]),
    .tgt_in_data    (target_data[8]),
    .tgt_out_valid  (target_valid[9]),
    .tgt_out_hop    (target_hop[9]),
    .tgt_out_slot   (target_slot[9]),
    .tgt_out_data   (target_data[9]),
    .res_in_valid   (result_valid[8]),
    .res_in_full    (result_full[8]),
    .res_in_hop     (result_hop[8]),
    .res_in_slot    (result_slot[8]),
    .res_in_data    (result_data[8]),
    .res_out_valid  (result_valid[9]),
    .res_out_full   (result_full[9]),
    .res_out_hop    (result_hop[9]),
    .res_out_slot   (result_slot[9]),
    .res_out_data   (result_data[9])
  );

  fpa_tile u_tile_9 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[9]),
    .scan_out       (tile_scan_out[9]),
    .cfg_eps2       (active_eps2),
    .list_in_valid  (list_valid[9]),
    .list_in_last   (list_last[9]),
    .list_in_data   (list_data[9]),
    .list_out_valid (list_valid[10]),
    .list_out_last  (list_last[10]),
    .list_out_data  (list_data[10]),
    .tgt_in_valid   (target_valid[9]),
    .tgt_in_hop     (target_hop[9]),
    .tgt_in_slot    (target_slot[9]),
    .tgt_in_data    (target_data[9]),
    .tgt_out_valid  (target_valid[10]),
    .tgt_out_hop    (target_hop[10]),
    .tgt_out_slot   (target_slot[10]),
    .tgt_out_data   (target_data[10]),
    .res_in_valid   (result_valid[9]),
    .res_in_full    (result_full[9]),
    .res_in_hop     (result_hop[9]),
    .res_in_slot    (result_slot[9]),
    .res_in_data    (result_data[9]),
    .res_out_valid  (result_valid[10]),
    .res_out_full   (result_full[10]),
    .res_out_hop    (result_hop[10]),
    .res_out_slot   (result_slot[10]),
    .res_out_data   (result_data[10])
  );

  fpa_tile u_tile_10 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[10]),
    .scan_out       (tile_scan_out[10]),
    .cfg_eps2       (active_eps2),
    .list_in_valid  (list_valid[10]),
    .list_in_last   (list_last[10]),
    .list_in_data   (list_data[10]),
    .list_out_valid (list_valid[11]),
    .list_out_last  (list_last[11]),
    .list_out_data  (list_data[11]),
    .tgt_in_valid   (target_valid[10]),
    .tgt_in_hop     (target_hop[10]),
    .tgt_in_slot    (target_slot[10]),
    .tgt_in_data    (target_data[10]),
    .tgt_out_valid  (target_valid[11]),
    .tgt_out_hop    (target_hop[11]),
    .tgt_out_slot   (target_slot[11]),
    .tgt_out_data   (target_data[11]),
    .res_in_valid   (result_valid[10]),
    .res_in_full    (result_full[10]),
    .res_in_hop     (result_hop[10]),
    .res_in_slot    (result_slot[10]),
    .res_in_data    (result_data[10]),
    .res_out_valid  (result_valid[11]),
    .res_out_full   (result_full[11]),
    .res_out_hop    (result_hop[11]),
    .res_out_slot   (result_slot[11]),
    .res_out_data   (result_data[11])
  );

  fpa_tile u_tile_11 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[11]),
    .scan_out       (tile_scan_out[11]),
    .cfg_eps2       (active_eps2),
    .list_in_valid  (list_valid[11]),
    .list_in_last   (list_last[11]),
    .list_in_data   (list_data[11]),
    .list_out_valid (list_valid[12]),
    .list_out_last  (list_last[12]),
    .list_out_data  (list_data[12]),
    .tgt_in_valid   (target_valid[11]),
    .tgt_in_hop     (target_hop[11]),
    .tgt_in_slot    (target_slot[11]),
    .tgt_in_data    (target_data[11]),
    .tgt_out_valid  (target_valid[12]),
    .tgt_out_hop    (target_hop[12]),
    .tgt_out_slot   (target_slot[12]),
    .tgt_out_data   (target_data[12]),
    .res_in_valid   (result_valid[11]),
    .res_in_full    (result_full[11]),
    .res_in_hop     (result_hop[11]),
    .res_in_slot    (result_slot[11]),
    .res_in_data    (result_data[11]),
    .res_out_valid  (result_valid[12]),
    .res_out_full   (result_full[12]),
    .res_out_hop    (result_hop[12]),
    .res_out_slot   (result_slot[12]),
    .res_out_data   (result_data[12])
  );

endmodule
