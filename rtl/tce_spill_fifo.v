// =============================================================================
// tce_spill_fifo.v    Stream word FIFO from clk_trc to clk_noc
// =============================================================================

module tce_spill_fifo (
  input          scan_enable,

  input          trc_clk,
  input          trc_reset,
  input          fifo_write_enable,
  input  [255:0] fifo_write_data,
  input  [255:0] fifo_write_mask,
  input          fifo_write_close,
  output [7:0]   fifo_fill,
  output         fifo_empty,
  output         noc_ready,
  input          clear_request,
  output         clear_done,

  input          noc_clk,
  input          noc_reset,
  input          noc_config_loaded,
  input          read_request,
  input          read_load,
  output [255:0] read_data,
  output [7:0]   read_words,
  output         clearing,
  input          writer_idle
);

  // ===========================================================================
  // Storage
  // ===========================================================================

  reg  [7:0]   write_pointer_q;
  reg  [7:0]   read_pointer_q;
  reg  [255:0] read_data_q;
  wire [255:0] macro_read_data;

  genvar b;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_macro
      tce_ram_128x64_2p u_ram (
        .scan_enable   (scan_enable),
        .write_clk     (trc_clk),
        .write_enable  (fifo_write_enable),
        .write_address (write_pointer_q[6:0]),
        .write_data    (fifo_write_data[64*b+63:64*b]),
        .write_mask    (fifo_write_mask[64*b+63:64*b]),
        .read_clk      (noc_clk),
        .read_enable   (read_request),
        .read_address  (read_pointer_q[6:0]),
        .read_data     (macro_read_data[64*b+63:64*b])
      );
    end
  endgenerate

  // The macro output holds until the next read, so the register can wait
  // for room in the writer's output buffer.
  always @(posedge noc_clk) begin
    if (noc_reset)
      read_data_q <= 256'd0;
    else if (read_load)
      read_data_q <= macro_read_data;
  end

  assign read_data = read_data_q;

  // ===========================================================================
  // Write side (clk_trc)
  // ===========================================================================

  reg  [7:0] write_gray_q;
  reg  [7:0] read_view_q;
  reg  [7:0] fill_q;
  reg        empty_q;
  reg        clear_armed_q;
  reg        clear_done_q;

  // Read side state seen by the write side
  reg        clearing_q;
  reg  [1:0] clear_age_q;
  reg        performed_q;
  reg        served_q;
  reg        ready_q;
  reg  [7:0] read_gray_q;
  reg  [7:0] write_view_q;

  wire [7:0] read_gray_sync;
  wire       clearing_sync;
  wire       served_sync;
  wire       ready_sync;
  wire       noc_reset_sync;
  wire [7:0] read_pointer_sync;
  reg  [7:0] trc_reset_age_q;
  wire       write_clear;
  wire       write_reset_clear;
  wire       write_advance;
  wire [7:0] write_pointer_next;
  wire [7:0] read_view_next;

  tce_sync #(
    .WIDTH (12)
  ) u_trc_sync (
    .clk (trc_clk),
    .d   ({read_gray_q, clearing_q, served_q, ready_q, noc_reset}),
    .q   ({read_gray_sync, clearing_sync, served_sync, ready_sync, noc_reset_sync})
  );

  assign read_pointer_sync = gray_to_binary(read_gray_sync);

  // Reset age
  always @(posedge trc_clk) begin
    trc_reset_age_q <= {trc_reset_age_q[6:0], trc_reset};
  end

  // Pointer update
  // The write pointer drops to 0 in the paired clear, once the noc side has
  // published clearing and a read pointer of 0, so the noc synchronizer never
  // sees it jump. A reset held for eight cycles also clears it: by then the
  // noc side has seen the reset and ignores this pointer until it reads 0, and
  // the pointer is known again in a four-state start.
  assign write_clear       = clearing_sync & (read_gray_sync == 8'd0);
  assign write_reset_clear = trc_reset & trc_reset_age_q[7];
  assign write_advance = ~trc_reset & ~clearing_sync & fifo_write_enable & fifo_write_close;

  assign write_pointer_next = write_clear | write_reset_clear ? 8'd0 :
                              write_advance ? write_pointer_q + 8'd1 :
                                              write_pointer_q;

  // While the noc side clears, its pointer is ignored and the last one kept
  assign read_view_next = write_clear | write_reset_clear ? 8'd0 :
                          clearing_sync  ? read_view_q :
                                           read_pointer_sync;

  always @(posedge trc_clk) begin
    write_pointer_q <= write_pointer_next;
    write_gray_q    <= binary_to_gray(write_pointer_next);
    read_view_q     <= read_view_next;
  end

  // Fill as seen from clk_trc
  // A clearing FIFO counts as full, which keeps the fill known while the
  // pointers have not yet been through their first clear.
  always @(posedge trc_clk) begin
    if (trc_reset) begin
      fill_q  <= 8'd0;
      empty_q <= 1'b1;
    end else if (clearing_sync) begin
      fill_q  <= 8'd128;
      empty_q <= 1'b0;
    end else begin
      fill_q  <= write_pointer_next - read_view_next;
      empty_q <= (write_pointer_next == read_view_next);
    end
  end

  // Clear request and completion
  // The noc side raises served only for a request that it saw, and lowers it
  // when the request falls, so a stale served flag cannot end a new request.
  always @(posedge trc_clk) begin
    if (trc_reset) begin
      clear_armed_q <= 1'b0;
      clear_done_q  <= 1'b0;
    end else if (!clear_request) begin
      clear_armed_q <= 1'b0;
      clear_done_q  <= 1'b0;
    end else begin
      clear_armed_q <= clear_armed_q | ~served_sync;
      clear_done_q  <= clear_done_q | (clear_armed_q & served_sync & ~clearing_sync);
    end
  end

  assign fifo_fill  = fill_q;
  assign fifo_empty = empty_q;
  assign noc_ready  = ready_sync & ~noc_reset_sync;
  assign clear_done = clear_done_q & clear_request;

  // ===========================================================================
  // Read side (clk_noc)
  // ===========================================================================

  wire [7:0] write_gray_sync;
  wire       request_sync;
  wire       trc_reset_sync;
  wire       clear_start;
  wire       clear_perform;
  wire       clear_end;
  reg  [7:0] noc_reset_age_q;
  wire       read_reset_clear;
  wire [7:0] read_pointer_next;

  tce_sync #(
    .WIDTH (10)
  ) u_noc_sync (
    .clk (noc_clk),
    .d   ({write_gray_q, clear_request, trc_reset}),
    .q   ({write_gray_sync, request_sync, trc_reset_sync})
  );

  assign clear_start   = ~clearing_q & (trc_reset_sync | (request_sync & ~served_q));
  assign clear_perform = clearing_q & ~performed_q & (clear_age_q == 2'd2) & writer_idle;
  assign clear_end     = clearing_q & performed_q & ~trc_reset_sync & (write_gray_sync == 8'd0);

  // Clear sequence
  // The read pointer drops to 0 two cycles after clearing rises at the
  // earliest, so the trc side always sees the flag before the jump.
  always @(posedge noc_clk) begin
    if (noc_reset) begin
      clearing_q  <= 1'b1;
      clear_age_q <= 2'd0;
      performed_q <= 1'b0;
    end else if (clear_start) begin
      clearing_q  <= 1'b1;
      clear_age_q <= 2'd0;
      performed_q <= 1'b0;
    end else if (clear_end) begin
      clearing_q  <= 1'b0;
      clear_age_q <= 2'd0;
      performed_q <= 1'b0;
    end else if (clearing_q) begin
      clear_age_q <= (clear_age_q == 2'd2) ? 2'd2 : clear_age_q + 2'd1;
      performed_q <= performed_q | clear_perform;
    end
  end

  always @(posedge noc_clk) begin
    if (noc_reset)
      served_q <= 1'b0;
    else if (!request_sync)
      served_q <= 1'b0;
    else if (clear_end)
      served_q <= 1'b1;
  end

  always @(posedge noc_clk) begin
    if (noc_reset)
      ready_q <= 1'b0;
    else
      ready_q <= noc_config_loaded & ~clearing_q;
  end

  // Reset age
  always @(posedge noc_clk) begin
    noc_reset_age_q <= {noc_reset_age_q[6:0], noc_reset};
  end

  // Read pointer
  // Like the write pointer, it is cleared by the paired clear, or by its own
  // reset once that has been held for eight cycles, when the trc side has
  // seen clearing and ignores it. The writer issues no read while in reset.
  assign read_reset_clear  = noc_reset & noc_reset_age_q[7];
  assign read_pointer_next = clear_perform | read_reset_clear ? 8'd0 :
                             read_request  ? read_pointer_q + 8'd1 :
                                             read_pointer_q;

  always @(posedge noc_clk) begin
    read_pointer_q <= read_pointer_next;
    read_gray_q    <= binary_to_gray(read_pointer_next);
  end

  // Words written and not yet read
  always @(posedge noc_clk) begin
    if (noc_reset)
      write_view_q <= 8'd0;
    else
      write_view_q <= gray_to_binary(write_gray_sync);
  end

  assign read_words = clearing_q ? 8'd0 : write_view_q - read_pointer_q;
  assign clearing   = clearing_q;

  // ===========================================================================
  // Gray code
  // ===========================================================================

  function automatic [7:0] binary_to_gray;
    input [7:0] value;
    begin
      binary_to_gray = value ^ (value >> 1);
    end
  endfunction

  function automatic [7:0] gray_to_binary;
    input [7:0] value;
    integer i;
    begin
      gray_to_binary[7] = value[7];
      for (i = 6; i >= 0; i = i - 1)
        gray_to_binary[i] = gray_to_binary[i+1] ^ value[i];
    end
  endfunction

endmodule
