// =============================================================================
// reg_ring_tb.sv    Register ring node unit testbench
// =============================================================================

`timescale 1ps/1ps

module reg_ring_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam int DICT_DEPTH = 8;

  localparam logic [15:0] ID             = 16'h0000;
  localparam logic [15:0] COMMAND        = 16'h0001;
  localparam logic [15:0] CAPTURE_CONFIG = 16'h0002;
  localparam logic [15:0] BUFFER_CONFIG  = 16'h0003;
  localparam logic [15:0] TEST_CONTROL   = 16'h0004;
  localparam logic [15:0] RESET_STATUS   = 16'h0005;
  localparam logic [15:0] STATUS         = 16'h0008;
  localparam logic [15:0] TRIGGER_TIME   = 16'h0009;
  localparam logic [15:0] NOC_STATUS     = 16'h000a;
  localparam logic [15:0] INDEX          = 16'h0100;

  localparam logic [1:0] OP_NONE  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;

  string test_name;
  int    seed     = 1;
  int    failures = 0;

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL %0t ps: %s", $time, message);
  endtask

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk_ring   = 1'b0;
  logic clk_noc    = 1'b0;
  logic trc_source = 1'b0;
  logic trc_run    = 1'b1;
  wire  clk_trc;

  always #5000 clk_ring = ~clk_ring;
  always #625 clk_noc = ~clk_noc;
  always #500 trc_source = ~trc_source;

  // The trc clock can be stopped to hold an access unanswered
  logic trc_enable = 1'b1;

  always @(negedge trc_source)
    trc_enable <= trc_run;

  assign clk_trc = trc_source & trc_enable;

  logic rst_ring_n = 1'b0;
  logic rst_trc_n  = 1'b0;
  logic rst_noc_n  = 1'b0;
  wire  ring_reset;
  wire  trc_reset;
  wire  noc_reset;

  tce_reset_sync u_reset_sync_ring (
    .clk       (clk_ring),
    .reset_n   (rst_ring_n),
    .scan_mode (1'b0),
    .reset     (ring_reset)
  );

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

  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data  = '0;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  wire         occ_trc_two_pulses;
  wire         occ_noc_two_pulses;
  wire  [33:0] capture_config;
  wire  [7:0]  buffer_page_count_minus_one;
  wire         config_loaded;
  wire         command_arm;
  wire         command_trigger;
  wire         command_stop;
  wire         command_clear_status;
  logic [63:0] status       = 64'h0000_0003_dead_beef;
  logic [47:0] trigger_time = 48'h1234_5678_9abc;
  wire         index_read_request;
  wire  [7:0]  index_read_address;
  logic        index_read_done = 1'b0;
  logic [63:0] index_read_data = '0;
  wire  [27:0] noc_buffer_base;
  wire  [7:0]  noc_page_count_minus_one;
  wire         noc_config_loaded;
  logic [63:0] noc_status = 64'h0000_0004_0003_0010;

  tce_reg_ring #(
    .DICT_DEPTH (DICT_DEPTH)
  ) u_reg_ring (
    .scan_enable                 (1'b0),
    .ring_clk                    (clk_ring),
    .ring_reset                  (ring_reset),
    .ring_in_valid               (ring_in_valid),
    .ring_in_data                (ring_in_data),
    .ring_out_valid              (ring_out_valid),
    .ring_out_data               (ring_out_data),
    .occ_trc_two_pulses          (occ_trc_two_pulses),
    .occ_noc_two_pulses          (occ_noc_two_pulses),
    .trc_clk                     (clk_trc),
    .trc_reset                   (trc_reset),
    .capture_config              (capture_config),
    .buffer_page_count_minus_one (buffer_page_count_minus_one),
    .config_loaded               (config_loaded),
    .command_arm                 (command_arm),
    .command_trigger             (command_trigger),
    .command_stop                (command_stop),
    .command_clear_status        (command_clear_status),
    .status                      (status),
    .trigger_time                (trigger_time),
    .index_read_request          (index_read_request),
    .index_read_address          (index_read_address),
    .index_read_done             (index_read_done),
    .index_read_data             (index_read_data),
    .noc_clk                     (clk_noc),
    .noc_reset                   (noc_reset),
    .noc_buffer_base             (noc_buffer_base),
    .noc_page_count_minus_one    (noc_page_count_minus_one),
    .noc_config_loaded           (noc_config_loaded),
    .noc_status                  (noc_status)
  );

  // ===========================================================================
  // trc side models
  // ===========================================================================

  function automatic logic [63:0] index_word(logic [7:0] address);
    return {address, 8'h5a, ~address, 40'h00_1357_9bdf} ^ {8{address}};
  endfunction

  int index_delay = 2;
  int commands [4];
  int command_words = 0;

  always @(posedge clk_trc) begin
    if (!trc_reset) begin
      if (command_arm)          commands[0]++;
      if (command_trigger)      commands[1]++;
      if (command_stop)         commands[2]++;
      if (command_clear_status) commands[3]++;
      if (command_arm || command_trigger || command_stop || command_clear_status)
        command_words++;
    end
  end

  // Index table: answers after index_delay cycles, one more if a packer write meets the read
  initial begin
    forever begin
      logic [7:0] address;
      @(posedge clk_trc);
      if (index_read_request && !trc_reset) begin
        address = index_read_address;
        repeat (index_delay) @(posedge clk_trc);
        if (!trc_reset) begin
          index_read_done <= 1'b1;
          index_read_data <= index_word(address);
          @(posedge clk_trc);
          index_read_done <= 1'b0;
          index_read_data <= {8{$urandom}};
        end
      end
    end
  end

  // A target never sees more requests than the ring started
  int trc_starts   = 0;
  int noc_starts   = 0;
  int trc_requests = 0;
  int noc_requests = 0;

  always @(posedge clk_ring) begin
    if (u_reg_ring.trc_start)
      trc_starts++;
    if (u_reg_ring.noc_start)
      noc_starts++;
  end

  always @(posedge clk_trc) begin
    if (u_reg_ring.trc_request) begin
      trc_requests++;
      if (trc_requests > trc_starts)
        fail("spurious request on the trc side");
    end
  end

  always @(posedge clk_noc) begin
    if (u_reg_ring.noc_request) begin
      noc_requests++;
      if (noc_requests > noc_starts)
        fail("spurious request on the noc side");
    end
  end

  // ===========================================================================
  // Ring driver and monitor
  // ===========================================================================

  longint ring_edge = 0;

  // Expected output per ring edge: value, mask of checked bits
  logic [8:0] expect_value [longint];
  logic [8:0] expect_mask  [longint];
  logic [7:0] seen_byte    [longint];
  logic       check_idle = 1'b1;

  always @(posedge clk_ring) begin
    ring_edge <= ring_edge + 1;
    seen_byte[ring_edge] = ring_out_data;
    if (check_idle && !ring_reset) begin
      if (expect_mask.exists(ring_edge)) begin
        if ((({ring_out_valid, ring_out_data} ^ expect_value[ring_edge]) & expect_mask[ring_edge]) != 0)
          fail($sformatf("ring out at edge %0d is %b %h, expected %b %h (mask %h)", ring_edge,
                         ring_out_valid, ring_out_data, expect_value[ring_edge][8],
                         expect_value[ring_edge][7:0], expect_mask[ring_edge][7:0]));
      end else if (ring_out_valid) begin
        fail($sformatf("ring out valid at edge %0d with no frame", ring_edge));
      end
    end
    if (ring_reset && ring_out_valid)
      fail("ring out driven in ring reset");
  end

  // A byte taken at edge e leaves at e+16, where the monitor samples it at e+17
  localparam int OUT_DELAY = 17;

  typedef enum {EXPECT_OK, EXPECT_ERROR, EXPECT_ANY} outcome_t;

  typedef struct {
    logic [7:0] value;
    logic [7:0] mask;
    logic       header;
  } out_byte_t;

  out_byte_t pending_out [$];
  longint    header_in_edge   = 0;
  longint    last_header_edge = 0;

  always @(posedge clk_ring) begin
    if (ring_in_valid && !ring_reset && pending_out.size() != 0) begin
      out_byte_t next;
      next = pending_out.pop_front();
      expect_value[ring_edge + OUT_DELAY] = {1'b1, next.value};
      expect_mask[ring_edge + OUT_DELAY]  = {1'b1, next.mask};
      if (next.header) begin
        header_in_edge   = ring_edge;
        last_header_edge = ring_edge + OUT_DELAY;
      end
    end
  end

  task automatic send_frame(logic [7:0] header, logic [15:0] address, logic [63:0] data,
                            outcome_t outcome = EXPECT_OK, logic check_data = 1'b0,
                            logic [63:0] read_data = '0);
    logic [7:0] bytes [11];
    logic [7:0] out_bytes [11];
    logic [7:0] out_masks [11];
    logic       served;
    logic       read;

    bytes[0] = header;
    bytes[1] = address[15:8];
    bytes[2] = address[7:0];
    for (int i = 0; i < 8; i++)
      bytes[3+i] = data[8*i +: 8];

    served = !header[7] && header[3:0] == 0 && (header[5:4] == OP_WRITE || header[5:4] == OP_READ);
    read   = served && header[5:4] == OP_READ;
    for (int i = 0; i < 11; i++) begin
      out_bytes[i] = bytes[i];
      out_masks[i] = 8'hff;
    end
    if (served) begin
      out_bytes[0][7] = 1'b1;
      out_bytes[0][6] = (outcome == EXPECT_ERROR);
      if (outcome == EXPECT_ANY)
        out_masks[0][6] = 1'b0;
      if (read) begin
        for (int i = 0; i < 8; i++) begin
          out_bytes[3+i] = (outcome == EXPECT_ERROR) ? 8'h00 : read_data[8*i +: 8];
          out_masks[3+i] = (check_data || outcome == EXPECT_ERROR) ? 8'hff : 8'h00;
        end
      end
    end else if (!header[7] && header[3:0] != 0) begin
      out_bytes[0][3:0] = header[3:0] - 1;
    end

    for (int i = 0; i < 11; i++) begin
      out_byte_t next;
      next.value  = out_bytes[i];
      next.mask   = out_masks[i];
      next.header = (i == 0);
      pending_out.push_back(next);
    end
    for (int i = 0; i < 11; i++) begin
      @(posedge clk_ring);
      ring_in_valid <= 1'b1;
      ring_in_data  <= bytes[i];
    end
    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_in_data  <= {$urandom} % 256;
  endtask

  task automatic wait_frame();
    wait (pending_out.size() == 0 && ring_edge > last_header_edge + 11);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk_ring);
  endtask

  task automatic write_register(logic [15:0] address, logic [63:0] data, outcome_t outcome = EXPECT_OK);
    send_frame({2'b00, OP_WRITE, 4'd0}, address, data, outcome);
  endtask

  task automatic read_register(logic [15:0] address, logic [63:0] expected,
                               outcome_t outcome = EXPECT_OK);
    send_frame({2'b00, OP_READ, 4'd0}, address, {$urandom, $urandom}, outcome, 1'b1, expected);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  logic [63:0] id_value;

  task automatic load_configuration(logic [33:0] capture, logic [47:0] buffer);
    write_register(CAPTURE_CONFIG, {30'h3fff_ffff, capture});
    write_register(BUFFER_CONFIG, {16'hffff, buffer});
    wait_frame();
    idle(2);
    if (capture_config != capture || buffer_page_count_minus_one != buffer[47:40] || !config_loaded)
      fail("trc copies not loaded");
    if (noc_buffer_base != buffer[39:12] || noc_page_count_minus_one != buffer[47:40] ||
        !noc_config_loaded)
      fail("noc copy not loaded");
  endtask

  task automatic test_registers();
    id_value = {32'h5443_4531, 16'd0, 8'(DICT_DEPTH), 8'd1};

    // Every register, written and read back
    read_register(ID, id_value);
    read_register(CAPTURE_CONFIG, 64'd0);
    read_register(BUFFER_CONFIG, 64'd0);
    load_configuration(34'h2_8765_4321, 48'h7f_1234_5670_00);
    read_register(CAPTURE_CONFIG, 64'h2_8765_4321);
    read_register(BUFFER_CONFIG, 64'h0000_7f12_3456_7000);
    write_register(TEST_CONTROL, 64'hffff_ffff_ffff_fffe);
    read_register(TEST_CONTROL, 64'd2);
    wait_frame();
    if (occ_trc_two_pulses || !occ_noc_two_pulses)
      fail("TEST_CONTROL outputs wrong");
    read_register(STATUS, status);
    read_register(TRIGGER_TIME, {16'd0, trigger_time});
    read_register(NOC_STATUS, noc_status);
    for (int k = 0; k < 256; k += 37)
      read_register(INDEX + k, index_word(k));
    read_register(INDEX + 255, index_word(255));
    read_register(COMMAND, 64'd0);

    // Commands, one pulse per bit
    write_register(COMMAND, 64'h1);
    write_register(COMMAND, 64'h2);
    write_register(COMMAND, 64'h4);
    write_register(COMMAND, 64'h8);
    write_register(COMMAND, 64'hf);
    wait_frame();
    idle(2);
    if (commands[0] != 2 || commands[1] != 2 || commands[2] != 2 || commands[3] != 2 || command_words != 5)
      fail($sformatf("command pulses %0d %0d %0d %0d in %0d words", commands[0], commands[1],
                     commands[2], commands[3], command_words));

    // Read-only registers ignore writes, unmapped addresses fail
    write_register(STATUS, 64'h0);
    write_register(ID, 64'h0);
    write_register(INDEX + 3, 64'h0);
    read_register(ID, id_value);
    write_register(16'h0006, 64'h0, EXPECT_ERROR);
    read_register(16'h0007, 64'h0, EXPECT_ERROR);
    read_register(16'h000b, 64'h0, EXPECT_ERROR);
    read_register(16'h0200, 64'h0, EXPECT_ERROR);
    read_register(16'h8001, 64'h0, EXPECT_ERROR);
    wait_frame();
  endtask

  task automatic test_pass_through();
    // Frames for other nodes, done frames and frames with no operation
    for (int i = 0; i < 40; i++) begin
      logic [7:0] header;
      header = {$urandom} % 256;
      if (!header[7] && header[3:0] == 0 && (header[5:4] == OP_WRITE || header[5:4] == OP_READ))
        header[7] = 1'b1;
      send_frame(header, {$urandom} % 65536, {$urandom, $urandom});
      if (i % 3 == 0)
        idle($urandom_range(0, 3));
    end
    send_frame({2'b00, OP_NONE, 4'd0}, STATUS, 64'h1234);
    send_frame({2'b01, 2'd3, 4'd0}, STATUS, 64'h1234);
    send_frame({2'b00, OP_READ, 4'd1}, STATUS, 64'h1234);
    send_frame({2'b00, OP_WRITE, 4'd15}, CAPTURE_CONFIG, 64'h1234);
    wait_frame();
    if (config_loaded || capture_config != 0)
      fail("a frame for another node wrote a register");
  endtask

  task automatic test_back_to_back();
    load_configuration(34'h1_0000_0001, 48'h03_0000_1000_00);

    // Served and passed frames with no gap
    for (int i = 0; i < 60; i++) begin
      case ($urandom_range(7))
        0: read_register(STATUS, status);
        1: read_register(INDEX + (i % 256), index_word(i % 256));
        2: read_register(NOC_STATUS, noc_status);
        3: read_register(ID, {32'h5443_4531, 16'd0, 8'(DICT_DEPTH), 8'd1});
        4: write_register(CAPTURE_CONFIG, 64'(i));
        5: send_frame({2'b00, OP_READ, 4'd2}, STATUS, 64'h55);
        6: read_register(TRIGGER_TIME, {16'd0, trigger_time});
        7: write_register(BUFFER_CONFIG, {16'd0, 8'(i | 1), 28'(i * 3), 12'd0});
      endcase
    end
    wait_frame();
  endtask

  // An access left unanswered fails, and so does the next one until the answer comes
  task automatic test_timeout();
    load_configuration(34'h0_0000_00ff, 48'h01_0000_0000_00);
    read_register(STATUS, status);
    wait_frame();
    trc_run = 1'b0;
    read_register(STATUS, status, EXPECT_ERROR);
    read_register(INDEX + 4, index_word(4), EXPECT_ERROR);
    read_register(NOC_STATUS, noc_status);
    read_register(CAPTURE_CONFIG, 64'h0_0000_00ff);
    wait_frame();
    trc_run = 1'b1;
    idle(4);
    read_register(STATUS, status);
    read_register(INDEX + 4, index_word(4));
    wait_frame();

    // A slow index read misses its frame only
    index_delay = 80;
    read_register(INDEX + 9, index_word(9), EXPECT_ERROR);
    wait_frame();
    index_delay = 2;
    idle(2);
    read_register(INDEX + 9, index_word(9));
    wait_frame();

    // The late answer lands inside the next frame, which must still fail
    index_delay = 120;
    read_register(INDEX + 10, index_word(10), EXPECT_ERROR);
    read_register(STATUS, status, EXPECT_ERROR);
    read_register(STATUS, status);
    wait_frame();
    index_delay = 2;
  endtask

  // trc reset in the middle of an access, with the request toggle at 0 and at 1
  task automatic test_trc_reset();
    for (int lap = 0; lap < 8; lap++) begin
      rst_trc_n = 1'b1;
      idle(6);
      load_configuration(34'h0_0000_0abc, 48'h05_0000_2000_00);
      if (u_reg_ring.u_trc_handshake.request_toggle_q != lap % 2) begin
        read_register(STATUS, status);
        wait_frame();
      end
      if (u_reg_ring.u_trc_handshake.request_toggle_q != lap % 2)
        fail("request toggle parity not as planned");

      // The reset falls while the index read waits for its answer
      index_delay = 30;
      fork
        read_register(INDEX + 7, index_word(7), EXPECT_ERROR);
        begin
          wait (pending_out.size() < 11 && ring_edge == header_in_edge + 11 + lap % 4);
          #(1000 * (lap / 4));
          rst_trc_n = 1'b0;
        end
      join
      wait_frame();
      index_delay = 2;

      // Requests to trc fail during the reset, and no command gets through
      write_register(COMMAND, 64'h1, EXPECT_ERROR);
      write_register(CAPTURE_CONFIG, 64'h55, EXPECT_ERROR);
      read_register(CAPTURE_CONFIG, 64'h55);
      read_register(RESET_STATUS, 64'h1);
      write_register(RESET_STATUS, 64'h1);
      read_register(RESET_STATUS, 64'h1);
      wait_frame();
      if (config_loaded)
        fail("trc copies loaded in trc reset");
      rst_trc_n = 1'b1;
      idle(3);
      read_register(STATUS, status);
      read_register(INDEX + 8, index_word(8));
      write_register(RESET_STATUS, 64'h3);
      read_register(RESET_STATUS, 64'h0);
      wait_frame();
      if (config_loaded || capture_config != 0)
        fail("trc copies survived trc reset");
      if (command_words != 0)
        fail("command pulse across a trc reset");
    end
  endtask

  // noc reset: the write fails on noc and still loads trc
  task automatic test_noc_reset();
    load_configuration(34'h0_0000_0001, 48'h09_0000_3000_00);
    rst_noc_n = 1'b0;
    idle(3);
    write_register(BUFFER_CONFIG, 64'h0000_0b00_0004_0000, EXPECT_ERROR);
    read_register(NOC_STATUS, 64'h0, EXPECT_ERROR);
    read_register(BUFFER_CONFIG, 64'h0000_0b00_0004_0000);
    read_register(RESET_STATUS, 64'h2);
    wait_frame();
    if (buffer_page_count_minus_one != 8'h0b || noc_config_loaded)
      fail("copies wrong after a write in noc reset");
    rst_noc_n = 1'b1;
    idle(3);
    write_register(BUFFER_CONFIG, 64'h0000_0c00_0005_0000);
    read_register(NOC_STATUS, noc_status);
    wait_frame();
    idle(2);
    if (noc_buffer_base != 28'h0000_050 || noc_page_count_minus_one != 8'h0c || !noc_config_loaded)
      fail("noc copy not loaded after noc reset");
  endtask

  // Ring reset in each cycle of a frame: the copies keep old or new values only
  task automatic test_ring_reset();
    logic [27:0] base;
    logic [27:0] last_base;

    load_configuration(34'h0_0000_0001, 48'h02_0000_1000_00);
    last_base    = 28'h0000_001;
    for (int offset = 0; offset < 30; offset++) begin
      base = 28'h0100 + offset;

      // Odd laps leave the request toggles at 1 before the reset
      if (offset % 2 == 1)
        read_register(NOC_STATUS, noc_status);
      fork
        write_register(BUFFER_CONFIG, {16'd0, 8'h02, base, 12'd0}, EXPECT_ANY);
        begin
          idle(offset);
          rst_ring_n = 1'b0;
          check_idle = 1'b0;
        end
      join
      idle(4);
      ring_in_valid <= 1'b0;
      pending_out.delete();
      expect_value.delete();
      expect_mask.delete();
      rst_ring_n = 1'b1;
      idle(6);
      check_idle = 1'b1;
      if (noc_buffer_base != base && noc_buffer_base != last_base)
        fail($sformatf("noc base %h after ring reset, expected %h or %h", noc_buffer_base, base, last_base));
      last_base = noc_buffer_base;
      idle(30);
      if (noc_buffer_base != last_base)
        fail("noc base changed after the ring reset ended");

      // The ring's own registers are back to their reset values, the copies are not
      read_register(BUFFER_CONFIG, 64'd0);
      read_register(TEST_CONTROL, 64'd0);
      read_register(NOC_STATUS, noc_status);
      read_register(STATUS, status);
      wait_frame();
      if (!config_loaded || !noc_config_loaded)
        fail("copies unloaded by a ring reset");
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "registers";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    #100000;
    rst_ring_n = 1'b1;
    rst_trc_n  = 1'b1;
    rst_noc_n  = 1'b1;
    idle(5);

    // No control output may be unknown once the resets have acted
    if ($isunknown({ring_out_valid, occ_trc_two_pulses, occ_noc_two_pulses, capture_config,
                    buffer_page_count_minus_one, config_loaded, command_arm, command_trigger,
                    command_stop, command_clear_status, index_read_request, noc_buffer_base,
                    noc_page_count_minus_one, noc_config_loaded}))
      fail("control output unknown after reset");

    // The other domains left reset after the ring did
    write_register(RESET_STATUS, 64'h3);
    read_register(RESET_STATUS, 64'h0);
    wait_frame();

    case (test_name)
      "registers":    test_registers();
      "pass_through": test_pass_through();
      "back_to_back": test_back_to_back();
      "timeout":      test_timeout();
      "trc_reset":    test_trc_reset();
      "noc_reset":    test_noc_reset();
      "ring_reset":   test_ring_reset();
      default:        fail({"unknown test ", test_name});
    endcase

    idle(30);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
