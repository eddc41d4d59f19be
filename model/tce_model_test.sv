// =============================================================================
// tce_model_test.sv    Model and decoder against hand-worked cases
// =============================================================================

`timescale 1ns/1ps

module tce_model_test;

  import tce_model_pkg::*;

  typedef struct {
    bit            is_record;
    record_t       record;
    trace_sample_t sample;
  } item_t;

  string      case_file;
  int         depth;
  int         history_depth;
  bit         expect_pass;
  bit         expected_bits[$];
  bit [255:0] expected_words[int];
  int         expected_word_count;
  bit         padded;
  item_t      items[$];
  string      problems[$];

  // --------------------------------------------------------------------------
  // Case file reader
  // --------------------------------------------------------------------------

  function automatic bit [2:0] kind_code(string name);
    case (name)
      "restart": return KIND_RESTART;
      "history": return KIND_HISTORY;
      "ratio":   return KIND_RATIO;
      "pause":   return KIND_PAUSE;
      "end":     return KIND_END;
      default:   return 3'd7;
    endcase
  endfunction

  task automatic read_case(string path);
    int         file;
    string      line;
    string      keyword;
    string      text;
    string      valid_text;
    bit [63:0]  value;
    bit [63:0]  channel_data [4];
    bit [47:0]  time_value;
    int         ratio;
    int         count;
    int         index;
    bit [255:0] word_value;
    item_t      item;

    depth = 8;
    history_depth = BASE_HISTORY_DEPTH;
    expect_pass = 1'b1;
    padded = 1'b0;
    expected_word_count = -1;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("CASE FAIL %s: cannot open", path);
      $finish;
    end

    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "\n")
        continue;
      keyword = "";
      void'($sscanf(line, "%s", keyword));

      case (keyword)
        "depth":
          void'($sscanf(line, "depth %d", depth));
        "history_depth":
          void'($sscanf(line, "history_depth %d", history_depth));
        "record": begin
          void'($sscanf(line, "record %s %h %d %d", text, time_value, ratio, count));
          item = '{default: '0};
          item.is_record = 1'b1;
          item.record = make_record(kind_code(text), longint'(time_value), ratio[1:0], count);
          items.push_back(item);
        end
        "group": begin
          void'($sscanf(line, "group %s %h %h %h %h", valid_text, channel_data[0],
                        channel_data[1], channel_data[2], channel_data[3]));
          item = '{default: '0};
          for (int c = 0; c < 4; c++) begin
            item.sample.valid[c] = (valid_text.getc(3 - c) == "1");
            item.sample.data[64*c +: 64] = channel_data[c];
          end
          items.push_back(item);
        end
        "bits":
          for (int i = 4; i < line.len(); i++)
            if (line.getc(i) == "0" || line.getc(i) == "1")
              expected_bits.push_back(line.getc(i) == "1");
        "pad":
          padded = 1'b1;
        "words":
          void'($sscanf(line, "words %d", expected_word_count));
        "expect": begin
          void'($sscanf(line, "expect %s", text));
          expect_pass = (text == "pass");
        end
        default:
          if (keyword.substr(0, 3) == "word") begin
            index = keyword.substr(4, keyword.len() - 1).atoi();
            void'($sscanf(line, "%s %h", text, word_value));
            expected_words[index] = word_value;
          end
      endcase
    end
    $fclose(file);
  endtask

  // --------------------------------------------------------------------------
  // Case checks
  // --------------------------------------------------------------------------

  function automatic tce_stream model_stream();
    tce_stream  stream;
    tce_encoder encoder;
    stream  = new();
    encoder = new(depth);
    foreach (items[i]) begin
      if (items[i].is_record) begin
        stream.append_record(items[i].record);
        if (items[i].record.kind == KIND_RESTART || items[i].record.kind == KIND_HISTORY)
          encoder.restart();
      end else begin
        stream.append_group(encoder.group(items[i].sample));
      end
    end
    if (padded)
      stream.pad();
    return stream;
  endfunction

  // The expected stream as the case states it, built from its bits or words
  function automatic tce_stream case_stream(tce_stream model);
    tce_stream stream;
    stream = new();
    if (expected_bits.size() > 0) begin
      foreach (expected_bits[i])
        stream.append(384'(expected_bits[i]), 1);
    end else begin
      for (int w = 0; w < model.words.size(); w++)
        stream.words.push_back(expected_words.exists(w) ? expected_words[w] : '0);
      stream.length = model.length;
    end
    return stream;
  endfunction

  function automatic void compare_model(tce_stream model);
    if (expected_bits.size() > 0) begin
      if (model.length != expected_bits.size())
        problems.push_back($sformatf("model gives %0d bits, the case %0d", model.length,
                                     expected_bits.size()));
      foreach (expected_bits[i])
        if (i < model.length && model.read_bit(i) != expected_bits[i]) begin
          problems.push_back($sformatf("stream bit %0d: model %0b, case %0b", i,
                                       model.read_bit(i), expected_bits[i]));
          break;
        end
    end
    foreach (expected_words[w])
      if (model.word(w) != expected_words[w])
        problems.push_back($sformatf("word %0d: model %h, case %h", w, model.word(w),
                                     expected_words[w]));
    if (expected_word_count >= 0 && model.words.size() != expected_word_count)
      problems.push_back($sformatf("model gives %0d words, the case %0d", model.words.size(),
                                   expected_word_count));
    if (expected_word_count >= 0)
      for (int w = 0; w < model.words.size(); w++)
        if (!expected_words.exists(w) && model.word(w) != '0) begin
          problems.push_back($sformatf("word %0d of the padding is not zero", w));
          break;
        end
  endfunction

  function automatic void compare_decoder(tce_stream stream);
    tce_decoder    decoder;
    int            group_count;
    int            record_count;
    longint        now;
    int            step;
    trace_sample_t want;
    trace_sample_t seen;

    decoder = new(depth, history_depth);
    void'(decoder.decode(stream, 0, stream.available_bits(), stream.length, items[0].is_record));
    if (decoder.error != "")
      problems.push_back({"decoder: ", decoder.error});

    group_count = 0;
    record_count = 0;
    now = 0;
    step = 1;
    foreach (items[i]) begin
      if (items[i].is_record) begin
        if (record_count >= decoder.records.size()) begin
          problems.push_back($sformatf("decoder lost record %0d", record_count));
          return;
        end
        if (decoder.records[record_count].record != items[i].record)
          problems.push_back($sformatf("decoded record %0d differs", record_count));
        if (items[i].record.kind != KIND_PAUSE && items[i].record.kind != KIND_END) begin
          now  = longint'(items[i].record.time_field);
          step = ratio_step(items[i].record.ratio);
        end
        record_count++;
      end else begin
        if (group_count >= decoder.groups.size()) begin
          problems.push_back($sformatf("decoder lost group %0d", group_count));
          return;
        end
        want = items[i].sample;
        seen = decoder.groups[group_count].sample;
        for (int c = 0; c < 4; c++)
          if (!want.valid[c])
            want.data[64*c +: 64] = '0;
        if (seen != want)
          problems.push_back($sformatf("decoded group %0d differs: %h, case %h", group_count,
                                       seen, want));
        if (decoder.groups[group_count].time_value != now)
          problems.push_back($sformatf("decoded group %0d at time %0d, case %0d", group_count,
                                       decoder.groups[group_count].time_value, now));
        now = now + step;
        group_count++;
      end
    end
    if (decoder.groups.size() != group_count)
      problems.push_back($sformatf("decoder found %0d groups, the case %0d",
                                   decoder.groups.size(), group_count));
  endfunction

  // --------------------------------------------------------------------------
  // Run one case
  // --------------------------------------------------------------------------

  initial begin
    tce_stream model;
    tce_stream expected;

    if (!$value$plusargs("case=%s", case_file)) begin
      $display("CASE FAIL: no +case=FILE given");
      $finish;
    end
    read_case(case_file);
    if (items.size() == 0)
      problems.push_back("no items");
    else begin
      model    = model_stream();
      expected = case_stream(model);
      compare_model(model);
      compare_decoder(expected);
    end

    foreach (problems[i])
      $display("  %s: %s", case_file, problems[i]);
    if (problems.size() == 0 && expect_pass)
      $display("CASE PASS %s: model and decoder agree", case_file);
    else if (problems.size() != 0 && !expect_pass)
      $display("CASE PASS %s: the corruption is seen", case_file);
    else if (expect_pass)
      $display("CASE FAIL %s: model or decoder disagrees", case_file);
    else
      $display("CASE FAIL %s: the corruption is not seen", case_file);
    $finish;
  end

endmodule
