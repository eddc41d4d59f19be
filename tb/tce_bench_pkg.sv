// =============================================================================
// tce_bench_pkg.sv    Traffic, captures and the stream checker
// =============================================================================

package tce_bench_pkg;

  import tce_model_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [15:0] REG_ID             = 16'h0000;
  localparam bit [15:0] REG_COMMAND        = 16'h0001;
  localparam bit [15:0] REG_CAPTURE_CONFIG = 16'h0002;
  localparam bit [15:0] REG_BUFFER_CONFIG  = 16'h0003;
  localparam bit [15:0] REG_TEST_CONTROL   = 16'h0004;
  localparam bit [15:0] REG_RESET_STATUS   = 16'h0005;
  localparam bit [15:0] REG_STATUS         = 16'h0008;
  localparam bit [15:0] REG_TRIGGER_TIME   = 16'h0009;
  localparam bit [15:0] REG_NOC_STATUS     = 16'h000A;
  localparam bit [15:0] REG_INDEX          = 16'h0100;

  localparam bit [63:0] COMMAND_ARM     = 64'd1;
  localparam bit [63:0] COMMAND_TRIGGER = 64'd2;
  localparam bit [63:0] COMMAND_STOP    = 64'd4;
  localparam bit [63:0] COMMAND_CLEAR   = 64'd8;

  localparam int STATE_IDLE      = 0;
  localparam int STATE_CLEARING  = 1;
  localparam int STATE_ARMED     = 2;
  localparam int STATE_TRIGGERED = 3;
  localparam int STATE_DRAIN     = 4;
  localparam int STATE_ENDING    = 5;

  localparam bit [1:0] OP_NONE  = 2'd0;
  localparam bit [1:0] OP_WRITE = 2'd1;
  localparam bit [1:0] OP_READ  = 2'd2;

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  // Byte i of a frame sits in bits 8i+7 to 8i
  function automatic bit [87:0] make_frame(bit [3:0] hop, bit [1:0] operation, bit error,
                                           bit done, bit [15:0] address, bit [63:0] data);
    return {data, address[7:0], address[15:8], done, error, operation, hop};
  endfunction

  function automatic bit       frame_done(bit [87:0] frame);  return frame[7];      endfunction
  function automatic bit       frame_error(bit [87:0] frame); return frame[6];      endfunction
  function automatic bit [63:0] frame_data(bit [87:0] frame); return frame[87:24];  endfunction

  function automatic string frame_text(bit [87:0] frame);
    return $sformatf("hop %0d op %0d err %0b done %0b addr %04h data %016h", frame[3:0],
                     frame[5:4], frame[6], frame[7], {frame[15:8], frame[23:16]}, frame[87:24]);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A generator of its own keeps every simulator on the same sequence.
  class tce_random;

    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e3779b97f4a7c15;
      if (state == 0)
        state = 64'd1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545f4914f6cdd1d;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      value = next();
      return int'(value[62:0] % 63'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

  endclass

  // ==========================================================================
  // Trace traffic
  // ==========================================================================

  typedef enum int {
    DATA_IDLE,
    DATA_MIXED,
    DATA_LITERAL,
    DATA_RAMP,
    DATA_COUNTER,
    DATA_PALETTE
  } data_mode_e;

  class tce_traffic;

    tce_random  random;
    data_mode_e mode          [CHANNELS];
    int         valid_percent [CHANNELS];
    int         literal_percent;
    int         literal_limit;
    int         delta_low;
    int         delta_high;
    bit [63:0]  value         [CHANNELS];
    bit [63:0]  ramp_offset   [CHANNELS];
    bit [63:0]  count_step    [CHANNELS];
    bit [63:0]  palette       [CHANNELS][16];
    int         palette_size;

    function new(tce_random random);
      this.random = random;
      literal_percent = 40;
      literal_limit   = CHANNELS;
      delta_low  = 24;
      delta_high = 32;
      palette_size = 4;
      for (int c = 0; c < CHANNELS; c++) begin
        mode[c]          = DATA_IDLE;
        valid_percent[c] = 100;
        value[c]         = random.next();
        ramp_offset[c]   = 64'(c) << 40;
        count_step[c]    = 64'd1;
        for (int i = 0; i < 4; i++)
          palette[c][i] = random.next();
      end
    endfunction

    function void set_all(data_mode_e new_mode, int percent);
      for (int c = 0; c < CHANNELS; c++) begin
        mode[c]          = new_mode;
        valid_percent[c] = percent;
      end
    endfunction

    // More values than the dictionary holds, a few bits apart, so that every
    // entry is hit and the misses stay short deltas
    function void near_palette(int size);
      bit [63:0] start;
      for (int c = 0; c < CHANNELS; c++) begin
        start = random.next();
        for (int i = 0; i < size; i++)
          palette[c][i] = start + 64'(37 * i);
      end
      palette_size = size;
    endfunction

    // A difference that needs exactly width bits in two's complement
    function bit [63:0] difference(int width);
      bit [63:0] magnitude;
      if (width <= 1)
        return random.chance(50) ? 64'd0 : '1;
      magnitude = (64'd1 << (width - 2)) | (random.next() & ((64'd1 << (width - 2)) - 64'd1));
      return random.chance(50) ? magnitude : ~magnitude;
    endfunction

    function trace_sample_t next(longint time_value);
      trace_sample_t sample;
      bit            valid;
      bit [63:0]     data;
      int            literals;
      literals = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        valid = (mode[c] != DATA_IDLE) && random.chance(valid_percent[c]);
        data  = random.next();
        case (mode[c])
          DATA_MIXED:
            if (valid) begin
              if (random.chance(literal_percent) && literals < literal_limit) begin
                value[c] = random.next();
                literals++;
              end else
                value[c] = value[c] + difference(random.range(delta_low, delta_high));
              data = value[c];
            end
          DATA_LITERAL:
            data = valid ? random.next() : data;
          DATA_RAMP:
            data = ramp_offset[c] + 64'(time_value);
          DATA_COUNTER:
            if (valid) begin
              value[c] = value[c] + count_step[c];
              data = value[c];
            end
          DATA_PALETTE:
            if (valid)
              data = palette[c][random.below(palette_size)];
          default: ;
        endcase
        sample.valid[c] = valid;
        sample.data[64*c +: 64] = data;
      end
      return sample;
    endfunction

  endclass

  // ==========================================================================
  // Samples driven, by timestamp
  // ==========================================================================

  class tce_sample_store;
    trace_sample_t sample [longint];
  endclass

  // ==========================================================================
  // Trigger pin seen
  // ==========================================================================

  // A clear acts in one clk_trc cycle somewhere from first to last. A clear
  // that is not certain may also not act at all.
  typedef struct {
    longint first;
    longint last;
    bit     certain;
  } pin_clear_t;

  // The bench knows each sample that it drove with trc_trigger high, but a
  // ring access acts in trc only somewhere in a window of cycles. A read is
  // predicted where every cycle of its window and every placing of the
  // clears give the same flag. Times are timestamps since the last
  // rst_trc_n, and a read sampling cycle t sees the pin samples before t.
  class tce_pin_flag;
    longint     pin_high [$];
    pin_clear_t clears [$];
    int         predicted;
    int         open;

    function new();
      predicted = 0;
      open      = 0;
    endfunction

    function void reset();
      pin_high.delete();
      clears.delete();
    endfunction

    function void pin(longint time_value);
      pin_high.push_back(time_value);
    endfunction

    function void clear(longint first, longint last, bit certain);
      clears.push_back('{first, last, certain});
    endfunction

    // {can read 1, can read 0} for a read that samples cycle t
    function bit [1:0] outcomes(longint t);
      longint set_time;
      longint low;
      longint high;
      bit     one;
      bit     zero;
      set_time = -1;
      for (int i = pin_high.size() - 1; i >= 0; i--)
        if (pin_high[i] < t) begin
          set_time = pin_high[i];
          break;
        end
      if (set_time < 0)
        return 2'b01;
      one  = 1'b1;
      zero = 1'b0;
      foreach (clears[i]) begin
        if (clears[i].certain && clears[i].first > set_time && clears[i].last < t)
          one = 1'b0;
        low  = (clears[i].first > set_time + 1) ? clears[i].first : set_time + 1;
        high = (clears[i].last < t - 1) ? clears[i].last : t - 1;
        if (low <= high)
          zero = 1'b1;
      end
      return {one, zero};
    endfunction

    // 0 or 1, or -1 where the window leaves the flag open
    function int expected(longint first, longint last);
      bit [1:0] seen;
      seen = 2'b00;
      for (longint t = first; t <= last; t++)
        seen |= outcomes(t);
      if (seen == 2'b10) begin
        predicted++;
        return 1;
      end
      if (seen == 2'b01) begin
        predicted++;
        return 0;
      end
      open++;
      return -1;
    endfunction
  endclass

  // ==========================================================================
  // State shared with the trace driver, the AXI slave and the ring master
  // ==========================================================================

  class tce_trace_state;
    tce_random       random;
    tce_traffic      traffic;
    tce_sample_store store;
    tce_pin_flag     pin_flag;
    bit              trigger_hold;
    longint          trigger_at;
    bit              pulse_at [longint];
    bit              literal_at [longint];

    function new(tce_random random);
      this.random  = random;
      traffic      = new(random);
      store        = new();
      pin_flag     = new();
      trigger_hold = 1'b0;
      trigger_at   = -1;
    endfunction
  endclass

  typedef struct {
    bit [39:0] address;
    int        owner;
    int        number;
    real       ns;
  } axi_burst_t;

  typedef struct {
    real      due;
    bit [1:0] resp;
    bit [3:0] id;
  } axi_response_t;

  typedef struct {
    int         owner;
    bit [39:0]  address;
    bit [255:0] data;
    real        ns;
  } axi_beat_t;

  class tce_axi_state;

    // Settings
    int            aw_ready_percent;
    int            w_ready_percent;
    bit            aw_hold;
    bit            w_hold;
    bit            b_force;
    real           credit_rate;
    int            b_delay_low;
    int            b_delay_high;
    int            error_period;
    int            owner;
    int            next_owner;
    int            handover_bursts;
    int            owner_bursts;
    int            hold_at_beat;
    int            hold_owner;
    int            aw_hold_after;
    bit [39:0]     window_base;
    longint        window_bytes;
    real           noc_period_ns;
    tce_random     random;

    // State, logs and counters
    axi_burst_t    bursts[$];
    axi_response_t responses[$];
    axi_beat_t     beats[$];
    bit [255:0]    dram [longint];
    string         errors[$];
    int            beat_number;
    int            outstanding;
    int            burst_number;
    real           credit;
    int            responses_made;
    int            responses_sent;
    int            errors_sent;

    function new();
      aw_ready_percent = 100;
      w_ready_percent  = 100;
      aw_hold          = 1'b0;
      w_hold           = 1'b0;
      b_force          = 1'b0;
      credit_rate      = 0.0;
      b_delay_low      = 2;
      b_delay_high     = 6;
      error_period     = 0;
      owner            = -1;
      next_owner       = -1;
      handover_bursts  = 0;
      owner_bursts     = 0;
      hold_at_beat     = -1;
      hold_owner       = -1;
      aw_hold_after    = -1;
      window_base      = '0;
      window_bytes     = 0;
      noc_period_ns    = 1.25;
      burst_number     = 0;
      random           = new(64'd7);
      clear();
    endfunction

    // The interconnect shares rst_noc_n, so a reset forgets every burst
    function void clear();
      bursts.delete();
      responses.delete();
      beat_number    = 0;
      outstanding    = 0;
      credit         = 48.0;
      responses_made = 0;
      responses_sent = 0;
      errors_sent    = 0;
    endfunction

  endclass

  typedef struct {
    bit [87:0] frame;
    int        tag;
  } ring_request_t;

  typedef struct {
    bit [87:0] frame;
    int        tag;
    longint    start;
  } ring_flight_t;

  class tce_ring_state;

    ring_request_t requests[$];
    ring_flight_t  flights[$];
    bit [87:0]     sent         [int];
    bit [87:0]     replies      [int];
    bit            lost         [int];
    longint        access_trc   [int];
    longint        access_ps    [int];
    int            access_epoch [int];
    longint        start_edge   [int];
    string         errors[$];
    longint        edge_count;
    int            next_tag;
    int            trc_epoch;

    // First change of ring_out at or after watch_from_ps, -1 while none
    longint        watch_from_ps;
    longint        watch_change_ps;

    function new();
      edge_count      = 0;
      next_tag        = 0;
      trc_epoch       = 0;
      watch_from_ps   = -1;
      watch_change_ps = -1;
    endfunction

    function int post(bit [87:0] frame);
      int tag;
      tag = next_tag;
      next_tag++;
      lost[tag] = 1'b0;
      sent[tag] = frame;
      requests.push_back('{frame, tag});
      return tag;
    endfunction

  endclass

  // ==========================================================================
  // Capture and stream checker
  // ==========================================================================

  localparam int PHASE_START   = 0;
  localparam int PHASE_LIVE    = 1;
  localparam int PHASE_PAUSED  = 2;
  localparam int PHASE_HISTORY = 3;
  localparam int PHASE_ENDING  = 4;
  localparam int PHASE_CROSSED = 5;
  localparam int PHASE_SECOND  = 6;
  localparam int PHASE_PADDING = 7;

  class tce_capture;

    // Settings
    int              number;
    string           label;
    int              depth;
    int              history_depth;
    tce_sample_store store;
    bit [39:0]       base;
    int              pages;
    bit              decimation;
    longint          stop_count;
    longint          trigger_time;
    int              history_expected;
    longint          armed_after;
    longint          stop_after;
    longint          stop_before;
    bit              expect_steady;
    int              expect_decimated;
    int              expect_paused;

    // A second page ring that a capture armed across a BUFFER_CONFIG write
    // may take instead. Its first word shows which one it took.
    bit [39:0]       other_base;
    int              other_pages;
    bit              took_other;

    // Words as they arrive
    tce_stream       stream;
    real             word_ns[$];
    string           arrival_errors[$];

    // Results of the last check
    string           errors[$];
    string           notes[$];
    bit              finished;
    longint          content_bits;
    longint          end_bits;
    longint          seen_trigger_time;
    int              seen_history;
    longint          seen_stop_time;
    longint          entry_position [int];
    longint          entry_time     [int];
    longint          group_position [$];
    longint          group_time     [$];
    bit [3:0]        group_valid    [$];
    bit              group_live     [$];
    int              group_at       [longint];
    int              record_count   [5];
    int              ratio_changes;
    int              boundaries     [3];
    int              lowest_ratio;
    int              history_segments;

    function new(int number, string label, int depth, int history_depth, tce_sample_store store);
      this.number        = number;
      this.label         = label;
      this.depth         = depth;
      this.history_depth = history_depth;
      this.store         = store;
      stream            = new();
      decimation        = 1'b0;
      stop_count        = 0;
      trigger_time      = -1;
      history_expected  = -1;
      armed_after       = -1;
      stop_after        = -1;
      stop_before       = -1;
      expect_steady     = 1'b0;
      expect_decimated  = -1;
      expect_paused     = -1;
      other_base        = '0;
      other_pages       = 0;
      took_other        = 1'b0;
    endfunction

    function string name();
      return $sformatf("capture %0d (%s)", number, label);
    endfunction

    function bit [39:0] word_address(longint word_index);
      return base + 40'(4096 * ((word_index / SEGMENT_WORDS) % pages))
                  + 40'(32 * (word_index % SEGMENT_WORDS));
    endfunction

    // Every beat must be the next word of the capture, at its page ring address
    function void add_word(bit [39:0] address, bit [255:0] data, real ns);
      longint index;
      int     pages_taken;
      index = stream.words.size();
      if (index == 0 && other_pages > 0 && address == other_base && address != base) begin
        pages_taken = other_pages;
        other_base  = base;
        other_pages = pages;
        base        = address;
        pages       = pages_taken;
        took_other  = 1'b1;
      end
      if (address != word_address(index))
        arrival_errors.push_back($sformatf(
          "%s: word %0d written at %h, expected %h (block specification 5.3)",
          name(), index, address, word_address(index)));
      stream.words.push_back(data);
      word_ns.push_back(ns);
    endfunction

    // ------------------------------------------------------------------------
    // Stream checker
    // ------------------------------------------------------------------------

    function string where(longint position);
      longint word_index;
      word_index = position / WORD_BITS;
      if (word_index < word_ns.size())
        return $sformatf("%s, word %0d bit %0d (beat at %0.3f ns)", name(), word_index,
                         position % WORD_BITS, word_ns[word_index]);
      return $sformatf("%s, word %0d bit %0d", name(), word_index, position % WORD_BITS);
    endfunction

    function void fail(longint position, string text);
      errors.push_back($sformatf("%s: %s", where(position), text));
    endfunction

    // Walks the received words with the model. Groups are coded from the
    // samples driven and compared bit for bit. Records are taken from the
    // stream, because the keep decisions and the restart placement depend on
    // the FIFO fill, and each is checked against the rules it must follow.
    function void check(bit complete);
      tce_encoder    encoder;
      longint        position;
      longint        limit;
      int            phase;
      longint        now;
      bit [1:0]      ratio;
      int            step;
      longint        last_group;
      bit            need_group;
      longint        pause_time;
      longint        change_low;
      int            history_left;
      longint        restart_before_end;
      longint        live_last;
      int            live_step;
      bit            live_paused;
      longint        live_pause_time;
      int            lag [int];
      bit            restarted [int];
      longint        segment;
      record_t       record;
      trace_sample_t sample;
      code_t         expected;
      bit [127:0]    seen;
      longint        code_position;
      longint        stop_limit;
      bit            stop;

      errors.delete();
      notes.delete();
      entry_position.delete();
      entry_time.delete();
      group_position.delete();
      group_time.delete();
      group_valid.delete();
      group_live.delete();
      group_at.delete();
      foreach (record_count[i])
        record_count[i] = 0;
      foreach (boundaries[i])
        boundaries[i] = 0;
      ratio_changes      = 0;
      lowest_ratio       = 0;
      history_segments   = 0;
      finished           = 1'b0;
      seen_trigger_time  = -1;
      seen_history       = -1;
      seen_stop_time     = -1;
      content_bits       = 0;
      end_bits           = 0;

      encoder            = new(depth);
      position           = 0;
      limit              = stream.available_bits();
      phase              = PHASE_START;
      now                = 0;
      ratio              = 2'd0;
      step               = 1;
      last_group         = -1;
      need_group         = 1'b0;
      pause_time         = -1;
      change_low         = -1000;
      history_left       = 0;
      restart_before_end = -1;
      live_last          = -1;
      live_step          = 1;
      live_paused        = 1'b0;
      live_pause_time    = -1;
      stop               = 1'b0;
      stop_limit         = (stop_count > 0 && trigger_time >= 0) ? trigger_time + stop_count : -1;

      while (!stop) begin
        segment = position / SEGMENT_BITS;

        // Padding after the end record
        if (phase == PHASE_PADDING) begin
          check_padding(position, complete);
          break;
        end

        if (position >= limit) begin
          if (complete)
            fail(position, "the stream ends before its end record (block specification 6.6)");
          break;
        end

        // Control record
        if (stream.read_bit(position)) begin
          if (position + RECORD_BITS > limit) begin
            if (complete)
              fail(position, "record cut off by the end of the stream");
            break;
          end
          record = record_fields(stream.read(position, RECORD_BITS));
          if (record.spare != 1'b0)
            fail(position, "record bit 63 is not 0 (block specification 3.4)");
          if (record.kind > KIND_END) begin
            fail(position, $sformatf("record of unused kind %0d (block specification 3.4)",
                                     record.kind));
            break;
          end
          record_count[record.kind]++;
          if (record.kind != KIND_HISTORY && record.count != 0)
            fail(position, $sformatf("%s record with count %0d, must be 0",
                                     kind_name(record.kind), record.count));
          if (record.ratio == 2'd3) begin
            fail(position, "keep ratio field 3 is not defined");
            break;
          end

          case (phase)

            // First record of the capture
            PHASE_START: begin
              if (position != 0 || record.kind != KIND_RESTART) begin
                fail(position, $sformatf("%s record where the capture's restart record must be",
                                         kind_name(record.kind)));
                break;
              end
              if (trigger_time >= 0 && longint'(record.time_field) != trigger_time)
                fail(position, $sformatf("first restart at time %0d, trigger sample at %0d",
                                         record.time_field, trigger_time));
              if (record.ratio != 2'd0)
                fail(position, "a capture must start at a keep ratio of 1 (block specification 6.4)");
              seen_trigger_time = longint'(record.time_field);
              if (stop_count > 0)
                stop_limit = seen_trigger_time + stop_count;
              entry_position[0] = position;
              entry_time[0] = longint'(record.time_field);
              restarted[0] = 1'b1;
              encoder.restart();
              now = longint'(record.time_field);
              ratio = 2'd0;
              step = 1;
              need_group = 1'b1;
              phase = PHASE_LIVE;
            end

            // Live section
            PHASE_LIVE, PHASE_PAUSED: begin
              case (record.kind)
                KIND_RESTART, KIND_RATIO: begin
                  if (need_group) begin
                    fail(position, $sformatf("%s record after another record, with no group between",
                                             kind_name(record.kind)));
                    break;
                  end
                  if (record.kind == KIND_RESTART && restarted.exists(segment)) begin
                    fail(position, $sformatf("restart record in segment %0d, which has no restart due", segment));
                    break;
                  end
                  if (record.kind == KIND_RATIO && phase == PHASE_LIVE && record.ratio == ratio) begin
                    fail(position, "ratio record with no change of ratio and no pause before it");
                    break;
                  end
                  if (!next_group_record(position, record, phase, last_group, step, ratio,
                                         pause_time, change_low, stop_limit))
                    break;
                  if (record.kind == KIND_RESTART) begin
                    if (!entry_position.exists(segment) && lag.exists(segment) && lag[segment] > RESTART_LAG)
                      fail(position, $sformatf("the restart record of segment %0d follows %0d groups",
                                               segment, lag[segment]));
                    if (!entry_position.exists(segment)) begin
                      entry_position[segment] = position;
                      entry_time[segment] = longint'(record.time_field);
                    end
                    restarted[segment] = 1'b1;
                    boundaries[record.ratio]++;
                    encoder.restart();
                  end
                  if (record.ratio != ratio || phase == PHASE_PAUSED)
                    ratio_changes++;
                  now = longint'(record.time_field);
                  ratio = record.ratio;
                  step = ratio_step(ratio);
                  if (int'(ratio) > lowest_ratio)
                    lowest_ratio = int'(ratio);
                  need_group = 1'b1;
                  phase = PHASE_LIVE;
                end

                KIND_PAUSE: begin
                  if (phase == PHASE_PAUSED || need_group || last_group < 0) begin
                    fail(position, "pause record that does not follow a sample group");
                    break;
                  end
                  if (longint'(record.time_field) <= last_group ||
                      longint'(record.time_field) > last_group + step)
                    fail(position, $sformatf(
                      "pause at time %0d, but the last kept group was at %0d with a step of %0d",
                      record.time_field, last_group, step));
                  if (record.ratio != ratio)
                    fail(position, $sformatf("pause record gives ratio %0d, the keep ratio is %0d",
                                             record.ratio, ratio));
                  pause_time = longint'(record.time_field);
                  phase = PHASE_PAUSED;
                end

                KIND_HISTORY: begin
                  if (need_group) begin
                    fail(position, "history record right after another record");
                    break;
                  end
                  seen_history = int'(record.count);
                  if (int'(record.count) > history_depth)
                    fail(position, $sformatf("history count %0d is over the history depth %0d",
                                             record.count, history_depth));
                  if (history_expected >= 0 && int'(record.count) != history_expected)
                    fail(position, $sformatf(
                      "history count %0d, expected min(fill, %0d) = %0d (block specification 6.3)",
                      record.count, history_depth, history_expected));
                  if (armed_after >= 0 && longint'(record.count) > seen_trigger_time - armed_after)
                    fail(position, $sformatf(
                      "history count %0d, but the arm reached the engine at most %0d cycles before the trigger",
                      record.count, seen_trigger_time - armed_after));
                  if (longint'(record.time_field) != seen_trigger_time - longint'(record.count))
                    fail(position, $sformatf("history time %0d, expected TRIGGER_TIME - count = %0d",
                                             record.time_field, seen_trigger_time - longint'(record.count)));
                  if (record.ratio != 2'd0)
                    fail(position, "history record with a keep ratio other than 0");
                  live_last       = last_group;
                  live_step       = step;
                  live_paused     = (phase == PHASE_PAUSED);
                  live_pause_time = pause_time;
                  if (!entry_position.exists(segment)) begin
                    if (lag.exists(segment) && lag[segment] > RESTART_LAG)
                      fail(position, $sformatf("the history record, first of segment %0d, follows %0d groups",
                                               segment, lag[segment]));
                    entry_position[segment] = position;
                    entry_time[segment] = longint'(record.time_field);
                  end
                  encoder.restart();
                  now = longint'(record.time_field);
                  history_left = int'(record.count);
                  need_group = (record.count != 0);
                  phase = PHASE_HISTORY;
                end

                default: begin
                  fail(position, "end record before the history record");
                  break;
                end
              endcase
            end

            // History section
            PHASE_HISTORY: begin
              case (record.kind)
                KIND_RESTART: begin
                  if (restarted.exists(segment) ||
                      (history_left == 0 && entry_position.exists(segment))) begin
                    fail(position, $sformatf("restart record in segment %0d, which has no restart due", segment));
                    break;
                  end
                  if (need_group) begin
                    fail(position, "restart record right after another record");
                    break;
                  end
                  if (record.ratio != 2'd0)
                    fail(position, "restart record in the history with a ratio other than 0");
                  if (!entry_position.exists(segment) && lag.exists(segment) && lag[segment] > RESTART_LAG)
                    fail(position, $sformatf("the restart record of segment %0d follows %0d groups",
                                             segment, lag[segment]));
                  if (!entry_position.exists(segment)) begin
                    entry_position[segment] = position;
                    entry_time[segment] = longint'(record.time_field);
                  end
                  restarted[segment] = 1'b1;
                  history_segments++;
                  encoder.restart();
                  if (history_left > 0) begin
                    if (longint'(record.time_field) != now)
                      fail(position, $sformatf("history restart at time %0d, next history cycle is %0d",
                                               record.time_field, now));
                    need_group = 1'b1;
                  end else begin
                    restart_before_end = longint'(record.time_field);
                    phase = PHASE_ENDING;
                  end
                end
                KIND_END: begin
                  if (history_left != 0) begin
                    fail(position, $sformatf("end record with %0d of %0d history groups missing",
                                             history_left, seen_history));
                    break;
                  end
                  if (!check_end(position, record, live_last, live_step, live_paused,
                                 live_pause_time, stop_limit))
                    break;
                  phase = after_end(position);
                end
                default: begin
                  fail(position, {kind_name(record.kind), " record in the history section, which",
                                  " is never decimated or paused (block specification 6.3)"});
                  break;
                end
              endcase
            end

            // Restart ahead of the end record
            PHASE_ENDING: begin
              if (record.kind != KIND_END) begin
                fail(position, $sformatf("%s record after the restart ahead of the end",
                                         kind_name(record.kind)));
                break;
              end
              if (longint'(record.time_field) != restart_before_end)
                fail(position, $sformatf("end at time %0d, the restart ahead of it at %0d",
                                         record.time_field, restart_before_end));
              if (!check_end(position, record, live_last, live_step, live_paused,
                             live_pause_time, stop_limit))
                break;
              phase = after_end(position);
            end

            // An end record that ran into this segment is followed here by a
            // restart and a second end record, both at the stop's time
            PHASE_CROSSED, PHASE_SECOND: begin
              if (record.kind != (phase == PHASE_CROSSED ? KIND_RESTART : KIND_END)) begin
                fail(position, $sformatf(
                  "%s record after an end record that runs into segment %0d, where a %s record must follow",
                  kind_name(record.kind), segment, phase == PHASE_CROSSED ? "restart" : "second end"));
                break;
              end
              if (longint'(record.time_field) != seen_stop_time || record.ratio != 2'd0)
                fail(position, $sformatf("%s record at time %0d ratio %0d, the stop is at %0d",
                                         kind_name(record.kind), record.time_field, record.ratio,
                                         seen_stop_time));
              if (phase == PHASE_CROSSED) begin
                if (entry_position.exists(segment))
                  fail(position, $sformatf("segment %0d already has its entry", segment));
                entry_position[segment] = position;
                entry_time[segment] = longint'(record.time_field);
                phase = PHASE_SECOND;
              end else begin
                phase = PHASE_PADDING;
              end
            end

            default: ;
          endcase

          position = position + RECORD_BITS;
          continue;
        end

        // Sample group
        if (phase != PHASE_LIVE && phase != PHASE_HISTORY) begin
          fail(position, "sample group where a record is due");
          break;
        end
        if (phase == PHASE_HISTORY && history_left == 0) begin
          fail(position, $sformatf("sample group after all %0d history groups", seen_history));
          break;
        end
        if (phase == PHASE_LIVE && stop_limit >= 0 && now >= stop_limit) begin
          fail(position, $sformatf("live group at time %0d, but the stop count ends live capture at %0d",
                                   now, stop_limit));
          break;
        end
        if (!store.sample.exists(now)) begin
          fail(position, $sformatf("group for time %0d, where no sample was driven", now));
          break;
        end
        if (!entry_position.exists(segment)) begin
          lag[segment] = lag.exists(segment) ? lag[segment] + 1 : 1;
          if (lag[segment] == RESTART_LAG + 1)
            fail(position, $sformatf("segment %0d has %0d groups and no restart record (block specification 4.3)",
                                     segment, lag[segment]));
        end
        sample = store.sample[now];
        code_position = position + 1;
        for (int c = 0; c < CHANNELS && !stop; c++) begin
          expected = encoder.code(c, sample.valid[c], sample.data[64*c +: 64]);
          seen = stream.read(code_position, int'(expected.length));
          if (code_position + expected.length > limit) begin
            if (complete)
              fail(code_position, "group cut off by the end of the stream");
            stop = 1'b1;
          end else if (seen != 128'(expected.bits)) begin
            fail(code_position, {
              $sformatf("%s group at time %0d, channel %0d (sample %h, valid %0b): ",
                        phase == PHASE_LIVE ? "live" : "history", now, c, sample.data[64*c +: 64],
                        sample.valid[c]),
              $sformatf("expected %s code %0h (%0d bits, first bit at the right), seen %0h",
                        code_name(expected.kind), expected.bits, expected.length, seen)});
            stop = 1'b1;
          end
          code_position = code_position + expected.length;
        end
        if (stop)
          break;

        group_at[position] = group_position.size();
        group_position.push_back(position);
        group_time.push_back(now);
        group_valid.push_back(sample.valid);
        group_live.push_back(phase == PHASE_LIVE);
        position = code_position;
        last_group = now;
        need_group = 1'b0;
        if (phase == PHASE_HISTORY) begin
          now = now + 1;
          history_left--;
        end else begin
          now = now + step;
        end
      end

      if (complete && expect_steady && (ratio_changes != 0 || record_count[KIND_PAUSE] != 0))
        errors.push_back($sformatf(
          "%s: %0d ratio changes and %0d pauses, but the stream fits the port and none may occur",
          name(), ratio_changes, record_count[KIND_PAUSE]));
    endfunction

    // Loss flags that the capture leaves in STATUS, as {Paused, Decimated}.
    // Decimated follows a live record at a keep ratio below 1, Paused a pause
    // record, unless the run cleared one during the capture.
    function bit [1:0] expected_loss();
      bit [1:0] flags;
      flags[0] = (expect_decimated >= 0) ? expect_decimated[0] : (lowest_ratio > 0);
      flags[1] = (expect_paused >= 0) ? expect_paused[0] : (record_count[KIND_PAUSE] > 0);
      return flags;
    endfunction

    // Time and ratio of a restart or ratio record ahead of a live group
    function bit next_group_record(longint position, record_t record, int phase,
                                   longint last_group, int step, bit [1:0] ratio,
                                   longint pause_time, inout longint change_low,
                                   longint stop_limit);
      longint time_value;
      int     new_step;
      longint cycle_low;
      longint cycle_high;
      longint kept;

      time_value = longint'(record.time_field);
      new_step   = ratio_step(record.ratio);
      if (time_value % new_step != 0)
        fail(position, $sformatf("group time %0d is not kept at a ratio of 1 in %0d (block specification 3.6)",
                                 time_value, new_step));
      if (stop_limit >= 0 && time_value >= stop_limit)
        fail(position, $sformatf("record for time %0d, after the stop at %0d", time_value, stop_limit));

      if (phase == PHASE_PAUSED) begin
        if (time_value <= pause_time)
          fail(position, $sformatf("first group after the pause at time %0d, the pause began at %0d",
                                   time_value, pause_time));
        if (!decimation && record.ratio != 2'd0)
          fail(position, "keep ratio changed with decimation disabled");
        if (record.ratio != ratio)
          change_low = pause_time;
        return 1'b1;
      end

      if (record.ratio == ratio) begin
        if (time_value != last_group + step) begin
          fail(position, $sformatf(
            "%s record skips from time %0d to %0d with no change of ratio and no pause",
            kind_name(record.kind), last_group, time_value));
          return 1'b0;
        end
        return 1'b1;
      end

      if (!decimation)
        fail(position, "keep ratio changed with decimation disabled (block specification 6.4)");
      if (record.ratio != ratio + 2'd1 && record.ratio != 2'd0)
        fail(position, $sformatf("keep ratio goes from %0d to %0d, more than one step down",
                                 ratio, record.ratio));

      // The change cycle c lies after the last kept cycle and no later than
      // the next one at the old ratio, and the new group is the first cycle
      // at or after c that the new ratio keeps.
      cycle_low  = -1;
      cycle_high = -1;
      for (longint c = last_group + 1; c <= last_group + step; c++) begin
        kept = ((c + new_step - 1) / new_step) * new_step;
        if (kept == time_value) begin
          if (cycle_low < 0)
            cycle_low = c;
          cycle_high = c;
        end
      end
      if (cycle_low < 0) begin
        fail(position, $sformatf(
          "ratio %0d from time %0d does not follow the last kept cycle %0d at a step of %0d",
          record.ratio, time_value, last_group, step));
        return 1'b0;
      end
      if (cycle_high < change_low + 16)
        fail(position, $sformatf("keep ratio changed by cycle %0d, less than 16 cycles after the change at %0d",
                                 cycle_high, change_low));
      change_low = cycle_low;
      return 1'b1;
    endfunction

    function int after_end(longint position);
      if ((position + RECORD_BITS - 1) / SEGMENT_BITS != position / SEGMENT_BITS)
        return PHASE_CROSSED;
      return PHASE_PADDING;
    endfunction

    function bit check_end(longint position, record_t record, longint live_last, int live_step,
                           bit live_paused, longint live_pause_time, longint stop_limit);
      longint stop_time;
      longint segment;
      stop_time = longint'(record.time_field);
      segment   = position / SEGMENT_BITS;
      seen_stop_time = stop_time;
      if (record.ratio != 2'd0)
        fail(position, $sformatf("end record with ratio %0d", record.ratio));
      if (stop_limit >= 0 && stop_time != stop_limit)
        fail(position, $sformatf("end at time %0d, the stop count ends live capture at %0d",
                                 stop_time, stop_limit));
      if (stop_limit < 0 && stop_after >= 0 && (stop_time < stop_after || stop_time > stop_before))
        fail(position, $sformatf("end at time %0d, the stop command reached the engine between %0d and %0d",
                                 stop_time, stop_after, stop_before));
      if (live_paused) begin
        if (live_pause_time > stop_time)
          fail(position, $sformatf("paused at %0d, after the stop at %0d", live_pause_time, stop_time));
      end else if (live_last >= 0) begin
        // A step down of the ratio in the last live cycles leaves no ratio
        // record, since no group is kept at the new ratio before the stop.
        // The gap then reaches the next cycle that the new ratio keeps.
        longint last_allowed;
        last_allowed = live_last + live_step;
        if (decimation && live_step < 4)
          last_allowed = (live_last / (2 * live_step) + 1) * (2 * live_step);
        if (stop_time <= live_last || stop_time > last_allowed)
          fail(position, $sformatf(
            "stop at time %0d, but the last live group was at %0d with a step of %0d, so live cycles are missing",
            stop_time, live_last, live_step));
      end
      if (!entry_position.exists(segment)) begin
        fail(position, $sformatf(
          "end record starts segment %0d, which has no restart or history record (block specification 6.6)",
          segment));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function void check_padding(longint position, bit complete);
      longint segment_end;
      longint limit;
      bit [255:0] word_value;
      bit [255:0] mask;
      content_bits = position;
      segment_end = ((position + SEGMENT_BITS - 1) / SEGMENT_BITS) * SEGMENT_BITS;
      limit = stream.available_bits();
      for (longint w = position / WORD_BITS; w < segment_end / WORD_BITS && w < stream.words.size(); w++) begin
        word_value = stream.words[w];
        if (w == position / WORD_BITS)
          mask = ~((256'd1 << (position % WORD_BITS)) - 256'd1);
        else
          mask = '1;
        if ((word_value & mask) != '0) begin
          fail(w * WORD_BITS, $sformatf("padding word is not zero: %h", word_value & mask));
          return;
        end
      end
      if (complete && limit < segment_end)
        fail(limit, $sformatf("the stream stops at word %0d, before the end of its segment at word %0d",
                              limit / WORD_BITS, segment_end / WORD_BITS));
      if (limit > segment_end)
        fail(segment_end, $sformatf("%0d words follow the padding of the last segment",
                                    (limit - segment_end) / WORD_BITS));
      end_bits = segment_end;
      finished = (limit == segment_end);
    endfunction

    // ------------------------------------------------------------------------
    // Index entries and page decode
    // ------------------------------------------------------------------------

    function int segment_count();
      return int'(end_bits / SEGMENT_BITS);
    endfunction

    // Newest segment held by a page
    function int page_segment(int page);
      int last;
      last = segment_count() - 1;
      return last - ((last - page) % pages + pages) % pages;
    endfunction

    function bit [63:0] expected_entry(int segment);
      longint offset;
      if (!entry_position.exists(segment))
        return '0;
      offset = entry_position[segment] - longint'(segment) * SEGMENT_BITS;
      return {1'b0, 15'(offset), entry_time[segment][47:0]};
    endfunction

    // The page and the page after it, as read from DRAM, decoded from the
    // page's own index entry and compared with the samples driven.
    function void check_page(int page, bit [63:0] entry, tce_stream view, output string error);
      int             segment;
      tce_decoder     decoder;
      longint         start;
      longint         absolute;
      longint         next_entry;
      int             expected_groups;
      trace_sample_t  want;
      trace_sample_t  seen;
      bit             clean;

      error   = "";
      segment = page_segment(page);
      if (!entry_position.exists(segment)) begin
        notes.push_back($sformatf("%s: page %0d holds no restart record of its own", name(), page));
        return;
      end
      if (entry != expected_entry(segment)) begin
        error = $sformatf("%s: INDEX[%0d] is %h, segment %0d needs %h (block specification 5.2)",
                          name(), page, entry, segment, expected_entry(segment));
        return;
      end
      for (int w = 0; w < SEGMENT_WORDS; w++)
        if (view.word(w) != stream.word(longint'(segment) * SEGMENT_WORDS + w)) begin
          error = $sformatf("%s: DRAM page %0d word %0d is %h, the capture wrote %h", name(), page,
                            w, view.word(w), stream.word(longint'(segment) * SEGMENT_WORDS + w));
          return;
        end

      decoder = new(depth, history_depth);
      start = longint'(entry[62:48]);
      clean = decoder.decode(view, start, SEGMENT_BITS, view.available_bits(), 1'b1);
      if (decoder.error != "") begin
        error = $sformatf("%s: page %0d from its entry: %s", name(), page, decoder.error);
        return;
      end
      if (!clean) begin
        error = $sformatf("%s: page %0d from its entry runs off its words at bit %0d", name(), page,
                          decoder.stop_reached);
        return;
      end
      if (decoder.records.size() == 0 || decoder.records[0].record.time_field != entry[47:0]) begin
        error = $sformatf("%s: page %0d entry time %0d differs from its record", name(), page,
                          entry[47:0]);
        return;
      end

      next_entry = entry_position.exists(segment + 1) ? entry_position[segment + 1] : content_bits;
      expected_groups = 0;
      foreach (group_position[i])
        if (group_position[i] >= entry_position[segment] && group_position[i] < next_entry)
          expected_groups++;
      if (decoder.groups.size() != expected_groups) begin
        error = $sformatf("%s: page %0d decodes %0d groups, the stream holds %0d from its entry",
                          name(), page, decoder.groups.size(), expected_groups);
        return;
      end

      foreach (decoder.groups[i]) begin
        absolute = longint'(segment) * SEGMENT_BITS + decoder.groups[i].position;
        if (!store.sample.exists(decoder.groups[i].time_value)) begin
          error = $sformatf("%s: page %0d group at time %0d, where no sample was driven", name(),
                            page, decoder.groups[i].time_value);
          return;
        end
        want = store.sample[decoder.groups[i].time_value];
        seen = decoder.groups[i].sample;
        for (int c = 0; c < CHANNELS; c++)
          if (!want.valid[c])
            want.data[64*c +: 64] = '0;
        if (seen != want) begin
          error = $sformatf("%s: page %0d group at time %0d decodes to valid %b data %h, driven valid %b data %h",
                            name(), page, decoder.groups[i].time_value, seen.valid, seen.data,
                            want.valid, want.data);
          return;
        end
        if (!group_at.exists(absolute) || group_time[group_at[absolute]] != decoder.groups[i].time_value) begin
          error = $sformatf("%s: page %0d group at bit %0d does not match the stream", name(), page,
                            absolute);
          return;
        end
      end
    endfunction

  endclass

endpackage
