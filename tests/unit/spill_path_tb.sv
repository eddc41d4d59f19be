// =============================================================================
// spill_path_tb.sv    Spill FIFO and AXI writer unit testbench
// =============================================================================

`timescale 1ps/1ps

module spill_path_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================

  string test_name;
  int    seed         = 1;
  int    noc_period   = 1250;
  int    write_pct    = 70;
  int    aw_ready_pct = 70;
  int    w_ready_pct  = 70;
  int    error_pct    = 0;
  int    whole_pct    = 33;
  int    b_delay_max  = 6;
  int    failures     = 0;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk_trc = 1'b0;
  logic clk_noc = 1'b0;
  logic rst_trc_n = 1'b0;
  logic rst_noc_n = 1'b0;
  wire  trc_reset;
  wire  noc_reset;

  always #500 clk_trc = ~clk_trc;

  always begin
    #(noc_period / 2);
    clk_noc = ~clk_noc;
    #(noc_period - noc_period / 2);
    clk_noc = ~clk_noc;
  end

  tce_reset_sync u_reset_sync_trc (
    .clk       (clk_trc),
    .reset_n   (rst_trc_n),
    .scan_mode (1'b0),
    .reset     (trc_reset)
  );

  tce_reset_sync u_reset_sync_noc (
    .clk       (clk_noc),
    .reset_n   (rst_noc_n),
    .scan_mode (1'b0),
    .reset     (noc_reset)
  );

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         fifo_write_enable = 1'b0;
  logic [255:0] fifo_write_data   = '0;
  logic [255:0] fifo_write_mask   = '0;
  logic         fifo_write_close  = 1'b0;
  wire  [7:0]   fifo_fill;
  wire          fifo_empty;
  wire          noc_ready;
  logic         clear_request = 1'b0;
  wire          clear_done;

  logic [27:0]  noc_buffer_base          = '0;
  logic [7:0]   noc_page_count_minus_one = '0;
  logic         noc_config_loaded        = 1'b0;

  wire          read_request;
  wire          read_load;
  wire  [255:0] read_data;
  wire  [7:0]   read_words;
  wire          clearing;
  wire          writer_idle;
  wire  [63:0]  noc_status;

  wire          axi_awvalid;
  logic         axi_awready = 1'b0;
  wire  [39:0]  axi_awaddr;
  wire  [7:0]   axi_awlen;
  wire  [2:0]   axi_awsize;
  wire  [1:0]   axi_awburst;
  wire  [3:0]   axi_awid;
  wire  [3:0]   axi_awcache;
  wire  [2:0]   axi_awprot;
  wire          axi_wvalid;
  logic         axi_wready = 1'b0;
  wire  [255:0] axi_wdata;
  wire  [31:0]  axi_wstrb;
  wire          axi_wlast;
  logic         axi_bvalid = 1'b0;
  wire          axi_bready;
  logic [1:0]   axi_bresp = '0;
  logic [3:0]   axi_bid   = '0;

  tce_spill_fifo u_spill_fifo (
    .scan_enable       (1'b0),
    .trc_clk           (clk_trc),
    .trc_reset         (trc_reset),
    .fifo_write_enable (fifo_write_enable),
    .fifo_write_data   (fifo_write_data),
    .fifo_write_mask   (fifo_write_mask),
    .fifo_write_close  (fifo_write_close),
    .fifo_fill         (fifo_fill),
    .fifo_empty        (fifo_empty),
    .noc_ready         (noc_ready),
    .clear_request     (clear_request),
    .clear_done        (clear_done),
    .noc_clk           (clk_noc),
    .noc_reset         (noc_reset),
    .noc_config_loaded (noc_config_loaded),
    .read_request      (read_request),
    .read_load         (read_load),
    .read_data         (read_data),
    .read_words        (read_words),
    .clearing          (clearing),
    .writer_idle       (writer_idle)
  );

  tce_axi_writer u_axi_writer (
    .scan_enable              (1'b0),
    .clk                      (clk_noc),
    .reset                    (noc_reset),
    .read_request             (read_request),
    .read_load                (read_load),
    .read_data                (read_data),
    .read_words               (read_words),
    .clearing                 (clearing),
    .writer_idle              (writer_idle),
    .noc_buffer_base          (noc_buffer_base),
    .noc_page_count_minus_one (noc_page_count_minus_one),
    .noc_config_loaded        (noc_config_loaded),
    .noc_status               (noc_status),
    .axi_awvalid              (axi_awvalid),
    .axi_awready              (axi_awready),
    .axi_awaddr               (axi_awaddr),
    .axi_awlen                (axi_awlen),
    .axi_awsize               (axi_awsize),
    .axi_awburst              (axi_awburst),
    .axi_awid                 (axi_awid),
    .axi_awcache              (axi_awcache),
    .axi_awprot               (axi_awprot),
    .axi_wvalid               (axi_wvalid),
    .axi_wready               (axi_wready),
    .axi_wdata                (axi_wdata),
    .axi_wstrb                (axi_wstrb),
    .axi_wlast                (axi_wlast),
    .axi_bvalid               (axi_bvalid),
    .axi_bready               (axi_bready),
    .axi_bresp                (axi_bresp),
    .axi_bid                  (axi_bid)
  );

  // ===========================================================================
  // Words and checks
  // ===========================================================================

  function automatic logic [255:0] stream_word(int epoch, int index);
    logic [255:0] word;
    for (int lane = 0; lane < 8; lane++)
      word[32*lane +: 32] = {epoch[7:0], index[23:0]} ^ (32'h9e37_79b9 * (lane + 1));
    return word;
  endfunction

  function automatic void decode_word(logic [255:0] word, output int epoch, output int index);
    logic [31:0] lane0;
    lane0 = word[31:0] ^ 32'h9e37_79b9;
    epoch = lane0[31:24];
    index = lane0[23:0];
  endfunction

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL %0t ps: %s", $time, message);
  endtask

  // ===========================================================================
  // Stream source on clk_trc
  // ===========================================================================

  int           epoch           = 0;
  logic         source_run      = 1'b0;
  int           source_index    = 0;
  int           source_target   = 0;
  logic [255:0] source_left     = '1;
  logic         close_pending   = 1'b0;
  int           epoch_base [256];
  int           epoch_pages [256];
  longint       words_closed    = 0;
  longint       words_closed_total = 0;

  always @(posedge clk_trc) begin
    logic [255:0] mask;
    logic         close;
    logic         room;

    fifo_write_enable <= 1'b0;
    fifo_write_close  <= 1'b0;
    fifo_write_mask   <= '0;
    fifo_write_data   <= {8{$urandom}};
    room = (fifo_fill + (close_pending ? 1 : 0)) < 128;
    close_pending <= 1'b0;

    if (trc_reset || !source_run) begin
      source_left <= '1;
    end else if (noc_ready && room && source_index < source_target &&
                 $urandom_range(99) < write_pct) begin
      if ($urandom_range(99) < whole_pct) begin
        mask  = source_left;
        close = 1'b1;
      end else begin
        mask  = source_left & {8{$urandom}};
        close = (mask == source_left);
      end
      fifo_write_enable <= 1'b1;
      fifo_write_mask   <= mask;
      fifo_write_data   <= (stream_word(epoch, source_index) & mask) | ({8{$urandom}} & ~mask);
      fifo_write_close  <= close;
      if (close) begin
        source_left   <= '1;
        source_index  <= source_index + 1;
        close_pending <= 1'b1;
      end else begin
        source_left <= source_left & ~mask;
      end
    end
  end

  // Fill may over-state and must never under-state
  longint words_read = 0;

  always @(posedge clk_noc) begin
    if (read_request)
      words_read <= words_read + 1;
  end

  always @(posedge clk_trc) begin
    if (!trc_reset && fifo_write_enable && fifo_write_close) begin
      words_closed       <= words_closed + 1;
      words_closed_total <= words_closed_total + 1;
    end
  end

  logic fill_checked = 1'b0;

  always @(posedge clk_trc) begin
    if (fill_checked && !trc_reset && fifo_fill < words_closed - words_read)
      fail($sformatf("fifo_fill %0d under-states %0d", fifo_fill, words_closed - words_read));
    if (fill_checked && fifo_fill > 128)
      fail($sformatf("fifo_fill %0d over 128", fifo_fill));
    if (fill_checked && fifo_empty != (fifo_fill == 0))
      fail("fifo_empty disagrees with fifo_fill");
  end

  // ===========================================================================
  // AXI slave on clk_noc
  // ===========================================================================

  typedef struct {
    int   delay;
    logic error;
  } burst_t;

  longint       aw_queue [$];
  burst_t       b_queue [$];
  logic [255:0] beats [16];
  int           beat_count      = 0;
  int           outstanding     = 0;
  int           max_outstanding = 0;
  int           latest_epoch    = -1;
  int           next_index [256];
  longint       bursts_checked  = 0;
  longint       beats_taken     = 0;
  int           responses       = 0;
  int           error_responses = 0;
  logic         aw_stall        = 1'b0;
  logic         w_stall         = 1'b0;
  logic [39:0]  aw_held;
  logic [256:0] w_held;
  logic         slave_reset;

  assign slave_reset = !rst_noc_n || noc_reset;

  // Every arm must see a clear of its own on the noc side
  int   clear_starts = 0;
  logic clearing_seen = 1'b0;

  always @(posedge clk_noc) begin
    clearing_seen <= clearing;
    if (clearing && !clearing_seen)
      clear_starts <= clear_starts + 1;
  end

  task automatic check_burst(longint address);
    int     first_epoch;
    int     first_index;
    int     beat_epoch;
    int     beat_index;
    longint expected;

    decode_word(beats[0], first_epoch, first_index);
    for (int i = 0; i < 16; i++) begin
      decode_word(beats[i], beat_epoch, beat_index);
      if (beats[i] != stream_word(beat_epoch, beat_index) || beat_epoch != first_epoch ||
          beat_index != first_index + i) begin
        fail($sformatf("burst at %h beat %0d holds epoch %0d word %0d", address, i, beat_epoch, beat_index));
        return;
      end
    end
    if (first_epoch < latest_epoch)
      fail($sformatf("stale burst of epoch %0d after epoch %0d", first_epoch, latest_epoch));
    if (first_epoch > latest_epoch)
      latest_epoch = first_epoch;
    if (first_index != next_index[first_epoch])
      fail($sformatf("epoch %0d burst starts at word %0d, expected %0d", first_epoch, first_index,
                     next_index[first_epoch]));
    next_index[first_epoch] = first_index + 16;
    expected = 64'(epoch_base[first_epoch]) * 4096 +
               4096 * ((first_index / 128) % epoch_pages[first_epoch]) + 32 * (first_index % 128);
    expected = expected % (64'd1 << 40);
    if (address != expected)
      fail($sformatf("epoch %0d word %0d at %h, expected %h", first_epoch, first_index, address, expected));
    bursts_checked++;
  endtask

  always @(posedge clk_noc) begin
    if (slave_reset) begin
      aw_queue.delete();
      b_queue.delete();
      beat_count  <= 0;
      outstanding <= 0;
      aw_stall    <= 1'b0;
      w_stall     <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_bvalid  <= 1'b0;
      if (noc_reset && (axi_awvalid || axi_wvalid || axi_bready))
        fail("AXI handshake output high in noc reset");
    end else begin
      // Fixed fields
      if (axi_awvalid && (axi_awlen != 8'd15 || axi_awsize != 3'd5 || axi_awburst != 2'd1 ||
                          axi_awid != 4'd0 || axi_awcache != 4'd3 || axi_awprot != 3'd0 ||
                          axi_awaddr[8:0] != 9'd0))
        fail("AW fixed field wrong");
      if (axi_wvalid && axi_wstrb != 32'hffff_ffff)
        fail("W strobe not all ones");
      if (!axi_bready)
        fail("bready low out of reset");

      // Held payloads
      if (aw_stall && (!axi_awvalid || axi_awaddr != aw_held))
        fail("AW dropped or changed before acceptance");
      if (w_stall && (!axi_wvalid || {axi_wlast, axi_wdata} != w_held))
        fail("W dropped or changed before acceptance");
      aw_stall <= axi_awvalid && !axi_awready;
      aw_held  <= axi_awaddr;
      w_stall  <= axi_wvalid && !axi_wready;
      w_held   <= {axi_wlast, axi_wdata};

      // Address channel
      if (axi_awvalid && axi_awready) begin
        aw_queue.push_back(axi_awaddr);
        outstanding <= outstanding + 1 - ((axi_bvalid && axi_bready) ? 1 : 0);
        if (outstanding + 1 > 8)
          fail("more than eight bursts outstanding");
        if (outstanding + 1 > max_outstanding)
          max_outstanding = outstanding + 1;
      end else if (axi_bvalid && axi_bready) begin
        outstanding <= outstanding - 1;
      end

      // Data channel
      if (axi_wvalid && axi_wready) begin
        beats_taken++;
        if (beat_count == 0 && aw_queue.size() == 0)
          fail("W beat before its address");
        beats[beat_count] = axi_wdata;
        if (axi_wlast != (beat_count == 15))
          fail($sformatf("wlast %0d on beat %0d", axi_wlast, beat_count));
        if (beat_count == 15) begin
          burst_t burst;
          check_burst(aw_queue.pop_front());
          burst.delay   = $urandom_range(b_delay_max);
          burst.error   = ($urandom_range(99) < error_pct);
          b_queue.push_back(burst);
          beat_count <= 0;
        end else begin
          beat_count <= beat_count + 1;
        end
      end

      // Response channel
      if (axi_bvalid && axi_bready) begin
        responses++;
        if (axi_bresp != 2'd0 || axi_bid != 4'd0)
          error_responses++;
        axi_bvalid <= 1'b0;
        void'(b_queue.pop_front());
      end else if (!axi_bvalid && b_queue.size() != 0) begin
        if (b_queue[0].delay == 0) begin
          // An error is a bad response code or, one time in four, a bad ID
          axi_bvalid <= 1'b1;
          axi_bresp  <= 2'd0;
          axi_bid    <= 4'd0;
          if (b_queue[0].error && $urandom_range(3) == 0)
            axi_bid <= 4'($urandom_range(1, 15));
          else if (b_queue[0].error)
            axi_bresp <= 2'($urandom_range(1, 3));
        end else begin
          b_queue[0].delay--;
        end
      end

      axi_awready <= ($urandom_range(99) < aw_ready_pct);
      axi_wready  <= ($urandom_range(99) < w_ready_pct);
    end
  end

  // ===========================================================================
  // Sequences
  // ===========================================================================

  task automatic trc_cycles(int count);
    repeat (count) @(posedge clk_trc);
  endtask

  task automatic noc_cycles(int count);
    repeat (count) @(posedge clk_noc);
  endtask

  // Arm: request the paired clear with a new configuration, then stream
  task automatic arm(int base, int pages);
    int waited = 0;
    int starts;

    source_run    = 1'b0;
    fill_checked  = 1'b0;
    @(posedge clk_noc);
    noc_buffer_base          <= 28'(base);
    noc_page_count_minus_one <= 8'(pages - 1);
    noc_config_loaded        <= 1'b1;
    while (!noc_ready) begin
      @(posedge clk_trc);
      if (++waited > 20000) begin
        fail("noc side never ready");
        return;
      end
    end
    @(posedge clk_trc);
    epoch                  = epoch + 1;
    epoch_base[epoch % 256]  = base;
    epoch_pages[epoch % 256] = pages;
    next_index[epoch % 256]  = 0;
    clear_request <= 1'b1;
    starts = clear_starts;
    waited = 0;
    while (!clear_done) begin
      @(posedge clk_trc);
      // The request source is in the trc domain and falls with its reset
      if (trc_reset) begin
        clear_request <= 1'b0;
        while (trc_reset || !noc_ready)
          @(posedge clk_trc);
        clear_request <= 1'b1;
      end
      if (++waited > 20000) begin
        fail("paired clear never done");
        return;
      end
    end
    if (clear_starts == starts)
      fail("clear_done without a clear on the noc side");
    if (fifo_fill != 0 || !fifo_empty)
      fail($sformatf("fill %0d after the paired clear", fifo_fill));
    if (u_spill_fifo.write_pointer_q != 0)
      fail("write pointer not 0 after the paired clear");
    clear_request <= 1'b0;
    @(posedge clk_trc);
    if (clear_done)
      fail("clear_done held after clear_request fell");
    words_closed  = 0;
    words_read    = 0;
    source_index  = 0;
    source_target = 0;
    fill_checked  = 1'b1;
    source_run    = 1'b1;
  endtask

  task automatic stream(int words);
    source_target = source_target + words;
  endtask

  // Wait until the source has closed its words and every burst is back
  task automatic drain();
    int waited = 0;
    while (source_index < source_target ||
           next_index[epoch % 256] < source_target ||
           b_queue.size() != 0 || axi_bvalid) begin
      @(posedge clk_noc);
      if (++waited > 400000) begin
        fail($sformatf("drain stuck at word %0d of %0d", next_index[epoch % 256], source_target));
        return;
      end
    end
    noc_cycles(10);
  endtask

  // Queued words are discarded from here on, so the fill check stops
  task automatic pulse_reset(int which, int length);
    fill_checked = 1'b0;
    if (which != 1) rst_trc_n = 1'b0;
    if (which != 0) rst_noc_n = 1'b0;
    #(length * 1000);
    rst_trc_n = 1'b1;
    rst_noc_n = 1'b1;
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic test_random();
    for (int lap = 0; lap < 6; lap++) begin
      write_pct    = $urandom_range(20, 100);
      aw_ready_pct = $urandom_range(10, 100);
      w_ready_pct  = $urandom_range(10, 100);
      error_pct    = $urandom_range(0, 30);
      // An arm right after another
      if (lap % 2 == 1)
        arm(28'h0, 2);
      arm($urandom_range(0, 28'h0ff_ffff), $urandom_range(2, 6));
      stream(16 * $urandom_range(1, 40));
      drain();
    end
  endtask

  task automatic test_wrap(int pages);
    write_pct    = 90;
    aw_ready_pct = 60;
    w_ready_pct  = 80;
    arm(28'h0abc_de0 + pages, pages);
    stream(128 * pages * 2 + 256);
    drain();
    // A base at the top of the address range wraps past bit 39
    arm(28'hfff_fffe, pages);
    stream(128 * pages + 64);
    drain();
  endtask

  task automatic test_throughput();
    longint start_beats;
    longint start_time;
    real    rate;

    write_pct    = 100;
    whole_pct    = 100;
    aw_ready_pct = 100;
    w_ready_pct  = 100;
    arm(28'h100, 8);
    stream(4096);
    wait (beats_taken >= 512);
    @(posedge clk_noc);
    start_beats = beats_taken;
    start_time  = $time;
    wait (beats_taken >= start_beats + 2048);
    rate = real'(beats_taken - start_beats) * noc_period / real'($time - start_time);
    $display("FIGURE w_beats_per_noc_cycle %0.3f", rate);
    if (rate < 0.99)
      fail($sformatf("W channel ran at %0.3f beats per cycle", rate));
    drain();
  endtask

  task automatic test_backpressure();
    write_pct    = 100;
    aw_ready_pct = 100;
    arm(28'h200, 4);
    stream(1024);
    for (int i = 0; i < 8; i++) begin
      w_ready_pct = 0;
      noc_cycles($urandom_range(50, 400));
      w_ready_pct = $urandom_range(5, 100);
      noc_cycles($urandom_range(50, 400));
    end
    w_ready_pct = 100;

    // Slow responses hold eight bursts outstanding
    b_delay_max = 300;
    stream(512);
    drain();
    b_delay_max = 6;
    if (max_outstanding != 8)
      fail($sformatf("at most %0d bursts were outstanding", max_outstanding));
  endtask

  task automatic test_errors();
    int expected_responses;

    error_pct    = 100;
    write_pct    = 100;
    aw_ready_pct = 80;
    w_ready_pct  = 80;
    arm(28'h300, 3);
    stream(512);
    drain();
    error_pct = 0;
    stream(256);
    drain();
    expected_responses = responses;
    if (noc_status[15:0] != 16'(expected_responses) || noc_status[31:16] != 16'(error_responses) ||
        !noc_status[32] || noc_status[33] || !noc_status[34] || noc_status[63:35] != 0)
      fail($sformatf("NOC_STATUS %h, expected %0d responses and %0d errors", noc_status,
                     expected_responses, error_responses));
  endtask

  // Resets of one side or both, placed in each cycle around a pointer update
  task automatic test_resets(int which);
    for (int lap = 0; lap < 24; lap++) begin
      int offset;
      int threshold;

      write_pct    = $urandom_range(30, 100);
      aw_ready_pct = $urandom_range(30, 100);
      w_ready_pct  = $urandom_range(30, 100);
      arm($urandom_range(0, 28'h0ff_ffff), $urandom_range(2, 5));
      stream(16 * $urandom_range(4, 30));
      offset = lap % 8;
      threshold = $urandom_range(1, source_target - 1);
      wait (source_index >= threshold);
      if (which == 1 || (which == 2 && lap % 2 == 1)) begin
        wait (read_request === 1'b1);
        @(posedge clk_noc);
        noc_cycles(offset);
      end else begin
        wait (fifo_write_enable === 1'b1 && fifo_write_close === 1'b1);
        @(posedge clk_trc);
        trc_cycles(offset);
      end
      pulse_reset(which, $urandom_range(30, 60));
      fill_checked = 1'b0;
      source_run   = 1'b0;
      if (which != 0)
        noc_config_loaded <= 1'b0;
      trc_cycles(4);
    end

    // A reset while the paired clear of an arm runs
    for (int lap = 0; lap < 6; lap++) begin
      fork
        arm(28'h400, 2);
        begin
          trc_cycles($urandom_range(0, 12));
          pulse_reset(which, 30);
        end
      join
      source_run = 1'b0;
      if (which != 0)
        noc_config_loaded <= 1'b0;
      trc_cycles(10);
    end

    // Normal capture afterwards, checked to the last word
    write_pct    = 80;
    aw_ready_pct = 80;
    w_ready_pct  = 80;
    arm(28'h500, 3);
    stream(800);
    drain();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("noc_period=%d", noc_period));
    void'($urandom(seed));

    rst_trc_n = 1'b0;
    rst_noc_n = 1'b0;
    #40000;
    rst_trc_n = 1'b1;
    rst_noc_n = 1'b1;
    trc_cycles(10);

    // No control output may be unknown once the resets have acted
    if ($isunknown({fifo_fill, fifo_empty, noc_ready, clear_done, read_words, clearing, writer_idle,
                    read_request, read_load, axi_awvalid, axi_wvalid, axi_bready, noc_status}))
      fail("control output unknown after reset");

    case (test_name)
      "random":       test_random();
      "wrap3":        test_wrap(3);
      "wrap5":        test_wrap(5);
      "throughput":   test_throughput();
      "backpressure": test_backpressure();
      "errors":       test_errors();
      "reset_trc":    test_resets(0);
      "reset_noc":    test_resets(1);
      "reset_both":   test_resets(2);
      default:        fail({"unknown test ", test_name});
    endcase

    noc_cycles(50);
    if (aw_queue.size() != 0 || beat_count != 0)
      fail("burst left unfinished");
    $display("bursts checked %0d, responses %0d, stale words dropped by resets %0d",
             bursts_checked, responses, words_closed_total - 16 * bursts_checked);
    if (bursts_checked == 0)
      fail("no burst checked");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
