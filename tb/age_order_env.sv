// =============================================================================
// age_order_env.sv                          window and select with free inputs
// =============================================================================

module age_order_env #(
  parameter int DEPTH = 24
) (
  input logic                  clk,
  input logic                  rst,
  input logic                  scan_en,

  input logic                  allocate,
  input logic [2:0]            allocate_engine,
  input logic [6:0]            allocate_tag,
  input logic [10:0]           allocate_destination,
  input logic [2:0]            allocate_requests,

  input logic [7:0]            result_valid,
  input logic [7:0][5:0]       result_entry,
  input logic [7:0][1:0]       result_request,
  input logic [7:0][2:0]       result_error,
  input logic [7:0][2:0]       result_counted,
  input logic [7:0][2:0]       result_wait_valid,
  input logic [7:0][2:0][6:0]  result_wait_tag,
  input logic [7:0][7:0]       result_count,

  input logic [1:0]            lane_valid,
  input logic [1:0][6:0]       lane_tag,
  input logic [1:0][1:0]       lane_source_valid,
  input logic [1:0][1:0][10:0] lane_source_id,

  input logic [7:0]            task_credit,
  input logic [31:0]           credit_limit,
  input logic                  config_apply,
  input logic [2:0]            null_count,
  input logic                  issue_valid
);

  logic                              entry_available;
  logic [5:0]                        entry_next;
  logic [DEPTH-1:0]                  grant;
  logic                              granted_valid;
  logic [DEPTH-1:0]                  granted_entry;
  logic [5:0]                        granted_index;
  logic [6:0]                        granted_tag;
  logic [2:0]                        granted_engine;
  logic                              granted_null;
  logic [2:0]                        granted_cause;
  logic [2:0]                        granted_counted;
  logic [DEPTH-1:0]                  ready;
  logic [DEPTH-1:0]                  entry_null;
  logic [DEPTH-1:0][7:0]             entry_engine;
  logic [DEPTH-1:0][DEPTH-1:0]       older;
  logic                              empty;
  logic [7:0]                        credit_overflow;
  logic                              credits_home;

  // ---------------------------------------------------------------------------
  // Inputs
  // ---------------------------------------------------------------------------

  // Functional operation holds scan_en at 0
  always @(*) begin
    assume (!scan_en);
  end

  // Decode allocates only while the window offers an entry, as task decode
  // of the same proof file shows on decode's own RTL
  always @(*) begin
    assume (!allocate || entry_available);
  end

  // ---------------------------------------------------------------------------
  // Window and select
  // ---------------------------------------------------------------------------

  window #(
    .DEPTH (DEPTH)
  ) u_window (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .entry_available      (entry_available),
    .entry_next           (entry_next),
    .allocate             (allocate),
    .allocate_engine      (allocate_engine),
    .allocate_tag         (allocate_tag),
    .allocate_destination (allocate_destination),
    .allocate_requests    (allocate_requests),
    .result_valid         (result_valid),
    .result_entry         (result_entry),
    .result_request       (result_request),
    .result_error         (result_error),
    .result_counted       (result_counted),
    .result_wait_valid    (result_wait_valid),
    .result_wait_tag      (result_wait_tag),
    .result_count         (result_count),
    .lane_valid           (lane_valid),
    .lane_tag             (lane_tag),
    .lane_source_valid    (lane_source_valid),
    .lane_source_id       (lane_source_id),
    .grant                (grant),
    .granted_valid        (granted_valid),
    .granted_entry        (granted_entry),
    .granted_tag          (granted_tag),
    .granted_engine       (granted_engine),
    .granted_null         (granted_null),
    .granted_cause        (granted_cause),
    .granted_counted      (granted_counted),
    .ready                (ready),
    .entry_null           (entry_null),
    .entry_engine         (entry_engine),
    .older                (older),
    .empty                (empty)
  );

  select #(
    .DEPTH (DEPTH)
  ) u_select (
    .clk             (clk),
    .rst             (rst),
    .ready           (ready),
    .entry_null      (entry_null),
    .entry_engine    (entry_engine),
    .older           (older),
    .grant           (grant),
    .granted_valid   (granted_valid),
    .granted_entry   (granted_entry),
    .granted_index   (granted_index),
    .task_credit     (task_credit),
    .credit_limit    (credit_limit),
    .config_apply    (config_apply),
    .credit_overflow (credit_overflow),
    .credits_home    (credits_home),
    .null_count      (null_count),
    .issue_valid     (issue_valid)
  );

  // ---------------------------------------------------------------------------
  // Property
  // ---------------------------------------------------------------------------

  age_order_check #(
    .DEPTH (DEPTH)
  ) u_check (
    .clk            (clk),
    .rst            (rst),
    .allocate       (allocate),
    .allocate_entry (entry_next),
    .ready          (ready),
    .entry_null     (entry_null),
    .entry_engine   (entry_engine),
    .credit_held    (u_select.credit_held),
    .null_count     (null_count),
    .granted_valid  (granted_valid),
    .issue_valid    (issue_valid),
    .grant          (grant)
  );

  // ---------------------------------------------------------------------------
  // Lemmas
  // ---------------------------------------------------------------------------

  // Induction needs the window's entry states tied to the own record of decode
  // order. They are checked in every step, not only at clock edges, because
  // the clock may stand still for any number of steps in the proof.
  logic                        judged;
  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0]            free;
  logic [DEPTH-1:0]            leaving;
  logic [DEPTH-1:0]            present;
  logic [DEPTH-1:0][DEPTH-1:0] earlier;

  assign judged  = u_check.reset_seen;
  assign valid   = u_window.valid;
  assign free    = u_window.free;
  assign leaving = granted_valid ? granted_entry : '0;
  assign present = u_check.present;
  assign earlier = u_check.earlier;

  // Entry states
  always @(*) begin
    if (judged) begin
      assert (present == valid);
      assert ((ready & ~valid) == '0);
      assert ((free & valid) == '0);
      if (entry_available) begin
        assert (entry_next < 6'(DEPTH));
        assert (!valid[entry_next] && !free[entry_next]);
      end
      if (granted_valid) begin
        assert (granted_entry != '0 && (granted_entry & (granted_entry - DEPTH'(1))) == '0);
        assert ((granted_entry & (valid | free)) == '0);
        assert (!(entry_available && granted_entry[entry_next]));
      end
    end
  end

  // Age rows against decode order
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    always @(*) begin
      if (judged && valid[row]) begin
        assert ((older[row] & valid) == earlier[row]);
        assert ((older[row] & ~valid & ~leaving) == '0);
      end
    end

    // Decode order is total
    for (genvar column = row + 1; column < DEPTH; column++) begin : g_pair
      always @(*) begin
        if (judged && present[row] && present[column])
          assert (earlier[row][column] != earlier[column][row]);
      end
    end
  end

  always @(*) begin
    if (judged) begin
      for (int row = 0; row < DEPTH; row++) begin
        if (present[row])
          assert ((earlier[row] & ~present) == '0 && !earlier[row][row]);
      end
    end
  end

endmodule
