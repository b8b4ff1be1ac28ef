// =============================================================================
// lane_room_check.sv                        completion lane property for formal
// =============================================================================

module lane_room_check (
  input logic       clk,
  input logic       rst,
  input logic       update_room,
  input logic [1:0] lane_valid
);

  logic reset_seen  = 1'b0;
  logic room_before = 1'b0;

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    room_before <= update_room && !rst;
  end

  // A lane is loaded only at an edge where every pool had room
  always @(posedge clk) begin
    if (reset_seen && !room_before)
      assert (lane_valid == 2'b00);
  end

endmodule

bind completion lane_room_check u_lane_room_check (
  .clk         (clk),
  .rst         (rst),
  .update_room (update_room),
  .lane_valid  (lane_valid)
);
