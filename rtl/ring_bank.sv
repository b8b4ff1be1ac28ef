// =============================================================================
// ring_bank.sv                              ring SRAM wrapper
// =============================================================================

module ring_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Macro held idle in scan shift
  logic chip_enable;
  logic write_enable;

  assign chip_enable  = enable & ~scan_en;
  assign write_enable = write & ~scan_en;

  // Macro clock in access cycles only
  logic ram_clock;

  // The macro is in no scan chain, so its clock stays off in shift.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (1'b0),
    .gated_clk   (ram_clock)
  );

  fakeram_256x128 u_ram (
    .clk     (ram_clock),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
