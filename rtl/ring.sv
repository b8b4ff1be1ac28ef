// =============================================================================
// ring.sv                                   descriptor ring in two SRAM banks
// =============================================================================

module ring (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [127:0] write_data,
  output logic         write_ready,

  output logic         read_valid,
  output logic [127:0] read_data,
  input  logic         read_ready,

  input  logic [8:0]   ring_lo,
  input  logic [8:0]   ring_hi,
  input  logic         config_apply,

  output logic         empty
);

  localparam int PREFETCH_DEPTH = 4;

  logic         skid_valid;
  logic [127:0] skid_data;

  logic [8:0]   ring_first;
  logic [8:0]   ring_last;
  logic [8:0]   write_pointer;
  logic [8:0]   read_pointer;
  logic [8:0]   write_pointer_next;
  logic [8:0]   read_pointer_next;
  logic [9:0]   stored;
  logic [9:0]   capacity;
  logic         banks_full;
  logic         banks_empty;

  logic         bank_write;
  logic         read_open;
  logic         read_issue;
  logic [1:0]   bank_enable;
  logic [1:0]   bank_write_enable;
  logic [7:0]   bank_address [2];
  logic [127:0] bank_read_data [2];

  logic         read_pending;
  logic         read_pending_bank;
  logic [127:0] prefetch [PREFETCH_DEPTH];
  logic [1:0]   prefetch_write_index;
  logic [1:0]   prefetch_read_index;
  logic [2:0]   prefetch_count;
  logic [2:0]   prefetch_reserved;
  logic         read_fire;

  // ---------------------------------------------------------------------------
  // Write skid
  // ---------------------------------------------------------------------------

  assign write_ready = ~skid_valid | bank_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (write_valid && write_ready) begin
      skid_valid <= 1'b1;
    end else if (bank_write) begin
      skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && write_ready) begin
      skid_data <= write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank access
  // ---------------------------------------------------------------------------

  // The write always takes its bank, and a read of the same bank waits one
  // cycle. After that the two streams fall on opposite banks. A full ring
  // still takes the write in a cycle whose read frees an entry of the other
  // bank, because an odd ring that waited for the read would meet it in one
  // bank at every following cycle.
  assign read_open  = ~banks_empty & (prefetch_reserved != 3'(PREFETCH_DEPTH));
  assign bank_write = skid_valid
                    & (~banks_full | (read_open & (read_pointer[0] != write_pointer[0])));
  assign read_issue = read_open & ~(bank_write & (read_pointer[0] == write_pointer[0]));

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write_enable[bank] = bank_write & (write_pointer[0] == 1'(bank));
    assign bank_enable[bank]       = bank_write_enable[bank]
                                   | (read_issue & (read_pointer[0] == 1'(bank)));
    assign bank_address[bank]      = bank_write_enable[bank] ? write_pointer[8:1]
                                                             : read_pointer[8:1];

    ring_bank u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bank_enable[bank]),
      .write      (bank_write_enable[bank]),
      .address    (bank_address[bank]),
      .write_data (skid_data),
      .read_data  (bank_read_data[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Pointers and fill
  // ---------------------------------------------------------------------------

  // The pointers run over whole rows, from lo rounded down to even up to hi
  // rounded up to odd, and the fill count alone holds the ring's size. With
  // an odd size, wrapping from hi to lo would put two entries in a row in one
  // bank and cost a read cycle a lap.
  assign ring_first = {ring_lo[8:1], 1'b0};
  assign ring_last  = {ring_hi[8:1], 1'b1};

  assign write_pointer_next = (write_pointer == ring_last) ? ring_first : write_pointer + 9'd1;
  assign read_pointer_next  = (read_pointer == ring_last) ? ring_first : read_pointer + 9'd1;

  always_ff @(posedge clk) begin
    capacity <= {1'b0, ring_hi} - {1'b0, ring_lo} + 10'd1;
  end

  always_ff @(posedge clk) begin
    if (rst || config_apply) begin
      write_pointer <= ring_first;
      read_pointer  <= ring_first;
      stored        <= '0;
      banks_full    <= 1'b0;
      banks_empty   <= 1'b1;
    end else begin
      if (bank_write) begin
        write_pointer <= write_pointer_next;
      end
      if (read_issue) begin
        read_pointer <= read_pointer_next;
      end

      if (bank_write && !read_issue) begin
        stored      <= stored + 10'd1;
        banks_full  <= (stored + 10'd1) == capacity;
        banks_empty <= 1'b0;
      end else if (read_issue && !bank_write) begin
        stored      <= stored - 10'd1;
        banks_full  <= 1'b0;
        banks_empty <= stored == 10'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read prefetch
  // ---------------------------------------------------------------------------

  assign read_fire  = read_valid & read_ready;
  assign read_valid = prefetch_count != 3'd0;
  assign read_data  = prefetch[prefetch_read_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending         <= 1'b0;
      prefetch_write_index <= '0;
      prefetch_read_index  <= '0;
      prefetch_count       <= '0;
      prefetch_reserved    <= '0;
    end else begin
      read_pending <= read_issue;

      if (read_pending) begin
        prefetch_write_index <= prefetch_write_index + 2'd1;
      end
      if (read_fire) begin
        prefetch_read_index <= prefetch_read_index + 2'd1;
      end

      prefetch_count    <= prefetch_count + 3'(read_pending) - 3'(read_fire);
      prefetch_reserved <= prefetch_reserved + 3'(read_issue) - 3'(read_fire);
    end
  end

  always_ff @(posedge clk) begin
    read_pending_bank <= read_pointer[0];
    if (read_pending) begin
      prefetch[prefetch_write_index] <= bank_read_data[read_pending_bank];
    end
  end

  assign empty = ~skid_valid & banks_empty & (prefetch_reserved == 3'd0);

endmodule
