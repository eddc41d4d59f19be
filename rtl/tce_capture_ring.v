// =============================================================================
// tce_capture_ring.v    Pre-trigger history of one trace channel
// =============================================================================

module tce_capture_ring #(
  parameter DEPTH = 128
) (
  input                    clk,
  input                    reset,
  input                    scan_enable,
  input                    clear,
  input                    write_enable,
  input  [63:0]            write_data,
  input                    write_valid,
  input                    drain_start,
  input                    drain_advance,
  output [$clog2(DEPTH):0] fill_count,
  output                   history_present,
  output [63:0]            history_data,
  output                   history_valid,
  output                   drain_idle
);

  localparam ADDRESS_BITS = $clog2(DEPTH);
  localparam COUNT_BITS   = ADDRESS_BITS + 1;

  // ---------------------------------------------------------------------------
  // Depth check
  // ---------------------------------------------------------------------------

  // Only 128 and 256 are built. Any other depth instantiates a module that
  // does not exist, so elaboration stops with the reason in its message.
  generate
    if (DEPTH != 128 && DEPTH != 256) begin : g_depth_check
      tce_capture_ring_depth_must_be_128_or_256 u_depth_check ();
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Write pointer and fill count
  // ---------------------------------------------------------------------------

  reg [ADDRESS_BITS-1:0] write_pointer;
  reg [COUNT_BITS-1:0]   fill_q;

  always @(posedge clk) begin
    if (reset || clear)
      write_pointer <= {ADDRESS_BITS{1'b0}};
    else if (write_enable)
      write_pointer <= write_pointer + 1'b1;
  end

  always @(posedge clk) begin
    if (reset || clear)
      fill_q <= {COUNT_BITS{1'b0}};
    else if (write_enable && !fill_q[ADDRESS_BITS])
      fill_q <= fill_q + 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Store clock
  // ---------------------------------------------------------------------------

  // The valid bits and the read data register change only while the ring
  // records or a read returns, so they take a clock gated by those two.
  reg  read_issued;
  wire store_clock;

  tce_clock_gate u_store_gate (
    .clk_in      (clk),
    .enable      (write_enable | read_issued),
    .test_enable (scan_enable),
    .clk_out     (store_clock)
  );

  // ---------------------------------------------------------------------------
  // Valid bits
  // ---------------------------------------------------------------------------

  // Entries beyond the fill count are never read, so the bits need no reset
  reg [DEPTH-1:0] valid_bits;

  always @(posedge store_clock) begin
    if (write_enable)
      valid_bits[write_pointer] <= write_valid;
  end

  // ---------------------------------------------------------------------------
  // Drain pointer
  // ---------------------------------------------------------------------------

  reg  [ADDRESS_BITS-1:0] read_pointer;
  reg  [COUNT_BITS-1:0]   read_remaining;
  wire                    read_now;

  assign read_now = drain_advance && (read_remaining != {COUNT_BITS{1'b0}});

  // A full ring starts at the write pointer, because the low bits of fill_q
  // are then 0
  always @(posedge clk) begin
    if (reset || clear) begin
      read_pointer   <= {ADDRESS_BITS{1'b0}};
      read_remaining <= {COUNT_BITS{1'b0}};
    end else if (drain_start) begin
      read_pointer   <= write_pointer - fill_q[ADDRESS_BITS-1:0];
      read_remaining <= fill_q;
    end else if (read_now) begin
      read_pointer   <= read_pointer + 1'b1;
      read_remaining <= read_remaining - 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample store
  // ---------------------------------------------------------------------------

  // Bank 0 (u_ram) holds ring addresses 0 to 127, bank 1 holds 128 to 255
  wire        write_high;
  wire        read_high;
  wire [63:0] macro_read_data;
  wire [63:0] store_read_data;

  tce_ram_128x64_2p u_ram (
    .scan_enable   (scan_enable),
    .write_clk     (clk),
    .write_enable  (write_enable & ~write_high),
    .write_address (write_pointer[6:0]),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}}),
    .read_clk      (clk),
    .read_enable   (read_now & ~read_high),
    .read_address  (read_pointer[6:0]),
    .read_data     (macro_read_data)
  );

  generate
    if (DEPTH == 256) begin : g_bank_1
      reg         read_bank;
      wire [63:0] bank_1_read_data;

      assign write_high = write_pointer[ADDRESS_BITS-1];
      assign read_high  = read_pointer[ADDRESS_BITS-1];

      tce_ram_128x64_2p u_ram (
        .scan_enable   (scan_enable),
        .write_clk     (clk),
        .write_enable  (write_enable & write_high),
        .write_address (write_pointer[6:0]),
        .write_data    (write_data),
        .write_mask    ({64{1'b1}}),
        .read_clk      (clk),
        .read_enable   (read_now & read_high),
        .read_address  (read_pointer[6:0]),
        .read_data     (bank_1_read_data)
      );

      // The bank changes only with a read, so the mux keeps the output of
      // the bank that was read last, as the read register expects.
      always @(posedge clk) begin
        if (read_now)
          read_bank <= read_high;
      end

      assign store_read_data = read_bank ? bank_1_read_data : macro_read_data;
    end else begin : g_bank_0_only
      assign write_high      = 1'b0;
      assign read_high       = 1'b0;
      assign store_read_data = macro_read_data;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------

  // The macro has a typical-only timing view, so its read data goes into a
  // register with no logic ahead of it but the bank mux at depth 256, and the
  // valid bit is delayed to meet it.
  reg        present_q;
  reg        valid_issued;
  reg        valid_present;
  reg [63:0] data_present;

  always @(posedge clk) begin
    if (reset || clear) begin
      read_issued <= 1'b0;
      present_q   <= 1'b0;
    end else begin
      read_issued <= read_now;
      present_q   <= read_issued;
    end
  end

  always @(posedge clk) begin
    valid_issued  <= valid_bits[read_pointer];
    valid_present <= valid_issued;
  end

  // The macro output holds between reads, so whatever opens the gate, the
  // register loads the data of the last read.
  always @(posedge store_clock) begin
    data_present <= store_read_data;
  end

  assign fill_count      = fill_q;
  assign history_present = present_q;
  assign history_data    = data_present;
  assign history_valid   = valid_present;
  assign drain_idle      = (read_remaining == {COUNT_BITS{1'b0}}) && !read_issued && !present_q;

endmodule
