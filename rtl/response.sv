// =============================================================================
// response.sv                               response queue and output register
// =============================================================================

module response (
  input  logic         clk,
  input  logic         rst,

  input  logic [3:0]   push_valid,
  input  logic [255:0] push_data,
  output logic [3:0]   push_ready,

  input  logic [7:0]   credit_overflow,

  output logic         resp_valid,
  output logic [63:0]  resp_data,
  input  logic         resp_ready
);

  localparam int         DEPTH             = 8;
  localparam int         SOURCES           = 5;
  localparam logic [3:0] CODE_CREDIT_ERROR = 4'd5;

  logic [63:0]  queue [DEPTH];
  logic [2:0]   write_index;
  logic [2:0]   read_index;
  logic [3:0]   count;
  logic         push_open;
  logic         credit_open;
  logic [7:0]   credit_pending;
  logic [7:0]   credit_pending_next;
  logic [3:0]   count_next;

  logic [3:0]   accepted;
  logic [7:0]   credit_lowest;
  logic [2:0]   credit_engine;
  logic         credit_insert;
  logic [SOURCES-1:0] source_valid;
  logic [63:0]  source_data [SOURCES];
  logic [2:0]   source_offset [SOURCES];
  logic [3:0]   count_pushed;
  logic         ready_held;
  logic         pop;

  // ---------------------------------------------------------------------------
  // Sources
  // ---------------------------------------------------------------------------

  // Four pushes always fit while four entries are free, so ready never looks
  // at push_valid. A credit report goes in whenever an entry is free, and the
  // pushes wait while one is pending, so it never enters beside them and no
  // response that became due after it can overtake it.
  assign push_ready = {4{push_open}};
  assign accepted   = push_valid & push_ready;

  // A drop in the cycle that its engine's report is queued is covered by it
  assign credit_lowest = credit_pending & (~credit_pending + 8'd1);
  assign credit_insert = credit_open & (credit_pending != 8'd0);

  always_comb begin
    credit_engine = 3'd0;
    for (int engine = 7; engine >= 0; engine--) begin
      if (credit_pending[engine]) begin
        credit_engine = 3'(engine);
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      source_valid[port] = accepted[port];
      source_data[port]  = push_data[64*port +: 64];
    end
    source_valid[4] = credit_insert;
    source_data[4]  = {CODE_CREDIT_ERROR, 4'd0, 7'd0, credit_engine, 46'd0};
  end

  // Sources take consecutive entries in port order
  always_comb begin
    source_offset[0] = 3'd0;
    for (int source = 1; source < SOURCES; source++) begin
      source_offset[source] = source_offset[source-1] + 3'(source_valid[source-1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [SOURCES-1:0] hit;
    logic [63:0]        entry_data;

    always_comb begin
      entry_data = '0;
      for (int source = 0; source < SOURCES; source++) begin
        hit[source] = source_valid[source] & (3'(write_index + source_offset[source]) == 3'(entry));
        entry_data  = entry_data | ({64{hit[source]}} & source_data[source]);
      end
    end

    always_ff @(posedge clk) begin
      if (hit != '0) begin
        queue[entry] <= entry_data;
      end
    end
  end

  assign count_pushed = count + 4'(source_offset[SOURCES-1]) + 4'(source_valid[SOURCES-1]);

  // resp_ready is registered with no reset or enable, and only the registered
  // copy may start a word. A word is then sent two edges after resp_ready.
  always_ff @(posedge clk) begin
    ready_held <= resp_ready;
  end

  assign pop = ready_held & (count != 4'd0);

  assign count_next          = pop ? count_pushed - 4'd1 : count_pushed;
  assign credit_pending_next = (credit_pending | credit_overflow) & ~(credit_insert ? credit_lowest : 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index    <= '0;
      read_index     <= '0;
      count          <= '0;
      push_open      <= 1'b0;
      credit_open    <= 1'b0;
      credit_pending <= '0;
      resp_valid     <= 1'b0;
    end else begin
      write_index    <= write_index + source_offset[SOURCES-1] + 3'(source_valid[SOURCES-1]);
      read_index     <= read_index + 3'(pop);
      count          <= count_next;
      push_open      <= (credit_pending_next == 8'd0) & (count_next <= 4'd4);
      credit_open    <= count_next != 4'(DEPTH);
      credit_pending <= credit_pending_next;
      resp_valid     <= pop;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (pop) begin
      resp_data <= queue[read_index];
    end
  end

endmodule
