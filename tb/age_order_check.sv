// =============================================================================
// age_order_check.sv                        oldest-first grant property
// =============================================================================

module age_order_check #(
  parameter int DEPTH = 24
) (
  input logic                  clk,
  input logic                  rst,

  input logic                  allocate,
  input logic [5:0]            allocate_entry,

  input logic [DEPTH-1:0]      ready,
  input logic [DEPTH-1:0]      entry_null,
  input logic [DEPTH-1:0][7:0] entry_engine,
  input logic [7:0]            credit_held,
  input logic [2:0]            null_count,
  input logic                  granted_valid,
  input logic                  issue_valid,

  input logic [DEPTH-1:0]      grant
);

  // The registers start free in the proof, so judging only begins once a
  // reset has been seen at an edge.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Decode order
  // ---------------------------------------------------------------------------

  // Own record of the entries in the window and of which were allocated
  // before which, kept from allocations and grants alone
  logic [DEPTH-1:0]            present;
  logic [DEPTH-1:0]            arriving;
  logic [DEPTH-1:0][DEPTH-1:0] earlier;

  assign arriving = allocate ? DEPTH'(1) << allocate_entry : '0;

  always @(posedge clk) begin
    if (rst)
      present <= '0;
    else
      present <= (present & ~grant) | arriving;
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_earlier
    always @(posedge clk) begin
      if (arriving[entry])
        earlier[entry] <= present & ~grant & ~(DEPTH'(1) << entry);
      else
        earlier[entry] <= earlier[entry] & ~grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Eligibility
  // ---------------------------------------------------------------------------

  logic             null_room;
  logic [DEPTH-1:0] eligible;

  assign null_room = (4'(null_count) + 4'(granted_valid) + 4'(issue_valid)) <= 4'd3;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      eligible[entry] = present[entry] & ready[entry]
                      & (entry_null[entry] ? null_room : ((entry_engine[entry] & credit_held) != 8'd0));
    end
  end

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------

  // An entry is granted exactly when it is eligible and no eligible entry
  // was allocated before it. Decode order is total, so at most one entry
  // is granted.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_oldest
    grant_oldest: assert property (@(posedge clk) disable iff (rst)
      !reset_seen || grant[entry] == (eligible[entry] && (eligible & earlier[entry]) == '0));
  end

endmodule
