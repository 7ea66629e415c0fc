// List buffer
module top_list_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         write_enable,
  input  logic         write_bank,
  input  logic [8:0]   write_address,
  input  logic [127:0] write_data,

  input  logic         read_enable,
  input  logic         read_bank,
  input  logic [8:0]   read_address,
  output logic [127:0] read_data
);

  logic [3:0]        sram_enable;
  logic [1:0]        sram_write;
  logic [1:0][7:0]   sram_address;
  logic [127:0]      sram_write_data;
  logic [127:0]      sram_read_data [4];
  logic [3:0]        read_select;
  logic [3:0]        read_select_late;

  // Register the macro inputs. Bank b holds SRAMs 2b and 2b+1, and address
  // bit 8 picks one of the two.
  for (genvar s = 0; s < 4; s++) begin : g_enable
    always_ff @(posedge clk) begin
      if (reset) begin
        sram_enable[s] <= 1'b0;
      end else begin
        sram_enable[s] <= (write_enable & write_bank == 1'(s / 2) & write_address[8] == 1'(s % 2))
                        | (read_enable & read_bank == 1'(s / 2) & read_address[8] == 1'(s % 2));
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (reset) begin
        sram_write[b] <= 1'b0;
      end else begin
        sram_write[b] <= write_enable & write_bank == 1'(b);
      end
    end

    always_ff @(posedge clk) begin
      if (write_enable && write_bank == 1'(b)) begin
        sram_address[b] <= write_address[7:0];
      end else begin
        sram_address[b] <= read_address[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    sram_write_data <= write_data;
  end

  // Macros
  fpa_sram u_sram_0 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .enable      (sram_enable[0]),
    .write       (sram_write[0]),
    .address     (sram_address[0]),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data[0])
  );

  fpa_sram u_sram_1 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .enable      (sram_enable[1]),
    .write       (sram_write[0]),
    .address     (sram_address[0]),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data[1])
  );

  fpa_sram u_sram_2 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .enable      (sram_enable[2]),
    .write       (sram_write[1]),
    .address     (sram_address[1]),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data[2])
  );

  fpa_sram u_sram_3 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .enable      (sram_enable[3]),
    .write       (sram_write[1]),
    .address     (sram_address[1]),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data[3])
  );

  // Select the macro that was read, one-hot to keep the select fanout low
  always_ff @(posedge clk) begin
    read_select <= 4'd1 << {read_bank, read_address[8]};
    read_select_late <= read_select;
  end

  always_ff @(posedge clk) begin
    read_data <= (sram_read_data[0] & {128{read_select_late[0]}})
               | (sram_read_data[1] & {128{read_select_late[1]}})
               | (sram_read_data[2] & {128{read_select_late[2]}})
               | (sram_read_data[3] & {128{read_select_late[3]}});
  end

  // Check that reads and writes use different banks
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(read_enable && write_enable && read_bank == write_bank))
        else $error("list buffer read and write in one bank");
    end
  end

endmodule
