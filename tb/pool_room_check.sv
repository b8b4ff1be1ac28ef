// =============================================================================
// pool_room_check.sv                        update pool property for formal
// =============================================================================

module pool_room_check (
  input logic       clk,
  input logic       rst,
  input logic [7:0] slot_valid,
  input logic [5:0] arrival_valid
);

  // The register starts free in the proof, so judging only begins once a
  // reset has been seen at an edge.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  // Lane 0's first source never arrives while slots 0 to 4 are all valid
  always @(posedge clk) begin
    if (reset_seen && !rst)
      assert (!(arrival_valid[0] && slot_valid[4:0] == 5'h1f));
  end

endmodule

bind bank_pipe pool_room_check u_pool_room_check (
  .clk           (clk),
  .rst           (rst),
  .slot_valid    (slot_valid),
  .arrival_valid (arrival_valid)
);
