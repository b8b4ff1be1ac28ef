// =============================================================================
// payload_bank.sv                           window payload register file wrapper
// =============================================================================

module payload_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // Macro held idle in scan shift
  logic macro_read_enable;
  logic macro_write_enable;

  assign macro_read_enable  = read_enable & ~scan_en;
  assign macro_write_enable = write_enable & ~scan_en;

  // Each port clocked in its own access cycles
  logic read_clock;
  logic write_clock;

  // The macro is in no scan chain, so both clocks stay off in shift.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_read_enable),
    .test_enable (1'b0),
    .gated_clk   (read_clock)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (macro_write_enable),
    .test_enable (1'b0),
    .gated_clk   (write_clock)
  );

  fakeregfile_64x64 u_regfile (
    .rclk      (read_clock),
    .ren_in    (macro_read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (macro_write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
