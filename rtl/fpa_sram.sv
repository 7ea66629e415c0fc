// List buffer SRAM
module fpa_sram (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic gated_clk;

  // Clock the macro only on an access. The gate stays open in reset so that
  // the macro sees the same edges as the rest of the domain.
  fpa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram_256x128 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (gated_clk),
    .ce_in   (enable)
  );

endmodule
