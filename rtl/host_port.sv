// =============================================================================
// host_port.sv                              host stream input and configuration
// =============================================================================

module host_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         live,

  input  logic         host_valid,
  input  logic [127:0] host_data,
  output logic         host_ready,

  input  logic         accept_enable,

  output logic         ring_valid,
  output logic [127:0] ring_data,
  input  logic         ring_ready,

  input  logic         core_idle,

  output logic [8:0]   ring_lo,
  output logic [8:0]   ring_hi,
  output logic [31:0]  credit_limit,
  output logic         config_apply,

  output logic         response_valid,
  output logic [63:0]  response_data,
  input  logic         response_ready
);

  localparam logic [1:0]  KIND_CONFIG        = 2'b01;
  localparam logic [3:0]  OPCODE_BOUNDS      = 4'd0;
  localparam logic [3:0]  OPCODE_CREDITS     = 4'd1;
  localparam logic [3:0]  CODE_ACKNOWLEDGE   = 4'd1;
  localparam logic [3:0]  CODE_CONFIG_ERROR  = 4'd2;
  localparam logic [8:0]  RESET_RING_LO      = 9'd0;
  localparam logic [8:0]  RESET_RING_HI      = 9'd511;
  localparam logic [31:0] RESET_CREDIT_LIMIT = 32'h4444_4444;

  // Two entries behind the input register keep one word a cycle, because
  // host_ready only sees a word one edge after the pins took it.
  localparam int          FIFO_DEPTH         = 2;

  // A packet at the head waits this many cycles before core_idle is trusted,
  // because the idle flag can lag the word that the ring took last.
  localparam int          SETTLE_CYCLES      = 4;

  typedef enum logic [1:0] {
    CONFIG_IDLE,
    CONFIG_SETTLE,
    CONFIG_RESPOND
  } config_state_t;

  logic         ready_register;
  logic         input_valid;
  logic [127:0] input_data;
  logic         input_taken;
  logic         input_word;
  logic         input_config;

  logic [127:0] fifo_data [FIFO_DEPTH];
  logic         fifo_write_index;
  logic         fifo_read_index;
  logic [1:0]   fifo_count;
  logic [1:0]   fifo_count_next;
  logic         fifo_empty;
  logic         fifo_push;
  logic         fifo_pop;
  logic [1:0]   packets_held;
  logic [1:0]   packets_held_next;
  logic         room;

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_config;
  logic         ring_fire;
  logic         response_fire;
  logic         pop;

  config_state_t config_state;
  logic [1:0]    settle_count;
  logic          settled;
  logic [3:0]    opcode;
  logic          bounds_legal;
  logic [7:0]    credit_legal;
  logic          reserved_clear;
  logic          packet_legal;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  // Pins load every edge with no enable or reset. A captured word counts only
  // if host_ready was high at the same edge.
  always_ff @(posedge clk) begin
    input_valid <= host_valid;
    input_data  <= host_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_taken <= 1'b0;
    end else begin
      input_taken <= host_ready;
    end
  end

  assign input_word   = input_valid & input_taken;
  assign input_config = input_word & (input_data[127:126] == KIND_CONFIG);

  // ---------------------------------------------------------------------------
  // Skid FIFO and head
  // ---------------------------------------------------------------------------

  // The input word goes straight to the head while the FIFO is empty
  assign fifo_empty  = fifo_count == 2'd0;
  assign head_valid  = ~fifo_empty | input_word;
  assign head_data   = fifo_empty ? input_data : fifo_data[fifo_read_index];
  assign head_config = head_valid & (head_data[127:126] == KIND_CONFIG);

  assign ring_valid    = head_valid & ~head_config;
  assign ring_data     = head_data;
  assign ring_fire     = ring_valid & ring_ready;
  assign response_fire = response_valid & response_ready;
  assign pop           = ring_fire | response_fire;

  assign fifo_push       = input_word & ~(fifo_empty & pop);
  assign fifo_pop        = ~fifo_empty & pop;
  assign fifo_count_next = fifo_count + 2'(fifo_push) - 2'(fifo_pop);

  // Packets held in the input register or the FIFO, up to their responses
  assign packets_held_next = packets_held + 2'(input_config) - 2'(response_fire);

  // A word may still arrive at this edge while host_ready is high, and one
  // more at the next if host_ready stays high, so both need a free entry.
  assign room = (fifo_count_next + 2'(host_ready)) < 2'(FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_index <= 1'b0;
      fifo_read_index  <= 1'b0;
      fifo_count       <= '0;
      packets_held     <= '0;
      ready_register   <= 1'b0;
    end else begin
      fifo_write_index <= fifo_write_index ^ fifo_push;
      fifo_read_index  <= fifo_read_index ^ fifo_pop;
      fifo_count       <= fifo_count_next;
      packets_held     <= packets_held_next;
      ready_register   <= accept_enable & (packets_held_next == 2'd0) & room;
    end
  end

  // The registered ready falls at the edge after the reset reaches the
  // units, so the synchronized reset also masks it at the pin and no word is
  // taken at an edge at which the logic behind the port is in reset. live is
  // the synchronizer's output, high out of reset.
  assign host_ready = ready_register & live;

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data[fifo_write_index] <= input_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet checks
  // ---------------------------------------------------------------------------

  assign opcode       = head_data[125:122];
  assign bounds_legal = head_data[8:0] <= head_data[24:16];

  for (genvar engine = 0; engine < 8; engine++) begin : g_credit_check
    logic [3:0] limit;
    assign limit                = head_data[4*engine +: 4];
    assign credit_legal[engine] = limit[3] ? (limit[2:0] == 3'd0) : (limit[2:0] != 3'd0);
  end

  // Reserved bits of every packet, and the gaps between the ring bounds
  assign reserved_clear = ~|head_data[121:32]
                        & ((opcode != OPCODE_BOUNDS) | ~|{head_data[31:25], head_data[15:9]});

  assign packet_legal = (((opcode == OPCODE_BOUNDS) & bounds_legal)
                      | ((opcode == OPCODE_CREDITS) & (&credit_legal)))
                      & reserved_clear;

  // ---------------------------------------------------------------------------
  // Configuration barrier
  // ---------------------------------------------------------------------------

  assign settled = settle_count == 2'(SETTLE_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      config_state   <= CONFIG_IDLE;
      settle_count   <= '0;
      config_apply   <= 1'b0;
      response_valid <= 1'b0;
      ring_lo        <= RESET_RING_LO;
      ring_hi        <= RESET_RING_HI;
      credit_limit   <= RESET_CREDIT_LIMIT;
    end else begin
      config_apply <= 1'b0;

      case (config_state)
        CONFIG_IDLE: begin
          settle_count <= '0;
          if (head_config) begin
            config_state <= CONFIG_SETTLE;
          end
        end

        CONFIG_SETTLE: begin
          if (!settled) begin
            settle_count <= settle_count + 2'd1;
          end else if (core_idle) begin
            config_state   <= CONFIG_RESPOND;
            config_apply   <= packet_legal;
            response_valid <= 1'b1;
            if (packet_legal && opcode == OPCODE_BOUNDS) begin
              ring_lo <= head_data[8:0];
              ring_hi <= head_data[24:16];
            end
            if (packet_legal && opcode == OPCODE_CREDITS) begin
              credit_limit <= head_data[31:0];
            end
          end
        end

        default: begin
          if (response_ready) begin
            config_state   <= CONFIG_IDLE;
            response_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // Acknowledgement or configuration error
  always_ff @(posedge clk) begin
    if (config_state == CONFIG_SETTLE) begin
      response_data <= {packet_legal ? CODE_ACKNOWLEDGE : CODE_CONFIG_ERROR, opcode,
                        24'd0, head_data[31:0]};
    end
  end

endmodule
