// =============================================================================
// tce_segment.v    Segment count, restart requests and index entries
// =============================================================================

module tce_segment (
  input             clk,
  input             reset,
  input             scan_enable,
  input             capture_start,
  input      [7:0]  page_count_minus_one,

  input             segment_open,
  input             index_record,
  input             index_record_next,
  input      [14:0] index_offset,
  input      [47:0] index_time,
  input             append_segment_end,

  output            segment_has_entry,
  output reg        segment_restart_request,
  output reg [15:0] segment_count,

  output reg        index_write_enable,
  output reg [7:0]  index_write_page,
  output reg [63:0] index_write_data
);

  wire clear;

  assign clear = reset | capture_start;

  // ---------------------------------------------------------------------------
  // Segments written to the FIFO
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (clear)
      segment_count <= 16'd0;
    else if (segment_open && segment_count != 16'hffff)
      segment_count <= segment_count + 16'd1;
  end

  // ---------------------------------------------------------------------------
  // Restart request
  // ---------------------------------------------------------------------------

  // The request goes out as soon as a group is appended past the segment's
  // start, not when the FIFO write reaches it. A backlog then cannot add to
  // the groups that land in the segment ahead of its restart record.
  always @(posedge clk) begin
    if (clear)
      segment_restart_request <= 1'b0;
    else
      segment_restart_request <= append_segment_end;
  end

  // ---------------------------------------------------------------------------
  // Page and entry of the segment being appended
  // ---------------------------------------------------------------------------

  reg  [7:0] append_page;
  reg        entry_written;
  wire       entry_write;
  wire [7:0] next_page;

  // An end record that crosses into the next segment gives that segment
  // its entry instead; the old one has its own by then.
  assign next_page         = (append_page == page_count_minus_one) ? 8'd0 : append_page + 8'd1;
  assign entry_write       = index_record_next | (index_record & ~entry_written);
  assign segment_has_entry = entry_written;

  always @(posedge clk) begin
    if (clear)
      append_page <= 8'd0;
    else if (append_segment_end)
      append_page <= next_page;
  end

  // A record that starts a group crossing into the next segment belongs to
  // the old one, so the crossing clears the flag after the record has set it.
  always @(posedge clk) begin
    if (clear)
      entry_written <= 1'b0;
    else if (append_segment_end)
      entry_written <= index_record_next;
    else if (index_record)
      entry_written <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Index write
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (clear)
      index_write_enable <= 1'b0;
    else
      index_write_enable <= entry_write;
  end

  // Datapath only: qualified by index_write_enable. The entry changes every
  // cycle but is used about once a segment, so its clock is gated.
  wire entry_clock;

  tce_clock_gate u_entry_gate (
    .clk_in      (clk),
    .enable      (entry_write),
    .test_enable (scan_enable),
    .clk_out     (entry_clock)
  );

  always @(posedge entry_clock) begin
    index_write_page <= index_record_next ? next_page : append_page;
    index_write_data <= {1'b0, index_offset, index_time};
  end

endmodule
