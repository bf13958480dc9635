module rsr_tb;

  localparam int MAX_ENTRIES = 512;
  localparam int MAX_RECORDS = 2048;

  // CORE REGISTERS
  localparam logic [14:0] ID = 15'h0000;
  localparam logic [14:0] CTRL = 15'h0001;
  localparam logic [14:0] STATUS = 15'h0002;
  localparam logic [14:0] SCRATCH = 15'h0003;
  localparam logic [14:0] TIME_SECONDS = 15'h0004;
  localparam logic [14:0] TIME_SAMPLE = 15'h0005;
  localparam logic [14:0] BUS_TIMEOUTS = 15'h0006;
  localparam logic [14:0] REVISION = 15'h0007;
  localparam logic [14:0] QCFG = 15'h0008;
  localparam logic [14:0] QDROP = 15'h000C;
  localparam logic [31:0] ID_VALUE = 32'h5253_5201;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0300;  // base 0x03, metal 0x0
  localparam logic [31:0] DROPPED = 32'h0000_0004;         // STATUS bit 2

  // TRACKER REGISTERS
  localparam logic [14:0] TONE_CONFIG = 15'h0100;
  localparam logic [14:0] COMMIT_SECONDS = 15'h0120;
  localparam logic [14:0] COMMIT_SAMPLE = 15'h0121;
  localparam logic [14:0] COMMIT_CONTROL = 15'h0122;
  localparam logic [14:0] TRACKER_STATUS = 15'h0123;
  localparam logic [14:0] TRACKER_ERRORS = 15'h0124;
  localparam logic [14:0] TRACKER_DROPS = 15'h0125;
  localparam logic [14:0] TRACKER_LOST = 15'h0126;

  logic       smp_clk = 1'b0;
  logic [7:0] dig_i;
  logic [7:0] dig_q;
  logic       dig_marker;
  logic       rec_clk;
  logic [7:0] rec_data;
  logic       rec_frame;
  logic       rec_ready = 1'b1;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       spi_miso;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  logic [3:0] scan_out;

  real    period_ns = 10.0;
  string  test = "workload";
  int     seed = 1;
  string  folder;
  int     errors = 0;
  realtime watchdog_limit = 2ms;

  // CASE FILES
  localparam int RUN_FRAMES = 0;
  localparam int ENTRIES = 1;
  localparam int RECORDS = 2;
  localparam int RECORDS_DUE = 3;
  localparam int WINDOW_FIRST = 4;
  localparam int WINDOW_LAST = 5;
  localparam int QCFG_FIRST = 6;
  localparam int LAST_COMMIT = 10;
  localparam int QCFG_CHANGED = 11;
  localparam int CASE_TAPS = 15;
  localparam int OWN_PATTERN = 16;
  localparam int CUT_ENTRIES = 17;
  localparam int CUT_COUNT = 18;
  localparam int CUTS = 19;

  logic [31:0]  setup [32];
  logic [111:0] entries [MAX_ENTRIES];
  int           program_next = 0;

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(0.5 * period_ns * 1ns);
      smp_clk = ~smp_clk;
    end
  end

  // DESIGN AND DRIVERS
  donegal_rsr dut (
    .smp_clk    (smp_clk),
    .dig_i      (dig_i),
    .dig_q      (dig_q),
    .dig_marker (dig_marker),
    .rec_clk    (rec_clk),
    .rec_data   (rec_data),
    .rec_frame  (rec_frame),
    .rec_ready  (rec_ready),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  rsr_tb_digitizer digitizer (
    .smp_clk    (smp_clk),
    .dig_i      (dig_i),
    .dig_q      (dig_q),
    .dig_marker (dig_marker)
  );

  rsr_tb_spi_master spi (
    .sck  (spi_sck),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  rsr_tb_recorder #(
    .MAX_RECORDS (MAX_RECORDS)
  ) recorder (
    .rec_clk   (rec_clk),
    .rec_data  (rec_data),
    .rec_frame (rec_frame),
    .rec_ready (rec_ready),
    .rst_n     (rst_n)
  );

  // FRAME COUNT FOR THE RECEIVER
  always @(posedge smp_clk) begin
    recorder.frame_now <= digitizer.frame();
  end

  // REC_CLK PERIOD
  realtime rec_clk_rise = 0;

  // A reset that falls with a rec_clk edge may leave a pulse of no width.
  always @(posedge rec_clk) begin
    if (!rst_n) begin
      rec_clk_rise = 0;
    end else begin
      if (recorder.framing && rec_clk_rise > 0) begin
        if ($realtime - rec_clk_rise < 1.999 * period_ns || $realtime - rec_clk_rise > 2.001 * period_ns) begin
          fail($sformatf("rec_clk period %.3f ns", $realtime - rec_clk_rise));
        end
      end
      rec_clk_rise = $realtime;
    end
  end

  always @(negedge rst_n) begin
    rec_clk_rise = 0;
  end

  // REC_CLK LOW IN RESET
  logic reset_held = 1'b0;  // rst_n was already low at the previous edge

  always @(posedge smp_clk) begin
    if (reset_held && !rst_n && !test_mode && recorder.framing && rec_clk !== 1'b0) begin
      fail("rec_clk runs while rst_n is low");
    end
    reset_held = !rst_n;
  end

  // LAUNCH EDGES
  // rec_data and rec_frame leave on rising smp_clk edges and rec_clk on
  // falling ones. This holds for the RTL and for netlists without delays.
  logic reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  always @(rec_data or rec_frame) begin
    if (reset_seen && rst_n && !test_mode && smp_clk !== 1'b1) begin
      fail("rec_data changed away from a rising smp_clk edge");
    end
  end

  always @(rec_clk) begin
    if (reset_seen && rst_n && !test_mode && smp_clk !== 1'b0) begin
      fail("rec_clk changed away from a falling smp_clk edge");
    end
  end

  // SCAN OUTPUTS LOW
  always @(posedge smp_clk) begin
    if (rst_n && !test_mode && scan_out !== 4'h0) begin
      fail($sformatf("scan_out is %b outside test mode", scan_out));
    end
  end

  // HELPERS
  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t %s: %s", $time, test, message);
    end
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge smp_clk);
  endtask

  task automatic wait_frame(input longint frame);
    while (digitizer.frame() < frame) begin
      @(posedge smp_clk);
    end
  endtask

  task automatic expect_read(input logic [14:0] address, input logic [31:0] value, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    spi.read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: 0x%04x reads 0x%08x, expected 0x%08x under 0x%08x", what, address, data, value, mask));
    end
  endtask

  task automatic read_value(input logic [14:0] address, output logic [31:0] data);
    spi.read(address, data);
  endtask

  task automatic register_write(input logic [14:0] address, input logic [31:0] data);
    spi.write(address, data);
    if (address >= QCFG && address < QCFG + 15'd4) begin
      recorder.setting_written(int'(address - QCFG), data);
    end
  endtask

  // RESETS
  // rst_n falls at a random point of a 20 ns out_clk cycle, so over the runs
  // it meets every phase of the transfers between smp_clk and out_clk.
  task automatic chip_reset(input real length_ns);
    #($urandom_range(0, 1999) * 10ps);
    rst_n = 1'b0;
    recorder.expect_restart(1'b1, 1'b1);
    recorder.registers_reset();
    recorder.records_closed = 1'b1;
    #(length_ns * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic datapath_reset();
    spi.write(CTRL, 32'h1);
    recorder.expect_zero_time();
    recorder.expect_restart(1'b0, 1'b1);
    recorder.records_closed = 1'b1;
    digitizer.restart(32);
  endtask

  task automatic framer_reset();
    spi.write(CTRL, 32'h2);
    recorder.expect_restart(1'b1, 1'b0);
    recorder.loose_records = 1'b1;
  endtask

  // BRING-UP
  // The first frame may start 50 ns after rst_n rises, the least the core needs.
  task automatic bring_up();
    // Asynchronous resets act on an edge in simulation. rst_n starts high long
    // enough for the reset synchronizers to release, so that every internal
    // reset falls when rst_n does, flops behind closed clock gates included.
    cycles(4);
    rst_n = 1'b0;
    recorder.expect_restart(1'b1, 1'b1);
    recorder.registers_reset();
    cycles(4);
    #(3ns);
    rst_n = 1'b1;
    recorder.records_closed = 1'b0;
    #(50ns);
    digitizer.restart(16);
  endtask

  task automatic load_case();
    folder = $sformatf("tests/cases/%s", test);
    $readmemh({folder, "/setup.hex"}, setup);
    $readmemh({folder, "/program.hex"}, entries);
    $readmemh({folder, "/quasar.hex"}, recorder.quasar_table);
    $readmemh({folder, "/records.hex"}, recorder.expected);
    if (setup[OWN_PATTERN] != 0) begin
      $readmemh({folder, "/pattern.hex"}, digitizer.pattern);
    end else begin
      $readmemh("tests/cases/pattern.hex", digitizer.pattern);
    end
    recorder.expected_count = int'(setup[RECORDS]);
    for (int b = 0; b < 4; b++) begin
      recorder.table_setting[b] = setup[QCFG_FIRST + b];
      recorder.table_setting[4 + b] = setup[QCFG_CHANGED + b];
    end
  endtask

  // PROGRAM
  task automatic run_program(input int last);
    logic [15:0] start;
    logic [15:0] deadline;
    logic [15:0] access;
    logic [31:0] data;
    logic [31:0] mask;

    while (program_next < last) begin
      {start, deadline, access, data, mask} = entries[program_next];
      wait_frame(longint'(start));
      if (access[15]) begin
        // The bench reads the case files of the release, so REVISION is
        // judged against the bench's own value.
        if (access[14:0] == REVISION) begin
          data = REVISION_VALUE;
        end
        expect_read(access[14:0], data, mask, $sformatf("program entry %0d", program_next));
      end else begin
        register_write(access[14:0], data);
      end
      if (digitizer.frame() > longint'(deadline)) begin
        fail($sformatf("program entry %0d finished at frame %0d, after its deadline %0d", program_next,
                       digitizer.frame(), deadline));
      end
      program_next++;
    end
  endtask

  // FINAL CHECKS
  task automatic check_records_due();
    if (recorder.record_position < int'(setup[RECORDS_DUE])) begin
      fail($sformatf("%0d of the %0d records due arrived", recorder.record_position, setup[RECORDS_DUE]));
    end
  endtask

  task automatic check_resumed(input string what);
    for (int b = 0; b < 4; b++) begin
      if (setup[QCFG_FIRST + b][0] && recorder.frames[b] == recorder.frames_at_restart[b]) begin
        fail($sformatf("quasar %0d sent no frame after %s", b, what));
      end
    end
  endtask

  task automatic check_traffic();
    for (int b = 0; b < 4; b++) begin
      if (setup[QCFG_FIRST + b][0] && recorder.frames[b] == 0) begin
        fail($sformatf("quasar %0d sent no frame", b));
      end
    end
    if (recorder.blocks_checked == 0) begin
      fail("no quasar block was compared with the model");
    end
  endtask

  // WORKLOAD
  // A frame of the window counts once every enabled ring buffer has delivered
  // its sample, and each dropped tone sample takes one sample off. The cycles
  // are those the digitizer driver counted between the window's first frames.
  task automatic run_workload();
    logic [31:0] drops;
    logic [31:0] quasar_drops;
    logic [3:0]  enabled;
    longint      first;
    longint      last;
    longint      spanned;
    int          complete;
    longint      samples;
    longint      lost;

    bring_up();
    run_program(int'(setup[ENTRIES]));
    wait_frame(longint'(setup[RUN_FRAMES]));

    first = longint'(setup[WINDOW_FIRST]);
    last = longint'(setup[WINDOW_LAST]);
    spanned = digitizer.frame_cycle(last) - digitizer.frame_cycle(first);
    for (int b = 0; b < 4; b++) begin
      enabled[b] = setup[QCFG_FIRST + b][0];
    end
    complete = recorder.delivered_frames(first, last, enabled);
    read_value(TRACKER_DROPS, drops);
    quasar_drops = 0;
    for (int b = 0; b < 4; b++) begin
      logic [31:0] count;
      read_value(QDROP + 15'(b), count);
      quasar_drops += count & 32'hFFFF;
    end
    samples = 16 * longint'(complete) - longint'(drops);
    lost = 128 * longint'(quasar_drops) + longint'(drops);
    if (complete != last - first) begin
      fail($sformatf("%0d of the %0d frames in the window reached the recorder bus", complete, last - first));
    end
    $display("FIGURE samples_per_kcycle %.3f", 1000.0 * real'(samples) / real'(spanned));
    $display("FIGURE lost_samples %0d", lost);
    $display("FIGURE cycles %0d", digitizer.cycle);
    $display("FIGURE window_start_ns %.1f", digitizer.frame_time[first] / 1ns);
    $display("FIGURE window_end_ns %.1f", digitizer.frame_time[last] / 1ns);
    check_records_due();
    check_traffic();
  endtask

  // RETUNE AND DUMPS
  // The dumps run also pauses the recorder briefly and often, well inside
  // what the buffers hold, so nothing may be lost.
  task automatic run_programmed();
    bring_up();
    if (test == "dumps") begin
      fork
        forever begin
          #($urandom_range(2000, 20000) * 1ns);
          rec_ready = 1'b0;
          #($urandom_range(20, 3000) * 1ns);
          rec_ready = 1'b1;
        end
      join_none
    end
    run_program(int'(setup[ENTRIES]));
    wait_frame(longint'(setup[RUN_FRAMES]));
    check_records_due();
    check_traffic();
  endtask

  // RECORDER STALL
  // rec_ready stays low for 400 us, longer than a ring holds, so every ring
  // and the record buffer overflow.
  task automatic run_stall();
    logic [31:0] count;
    logic [31:0] lost;
    longint      recovered;

    bring_up();
    run_program(int'(setup[ENTRIES]));
    wait_frame(400);
    recorder.gaps_allowed = 1'b1;
    recorder.loose_records = 1'b1;
    rec_ready = 1'b0;
    wait_frame(400 + 2500);
    rec_ready = 1'b1;
    recovered = 4400;
    wait_frame(recovered);
    recorder.gaps_allowed = 1'b0;
    wait_frame(longint'(setup[RUN_FRAMES]));
    expect_read(STATUS, DROPPED | 32'h3, 32'hFFFF_FFFF, "STATUS after the ring discards");
    expect_read(STATUS, 32'h3, 32'hFFFF_FFFF, "STATUS read again after the ring discards");

    for (int b = 0; b < 4; b++) begin
      read_value(QDROP + 15'(b), count);
      if (count[15:0] != 16'(recorder.missing_blocks[b])) begin
        fail($sformatf("QDROP%0d is %0d, the bus misses %0d blocks", b, count[15:0], recorder.missing_blocks[b]));
      end
      if (setup[QCFG_FIRST + b][0] && count[15:0] == 0) begin
        fail($sformatf("ring buffer %0d did not overflow", b));
      end
      if (recorder.last_gap_frame[b] >= recovered) begin
        fail($sformatf("quasar %0d still had a gap at frame %0d after recovery", b, recorder.last_gap_frame[b]));
      end
    end
    read_value(TRACKER_LOST, lost);
    if (lost != 32'(recorder.records_missing) || lost == 0) begin
      fail($sformatf("tracker lost %0d records, the bus misses %0d", lost, recorder.records_missing));
    end
    expect_read(TRACKER_DROPS, 32'h0, 32'hFFFF_FFFF, "tracker drops");

    datapath_reset();
    for (int b = 0; b < 4; b++) begin
      expect_read(QDROP + 15'(b), 32'h0, 32'hFFFF, "QDROP after the datapath reset");
    end
    expect_read(TRACKER_LOST, 32'h0, 32'hFFFF, "records lost after the datapath reset");
    $display("stall: ring discards %0d %0d %0d %0d, records lost %0d", recorder.missing_blocks[0],
             recorder.missing_blocks[1], recorder.missing_blocks[2], recorder.missing_blocks[3], lost);
    check_traffic();
  endtask

  // SPI
  task automatic run_spi();
    logic [31:0] data;
    logic [31:0] seconds;
    logic [31:0] sample;
    longint      frame;
    int          lengths [8] = '{1, 5, 15, 16, 17, 31, 46, 47};

    bring_up();
    run_program(int'(setup[ENTRIES]));

    spi.write(SCRATCH, 32'hA5A5_0F0F);
    foreach (lengths[k]) begin
      spi.abort(1'b1, SCRATCH, $urandom, lengths[k]);
      expect_read(SCRATCH, 32'hA5A5_0F0F, 32'hFFFF_FFFF, $sformatf("write aborted after %0d bits", lengths[k]));
    end
    spi.abort(1'b0, ID, 32'h0, 20);
    expect_read(ID, ID_VALUE, 32'hFFFF_FFFF, "read after an aborted read");
    spi.abort(1'b0, TONE_CONFIG, 32'h0, 40);
    expect_read(SCRATCH, 32'hA5A5_0F0F, 32'hFFFF_FFFF, "read after an aborted tracker read");

    // Clock edges beyond the end of a frame
    spi.frame({1'b0, SCRATCH}, 32'h600D_F00D, 60, data);
    expect_read(SCRATCH, 32'h600D_F00D, 32'hFFFF_FFFF, "write with extra spi_sck edges");
    spi.frame({1'b1, ID}, 32'h0, 64, data);
    if (data != ID_VALUE) begin
      fail($sformatf("read with extra spi_sck edges gave 0x%08x", data));
    end

    // Time snapshot
    frame = digitizer.frame();
    read_value(TIME_SECONDS, seconds);
    read_value(TIME_SAMPLE, sample);
    if (seconds != 1) begin
      fail($sformatf("TIME_SECONDS is %0d after the first marker", seconds));
    end
    if (longint'(sample) < 16 * frame || longint'(sample) > 16 * (frame + 20)) begin
      fail($sformatf("TIME_SAMPLE %0d does not match frame %0d", sample, frame));
    end
    spi.write(TIME_SECONDS, 32'hFFFF_FFFF);
    expect_read(TIME_SAMPLE, sample, 32'hFFFF_FFFF, "TIME_SAMPLE after a write to TIME_SECONDS");
    expect_read(STATUS, 32'h3, 32'h7, "STATUS running and aligned");
    expect_read(BUS_TIMEOUTS, 32'h0, 32'hFFFF, "bus timeouts");

    // Blocks under the changed QCFG values
    wait_frame(longint'(setup[RUN_FRAMES]));
    for (int b = 0; b < 4; b++) begin
      if (recorder.setting_now[b] != setup[QCFG_CHANGED + b]) begin
        fail($sformatf("quasar %0d sent no block with QCFG 0x%08x", b, setup[QCFG_CHANGED + b]));
      end
    end
    check_traffic();
  endtask

  // OVERLAPPING RESET
  // rst_n is low from the fifth to the fourteenth rising spi_sck edge of a
  // write while spi_cs_n stays low, so the request rises long after release.
  task automatic overlapped_write(input logic [31:0] value);
    fork
      spi.write(SCRATCH, value);
      begin
        wait (spi.bit_index == 5);
        rst_n = 1'b0;
        recorder.expect_restart(1'b1, 1'b1);
        recorder.registers_reset();
        recorder.records_closed = 1'b1;
        wait (spi.bit_index == 14);
        rst_n = 1'b1;
      end
    join
    expect_read(SCRATCH, 32'h0, 32'hFFFF_FFFF, "write that overlapped rst_n");
  endtask

  task automatic restart_quasar();
    for (int b = 0; b < 4; b++) begin
      register_write(QCFG + 15'(b), setup[QCFG_FIRST + b]);
    end
  endtask

  // COMMIT AT EACH RESET
  // The case enables no tone, so these commits change no record. A commit is
  // armed for a time that no frame reaches before the reset. After it the
  // commit registers read zero, and a commit armed with the time left at
  // zero fires at the next frame start, since every frame time is at least
  // {0, 0}, and has taken effect before ten COMMIT_CONTROL reads are over.
  task automatic arm_late_commit(input string what);
    spi.write(COMMIT_SECONDS, 32'hFFFF_FFFF);
    spi.write(COMMIT_SAMPLE, 32'hFFFF_FFFF);
    spi.write(COMMIT_CONTROL, 32'h0000_0080);
    expect_read(COMMIT_SECONDS, 32'hFFFF_FFFF, 32'hFFFF_FFFF, {"COMMIT_SECONDS before ", what});
    expect_read(COMMIT_SAMPLE, 32'hFFFF_FFFF, 32'hFFFF_FFFF, {"COMMIT_SAMPLE before ", what});
    expect_read(COMMIT_CONTROL, 32'h0000_0180, 32'h0000_03FF, {"COMMIT_CONTROL armed before ", what});
  endtask

  task automatic expect_commit_reset(input string what);
    logic [31:0] control;
    expect_read(COMMIT_SECONDS, 32'h0, 32'hFFFF_FFFF, {"COMMIT_SECONDS after ", what});
    expect_read(COMMIT_SAMPLE, 32'h0, 32'hFFFF_FFFF, {"COMMIT_SAMPLE after ", what});
    expect_read(COMMIT_CONTROL, 32'h0, 32'h0000_03FF, {"COMMIT_CONTROL after ", what});
    spi.write(COMMIT_CONTROL, 32'h0000_0001);
    repeat (10) begin
      read_value(COMMIT_CONTROL, control);
      if (!control[8]) begin
        break;
      end
    end
    if (control[8]) begin
      fail({"a commit at time zero is still armed after ", what});
    end
    expect_read(TRACKER_STATUS, 32'h0000_0001, 32'h0000_FFFF, {"tone 0 on predicts set 1 after the commit after ", what});
  endtask

  // EACH RESET ALONE
  task automatic run_reset_alone();
    bring_up();
    run_program(int'(setup[ENTRIES]));
    wait_frame(400);

    // Chip reset
    arm_late_commit("rst_n");
    chip_reset(20.0);
    #(50ns);
    expect_read(SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after rst_n");
    expect_read(QCFG, 32'h0, 32'hFFFF_FFFF, "QCFG0 after rst_n");
    expect_read(REVISION, REVISION_VALUE, 32'hFFFF_FFFF, "REVISION after rst_n");
    digitizer.restart(16);
    restart_quasar();
    recorder.records_closed = 1'b0;
    expect_commit_reset("rst_n");
    wait_frame(400);
    check_resumed("the chip reset");

    // Datapath soft reset
    spi.write(SCRATCH, 32'h1234_5678);
    arm_late_commit("the datapath reset");
    datapath_reset();
    expect_read(QDROP, 32'h0, 32'hFFFF, "QDROP0 after the datapath reset");
    expect_read(QCFG + 15'd1, setup[QCFG_FIRST + 1], 32'hFFFF_FFFF, "QCFG1 after the datapath reset");
    expect_read(TONE_CONFIG, 32'h0, 32'h1, "tone 0 after the datapath reset");
    expect_read(REVISION, REVISION_VALUE, 32'hFFFF_FFFF, "REVISION after the datapath reset");
    expect_commit_reset("the datapath reset");
    wait_frame(400);
    check_resumed("the datapath reset");

    // Framer soft reset
    framer_reset();
    expect_read(SCRATCH, 32'h1234_5678, 32'hFFFF_FFFF, "SCRATCH after the framer reset");
    expect_read(REVISION, REVISION_VALUE, 32'hFFFF_FFFF, "REVISION after the framer reset");
    wait_frame(digitizer.frame() + 400);
    check_resumed("the framer reset");
    for (int b = 0; b < 4; b++) begin
      expect_read(QDROP + 15'(b), 32'h0, 32'hFFFF, "QDROP after the framer reset");
    end

    // SPI clear
    spi.abort(1'b1, SCRATCH, 32'hFFFF_FFFF, 23);
    expect_read(SCRATCH, 32'h1234_5678, 32'hFFFF_FFFF, "SCRATCH after an aborted write");

    // Overlapping reset
    overlapped_write(32'hDEAD_BEEF);
    expect_read(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the overlapping reset");
    digitizer.restart(16);
    restart_quasar();
    recorder.records_closed = 1'b0;
    wait_frame(400);
    check_resumed("the overlapping reset");
    check_traffic();
  endtask

  // FIRST ACCESS AFTER EACH RESET
  task automatic run_first_access();
    longint      released;
    longint      requested;
    longint      elapsed;
    logic [31:0] seconds;
    logic [31:0] sample;

    // The program opens with a SCRATCH write and read 50 ns after rst_n rises.
    bring_up();
    run_program(int'(setup[ENTRIES]));
    wait_frame(300);

    // Early frame after rst_n
    // spi_cs_n falls as rst_n rises, before the first smp_clk edge, so the
    // frame must be ignored. Frames that start later but within 50 ns may go
    // either way and are not judged.
    chip_reset(20.0);
    released = digitizer.cycle;
    spi.write(SCRATCH, 32'h7777_7777);
    expect_read(SCRATCH, 32'h0, 32'hFFFF_FFFF, "frame that started as rst_n rose");
    expect_read(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after an early frame");

    // Without a marker the sample count runs from the first sample after
    // release, two smp_clk edges after rst_n rises. The snapshot is taken
    // within five cycles of the sixteenth spi_sck edge of the read.
    fork
      read_value(TIME_SECONDS, seconds);
      begin
        wait (spi.bit_index == 16);
        requested = digitizer.cycle;
      end
    join
    read_value(TIME_SAMPLE, sample);
    elapsed = requested - released;
    if (seconds != 0 || longint'(sample) < elapsed - 2 || longint'(sample) > elapsed + 5) begin
      fail($sformatf("time %0d.%0d, %0d cycles after rst_n rose", seconds, sample, elapsed));
    end
    expect_read(STATUS, 32'h1, 32'h7, "STATUS running, not aligned");

    // Overlapping read
    fork
      expect_read(ID, 32'h0, 32'hFFFF_FFFF, "read that overlapped rst_n");
      begin
        wait (spi.bit_index == 20);
        rst_n = 1'b0;
        #(20ns);
        rst_n = 1'b1;
      end
    join
    expect_read(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after an overlapped read");

    overlapped_write(32'h5555_AAAA);
    spi.write(SCRATCH, 32'h3C3C_3C3C);
    expect_read(SCRATCH, 32'h3C3C_3C3C, 32'hFFFF_FFFF, "first write after the overlapping reset");

    // Soft resets
    digitizer.restart(16);
    restart_quasar();
    recorder.records_closed = 1'b0;
    wait_frame(300);
    datapath_reset();
    digitizer.restart(1200);
    spi.write(TONE_CONFIG + 15'd3, 32'h0004_0051);
    expect_read(TONE_CONFIG + 15'd3, 32'h0004_0051, 32'h0FFF_00F1, "tracker write after the datapath reset");
    expect_read(CTRL, 32'h0, 32'h3, "CTRL after the datapath reset");
    expect_read(STATUS, 32'h1, 32'h7, "STATUS after the datapath reset");
    expect_read(TIME_SECONDS, 32'h0, 32'hFFFF_FFFF, "TIME_SECONDS after the datapath reset");
    wait_frame(1);
    expect_read(STATUS, 32'h3, 32'h7, "STATUS after the marker");
    expect_read(TIME_SECONDS, 32'h1, 32'hFFFF_FFFF, "TIME_SECONDS after the marker");
    wait_frame(300);
    check_resumed("the datapath reset");
    framer_reset();
    expect_read(TONE_CONFIG + 15'd3, 32'h0004_0051, 32'h0FFF_00F1, "tracker read after the framer reset");
    wait_frame(digitizer.frame() + 300);
    check_resumed("the framer reset");

    // Marker held through reset, with no other marker due
    digitizer.restart(1 << 30);
    held_marker_reset(1, 32'd0);
    held_marker_reset(2, 32'd1);
    check_traffic();
  endtask

  // The datapath leaves reset at the second smp_clk edge after rst_n rises
  // and takes the sample on the pins at that edge first. A marker held up to
  // the first edge is lost, and one held up to the second is on the first
  // sample.
  task automatic held_marker_reset(input int edges, input logic [31:0] seconds);
    digitizer.hold_marker = 1'b1;
    @(posedge smp_clk);
    #(3ns);
    rst_n = 1'b0;
    recorder.expect_restart(1'b1, 1'b1);
    recorder.registers_reset();
    recorder.records_closed = 1'b1;
    cycles(3);
    #(3ns);
    rst_n = 1'b1;
    cycles(edges);
    digitizer.hold_marker = 1'b0;
    #(60ns);
    expect_read(TIME_SECONDS, seconds, 32'hFFFF_FFFF, $sformatf("seconds after a marker held for %0d edges", edges));
    expect_read(STATUS, {30'd0, seconds != 0, 1'b1}, 32'h7, $sformatf("STATUS after a marker held for %0d edges",
                                                                      edges));
  endtask

  // SOFT RESETS IN MID-TRAFFIC
  task automatic run_soft_reset();
    bring_up();
    run_program(int'(setup[ENTRIES]));
    wait_frame(longint'(setup[LAST_COMMIT]) + 100);
    for (int k = 0; k < 3; k++) begin
      cycles($urandom_range(0, 2047));
      framer_reset();
      wait_frame(digitizer.frame() + 200 + $urandom_range(0, 100));
      check_resumed("a framer reset");
    end
    if (recorder.records_received == 0) begin
      fail("no record arrived around the framer resets");
    end
    for (int b = 0; b < 4; b++) begin
      expect_read(QDROP + 15'(b), 32'h0, 32'hFFFF, "QDROP after the framer resets");
    end

    for (int k = 0; k < 3; k++) begin
      cycles($urandom_range(0, 2047));
      datapath_reset();
      wait_frame(200 + $urandom_range(0, 100));
      check_resumed("a datapath reset");
    end

    // Both soft resets from one CTRL write
    cycles($urandom_range(0, 2047));
    spi.write(CTRL, 32'h3);
    recorder.expect_zero_time();
    recorder.expect_restart(1'b1, 1'b1);
    digitizer.restart(32);
    wait_frame(400);
    check_resumed("both soft resets");
    check_traffic();
  endtask

  // EARLY MARKERS
  // Each marker follows eight frames of zeros and cuts the next frame a few
  // samples in, so the tones in those slots arrive again within a few
  // cycles. The drops this causes are part of the model's records. Blocks
  // that hold the zeros are not compared.
  task automatic run_early_marker();
    logic [15:0] frame;
    logic [7:0]  zeros;
    logic [7:0]  length;

    bring_up();
    run_program(int'(setup[CUT_ENTRIES]));
    recorder.compare_seconds = 1 + int'(setup[CUT_COUNT]);
    for (int c = 0; c < int'(setup[CUT_COUNT]); c++) begin
      {frame, zeros, length} = setup[CUTS + c];
      if (digitizer.frame() >= longint'(frame - 16'(zeros))) begin
        fail($sformatf("early marker %0d is due at frame %0d, now %0d", c, frame, digitizer.frame()));
        return;
      end
      recorder.compare_until[1 + c] = longint'(frame - 16'(zeros));
      digitizer.cut(longint'(frame), longint'(zeros), longint'(length));
    end
    run_program(int'(setup[ENTRIES]));
    wait_frame(longint'(setup[RUN_FRAMES]));
    check_records_due();
    check_traffic();
  endtask

  // RESETS FROM A RANDOM STATE
  // The chip starts without a reset under random samples, SPI frames and
  // rec_ready, and resets of every kind then overlap at random times. Nothing
  // is judged before the first rst_n pulse and no payload until the final
  // bring-up, after which the model's data must return exactly.
  task automatic run_reset_random();
    recorder.checking = 1'b0;
    recorder.framing = 1'b0;
    recorder.cuts_allowed = 1000;
    spi.checking = 1'b0;
    digitizer.random = 1'b1;
    rst_n = 1'b1;

    // A spell in test mode, with scan enable and the scan inputs at random
    test_mode = 1'b1;
    repeat (20) begin
      #($urandom_range(20, 200) * 1ns);
      scan_en = $urandom_range(0, 1) != 0;
      scan_in = 4'($urandom);
    end
    scan_en = 1'b0;
    #(100ns);
    test_mode = 1'b0;

    fork
      begin
        repeat (40) begin
          #($urandom_range(100, 1000) * 1ns);
          scan_in = 4'($urandom);
        end
        scan_in = 4'h0;
      end
      begin
        repeat (60) begin
          #($urandom_range(100, 3000) * 1ns);
          rec_ready = $urandom_range(0, 3) != 0;
        end
        rec_ready = 1'b1;
      end
      begin
        repeat (12) begin
          case ($urandom_range(0, 4))
            0: begin
              #($urandom_range(0, 1999) * 10ps);
              rst_n = 1'b0;
              #($urandom_range(20, 200) * 1ns);
              rst_n = 1'b1;
              #(50ns);
            end
            1: spi.write(CTRL, 32'(1 + $urandom_range(0, 2)));
            2: spi.write(QCFG + 15'($urandom_range(0, 3)), $urandom);
            3: spi.abort(1'b1, 15'($urandom_range(0, 15)), $urandom, $urandom_range(1, 47));
            default: spi.write(TONE_CONFIG + 15'($urandom_range(0, 7)), $urandom | 32'h0004_0000);
          endcase
          #($urandom_range(0, 4000) * 1ns);
        end
      end
      begin
        repeat (8) begin
          #($urandom_range(1000, 6000) * 1ns);
          #($urandom_range(0, 1999) * 10ps);
          rst_n = 1'b0;
          #($urandom_range(20, 60) * 1ns);
          rst_n = 1'b1;
          recorder.framing = 1'b1;
          spi.checking = 1'b1;
        end
      end
    join
    #(200ns);

    digitizer.random = 1'b0;
    recorder.checking = 1'b1;
    recorder.expect_restart(1'b1, 1'b1);
    bring_up();
    run_program(int'(setup[ENTRIES]));
    wait_frame(longint'(setup[RUN_FRAMES]));
    check_records_due();
    check_traffic();
  endtask

  // RESETS ACROSS THE SPI HANDSHAKE
  // rst_n low for 20 ns and spi_cs_n high for 40 ns move in 10 ns steps
  // across the request and ready handshake between spi_sck and smp_clk, alone
  // and together. Every swept frame starts at a random phase of smp_clk. After
  // a chip reset the next frame starts at least 50 ns after rst_n rises.
  localparam int WRITE_REQUEST = 48;  // rising spi_sck edge that raises the request
  localparam int READ_REQUEST = 16;
  localparam int READY_SAMPLE = 34;   // falling edge after the 24th rising edge, in 10 ns steps after the 16th

  task automatic frame_phase();
    @(posedge smp_clk);
    #($urandom_range(0, 999) * 10ps);
  endtask

  task automatic reset_pulse();
    rst_n = 1'b0;
    recorder.expect_restart(1'b1, 1'b1);
    recorder.registers_reset();
    recorder.records_closed = 1'b1;
    #(20ns);
    rst_n = 1'b1;
  endtask

  // rst_n falls offset times 10 ns after the edge that raises the request.
  task automatic reset_in_frame(input logic read_frame, input logic [14:0] address, input logic [31:0] value,
                                input int offset, output logic [31:0] data);
    int request;
    request = read_frame ? READ_REQUEST : WRITE_REQUEST;
    data = '0;
    frame_phase();
    fork
      if (read_frame) begin
        spi.read(address, data);
      end else begin
        spi.write(address, value);
      end
      begin
        wait (spi.bit_index == request - 1);
        #((40 + 10 * offset) * 1ns);
        reset_pulse();
      end
    join
    #(60ns);
  endtask

  // spi_cs_n rises lag_ns after the last falling edge of a frame cut after
  // the given number of rising edges. With reset set, rst_n falls shift
  // times 10 ns after spi_cs_n rises.
  task automatic clear_in_frame(input logic read_frame, input logic [14:0] address, input logic [31:0] value,
                                input int edges, input int lag_ns, input logic reset, input int shift);
    frame_phase();
    spi.lag_ns = real'(lag_ns);
    fork
      spi.abort(~read_frame, address, value, edges);
      if (reset) begin
        wait (spi.bit_index == edges);
        #((20 + lag_ns + 10 * shift) * 1ns);
        reset_pulse();
      end
    join
    spi.lag_ns = 40.0;
    if (reset) begin
      #(60ns);
    end
  endtask

  task automatic run_spi_reset_sweep();
    logic [31:0] data;
    logic [31:0] kept;
    logic [31:0] value;
    logic [14:0] address;
    int cut;

    // Chip reset across a write
    for (int offset = -4; offset <= 12; offset++) begin
      reset_in_frame(1'b0, SCRATCH, 32'hC0DE_0000 + 32'(offset + 4), offset, data);
      expect_read(ID, ID_VALUE, 32'hFFFF_FFFF, $sformatf("first read after rst_n %0d ns from a write request",
                                                         10 * offset));
      expect_read(SCRATCH, 32'h0, 32'hFFFF_FFFF, $sformatf("SCRATCH after rst_n %0d ns from a write request",
                                                           10 * offset));
    end

    // Chip reset across a read
    for (int offset = -3; offset <= READY_SAMPLE + 1; offset++) begin
      reset_in_frame(1'b1, ID, 32'h0, offset, data);
      if (data != 32'h0) begin
        fail($sformatf("read with rst_n %0d ns from its request gave 0x%08x", 10 * offset, data));
      end
      expect_read(ID, ID_VALUE, 32'hFFFF_FFFF, $sformatf("first read after rst_n %0d ns from a read request",
                                                         10 * offset));
    end

    // Chip reset across the data bits of a read
    // Data bit j leaves on the falling edge READY_SAMPLE + 4 j steps after
    // the request. The bits sent before rst_n falls are the word's, and every
    // later bit is zero. Offsets that fall on a falling edge are left out,
    // since either value may leave there.
    cut = 0;
    for (int offset = READY_SAMPLE + 1; offset <= READY_SAMPLE + 4 * 32; offset += 5) begin
      int sent;
      logic [31:0] expected;
      if ((offset - READY_SAMPLE) % 4 == 0) continue;
      cut++;
      sent = (offset - READY_SAMPLE) / 4 + 1;
      expected = sent >= 32 ? ID_VALUE : ID_VALUE & ~(32'hFFFF_FFFF >> sent);
      reset_in_frame(1'b1, ID, 32'h0, offset, data);
      if (data != expected) begin
        fail($sformatf("read with rst_n %0d ns from its request gave 0x%08x, not the first %0d bits 0x%08x",
                       10 * offset, data, sent, expected));
      end
      expect_read(ID, ID_VALUE, 32'hFFFF_FFFF, $sformatf("first read after rst_n %0d ns into the read data",
                                                         10 * offset));
    end
    $display("spi_reset_sweep: %0d reads cut by rst_n in their data bits", cut);

    // SPI clear across a read
    // A cut read still runs on the register bus, so the next frame reads
    // another register to show that no ready level is left over.
    kept = 32'h1357_9BDF;
    spi.write(SCRATCH, kept);
    for (int edges = READ_REQUEST; edges <= 24; edges++) begin
      for (int lag = 40; lag <= 70; lag += 10) begin
        address = edges % 2 == 0 ? ID : TONE_CONFIG + 15'd3;
        clear_in_frame(1'b1, address, 32'h0, edges, lag, 1'b0, 0);
        expect_read(SCRATCH, kept, 32'hFFFF_FFFF, $sformatf("read after a read cleared %0d ns after edge %0d",
                                                            20 + lag, edges));
      end
    end

    // SPI clear across a write
    // A lag under the 40 ns minimum may lose the write but never changes it.
    for (int lag = 0; lag <= 70; lag += 10) begin
      value = 32'hA000_0000 + 32'(lag);
      clear_in_frame(1'b0, SCRATCH, value, WRITE_REQUEST, lag, 1'b0, 0);
      read_value(SCRATCH, data);
      if (data != value && (lag >= 40 || data != kept)) begin
        fail($sformatf("write cleared %0d ns after its last edge left 0x%08x (before 0x%08x, sent 0x%08x)", 20 + lag,
                       data, kept, value));
      end
      kept = data;
    end
    clear_in_frame(1'b0, SCRATCH, 32'h0BAD_0BAD, WRITE_REQUEST - 1, 40, 1'b0, 0);
    expect_read(SCRATCH, kept, 32'hFFFF_FFFF, "write cleared before its 48th edge");

    // Both together
    for (int shift = -2; shift <= 2; shift++) begin
      for (int edges = READ_REQUEST; edges <= 24; edges += 4) begin
        clear_in_frame(1'b1, ID, 32'h0, edges, 40, 1'b1, shift);
        expect_read(ID, ID_VALUE, 32'hFFFF_FFFF, $sformatf("read after rst_n and a clear at edge %0d, %0d ns apart",
                                                           edges, 10 * shift));
      end
      clear_in_frame(1'b0, SCRATCH, 32'hFACE_0000, WRITE_REQUEST, 40, 1'b1, shift);
      expect_read(SCRATCH, 32'h0, 32'hFFFF_FFFF, $sformatf("SCRATCH after rst_n and a write clear %0d ns apart",
                                                           10 * shift));
    end

    // Traffic after the sweep
    digitizer.restart(16);
    restart_quasar();
    recorder.records_closed = 1'b0;
    wait_frame(300);
    check_resumed("the SPI handshake sweep");
  endtask

  // RESETS ACROSS THE RING COMMIT
  // The soft resets fall in one-cycle steps around the smp_clk cycle in which
  // a ring buffer commits a block, which the framer takes on out_clk. The
  // rings sit at different output positions, so one reset meets each of them
  // at another offset. A block commits with its last sample, 25 cycles after
  // slot 0 of its frame leaves the timebase plus the output position of its
  // channel, and capture, timebase and writer add about three cycles.
  localparam int COMMIT_LATENCY = 28;
  localparam int CTRL_LEAD = 192;  // smp_clk cycles from spi_cs_n falling to the 48th rising spi_sck edge

  // Commit estimates in cycles after the 48th edge of the CTRL write. They
  // allow 3 cycles of error in the estimate, a pulse that starts 1 to 6
  // cycles after the edge and a framer that leaves reset 18 to 21 cycles
  // after the pulse starts.
  localparam int HELD_FIRST = 10;  // from here to HELD_LAST the framer is surely in reset
  localparam int HELD_LAST = 15;
  localparam int RELEASED = 35;    // from here on it has surely taken its last pointer

  function automatic longint commit_estimate(input int ring, input longint first_sample);
    return digitizer.marker_cycle + first_sample + 16 * 127 + COMMIT_LATENCY
           + longint'(recorder.slot_of(setup[QCFG_FIRST + ring]));
  endfunction

  task automatic wait_cycle(input longint number);
    while (digitizer.cycle < number) begin
      @(posedge smp_clk);
      #(1ps);
    end
  endtask

  // The 48th rising spi_sck edge of the CTRL write comes 3 ns after the
  // smp_clk edge that starts the given digitizer cycle.
  task automatic soft_reset_at(input longint edge_cycle, input logic [31:0] value);
    if (digitizer.cycle > edge_cycle - CTRL_LEAD) begin
      fail($sformatf("soft reset due at cycle %0d, now %0d", edge_cycle, digitizer.cycle));
    end
    wait_cycle(edge_cycle - CTRL_LEAD);
    #(2999ps);
    spi.write(CTRL, value);
    if (value[0]) begin
      recorder.expect_zero_time();
      recorder.records_closed = 1'b1;
    end
    recorder.expect_restart(value[1], value[0]);
    if (value[0]) begin
      digitizer.restart(32);
    end else begin
      recorder.loose_records = 1'b1;
    end
  endtask

  // A block that commits while the framer is held must never arrive, and one
  // that commits after its release must arrive.
  task automatic judge_blocks(input longint first_frame [4], input int verdict [4], input int offset);
    for (int b = 0; b < 4; b++) begin
      if (verdict[b] < 0 && recorder.delivered[b][first_frame[b]]) begin
        fail($sformatf("ring %0d sent the block of frame %0d, committed in a framer reset at offset %0d", b,
                       first_frame[b], offset));
      end
      if (verdict[b] > 0 && !recorder.delivered[b][first_frame[b]]) begin
        fail($sformatf("ring %0d lost the block of frame %0d, committed after a framer reset at offset %0d", b,
                       first_frame[b], offset));
      end
    end
  endtask

  task automatic run_ring_reset_sweep();
    longint      edge_cycle;
    longint      start [4];
    longint      first_frame [4];
    longint      commit;
    longint      block_one;
    longint      distance;
    int          verdict [4];
    int          held;
    int          released;
    int          cuts;
    int          frames [4];
    int          previous;
    logic [31:0] value;

    for (int b = 0; b < 4; b++) begin
      if (!setup[QCFG_FIRST + b][0] || recorder.last_seconds[b] != 1) begin
        fail($sformatf("ring %0d has no block of the first second to start the sweep from", b));
        return;
      end
      start[b] = longint'(recorder.last_sample[b]);
      verdict[b] = 0;
    end
    recorder.cut_once = 1'b1;

    // Framer reset
    // The assertion passes the commit of one ring and the release those of
    // the others.
    commit = commit_estimate(0, start[0]);
    cuts = recorder.cut_frames;
    previous = 0;
    for (int offset = -16; offset <= 4; offset++) begin
      while (commit + offset - CTRL_LEAD < digitizer.cycle + 8) begin
        commit += 2048;
      end
      edge_cycle = commit + offset;
      wait_cycle(edge_cycle - CTRL_LEAD - 1);
      judge_blocks(first_frame, verdict, previous);
      if (recorder.cut_frames != cuts) begin
        fail($sformatf("%0d frames cut between framer resets", recorder.cut_frames - cuts));
      end
      for (int b = 0; b < 4; b++) begin
        while (commit_estimate(b, start[b]) < edge_cycle - 1024) begin
          start[b] += 2048;
        end
        first_frame[b] = start[b] / 16;
        recorder.delivered[b][first_frame[b]] = 1'b0;
        distance = commit_estimate(b, start[b]) - edge_cycle;
        verdict[b] = distance >= HELD_FIRST && distance <= HELD_LAST ? -1 : distance >= RELEASED ? 1 : 0;
        held += verdict[b] < 0;
        released += verdict[b] > 0;
      end
      soft_reset_at(edge_cycle, 32'h2);
      previous = offset;
      cycles(100);
      if (recorder.cut_frames > cuts + 1) begin
        fail($sformatf("framer reset at offset %0d cut %0d frames", offset, recorder.cut_frames - cuts));
      end
      cuts = recorder.cut_frames;
    end
    wait_frame(digitizer.frame() + 300);
    judge_blocks(first_frame, verdict, previous);
    check_resumed("the framer reset sweep");
    for (int b = 0; b < 4; b++) begin
      expect_read(QDROP + 15'(b), 32'h0, 32'hFFFF, "QDROP after the framer reset sweep");
    end
    $display("ring_reset_sweep: %0d blocks committed in a framer reset, %0d after it", held, released);

    // Datapath reset, alone and with the framer reset
    // Every restart puts the marker and the block grid at the same cycles
    // after the CTRL write, so the grid is read once from the second block
    // after a first reset. Each later reset then meets the first block of
    // the restart before it, which is either not yet committed or still on
    // the bus, so no quasar frame may complete until the last reset.
    soft_reset_at(digitizer.cycle + CTRL_LEAD + 16, 32'h1);
    wait (recorder.last_seconds[0] == 0);
    wait (recorder.last_seconds[0] == 1);
    block_one = longint'(recorder.last_sample[0]);
    commit = commit_estimate(0, block_one + 2048);
    cycles(100);
    for (int offset = -10; offset <= 5; offset++) begin
      value = offset % 2 == 0 ? 32'h1 : 32'h3;
      soft_reset_at(commit + offset, value);
      if (offset == -10) begin
        for (int b = 0; b < 4; b++) begin
          frames[b] = recorder.frames[b];
        end
      end
      wait (digitizer.marker_cycle >= 0);
      commit = commit_estimate(0, block_one - 2048);
      cycles(100);
    end
    for (int b = 0; b < 4; b++) begin
      if (recorder.frames[b] != frames[b]) begin
        fail($sformatf("ring %0d completed %0d frames between datapath resets", b, recorder.frames[b] - frames[b]));
      end
    end
    wait_frame(400);
    check_resumed("the datapath reset sweep");
    for (int b = 0; b < 4; b++) begin
      expect_read(QDROP + 15'(b), 32'h0, 32'hFFFF, "QDROP after the datapath reset sweep");
    end
    check_traffic();
  endtask

  // RING DISCARDS AND DROPPED
  // While rec_ready is low a full ring discards one block every 2048 cycles.
  // Reads that start 3 ns after a rising smp_clk edge reach the register bus
  // a fixed number of cycles later, so a sweep in whole cycles meets the
  // discard exactly once. QDROPn reads leave DROPPED as it is.
  localparam int BLOCK_CYCLES = 2048;
  localparam int DISCARD_WAIT = 24;  // block periods a ring may take to fill

  task automatic expect_dropped(input logic dropped, input string what);
    expect_read(STATUS, dropped ? DROPPED : 32'h0, 32'hFFFF_FFFC, what);
  endtask

  // Polls QDROPn until it moves on from count. prior is the start cycle of
  // the last read that did not see the discard (-1 if there was none), and
  // found that of the read that saw it.
  task automatic wait_discard(input int ring, inout logic [15:0] count, output longint prior,
                              output longint found);
    logic [31:0] data;
    longint      start;
    longint      limit;

    limit = digitizer.cycle + DISCARD_WAIT * BLOCK_CYCLES;
    prior = -1;
    forever begin
      @(posedge smp_clk);
      #(3ns);
      start = digitizer.cycle;
      read_value(QDROP + 15'(ring), data);
      if (data[15:0] != count) begin
        break;
      end
      if (digitizer.cycle > limit) begin
        fail($sformatf("ring %0d discarded no block in %0d block periods", ring, DISCARD_WAIT));
        found = start;
        return;
      end
      prior = start;
    end
    if (data[15:0] != count + 16'd1) begin
      fail($sformatf("QDROP%0d moved from %0d to %0d between two reads", ring, count, data[15:0]));
    end
    count = data[15:0];
    found = start;
  endtask

  task automatic read_at(input longint start, output logic [31:0] data);
    wait_cycle(start);
    #(2999ps);
    read_value(STATUS, data);
  endtask

  // A STATUS read starts at cycle start, with a clearing read 800 cycles
  // before it and a last read 600 cycles after it, and one discard falls
  // between the first and the last. Exactly one of the two later reads must
  // report it.
  task automatic probe(input longint start, input logic cleared, output logic seen);
    logic [31:0] first;
    logic [31:0] middle;
    logic [31:0] last;

    if (digitizer.cycle >= start - 800) begin
      fail($sformatf("STATUS probe due at cycle %0d, now %0d", start, digitizer.cycle));
    end
    read_at(start - 800, first);
    read_at(start, middle);
    read_at(start + 600, last);
    if (cleared && first[2]) begin
      fail($sformatf("DROPPED set before the discard, in the read 800 cycles before cycle %0d", start));
    end
    if (!middle[2] && !last[2]) begin
      fail($sformatf("the discard around the STATUS read from cycle %0d was lost", start));
    end
    if (middle[2] && last[2]) begin
      fail($sformatf("the discard around the STATUS read from cycle %0d was reported twice", start));
    end
    seen = middle[2];
  endtask

  // First cycle at the given offset from a discard period that leaves room
  // for the clearing read.
  function automatic longint next_start(input longint offset);
    longint start;
    start = offset;
    while (start - 800 <= digitizer.cycle + 4) begin
      start += BLOCK_CYCLES;
    end
    return start;
  endfunction

  task automatic read_counts(output logic [15:0] count [4]);
    logic [31:0] data;
    for (int b = 0; b < 4; b++) begin
      read_value(QDROP + 15'(b), data);
      count[b] = data[15:0];
    end
  endtask

  task automatic enable_only(input int ring);
    for (int b = 0; b < 4; b++) begin
      register_write(QCFG + 15'(b), b == ring ? setup[QCFG_FIRST + b] : setup[QCFG_FIRST + b] & ~32'h1);
    end
  endtask

  task automatic run_dropped();
    logic [15:0] count [4];
    logic [31:0] data;
    longint      prior;
    longint      found;
    longint      low;
    longint      high;
    longint      middle;
    logic        seen;
    int          ring;
    int          cuts [5] = '{16, 20, 24, 40, 53};  // rising edges, the 54th takes bit 2

    watchdog_limit = $realtime + 2ms;
    for (int b = 0; b < 4; b++) begin
      if (!setup[QCFG_FIRST + b][0]) begin
        fail($sformatf("ring %0d is not enabled in the case", b));
        return;
      end
    end
    recorder.gaps_allowed = 1'b1;
    recorder.loose_records = 1'b1;
    wait_frame(1);
    rec_ready = 1'b0;
    read_counts(count);
    wait_discard(0, count[0], prior, found);

    // Each ring alone
    // A ring takes a new QCFG value at its next block boundary, so the counts
    // are read two block periods after the change.
    for (int b = 0; b < 4; b++) begin
      enable_only(b);
      cycles(2 * BLOCK_CYCLES);
      read_value(STATUS, data);
      read_counts(count);
      wait_discard(b, count[b], prior, found);
      expect_dropped(1'b1, $sformatf("STATUS after a discard in ring %0d alone", b));
      expect_dropped(1'b0, $sformatf("STATUS read again after a discard in ring %0d", b));
      expect_read(QDROP + 15'(b), 32'(count[b]), 32'hFFFF, $sformatf("QDROP%0d after its discard", b));
      for (int other = 0; other < 4; other++) begin
        if (other != b) begin
          expect_read(QDROP + 15'(other), 32'(count[other]), 32'hFFFF,
                      $sformatf("QDROP%0d while ring %0d alone records", other, b));
        end
      end
    end
    ring = 3;  // records alone from here on

    // Writes to STATUS
    wait_discard(ring, count[ring], prior, found);
    spi.write(STATUS, 32'h0);
    expect_dropped(1'b1, "DROPPED after a write of zeros to STATUS");
    spi.write(STATUS, 32'hFFFF_FFFF);
    expect_dropped(1'b0, "DROPPED after a write of ones to STATUS");
    expect_read(QDROP + 15'(ring), 32'(count[ring]), 32'hFFFF, "QDROP after the writes to STATUS");

    // Read in the cycle of a discard
    // The polls bound the discard, and a search in whole cycles finds the
    // first start whose read reports it. The start one cycle earlier meets
    // the discard on the register bus. The bounds are widened by eight
    // cycles in case DROPPED is set a few cycles apart from QDROPn.
    wait_discard(ring, count[ring], prior, found);
    if (prior < 0) begin
      wait_discard(ring, count[ring], prior, found);
    end
    low = prior - 8;
    high = found + 8;
    probe(next_start(low), 1'b0, seen);
    if (seen) begin
      fail($sformatf("a STATUS read from cycle %0d reported the discard after it", low));
    end
    probe(next_start(high), 1'b1, seen);
    if (!seen) begin
      fail($sformatf("a STATUS read from cycle %0d missed the discard before it", high));
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      probe(next_start(middle), 1'b1, seen);
      if (seen) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    for (longint offset = high - 3; offset <= high + 2; offset++) begin
      probe(next_start(offset), 1'b1, seen);
      if (seen != (offset >= high)) begin
        fail($sformatf("the STATUS read from cycle %0d of the discard period reported %0d, the search %0d", offset,
                       seen, offset >= high));
      end
    end
    $display("dropped: STATUS reads from cycle %0d of the block period report the discard, the one from %0d meets it",
             high % BLOCK_CYCLES, (high - 1) % BLOCK_CYCLES);
    read_value(QDROP + 15'(ring), data);
    count[ring] = data[15:0];

    // Cut STATUS reads
    foreach (cuts[k]) begin
      wait_discard(ring, count[ring], prior, found);
      spi.abort(1'b0, STATUS, 32'h0, cuts[k]);
      expect_dropped(1'b0, $sformatf("STATUS after a read cut after %0d edges", cuts[k]));
      expect_read(QDROP + 15'(ring), 32'(count[ring]), 32'hFFFF,
                  $sformatf("QDROP%0d after a STATUS read cut after %0d edges", ring, cuts[k]));
    end
    wait_discard(ring, count[ring], prior, found);
    expect_dropped(1'b1, "DROPPED after the cut reads");

    // Framer reset
    wait_discard(ring, count[ring], prior, found);
    framer_reset();
    expect_dropped(1'b1, "DROPPED after the framer reset");
    expect_read(QDROP + 15'(ring), 32'(count[ring]), 32'hFFFF, "QDROP after the framer reset");

    // Datapath reset
    restart_quasar();
    wait_discard(ring, count[ring], prior, found);
    datapath_reset();
    expect_dropped(1'b0, "DROPPED after the datapath reset");
    for (int b = 0; b < 4; b++) begin
      expect_read(QDROP + 15'(b), 32'h0, 32'hFFFF, "QDROP after the datapath reset");
    end
    rec_ready = 1'b1;
    recorder.gaps_allowed = 1'b0;
    wait_frame(400);
    check_resumed("the DROPPED cases");
    expect_dropped(1'b0, "DROPPED after the recovery");
    check_traffic();
  endtask

  // Every reset but the framer reset clears DROPPED. Each case fills the
  // rings again, so it takes about 15 block periods. A read after the first
  // discard shows that the bit was set, and the reset follows the next one.
  task automatic discard_before_reset(inout logic [15:0] count, input string what);
    longint prior;
    longint found;
    wait_discard(0, count, prior, found);
    expect_dropped(1'b1, $sformatf("DROPPED before %s", what));
    wait_discard(0, count, prior, found);
  endtask

  task automatic run_dropped_resets();
    logic [15:0] count;

    watchdog_limit = $realtime + 2ms;
    recorder.gaps_allowed = 1'b1;
    recorder.loose_records = 1'b1;
    rec_ready = 1'b0;

    // Chip reset
    count = 16'h0;
    discard_before_reset(count, "rst_n");
    chip_reset(20.0);
    #(50ns);
    expect_dropped(1'b0, "DROPPED after rst_n");
    expect_read(QDROP, 32'h0, 32'hFFFF, "QDROP0 after rst_n");
    digitizer.restart(16);
    restart_quasar();

    // Both soft resets
    count = 16'h0;
    discard_before_reset(count, "both soft resets");
    spi.write(CTRL, 32'h3);
    recorder.expect_zero_time();
    recorder.expect_restart(1'b1, 1'b1);
    recorder.records_closed = 1'b1;
    digitizer.restart(32);
    expect_dropped(1'b0, "DROPPED after both soft resets");
    expect_read(QDROP, 32'h0, 32'hFFFF, "QDROP0 after both soft resets");

    // Chip reset while the datapath reset is held
    count = 16'h0;
    discard_before_reset(count, "rst_n in the datapath reset");
    spi.write(CTRL, 32'h1);
    chip_reset(20.0);
    #(50ns);
    expect_dropped(1'b0, "DROPPED after rst_n in the datapath reset");
    expect_read(QDROP, 32'h0, 32'hFFFF, "QDROP0 after rst_n in the datapath reset");
    digitizer.restart(16);
    restart_quasar();

    rec_ready = 1'b1;
    recorder.gaps_allowed = 1'b0;
    wait_frame(400);
    check_resumed("the resets after discards");
    check_traffic();
  endtask

  // MARKER ON THE FIRST SAMPLE
  // Each reset is repeated with no marker, with a marker on the first sample
  // after it and with one on the next sample, and the time is read at the
  // same cycle after the reset each time. A marker on the first sample makes
  // it sample 0 of second 1, so its sample count equals the one without a
  // marker. No other marker is due.
  localparam int MARKER_READ = 300;  // cycles from the rise of rst_n to the time read
  localparam int SOFT_READ = 600;    // cycles from the CTRL write to the time read
  localparam int SOFT_LATE = 260;    // marker surely after the datapath reset

  // The pins carry the marker at the smp_clk edge that starts the given
  // digitizer cycle, and at no other edge.
  task automatic marker_on(input longint number);
    if (digitizer.cycle >= number - 1) begin
      fail($sformatf("marker due at cycle %0d, now %0d", number, digitizer.cycle));
    end
    wait_cycle(number - 1);
    digitizer.hold_marker = 1'b1;
    wait_cycle(number);
    digitizer.hold_marker = 1'b0;
  endtask

  task automatic read_time(input longint number, output logic [31:0] seconds, output logic [31:0] sample,
                           output logic [31:0] status);
    wait_cycle(number);
    #(2ns);
    read_value(TIME_SECONDS, seconds);
    read_value(TIME_SAMPLE, sample);
    read_value(STATUS, status);
  endtask

  task automatic expect_time(input logic [31:0] seconds, input logic [31:0] sample, input logic [31:0] status,
                             input logic [31:0] want_seconds, input logic [31:0] want_sample, input string what);
    if (seconds != want_seconds || sample != want_sample || status[1:0] != {want_seconds != 0, 1'b1}) begin
      fail($sformatf("%s: time %0d.%0d, STATUS 0x%0x, expected %0d.%0d with ALIGNED %0d", what, seconds, sample,
                     status, want_seconds, want_sample, want_seconds != 0));
    end
  endtask

  // rst_n falls 3 ns after an smp_clk edge. The marker is at the given edge
  // after rst_n rises, none at edge 0.
  task automatic marker_chip_reset(input real length_ns, input int marker_edge, output logic [31:0] seconds,
                                   output logic [31:0] sample, output logic [31:0] status);
    longint released;
    @(posedge smp_clk);
    #(3ns);
    rst_n = 1'b0;
    recorder.expect_restart(1'b1, 1'b1);
    recorder.registers_reset();
    recorder.records_closed = 1'b1;
    #(length_ns * 1ns);
    rst_n = 1'b1;
    released = digitizer.cycle;
    if (marker_edge > 0) begin
      marker_on(released + longint'(marker_edge));
    end
    read_time(released + MARKER_READ, seconds, sample, status);
  endtask

  // The CTRL write starts 3 ns after an smp_clk edge, and the marker is the
  // given number of cycles after that edge, none at 0.
  task automatic marker_soft_reset(input int offset, output logic [31:0] seconds, output logic [31:0] sample,
                                   output logic [31:0] status);
    longint written;
    @(posedge smp_clk);
    #(3ns);
    written = digitizer.cycle;
    fork
      spi.write(CTRL, 32'h1);
      if (offset > 0) begin
        marker_on(written + longint'(offset));
      end
    join
    recorder.expect_restart(1'b0, 1'b1);
    recorder.records_closed = 1'b1;
    read_time(written + SOFT_READ, seconds, sample, status);
  endtask

  task automatic run_first_marker();
    logic [31:0] seconds;
    logic [31:0] sample;
    logic [31:0] status;
    logic [31:0] plain;
    int          first;

    watchdog_limit = $realtime + 2ms;
    digitizer.restart(1 << 30);

    // Chip reset
    // The chip reset also clears QCFG, so no quasar block follows.
    marker_chip_reset(20.0, 0, seconds, plain, status);
    expect_time(seconds, plain, status, 32'd0, plain, "rst_n without a marker");
    marker_chip_reset(20.0, 2, seconds, sample, status);
    expect_time(seconds, sample, status, 32'd1, plain, "marker at edge 2 after a 20 ns rst_n");
    marker_chip_reset(60.0, 2, seconds, sample, status);
    expect_time(seconds, sample, status, 32'd1, plain, "marker at edge 2 after a 60 ns rst_n");
    marker_chip_reset(20.0, 3, seconds, sample, status);
    expect_time(seconds, sample, status, 32'd1, plain - 32'd1, "marker at edge 3 after a 20 ns rst_n");

    // Datapath soft reset
    // A marker well after the reset gives the cycle of the first sample,
    // which is then sent with the marker and with it one cycle later.
    marker_soft_reset(0, seconds, plain, status);
    expect_time(seconds, plain, status, 32'd0, plain, "DP_RESET without a marker");
    marker_soft_reset(SOFT_LATE, seconds, sample, status);
    expect_time(seconds, sample, status, 32'd1, sample, "marker after DP_RESET");
    first = SOFT_LATE - int'(plain - sample);
    $display("first_marker: the first sample after DP_RESET is on the pins %0d cycles after the 48th spi_sck edge",
             first - CTRL_LEAD);
    marker_soft_reset(first, seconds, sample, status);
    expect_time(seconds, sample, status, 32'd1, plain, "marker on the first sample after DP_RESET");
    marker_soft_reset(first + 1, seconds, sample, status);
    expect_time(seconds, sample, status, 32'd1, plain - 32'd1, "marker on the second sample after DP_RESET");
  endtask

  // TRACKER ACROSS A SHORT RESET
  // Eight tones on eight channels keep both state banks busy in every cycle
  // when a 20 ns rst_n falls, at five phases of smp_clk. The tracker's
  // assertions must hold through each reset. At phase 0 both edges of rst_n
  // meet smp_clk edges, which gives the shortest datapath reset. The dump
  // interval is the longest, so no record is due before the next reset.
  task automatic busy_tracker();
    logic [31:0] control;
    for (int n = 0; n < 8; n++) begin
      spi.write(TONE_CONFIG + 15'(n), {4'h0, 12'hFFF, 8'h00, 4'(2 * n + 1), 4'h1});
    end
    spi.write(COMMIT_CONTROL, 32'h0000_00FF);
    repeat (10) begin
      read_value(COMMIT_CONTROL, control);
      if (!control[8]) begin
        break;
      end
    end
    if (control[8]) begin
      fail("the commit of eight tones is still armed");
    end
    expect_read(TRACKER_STATUS, 32'h0000_FF00, 32'h0000_FF00, "tones enabled before the reset");
  endtask

  task automatic run_tracker_reset_sweep();
    real phase_ns [5] = '{0.0, 2.5, 5.0, 7.5, 9.9};  // fall of rst_n after a rising smp_clk edge

    watchdog_limit = $realtime + 2ms;
    foreach (phase_ns[k]) begin
      busy_tracker();
      cycles(64);
      @(posedge smp_clk);
      #(phase_ns[k] * 1ns);
      reset_pulse();
      #(60ns);
    end
    cycles(100);
    expect_read(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the short resets");
  endtask

  // RECORDER PAUSES
  // Runs on from the workload with its eight tones at the shortest interval.
  // The rings move to channels that no tone uses. A pause shorter than the
  // record buffer may lose no record, and after a longer stall the losses
  // must end with the first record frame, while the rings still drain.
  localparam int SETTLE_CYCLES = 4096;
  localparam int PAUSE_CYCLES = 2500;
  localparam int PAUSE_WATCH = 8000;    // until the record buffer is back to its usual fill
  localparam int STALL_CYCLES = 6000;
  localparam int STALL_WATCH = 14000;   // likewise from full

  task automatic run_record_pause();
    logic [3:0]  channels [4] = '{4'd0, 4'd4, 4'd10, 4'd13};
    logic [31:0] lost;
    logic [31:0] earlier;
    logic [31:0] later;
    logic [31:0] count;
    int          records;

    watchdog_limit = $realtime + 2ms;
    for (int b = 0; b < 4; b++) begin
      if (!setup[QCFG_FIRST + b][0]) begin
        fail($sformatf("ring %0d is not enabled in the case", b));
        return;
      end
    end

    // Records run past the case's model, so only the counts are judged.
    recorder.checking = 1'b0;
    for (int b = 0; b < 4; b++) begin
      register_write(QCFG + 15'(b), {setup[QCFG_FIRST + b][31:12], channels[b], setup[QCFG_FIRST + b][7:0]});
    end
    cycles(SETTLE_CYCLES);
    read_value(TRACKER_LOST, earlier);

    // Short pause
    rec_ready = 1'b0;
    cycles(PAUSE_CYCLES);
    rec_ready = 1'b1;
    read_value(TRACKER_LOST, lost);
    cycles(PAUSE_WATCH);
    read_value(TRACKER_LOST, later);
    $display("record_pause: %0d records lost in a pause of %0d cycles, %0d afterwards", lost - earlier, PAUSE_CYCLES,
             later - lost);
    if (later != earlier) begin
      fail($sformatf("%0d records lost with a pause of %0d cycles, %0d of them with rec_ready high", later - earlier,
                     PAUSE_CYCLES, later - lost));
    end

    // Long stall
    earlier = later;
    rec_ready = 1'b0;
    cycles(STALL_CYCLES);
    records = recorder.frames[4];
    rec_ready = 1'b1;
    while (recorder.frames[4] == records) begin
      @(posedge smp_clk);
    end
    read_value(TRACKER_LOST, lost);
    cycles(STALL_WATCH);
    read_value(TRACKER_LOST, later);
    $display("record_pause: %0d records lost up to the first record frame after a stall of %0d cycles, %0d later",
             lost - earlier, STALL_CYCLES, later - lost);
    if (lost == earlier) begin
      fail($sformatf("a stall of %0d cycles lost no record", STALL_CYCLES));
    end
    if (later != lost) begin
      fail($sformatf("%0d records lost after the first record frame that followed the stall", later - lost));
    end

    for (int b = 0; b < 4; b++) begin
      read_value(QDROP + 15'(b), count);
      if (count[15:0] != 0 || recorder.missing_blocks[b] != 0) begin
        fail($sformatf("ring %0d discarded %0d blocks, the bus misses %0d", b, count[15:0],
                       recorder.missing_blocks[b]));
      end
    end
    check_traffic();
  endtask

  // ONE-SAMPLE FRAME AT A BLOCK START
  // Ring 0 takes channel 0, and a marker on the second sample after a
  // datapath reset cuts the first frame to that one sample. Channel 0 then
  // reaches the writer on two consecutive cycles as the first block starts.
  // A pass with the usual marker gives the channel-0 pair of every frame,
  // which the blocks of the cut pass must carry in order after their two
  // time words.
  localparam int SHORT_LEAD = 12;      // zeros that put the marker on the second sample after the reset
  localparam int SHORT_BLOCKS = 4;     // ring 0 blocks judged after the cut
  localparam int SHORT_CYCLES = 9800;  // long enough for those blocks, too short for a fifth

  typedef struct {
    logic [15:0] header;
    logic [31:0] payload [66];
  } ring_frame_t;

  task automatic take_frames(input int ring, output ring_frame_t frames [$]);
    ring_frame_t frame;
    frames.delete();
    for (int f = 0; f < recorder.kept_headers.size(); f++) begin
      if (int'(recorder.kept_headers[f][11:9]) == ring) begin
        frame.header = recorder.kept_headers[f];
        for (int k = 0; k < 66; k++) begin
          frame.payload[k] = recorder.kept_words[66 * f + k];
        end
        frames.push_back(frame);
      end
    end
  endtask

  // Pair m of a block, two to a data word with the earlier one low
  function automatic logic [15:0] pair_of(input ring_frame_t frame, input int m);
    return m % 2 == 0 ? frame.payload[2 + m / 2][15:0] : frame.payload[2 + m / 2][31:16];
  endfunction

  task automatic run_short_frame();
    ring_frame_t frames [$];
    ring_frame_t second [$];
    logic [15:0] reference [longint];  // channel-0 pair by frame since the marker
    longint      leading;              // channel-0 samples ahead of the marker in the first block
    longint      frame;
    logic [31:0] sample;
    logic [4:0]  sequence_number;
    int          compared;
    int          bad;

    register_write(QCFG, 32'h0002_0001);
    register_write(QCFG + 15'd1, 32'h0002_0801);
    register_write(QCFG + 15'd2, 32'h0002_0501);
    register_write(QCFG + 15'd3, 32'h0002_0A01);

    // Reference pass
    soft_reset_at(digitizer.cycle + CTRL_LEAD + 16, 32'h1);
    recorder.kept_headers.delete();
    recorder.kept_words.delete();
    recorder.keep_quasar = 1'b1;
    wait_cycle(digitizer.cycle + SHORT_CYCLES + BLOCK_CYCLES);
    recorder.keep_quasar = 1'b0;
    take_frames(0, frames);
    if (frames.size() < SHORT_BLOCKS + 1 || frames[1].payload[0] != 32'd1) begin
      fail($sformatf("the reference pass gave %0d ring 0 blocks", frames.size()));
      return;
    end
    leading = 128 - longint'(frames[1].payload[1]) / 16;
    foreach (frames[f]) begin
      for (int m = 0; m < 128; m++) begin
        frame = f == 0 ? m - leading : longint'(frames[f].payload[1]) / 16 + m;
        if (frame >= 0) begin
          reference[frame] = pair_of(frames[f], m);
        end
      end
    end

    // Cut pass
    // The marker comes before the first block starts, and that block holds
    // one frame less after it. The recorder's block checks expect neither,
    // so they pause and ring 0 is judged here.
    soft_reset_at(digitizer.cycle + CTRL_LEAD + 16, 32'h1);
    digitizer.restart(SHORT_LEAD);
    recorder.checking = 1'b0;
    recorder.kept_headers.delete();
    recorder.kept_words.delete();
    recorder.keep_quasar = 1'b1;
    wait_cycle(digitizer.cycle + SHORT_CYCLES);
    recorder.keep_quasar = 1'b0;
    recorder.checking = 1'b1;
    take_frames(0, frames);
    take_frames(1, second);
    // Channel 8 leaves the FFT second, so only a one-sample frame keeps it
    // out of the first block of ring 1.
    if (second.size() < 2 || second[1].payload[0] != 32'd1 || second[1].payload[1] != 32'd2048) begin
      fail("the second block of ring 1 is not at 1.2048, so the first frame was not one sample long");
      return;
    end
    if (frames.size() < SHORT_BLOCKS) begin
      fail($sformatf("ring 0 sent %0d of %0d blocks", frames.size(), SHORT_BLOCKS));
    end

    // Every block in order, each with its time words and the pairs of its frames
    compared = 0;
    foreach (frames[f]) begin
      sample = f == 0 ? 32'd0 : 32'd2032 + 32'(2048 * (f - 1));
      if (frames[f].header[8] != (f == 0)) begin
        fail($sformatf("ring 0 frame %0d has gap flag %0d", f, frames[f].header[8]));
      end
      if (f > 0 && frames[f].header[7:3] != sequence_number + 5'd1) begin
        fail($sformatf("ring 0 frame %0d has sequence %0d after %0d", f, frames[f].header[7:3],
                       sequence_number));
      end
      sequence_number = frames[f].header[7:3];
      if (frames[f].payload[0] != {f == 0, 31'd1} || frames[f].payload[1] != sample) begin
        fail($sformatf("ring 0 frame %0d starts with 0x%08x 0x%08x, expected block 1.%0d", f,
                       frames[f].payload[0], frames[f].payload[1], sample));
        continue;
      end
      bad = 0;
      for (int m = f == 0 ? 1 : 0; m < 128; m++) begin
        frame = f == 0 ? m - 1 : longint'(sample) / 16 + m;
        if (frame < rsr_pkg::TAPS) begin
          continue;
        end
        if (!reference.exists(frame)) begin
          fail($sformatf("no reference pair for frame %0d", frame));
          break;
        end
        if (pair_of(frames[f], m) != reference[frame]) begin
          if (bad == 0) begin
            fail($sformatf("ring 0 block 1.%0d pair %0d is 0x%04x, frame %0d had 0x%04x", sample, m,
                           pair_of(frames[f], m), frame, reference[frame]));
          end
          bad++;
        end
        compared++;
      end
    end
    $display("short_frame: %0d ring 0 blocks, %0d pairs compared", frames.size(), compared);
  endtask

  // RUN SELECTION
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    digitizer.delay_ns = 1.0 + 0.001 * $urandom_range(0, 4500);
    load_case();
    if (setup[CASE_TAPS] != 32'(rsr_pkg::TAPS)) begin
      fail($sformatf("the cases were written for TAPS = %0d, the RTL has %0d: run model/gen_cases.py", setup[CASE_TAPS],
                     rsr_pkg::TAPS));
      finish();
    end

    case (test)
      "workload": run_workload();
      "retune", "dumps", "saturation": run_programmed();
      "early_marker": run_early_marker();
      "stall": run_stall();
      "spi": run_spi();
      "reset_alone": run_reset_alone();
      "first_access": run_first_access();
      "soft_reset": run_soft_reset();
      "reset_random": run_reset_random();
      default: fail($sformatf("no run named %s", test));
    endcase

    // A sweep runs on from the state and case of the run before it.
    if ($value$plusargs("then=%s", test)) begin
      case (test)
        "spi_reset_sweep": run_spi_reset_sweep();
        "ring_reset_sweep": run_ring_reset_sweep();
        "dropped": run_dropped();
        "dropped_resets": run_dropped_resets();
        "first_marker": run_first_marker();
        "tracker_reset_sweep": run_tracker_reset_sweep();
        "record_pause": run_record_pause();
        "short_frame": run_short_frame();
        default: fail($sformatf("no sweep named %s", test));
      endcase
    end

    finish();
  end

  // WATCHDOG
  // A case that runs on from another sets a limit of its own.
  initial begin
    #(2ms);
    while ($realtime < watchdog_limit) begin
      #(watchdog_limit - $realtime);
    end
    fail($sformatf("watchdog: the run did not finish in %.2f ms", $realtime / 1ms));
    finish();
  end

  task automatic finish();
    errors += recorder.errors + spi.errors;
    $display("%s: %0d words, frames %0d %0d %0d %0d %0d, %0d cut, %0d blocks and %0d records compared, %0d SPI frames",
             test, recorder.words, recorder.frames[0], recorder.frames[1], recorder.frames[2], recorder.frames[3],
             recorder.frames[4], recorder.cut_frames, recorder.blocks_checked, recorder.records_received, spi.frames);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

endmodule
