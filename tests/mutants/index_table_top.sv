// =============================================================================
// index_table_top.sv    Bit 60 of every INDEX read of a written page
// =============================================================================

// The index table with its RAM wrapper and the macro model, every input
// free, and every write with bit 60 at 0, as the index offset proof shows of
// the segment unit's writes. The run starts in reset. A read of a page that
// has been written since the start returns bit 60 at 0 at index_read_done,
// when the register ring takes the answer. A page never written holds the
// macro's power-up contents, which no specification defines, and is not
// checked. The clock gates are read as plain clocks (clock_gate_pass.v):
// the macro writes and reads only under its chip enable, and the read data
// register is taken only in the cycle after its gate's enable.
module index_table_top (
  input        clk,
  input        reset,
  input        index_write_enable,
  input  [7:0] index_write_page,
  input [63:0] index_write_data,
  input        index_read_request,
  input  [7:0] index_read_address
);

  wire        index_read_done;
  wire [63:0] index_read_data;

  tce_index_table u_index_table (
    .clk                (clk),
    .reset              (reset),
    .scan_enable        (1'b0),
    .index_write_enable (index_write_enable),
    .index_write_page   (index_write_page),
    .index_write_data   (index_write_data),
    .index_read_request (index_read_request),
    .index_read_address (index_read_address),
    .index_read_done    (index_read_done),
    .index_read_data    (index_read_data)
  );

  // Pages written since the start, and the page that the table reads: the
  // address of the last request, which it reads in a cycle without a write
  reg [255:0] written = 256'd0;
  reg [7:0]   request_page;
  reg         read_written;
  reg         issued_written;
  reg         first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
    if (index_write_enable)
      written[index_write_page] <= 1'b1;
    if (index_read_request)
      request_page <= index_read_address;
    // The macro reads in the cycle after the request's page is latched at
    // the earliest, and the answer is taken two cycles after the macro's read
    read_written   <= written[request_page];
    issued_written <= read_written;
  end

  always @* begin
    if (first)
      assume (reset);
    if (index_write_enable)
      assume (!index_write_data[60]);
    if (!first && index_read_done && issued_written)
      assert (!index_read_data[60]);
  end

endmodule
