// =============================================================================
// pool_room_env.sv                          lane rule around a lone scoreboard
// =============================================================================

module pool_room_env (
  input logic       clk,
  input logic       rst,
  input logic       update_room,
  input logic [1:0] lane_valid
);

  logic room_before = 1'b0;

  always @(posedge clk) begin
    room_before <= update_room && !rst;
  end

  // A lane is loaded only at an edge where the pool had room, and reset
  // empties it
  always @(posedge clk) begin
    if (!room_before)
      assume (lane_valid == 2'b00);
  end

endmodule

bind scoreboard pool_room_env u_pool_room_env (
  .clk         (clk),
  .rst         (rst),
  .update_room (update_room),
  .lane_valid  (lane_valid)
);
