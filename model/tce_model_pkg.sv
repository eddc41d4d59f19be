// =============================================================================
// tce_model_pkg.sv    Reference encoder, stream builder and decoder
// =============================================================================

package tce_model_pkg;

  // ==========================================================================
  // Stream constants
  // ==========================================================================

  localparam int CHANNELS        = 4;
  localparam int WORD_BITS       = 256;
  localparam int SEGMENT_WORDS   = 128;
  localparam int SEGMENT_BITS    = WORD_BITS * SEGMENT_WORDS;
  localparam int RECORD_BITS     = 64;
  localparam int MAX_DEPTH       = 12;
  localparam int RESTART_LAG     = 5;

  // Capture ring depths of the two parts
  localparam int BASE_HISTORY_DEPTH = 128;
  localparam int DEEP_HISTORY_DEPTH = 256;

  localparam bit [2:0] KIND_RESTART = 3'd0;
  localparam bit [2:0] KIND_HISTORY = 3'd1;
  localparam bit [2:0] KIND_RATIO   = 3'd2;
  localparam bit [2:0] KIND_PAUSE   = 3'd3;
  localparam bit [2:0] KIND_END     = 3'd4;

  localparam bit [1:0] CODE_IDLE    = 2'd0;
  localparam bit [1:0] CODE_HIT     = 2'd1;
  localparam bit [1:0] CODE_DELTA   = 2'd2;
  localparam bit [1:0] CODE_LITERAL = 2'd3;

  // ==========================================================================
  // Types
  // ==========================================================================

  // Channel c sits in data[64c +: 64], as on trc_data.
  typedef struct packed {
    bit [3:0]   valid;
    bit [255:0] data;
  } trace_sample_t;

  typedef struct packed {
    bit [1:0]  kind;
    bit [6:0]  length;
    bit [65:0] bits;
  } code_t;

  typedef struct packed {
    bit [8:0]   length;
    bit [264:0] bits;
  } group_t;

  typedef struct packed {
    bit [2:0]  kind;
    bit [47:0] time_field;
    bit [1:0]  ratio;
    bit [8:0]  count;
    bit        spare;
  } record_t;

  // ==========================================================================
  // Field helpers
  // ==========================================================================

  function automatic int significant_bits(bit [63:0] value);
    bit [63:0] magnitude;
    int        count;
    magnitude = value[63] ? ~value : value;
    count = 1;
    for (int i = 0; i < 64; i++)
      if (magnitude[i])
        count = i + 2;
    return count;
  endfunction

  function automatic int hit_index_bits(int depth);
    return $clog2(depth);
  endfunction

  function automatic int ratio_step(bit [1:0] ratio);
    return 1 << ratio;
  endfunction

  function automatic bit [63:0] record_word(record_t record);
    return {record.spare, record.count, record.ratio, record.time_field, record.kind, 1'b1};
  endfunction

  function automatic record_t record_fields(bit [63:0] word);
    record_t record;
    record.kind       = word[3:1];
    record.time_field = word[51:4];
    record.ratio      = word[53:52];
    record.count      = word[62:54];
    record.spare      = word[63];
    return record;
  endfunction

  function automatic record_t make_record(bit [2:0] kind, longint time_value,
                                          bit [1:0] ratio, int count);
    record_t record;
    record.kind       = kind;
    record.time_field = time_value[47:0];
    record.ratio      = ratio;
    record.count      = count[8:0];
    record.spare      = 1'b0;
    return record;
  endfunction

  // ==========================================================================
  // History depth and fill
  // ==========================================================================

  // ID bits 17:16 give the depth as 128 << code. Codes 2 and 3 are not
  // defined and give 0.
  function automatic int history_depth_of(bit [1:0] code);
    return (code <= 2'd1) ? BASE_HISTORY_DEPTH << code : 0;
  endfunction

  // The fill count after a number of recorded cycles, saturated at the depth.
  // It is also the history count of a capture triggered then.
  function automatic int history_fill(longint recorded, int history_depth);
    if (recorded <= 0)
      return 0;
    return (recorded < longint'(history_depth)) ? int'(recorded) : history_depth;
  endfunction

  // STATUS bits 17:10 hold fill bits 7:0 and bit 37 holds fill bit 8
  function automatic int status_fill(bit [63:0] status);
    return 256 * int'(status[37]) + int'(status[17:10]);
  endfunction

  function automatic string kind_name(bit [2:0] kind);
    case (kind)
      KIND_RESTART: return "restart";
      KIND_HISTORY: return "history";
      KIND_RATIO:   return "ratio";
      KIND_PAUSE:   return "pause";
      KIND_END:     return "end";
      default:      return $sformatf("kind %0d", kind);
    endcase
  endfunction

  function automatic string code_name(bit [1:0] kind);
    case (kind)
      CODE_IDLE:  return "idle";
      CODE_HIT:   return "hit";
      CODE_DELTA: return "delta";
      default:    return "literal";
    endcase
  endfunction

  // ==========================================================================
  // Encoder
  // ==========================================================================

  class tce_encoder;

    int        depth;
    int        index_bits;
    bit [63:0] entry    [CHANNELS][MAX_DEPTH];
    bit        occupied [CHANNELS][MAX_DEPTH];
    int        pointer  [CHANNELS];
    bit [63:0] base     [CHANNELS];

    function new(int depth);
      this.depth = depth;
      index_bits = hit_index_bits(depth);
      restart();
    endfunction

    function void restart();
      for (int c = 0; c < CHANNELS; c++) begin
        pointer[c] = 0;
        base[c]    = '0;
        for (int i = 0; i < MAX_DEPTH; i++)
          occupied[c][i] = 1'b0;
      end
    endfunction

    // Codes one channel's sample and updates its dictionary and base
    function code_t code(int channel, bit valid, bit [63:0] sample);
      code_t     result;
      bit [63:0] difference;
      bit [63:0] payload_mask;
      int        width;

      result = '0;
      if (!valid) begin
        result.kind   = CODE_IDLE;
        result.length = 7'd2;
        return result;
      end

      for (int i = 0; i < depth; i++) begin
        if (occupied[channel][i] && entry[channel][i] == sample) begin
          result.kind   = CODE_HIT;
          result.length = 7'(2 + index_bits);
          result.bits   = 66'(CODE_HIT) | (66'(i) << 2);
          base[channel] = sample;
          return result;
        end
      end

      difference = sample - base[channel];
      width = significant_bits(difference);
      if (width <= 32) begin
        payload_mask  = (64'd1 << width) - 64'd1;
        result.kind   = CODE_DELTA;
        result.length = 7'(7 + width);
        result.bits   = 66'(CODE_DELTA) | (66'(width - 1) << 2) | (66'(difference & payload_mask) << 7);
      end else begin
        result.kind   = CODE_LITERAL;
        result.length = 7'd66;
        result.bits   = 66'(CODE_LITERAL) | (66'(sample) << 2);
      end

      entry[channel][pointer[channel]]    = sample;
      occupied[channel][pointer[channel]] = 1'b1;
      pointer[channel] = (pointer[channel] + 1) % depth;
      base[channel]    = sample;
      return result;
    endfunction

    function group_t group(trace_sample_t sample);
      group_t result;
      code_t  channel_code;
      result = '0;
      result.length = 9'd1;
      for (int c = 0; c < CHANNELS; c++) begin
        channel_code = code(c, sample.valid[c], sample.data[64*c +: 64]);
        result.bits   = result.bits | (265'(channel_code.bits) << result.length);
        result.length = result.length + 9'(channel_code.length);
      end
      return result;
    endfunction

  endclass

  // ==========================================================================
  // Stream of 256-bit words
  // ==========================================================================

  class tce_stream;

    bit [255:0] words[$];
    longint     length;

    function new();
      length = 0;
    endfunction

    function bit [255:0] word(longint index);
      if (index < 0 || index >= words.size())
        return '0;
      return words[index];
    endfunction

    function longint available_bits();
      return longint'(words.size()) * WORD_BITS;
    endfunction

    // Up to 128 bits from stream bit position, least significant first
    function bit [127:0] read(longint position, int width);
      bit [767:0] window;
      bit [127:0] mask;
      longint     index;
      int         offset;
      index  = position >>> 8;
      offset = int'(position & 255);
      window = {word(index + 2), word(index + 1), word(index)};
      window = window >> offset;
      mask   = (width >= 128) ? '1 : ((128'd1 << width) - 128'd1);
      return window[127:0] & mask;
    endfunction

    function bit read_bit(longint position);
      bit [255:0] value;
      value = word(position >>> 8);
      return value[position & 255];
    endfunction

    function void append(bit [383:0] value, int width);
      bit [767:0] window;
      bit [383:0] mask;
      longint     index;
      int         offset;
      mask   = (width >= 384) ? '1 : ((384'd1 << width) - 384'd1);
      index  = length >>> 8;
      offset = int'(length & 255);
      window = 768'(value & mask) << offset;
      while (longint'(words.size()) < ((length + width + 255) >>> 8))
        words.push_back('0);
      for (int i = 0; i < 3; i++)
        if (index + i < words.size())
          words[index + i] = words[index + i] | window[256*i +: 256];
      length = length + width;
    endfunction

    function void append_record(record_t record);
      append(384'(record_word(record)), RECORD_BITS);
    endfunction

    function void append_group(group_t group);
      append(384'(group.bits), int'(group.length));
    endfunction

    // Zero fill to the end of the current segment
    function void pad();
      longint segment_end;
      segment_end = ((length + SEGMENT_BITS - 1) / SEGMENT_BITS) * SEGMENT_BITS;
      while (longint'(words.size()) < segment_end / WORD_BITS)
        words.push_back('0);
      length = segment_end;
    endfunction

  endclass

  // ==========================================================================
  // Decoder
  // ==========================================================================

  typedef struct {
    longint        position;
    longint        time_value;
    trace_sample_t sample;
  } decoded_group_t;

  typedef struct {
    longint  position;
    record_t record;
  } decoded_record_t;

  // Rebuilds samples and timestamps from a restart or history record. The
  // decode stops at the end record, or at the first restart or history record
  // at or beyond stop_position, which starts the next page's own decode.
  class tce_decoder;

    int              depth;
    int              history_depth;
    int              index_bits;
    decoded_group_t  groups[$];
    decoded_record_t records[$];
    string           error;
    bit              ended;
    longint          stop_reached;

    bit [63:0] entry    [CHANNELS][MAX_DEPTH];
    bit        occupied [CHANNELS][MAX_DEPTH];
    int        pointer  [CHANNELS];
    bit [63:0] base     [CHANNELS];

    function new(int depth, int history_depth = BASE_HISTORY_DEPTH);
      this.depth         = depth;
      this.history_depth = history_depth;
      index_bits = hit_index_bits(depth);
    endfunction

    function void restart();
      for (int c = 0; c < CHANNELS; c++) begin
        pointer[c] = 0;
        base[c]    = '0;
        for (int i = 0; i < MAX_DEPTH; i++)
          occupied[c][i] = 1'b0;
      end
    endfunction

    function void learn(int channel, bit [63:0] value, bit miss);
      if (miss) begin
        entry[channel][pointer[channel]]    = value;
        occupied[channel][pointer[channel]] = 1'b1;
        pointer[channel] = (pointer[channel] + 1) % depth;
      end
      base[channel] = value;
    endfunction

    // Returns 1 when the decode ends cleanly, and 0 when it runs into limit
    // or an error. Without a leading record the decode starts from a restart
    // state at time 0 and ratio 0.
    function bit decode(tce_stream stream, longint start, longint stop_position,
                        longint limit, bit start_with_record);
      longint        position;
      longint        now;
      bit [1:0]      ratio;
      bit            paused;
      bit            first;
      record_t       record;
      trace_sample_t sample;
      bit [1:0]      prefix;
      bit [63:0]     value;
      bit [63:0]     difference;
      int            width;
      int            index;

      groups.delete();
      records.delete();
      error = "";
      ended = 1'b0;
      position = start;
      now = 0;
      ratio = 2'd0;
      paused = 1'b0;
      first = 1'b1;
      restart();

      if (!start_with_record)
        first = 1'b0;

      forever begin
        if (position >= limit) begin
          stop_reached = position;
          if (first)
            error = "no record at the start position";
          return 1'b0;
        end

        // Record
        if (stream.read_bit(position)) begin
          if (position + RECORD_BITS > limit) begin
            stop_reached = position;
            return 1'b0;
          end
          record = record_fields(stream.read(position, RECORD_BITS));
          if (!first && position >= stop_position &&
              (record.kind == KIND_RESTART || record.kind == KIND_HISTORY)) begin
            stop_reached = position;
            return 1'b1;
          end
          if (first && record.kind != KIND_RESTART && record.kind != KIND_HISTORY) begin
            error = $sformatf("bit %0d: %s record where a restart or history record must start",
                              position, kind_name(record.kind));
            return 1'b0;
          end
          if (record.spare) begin
            error = $sformatf("bit %0d: %s record with bit 63 set", position, kind_name(record.kind));
            return 1'b0;
          end
          if (record.kind == KIND_HISTORY && int'(record.count) > history_depth) begin
            error = $sformatf("bit %0d: history count %0d is over the history depth %0d", position,
                              record.count, history_depth);
            return 1'b0;
          end
          first = 1'b0;
          records.push_back('{position, record});
          position = position + RECORD_BITS;
          case (record.kind)
            KIND_RESTART, KIND_HISTORY: begin
              restart();
              now    = longint'(record.time_field);
              ratio  = record.ratio;
              paused = 1'b0;
            end
            KIND_RATIO: begin
              now    = longint'(record.time_field);
              ratio  = record.ratio;
              paused = 1'b0;
            end
            KIND_PAUSE:
              paused = 1'b1;
            KIND_END: begin
              ended = 1'b1;
              stop_reached = position;
              return 1'b1;
            end
            default: begin
              error = $sformatf("bit %0d: record of unused kind %0d", position - RECORD_BITS,
                                record.kind);
              return 1'b0;
            end
          endcase
          continue;
        end

        // Sample group
        if (first) begin
          error = $sformatf("bit %0d: sample group where a record must start", position);
          return 1'b0;
        end
        if (paused) begin
          error = $sformatf("bit %0d: sample group after a pause record", position);
          return 1'b0;
        end
        sample = '0;
        groups.push_back('{position, now, sample});
        position = position + 1;
        for (int c = 0; c < CHANNELS; c++) begin
          prefix = stream.read(position, 2);
          position = position + 2;
          case (prefix)
            CODE_IDLE: ;
            CODE_HIT: begin
              index = int'(stream.read(position, index_bits));
              position = position + index_bits;
              if (index >= depth || !occupied[c][index]) begin
                error = $sformatf("bit %0d: channel %0d hits empty entry %0d", position, c, index);
                return 1'b0;
              end
              value = entry[c][index];
              sample.valid[c] = 1'b1;
              sample.data[64*c +: 64] = value;
              learn(c, value, 1'b0);
            end
            CODE_DELTA: begin
              width = int'(stream.read(position, 5)) + 1;
              position = position + 5;
              difference = 64'(stream.read(position, width));
              position = position + width;
              if (difference[width - 1])
                difference = difference | ~((64'd1 << width) - 64'd1);
              value = base[c] + difference;
              sample.valid[c] = 1'b1;
              sample.data[64*c +: 64] = value;
              learn(c, value, 1'b1);
            end
            default: begin
              value = 64'(stream.read(position, 64));
              position = position + 64;
              sample.valid[c] = 1'b1;
              sample.data[64*c +: 64] = value;
              learn(c, value, 1'b1);
            end
          endcase
        end
        // A group cut off by the end of the words is not taken
        if (position > limit) begin
          stop_reached = groups[groups.size() - 1].position;
          void'(groups.pop_back());
          return 1'b0;
        end
        groups[groups.size() - 1].sample = sample;
        now = now + ratio_step(ratio);
      end
    endfunction

  endclass

endpackage
