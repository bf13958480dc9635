module rsr_tb_recorder #(
  parameter int MAX_RECORDS = 2048,
  parameter int MAX_FRAMES = 16384
) (
  input logic       rec_clk,
  input logic [7:0] rec_data,
  input logic       rec_frame,
  input logic       rec_ready,
  input logic       rst_n
);

  localparam int SOURCES = 5;
  localparam int RECORDS = 4;
  localparam int PERIOD = 256;
  localparam int BLOCK_SAMPLES = 128;
  localparam int QUASAR_WORDS = 133;

  // EXPECTED DATA
  logic [15:0]  quasar_table [8 * 2 * PERIOD];  // four settings, then four changed ones
  logic [31:0]  table_setting [8];               // QCFG value of each table
  logic [127:0] expected [MAX_RECORDS];
  int           expected_count = 0;

  // CHECK CONTROL
  logic framing = 1'b1;          // judge the bus timing and frame structure
  logic cut_once = 1'b0;         // a quasar block whose frame was cut may not be sent again
  logic checking = 1'b1;         // compare payloads and flags
  logic loose_records = 1'b0;    // records may be skipped, as after a full buffer or a framer reset
  logic keep_quasar = 1'b0;      // keep every quasar frame that completes
  logic records_closed = 1'b0;   // no record may arrive
  logic gaps_allowed = 1'b0;
  int   cuts_allowed = 0;
  int   compare_seconds = 1;     // last second whose blocks are compared, one more for each early marker
  longint compare_until [16];    // frame of each second from which the samples leave the tables
  logic restart_gap [SOURCES];   // next frame must carry the gap flag
  logic restart_zero [SOURCES];  // next frame must also carry sequence 0
  logic new_epoch [SOURCES];     // block time may restart
  logic from_zero [4];           // next block must start at time 0.0
  int   restarts [SOURCES];      // announcements so far
  int   frames_at_restart [SOURCES];

  // RESULTS
  int     errors = 0;
  int     words = 0;
  int     frames [SOURCES];
  int     cut_frames = 0;
  int     blocks_checked = 0;
  int     missing_blocks [4];
  int     record_position = 0;
  int     records_received = 0;
  int     records_missing = 0;
  longint last_gap_frame [SOURCES];  // marker frame of the last gap seen, for the recovery check
  logic   delivered [4][MAX_FRAMES];
  logic [15:0] kept_headers [$];
  logic [31:0] kept_words [$];       // 66 payload words of each kept frame
  longint frame_now = -1;            // marker frame count of the digitizer

  // PER SOURCE STATE
  logic        seen [SOURCES];
  logic [4:0]  last_sequence [SOURCES];
  logic        block_seen [4];
  logic        cut_seen [4];
  logic [31:0] cut_seconds [4];  // time of the last block whose frame was cut
  logic [31:0] cut_sample [4];
  logic [31:0] last_seconds [4];
  logic [31:0] last_sample [4];
  logic [31:0] setting_now [4];   // QCFG of the blocks arriving
  logic [31:0] setting_next [4];  // QCFG last written

  // BUS STATE
  logic [7:0]  high_byte;
  logic        high_frame;
  logic [15:0] buffer [$];
  int          length = 0;
  logic        in_frame = 1'b0;
  logic        need_idle = 1'b0;
  realtime     last_change = 0;
  realtime     last_edge = 0;
  int          ready_low_edges = 0;    // rising rec_clk edges since rec_ready fell

  // A frame answers to the announcements made before its header, so these
  // are taken when the header arrives.
  logic        due_gap;
  logic        due_zero;
  logic        due_epoch;
  logic        due_zero_time;
  logic        due_closed;
  int          due_restarts;

  initial begin
    for (int s = 0; s < SOURCES; s++) begin
      restart_gap[s] = 1'b1;
      restart_zero[s] = 1'b1;
      new_epoch[s] = 1'b1;
      restarts[s] = 0;
      frames_at_restart[s] = 0;
      seen[s] = 1'b0;
      frames[s] = 0;
      last_sequence[s] = '0;
      last_gap_frame[s] = -1;
    end
    for (int s = 0; s < 16; s++) begin
      compare_until[s] = longint'(MAX_FRAMES);
    end
    for (int b = 0; b < 4; b++) begin
      from_zero[b] = 1'b0;
      block_seen[b] = 1'b0;
      cut_seen[b] = 1'b0;
      missing_blocks[b] = 0;
      setting_now[b] = '0;
      setting_next[b] = '0;
      for (int m = 0; m < MAX_FRAMES; m++) begin
        delivered[b][m] = 1'b0;
      end
    end
  end

  function automatic void fail(input string message);
    if (!framing) begin
      return;
    end
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t recorder bus: %s", $time, message);
    end
  endfunction

  // ANNOUNCEMENTS FROM THE TOP
  // Every reset forces a gap. A chip or framer reset also restarts the
  // sequence numbers, and a chip or datapath reset restarts the block time.
  function automatic void expect_restart(input logic sequence_zero, input logic datapath);
    for (int s = 0; s < SOURCES; s++) begin
      restart_gap[s] = 1'b1;
      restarts[s]++;
      frames_at_restart[s] = frames[s];
      if (sequence_zero) begin
        restart_zero[s] = 1'b1;
      end
      if (datapath) begin
        new_epoch[s] = 1'b1;
      end
    end
    cuts_allowed++;
  endfunction

  // A datapath soft reset keeps QCFG, so each enabled ring starts its next
  // block with the first sample after the reset. Call before expect_restart.
  function automatic void expect_zero_time();
    for (int b = 0; b < 4; b++) begin
      from_zero[b] = setting_now[b][0] && setting_next[b] == setting_now[b];
    end
  endfunction

  // QCFG
  // A new setting takes effect at the buffer's next block boundary, and the
  // first block with it carries the gap flag.
  function automatic void setting_written(input int number, input logic [31:0] value);
    setting_next[number] = value & 32'h000F_0F01;
  endfunction

  function automatic void registers_reset();
    for (int b = 0; b < 4; b++) begin
      setting_next[b] = '0;
      setting_now[b] = '0;
    end
  endfunction

  function automatic logic [3:0] slot_of(input logic [31:0] setting);
    return {setting[8], setting[9], setting[10], setting[11]};
  endfunction

  // DDR WINDOW
  // Data must be stable from 4.0 ns before to 1.5 ns after each rec_clk edge.
  // The chip reset takes rec_clk low and clears the outputs at once, so edges
  // and changes while rst_n is low are not judged, nor any before the first
  // reset, when a netlist starts from random state.
  logic reset_seen = 1'b0;
  logic judged;

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  assign judged = rst_n && reset_seen;

  always @(rec_data or rec_frame) begin
    if ($realtime - last_edge < 1.5 && last_edge > 0 && judged) begin
      fail($sformatf("rec_data changed %.2f ns after a rec_clk edge", $realtime - last_edge));
    end
    last_change = $realtime;
  end

  always @(negedge rec_ready) begin
    ready_low_edges = 0;
  end

  // BYTES AND WORDS
  always @(posedge rec_clk) begin
    if ($realtime - last_change < 4.0 && judged) begin
      fail($sformatf("rec_data changed %.2f ns before a rising rec_clk edge", $realtime - last_change));
    end
    last_edge = $realtime;
    high_byte = rec_data;
    high_frame = rec_frame;
    if (!rec_ready) begin
      ready_low_edges++;
    end
  end

  always @(negedge rec_clk) begin
    if (judged) begin
      if ($realtime - last_change < 4.0) begin
        fail($sformatf("rec_data changed %.2f ns before a falling rec_clk edge", $realtime - last_change));
      end
      last_edge = $realtime;
      if (rec_frame !== high_frame) begin
        fail("rec_frame differs between the two bytes of a word");
      end
      take_word(high_frame, {high_byte, rec_data});
    end
  end

  function automatic int frame_length(input logic [15:0] header);
    if (header[15:12] != 4'hA || header[11:9] > 3'd4) begin
      return 0;
    end
    return header[11:9] == 3'd4 ? 1 + 2 * RECORDS * (header[2:0] + 1) : QUASAR_WORDS;
  endfunction

  function automatic void take_word(input logic in_word, input logic [15:0] value);
    words++;
    if (!in_word) begin
      if (in_frame && buffer.size() < length) begin
        cut_frame();
      end
      if (value != 16'h0000) begin
        fail($sformatf("idle word 0x%04x is not zero", value));
      end
      in_frame = 1'b0;
      need_idle = 1'b0;
      return;
    end

    if (need_idle) begin
      fail("a frame follows the previous one without an idle word");
      need_idle = 1'b0;
    end
    if (!in_frame) begin
      in_frame = 1'b1;
      buffer.delete();
      length = frame_length(value);
      if (value[11:9] < SOURCES) begin
        due_gap = restart_gap[value[11:9]];
        due_zero = restart_zero[value[11:9]];
        due_epoch = new_epoch[value[11:9]];
        due_zero_time = value[11:9] < 4 && from_zero[value[10:9]];
        due_closed = records_closed;
        due_restarts = restarts[value[11:9]];
      end
      if (length == 0) begin
        fail($sformatf("bad frame header 0x%04x", value));
        length = 1;
      end
      if (!rec_ready && ready_low_edges > 8) begin
        fail($sformatf("frame started %0d rec_clk cycles after rec_ready fell", ready_low_edges));
      end
    end
    buffer.push_back(value);
    if (buffer.size() == length) begin
      complete_frame();
      need_idle = 1'b1;
      in_frame = 1'b0;
      length = 0;
    end
  endfunction

  function automatic void cut_frame();
    logic [2:0] source;
    cut_frames++;
    source = buffer[0][11:9];
    if (cuts_allowed == 0) begin
      fail($sformatf("frame of source %0d cut after %0d of %0d words with no reset", source, buffer.size(), length));
    end
    if (source < SOURCES) begin
      restart_gap[source] = 1'b1;
    end
    if (source < 4 && buffer.size() >= 5) begin
      cut_seen[source[1:0]] = 1'b1;
      cut_seconds[source[1:0]] = {1'b0, buffer[1][14:0], buffer[2]};
      cut_sample[source[1:0]] = {buffer[3], buffer[4]};
    end
  endfunction

  // FRAMES
  function automatic void complete_frame();
    logic [15:0] header;
    logic [2:0]  source;
    logic        gap;
    logic [4:0]  sequence_number;

    header = buffer[0];
    source = header[11:9];
    gap = header[8];
    sequence_number = header[7:3];
    frames[source]++;
    if (gap) begin
      last_gap_frame[source] = frame_now;
    end

    if (checking) begin
      if (due_gap && !gap) begin
        fail($sformatf("source %0d: first frame after a reset has no gap flag", source));
      end
      if (due_zero && sequence_number != 0) begin
        fail($sformatf("source %0d: first frame after a restart has sequence %0d", source, sequence_number));
      end
      if (!gap && seen[source] && sequence_number != last_sequence[source] + 5'd1) begin
        fail($sformatf("source %0d: sequence %0d follows %0d without a gap", source, sequence_number,
                       last_sequence[source]));
      end
    end
    seen[source] = 1'b1;
    last_sequence[source] = sequence_number;

    if (source < 4 && keep_quasar) begin
      kept_headers.push_back(header);
      for (int k = 0; k < 66; k++) begin
        kept_words.push_back(payload(k));
      end
    end

    if (source < 4) begin
      if (header[2:0] != 3'd0) begin
        fail($sformatf("quasar header 0x%04x has a record count", header));
      end
      quasar_block(source, gap);
    end else begin
      record_frame(gap, header[2:0] + 1);
    end
    if (restarts[source] == due_restarts) begin
      if (source < 4) begin
        from_zero[source[1:0]] = 1'b0;
      end
      restart_gap[source] = 1'b0;
      restart_zero[source] = 1'b0;
      new_epoch[source] = 1'b0;
    end
  endfunction

  function automatic logic [31:0] payload(input int index);
    return {buffer[1 + 2 * index], buffer[2 + 2 * index]};
  endfunction

  function automatic int table_index(input int table_number, input longint frame);
    longint position;
    position = frame < PERIOD ? frame : PERIOD + frame % PERIOD;
    return table_number * 2 * PERIOD + int'(position);
  endfunction

  // QUASAR BLOCKS
  function automatic void quasar_block(input int number, input logic gap);
    logic [31:0] seconds;
    logic [31:0] sample;
    logic        block_gap;
    logic        contiguous;
    logic        later;
    logic        switching;
    logic [31:0] start;
    int          table_number;
    longint      first;
    longint      step;
    logic [31:0] word;
    logic [31:0] want;
    int          bad;

    block_gap = payload(0)[31];
    seconds = {1'b0, payload(0)[30:0]};
    sample = payload(1);
    if (block_gap && !gap) begin
      fail($sformatf("quasar %0d: block gap flag without the header gap flag", number));
    end
    if (due_epoch) begin
      cut_seen[number] = 1'b0;
    end
    if (cut_once && cut_seen[number] && seconds == cut_seconds[number] && sample == cut_sample[number]) begin
      fail($sformatf("quasar %0d: block at %0d.%0d sent again after its frame was cut", number, seconds, sample));
    end

    // Setting change: the new block follows the old one's last sample
    switching = gap && setting_next[number] != setting_now[number];
    if (switching) begin
      if (block_seen[number] && setting_now[number][0] && setting_next[number][0] && !due_epoch
          && seconds == last_seconds[number] && checking) begin
        start = last_sample[number] + 32'd2048;
        if (5'(slot_of(setting_next[number])) >= 5'(slot_of(setting_now[number])) + 5'd2) begin
          start = start - 32'd16;
        end
        if (sample != start) begin
          fail($sformatf("quasar %0d: first block with the new QCFG at sample %0d, expected %0d", number, sample,
                         start));
        end
      end
      setting_now[number] = setting_next[number];
    end

    // Continuity of block times
    if (block_seen[number] && !switching) begin
      contiguous = seconds == last_seconds[number] && sample == last_sample[number] + 32'd2048;
      later = seconds > last_seconds[number] || (seconds == last_seconds[number] && sample > last_sample[number]);
      if (contiguous) begin
        if (gap && checking && !due_gap && !gaps_allowed && !due_epoch) begin
          fail($sformatf("quasar %0d: gap flag on a block that follows its predecessor", number));
        end
      end else if (last_seconds[number] == 0 && seconds == 1) begin
        // The first marker realigns the time between two blocks.
      end else if (seconds > last_seconds[number] && int'(seconds) <= compare_seconds) begin
        // So does an early marker, and a second can be shorter than a block.
      end else if (later && seconds == last_seconds[number] && !due_epoch) begin
        step = longint'(sample - last_sample[number]);
        if (step % 2048 == 0) begin
          missing_blocks[number] += int'(step / 2048) - 1;
        end else if (checking) begin
          fail($sformatf("quasar %0d: block at sample %0d is off the block grid", number, sample));
        end
        if (!gap && checking) begin
          fail($sformatf("quasar %0d: %0d samples skipped without the gap flag", number, step - 2048));
        end
      end else if (due_epoch) begin
        if (!gap && checking) begin
          fail($sformatf("quasar %0d: block time restarts without the gap flag", number));
        end
      end else if (checking) begin
        fail($sformatf("quasar %0d: block at %0d.%0d after %0d.%0d, sent twice or out of order", number, seconds,
                       sample, last_seconds[number], last_sample[number]));
      end
    end
    if (due_zero_time && checking && !switching && (seconds != 0 || sample != 0)) begin
      fail($sformatf("quasar %0d: first block after the datapath reset starts at %0d.%0d", number, seconds, sample));
    end
    block_seen[number] = 1'b1;
    last_seconds[number] = seconds;
    last_sample[number] = sample;

    // Payload against the model, once the marker has set the time
    table_number = -1;
    if (setting_now[number] == table_setting[number]) begin
      table_number = number;
    end else if (setting_now[number] == table_setting[4 + number]) begin
      table_number = 4 + number;
    end
    if (seconds == 0 || int'(seconds) > compare_seconds || !checking || table_number < 0) begin
      return;
    end
    if (sample % 16 != 0) begin
      fail($sformatf("quasar %0d: block sample %0d is not a frame start", number, sample));
      return;
    end
    first = longint'(sample) / 16;
    if (first + BLOCK_SAMPLES > compare_until[seconds[3:0]]) begin
      return;
    end
    bad = 0;
    for (int k = 0; k < 64; k++) begin
      word = payload(2 + k);
      want = {quasar_table[table_index(table_number, first + 2 * k + 1)],
              quasar_table[table_index(table_number, first + 2 * k)]};
      if (word != want) begin
        if (bad == 0) begin
          fail($sformatf("quasar %0d: block at frame %0d word %0d is 0x%08x, model 0x%08x", number, first, 2 + k, word,
                         want));
        end
        bad++;
      end
    end
    blocks_checked++;
    if (bad == 0 && first + BLOCK_SAMPLES <= MAX_FRAMES) begin
      for (int m = 0; m < BLOCK_SAMPLES; m++) begin
        delivered[number][first + m] = 1'b1;
      end
    end
  endfunction

  // TONE RECORDS
  function automatic void record_frame(input logic gap, input int count);
    logic [127:0] record;
    logic [127:0] want;
    int           found;

    for (int r = 0; r < count; r++) begin
      record = {payload(4 * r), payload(4 * r + 1), payload(4 * r + 2), payload(4 * r + 3)};
      records_received++;
      if (!checking) begin
        continue;
      end
      if (due_closed) begin
        fail($sformatf("record 0x%032x arrived after the tracker was reset", record));
        continue;
      end

      if (!loose_records) begin
        if (record_position >= expected_count) begin
          fail($sformatf("record 0x%032x is beyond the model's %0d", record, expected_count));
        end else if (record != expected[record_position]) begin
          fail($sformatf("record %0d is 0x%032x, model 0x%032x", record_position, record,
                         expected[record_position]));
        end
        record_position++;
        continue;
      end

      // Records may have been discarded: find this one by tone and time.
      found = -1;
      for (int k = record_position; k < expected_count; k++) begin
        if (expected[k][127:125] == record[127:125] && expected[k][95:32] == record[95:32]) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("record 0x%032x is not in the model after record %0d", record, record_position));
        continue;
      end
      want = expected[found];
      if ((record & ~(128'h1 << 123)) != (want & ~(128'h1 << 123))) begin
        fail($sformatf("record %0d is 0x%032x, model 0x%032x", found, record, want));
      end
      if (found > record_position && !record[123] && !gap) begin
        fail($sformatf("records %0d to %0d lost with neither the lost flag nor a gap", record_position, found - 1));
      end
      records_missing += found - record_position;
      record_position = found + 1;
    end
  endfunction

  // RESULTS FOR THE TOP
  function automatic int delivered_frames(input longint first, input longint last, input logic [3:0] enabled);
    int count;
    logic all;
    count = 0;
    for (longint m = first; m < last; m++) begin
      all = 1'b1;
      for (int b = 0; b < 4; b++) begin
        if (enabled[b] && !delivered[b][m]) begin
          all = 1'b0;
        end
      end
      if (all) begin
        count++;
      end
    end
    return count;
  endfunction

endmodule
