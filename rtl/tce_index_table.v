// =============================================================================
// tce_index_table.v    Index macro with write priority over ring reads
// =============================================================================

module tce_index_table (
  input             clk,
  input             reset,
  input             scan_enable,

  input             index_write_enable,
  input      [7:0]  index_write_page,
  input      [63:0] index_write_data,

  input             index_read_request,
  input      [7:0]  index_read_address,
  output reg        index_read_done,
  output reg [63:0] index_read_data
);

  // ---------------------------------------------------------------------------
  // Read request
  // ---------------------------------------------------------------------------

  reg       read_pending;
  reg [7:0] read_address;
  reg       read_issued;
  wire      read_now;

  // An index write takes the port, and the read goes in a later cycle
  assign read_now = read_pending & ~index_write_enable;

  always @(posedge clk) begin
    if (reset)
      read_pending <= 1'b0;
    else if (index_read_request)
      read_pending <= 1'b1;
    else if (read_now)
      read_pending <= 1'b0;
  end

  // Datapath only: qualified by read_pending
  always @(posedge clk) begin
    if (index_read_request)
      read_address <= index_read_address;
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  wire [63:0] macro_read_data;

  tce_ram_256x64_sp u_ram (
    .scan_enable  (scan_enable),
    .clk          (clk),
    .chip_enable  (index_write_enable | read_now),
    .write_enable (index_write_enable),
    .address      (index_write_enable ? index_write_page : read_address),
    .write_data   (index_write_data),
    .read_data    (macro_read_data)
  );

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset) begin
      read_issued     <= 1'b0;
      index_read_done <= 1'b0;
    end else begin
      read_issued     <= read_now;
      index_read_done <= read_issued;
    end
  end

  // The macro has a typical view only, so its data is registered before any
  // logic. Its output holds between reads, so the register is clocked only in
  // the cycle after a read.
  wire data_clock;

  tce_clock_gate u_data_gate (
    .clk_in      (clk),
    .enable      (read_issued),
    .test_enable (scan_enable),
    .clk_out     (data_clock)
  );

  always @(posedge data_clock) begin
    index_read_data <= macro_read_data;
  end

endmodule
