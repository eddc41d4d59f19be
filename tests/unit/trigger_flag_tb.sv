// =============================================================================
// trigger_flag_tb.sv    Cycle-exact unit testbench of Trigger pin seen
// =============================================================================

`timescale 1ns/1ps

module trigger_flag_tb;

  localparam logic [15:0] COMMAND        = 16'h0001;
  localparam logic [15:0] CAPTURE_CONFIG = 16'h0002;
  localparam logic [15:0] BUFFER_CONFIG  = 16'h0003;
  localparam logic [15:0] STATUS         = 16'h0008;

  localparam logic [63:0] ARM     = 64'd1;
  localparam logic [63:0] TRIGGER = 64'd2;
  localparam logic [63:0] STOP    = 64'd4;
  localparam logic [63:0] CLEAR   = 64'd8;

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] CLEARING = 3'd1;
  localparam logic [2:0] ARMED    = 3'd2;

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  // ===========================================================================
  // Clocks, resets and the cycle count
  // ===========================================================================

  logic clk_trc    = 1'b0;
  logic clk_noc    = 1'b0;
  logic clk_ring   = 1'b0;
  logic rst_trc_n  = 1'b0;
  logic rst_noc_n  = 1'b0;
  logic rst_ring_n = 1'b0;
  wire  trc_reset;
  wire  noc_reset;
  wire  ring_reset;

  initial begin
    #0.5;
    forever #0.5 clk_trc = ~clk_trc;
  end

  initial begin
    #0.3;
    forever #0.625 clk_noc = ~clk_noc;
  end

  initial begin
    #0.7;
    forever #5.0 clk_ring = ~clk_ring;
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

  tce_reset_sync u_reset_sync_ring (
    .clk       (clk_ring),
    .reset_n   (rst_ring_n),
    .scan_mode (1'b0),
    .reset     (ring_reset)
  );

  // Cycle k runs from rising edge k to edge k + 1, and the count holds k in it
  longint cycle = 0;

  always @(posedge clk_trc)
    cycle <= cycle + 1;

  // ===========================================================================
  // Trace input and register ring
  // ===========================================================================

  // The port register holds trc_trigger in cycle pin_cycle only
  longint pin_cycle = -1;
  logic   trc_trigger = 1'b0;

  always @(negedge clk_trc)
    trc_trigger <= (cycle + 1 == pin_cycle);

  wire [63:0]  status;
  wire [47:0]  trigger_time;
  wire [33:0]  capture_config;
  wire [7:0]   page_count_minus_one;
  wire         config_loaded;
  wire         command_arm;
  wire         command_trigger;
  wire         command_stop;
  wire         command_clear_status;
  wire         clear_request;
  logic        clear_done;
  logic        noc_ready;

  tce_trace_in u_trace_in (
    .clk                         (clk_trc),
    .reset                       (trc_reset),
    .scan_enable                 (1'b0),
    .trc_valid                   (4'd0),
    .trc_data                    (256'd0),
    .trc_trigger                 (trc_trigger),
    .capture_config              (capture_config),
    .buffer_page_count_minus_one (page_count_minus_one),
    .config_loaded               (config_loaded),
    .command_arm                 (command_arm),
    .command_trigger             (command_trigger),
    .command_stop                (command_stop),
    .command_clear_status        (command_clear_status),
    .status                      (status),
    .trigger_time                (trigger_time),
    .fifo_fill                   (8'd0),
    .fifo_empty                  (1'b1),
    .noc_ready                   (noc_ready),
    .clear_request               (clear_request),
    .clear_done                  (clear_done),
    .backlog_low                 (1'b1),
    .segment_restart_request     (1'b0),
    .end_done                    (1'b0),
    .segment_count               (16'd0),
    .keep_ratio                  (2'd0),
    .paused                      (1'b0),
    .ratio_change                (1'b0),
    .ring_fill_count             (8'd0),
    .history_present             (1'b0),
    .history_data                (256'd0),
    .history_valid               (4'd0),
    .drain_idle                  (1'b1)
  );

  // The ring reads STATUS with the cycle count in bits 63:37, which read 0
  // at the top, so each read names the cycle that it sampled.
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data  = 8'd0;
  wire        ring_out_valid;
  wire  [7:0] ring_out_data;

  tce_reg_ring u_reg_ring (
    .scan_enable                 (1'b0),
    .ring_clk                    (clk_ring),
    .ring_reset                  (ring_reset),
    .ring_in_valid               (ring_in_valid),
    .ring_in_data                (ring_in_data),
    .ring_out_valid              (ring_out_valid),
    .ring_out_data               (ring_out_data),
    .occ_trc_two_pulses          (),
    .occ_noc_two_pulses          (),
    .trc_clk                     (clk_trc),
    .trc_reset                   (trc_reset),
    .capture_config              (capture_config),
    .buffer_page_count_minus_one (page_count_minus_one),
    .config_loaded               (config_loaded),
    .command_arm                 (command_arm),
    .command_trigger             (command_trigger),
    .command_stop                (command_stop),
    .command_clear_status        (command_clear_status),
    .status                      ({cycle[26:0], status[36:0]}),
    .trigger_time                (trigger_time),
    .index_read_request          (),
    .index_read_address          (),
    .index_read_done             (1'b0),
    .index_read_data             (64'd0),
    .noc_clk                     (clk_noc),
    .noc_reset                   (noc_reset),
    .noc_buffer_base             (),
    .noc_page_count_minus_one    (),
    .noc_config_loaded           (),
    .noc_status                  (64'd0)
  );

  // Paired clear of the noc side: clear_done six cycles after the request
  int clear_cycles;

  always @(posedge clk_trc) begin
    if (trc_reset) begin
      clear_cycles <= 0;
      clear_done   <= 1'b0;
      noc_ready    <= 1'b1;
    end else if (clear_request && !clear_done) begin
      clear_cycles <= clear_cycles + 1;
      noc_ready    <= clear_cycles >= 6;
      clear_done   <= clear_cycles == 6;
    end else if (!clear_request) begin
      clear_cycles <= 0;
      clear_done   <= 1'b0;
      noc_ready    <= 1'b1;
    end
  end

  // Cycles in which trc took the last clear and the last arm
  longint clear_cycle = -1;
  longint arm_cycle   = -1;

  always @(posedge clk_trc) begin
    if (command_clear_status)
      clear_cycle = cycle;
    if (command_arm)
      arm_cycle = cycle;
  end

  // ===========================================================================
  // Ring frames
  // ===========================================================================

  // Cycle count at the clk_ring edge that takes byte 10 of the last frame
  longint byte10_cycle;

  task automatic ring_access(input logic [1:0] operation, input logic [15:0] address,
                             input logic [63:0] data, output logic [63:0] value,
                             output bit error);
    logic [87:0] frame;
    logic [87:0] reply;
    int          taken;
    frame = {data, address[7:0], address[15:8], 2'b00, operation, 4'd0};
    for (int i = 0; i < 11; i++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data  = frame[8*i +: 8];
      if (i == 10) begin
        @(posedge clk_ring);
        byte10_cycle = cycle;
      end
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'd0;
    taken = 0;
    while (taken < 11) begin
      @(posedge clk_ring);
      if (ring_out_valid) begin
        reply[8*taken +: 8] = ring_out_data;
        taken++;
      end
    end
    value = reply[87:24];
    error = reply[6] || !reply[7];
  endtask

  task automatic write_register(input logic [15:0] address, input logic [63:0] data);
    logic [63:0] value;
    bit          error;
    ring_access(2'd1, address, data, value, error);
    if (error)
      fail($sformatf("write of %04h failed", address));
  endtask

  task automatic read_status(output logic [63:0] value);
    bit error;
    ring_access(2'd2, STATUS, 64'd0, value, error);
    if (error)
      fail("read of STATUS failed");
  endtask

  // ===========================================================================
  // Checks
  // ===========================================================================

  // A one-cycle pin pulse in cycle k: the flag holds its old value in
  // cycle k and is 1 from cycle k + 1 (interface specification 3.3).
  task automatic check_set_cycle();
    longint at;
    write_register(COMMAND, CLEAR);
    repeat (4) @(posedge clk_trc);
    at = cycle + 4;
    pin_cycle = at;
    while (cycle != at)
      @(negedge clk_trc);
    if (status[36] !== 1'b0)
      fail($sformatf("Trigger pin seen is %b in cycle %0d, in which the port register first holds the pin",
                     status[36], at));
    @(negedge clk_trc);
    if (status[36] !== 1'b1)
      fail($sformatf("Trigger pin seen is %b in cycle %0d, the cycle after the pin", status[36], at + 1));
  endtask

  // STATUS reads with the pin pulse in the cycle that each read samples, and
  // in the cycles around it. A read that samples the cycle of the pulse
  // returns the old flag, and one that samples a later cycle returns 1.
  task automatic check_read_cycle();
    logic [63:0] value;
    longint      latency;
    longint      sampled;
    int          seen [int];
    read_status(value);
    latency = longint'(value[63:37]) - byte10_cycle;
    $display("  a STATUS read samples cycle %0d after the edge that takes byte 10", latency);
    for (int offset = -2; offset <= 1; offset++) begin
      write_register(COMMAND, CLEAR);
      fork
        read_status(value);
        begin
          // Byte 10 goes out ten ring cycles after byte 0
          @(posedge clk_ring iff ring_in_valid === 1'b1);
          pin_cycle = cycle + 10 * 10 + latency + offset;
        end
      join
      sampled = longint'(value[63:37]);
      seen[int'(sampled - pin_cycle)] = 1;
      if (value[36] !== (sampled > pin_cycle))
        fail($sformatf("STATUS read sampling cycle %0d with the pin in cycle %0d returns Trigger pin seen %b",
                       sampled, pin_cycle, value[36]));
      read_status(value);
      if (value[36] !== 1'b1)
        fail($sformatf("the STATUS read after one with the pin in cycle %0d returns Trigger pin seen %b",
                       pin_cycle, value[36]));
    end
    if (!seen.exists(0) || !seen.exists(1))
      fail("no STATUS read sampled the cycle of the pin, or the cycle after it");
  endtask

  // A clear or an accepted arm in the cycle of the pin, and one cycle
  // before and after it. A set and a clear in the same cycle leave the flag
  // set.
  task automatic check_meeting(input logic [63:0] word, input string what);
    logic [63:0] value;
    longint      latency;
    longint      acted;
    int          seen [int];
    for (int trial = 0; trial < 4; trial++) begin
      if (word == ARM) begin
        write_register(COMMAND, STOP);
        repeat (4) @(posedge clk_trc);
      end
      write_register(COMMAND, CLEAR);
      fork
        write_register(COMMAND, word);
        begin
          @(posedge clk_ring iff ring_in_valid === 1'b1);
          if (trial > 0)
            pin_cycle = cycle + 10 * 10 + latency + trial - 2;
        end
      join
      acted = (word == ARM) ? arm_cycle : clear_cycle;
      if (trial == 0) begin
        latency = acted - byte10_cycle;
        $display("  %s acts in trc %0d cycles after the edge that takes byte 10", what, latency);
      end else begin
        seen[int'(pin_cycle - acted)] = 1;
        read_status(value);
        if (word == ARM && value[2:0] == IDLE)
          fail($sformatf("STATUS %h: the arm was not accepted", value));
        if (value[36] !== (pin_cycle >= acted))
          fail($sformatf("%s in cycle %0d and the pin in cycle %0d leave Trigger pin seen %b",
                         what, acted, pin_cycle, value[36]));
      end
    end
    if (!seen.exists(-1) || !seen.exists(0) || !seen.exists(1))
      fail($sformatf("the pin did not meet %s in its cycle and the cycles around it", what));
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    #45.3 rst_ring_n = 1'b1;
    #2.0  rst_noc_n  = 1'b1;
    #2.3  rst_trc_n  = 1'b1;
    repeat (6) @(posedge clk_ring);

    write_register(CAPTURE_CONFIG, 64'd0);
    write_register(BUFFER_CONFIG, {16'd0, 8'd7, 40'd0});
    check_set_cycle();
    check_read_cycle();
    check_meeting(CLEAR, "the clear command");
    check_meeting(ARM, "the accepted arm");
    if (status[63:37] !== 27'd0)
      fail($sformatf("STATUS bits 63:37 read %h, the testbench needs them 0", status[63:37]));

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  initial begin
    #200000.0;
    fail("watchdog");
    $finish;
  end

endmodule
