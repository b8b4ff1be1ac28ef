// =============================================================================
// allocate_check.sv                         decode allocation rule for formal
// =============================================================================

module allocate_check (
  input logic allocate,
  input logic entry_available
);

  // A window entry is allocated only while the window offers one. The rule
  // is checked in every step, as the window proof assumes it.
  always @(*) begin
    assert (!allocate || entry_available);
  end

endmodule

bind decode allocate_check u_allocate_check (
  .allocate        (allocate),
  .entry_available (entry_available)
);
