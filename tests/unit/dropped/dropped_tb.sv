module dropped_tb;

  localparam int BLOCK_SAMPLES = 128;
  localparam logic [15:0] SATURATED = 16'hFFFF;
  localparam int AFTER_SATURATION = 24;  // blocks offered once the count has saturated
  localparam logic [3:0] CHANNEL = 4'd6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // SETTINGS
  // A frame of a few slots instead of 16 brings a block every few hundred
  // cycles, so the count saturates within seconds.
  int   slots;
  logic wrong_expectation;

  initial begin
    if (!$value$plusargs("slots=%d", slots)) slots = 2;
    wrong_expectation = $test$plusargs("wrong_expectation");
  end

  // DEVICE
  // read_ptr stays at zero, so the ring fills and every later block is discarded.
  logic        ch_valid = 1'b0;
  logic [15:0] ch_i = '0;
  logic [15:0] ch_q = '0;
  logic [3:0]  ch_ch = '0;
  logic [31:0] frame_sample = '0;
  logic        wen;
  logic [9:0]  waddr;
  logic [31:0] wdata;
  logic [10:0] commit_ptr;
  logic [15:0] drop_count;
  logic        drop;

  rsr_quasar_writer u_writer (
    .clk          (clk),
    .rst_n        (rst_n),
    .cg_test_en   (1'b0),
    .ch_valid     (ch_valid),
    .ch_i         (ch_i),
    .ch_q         (ch_q),
    .ch_ch        (ch_ch),
    .ch_seconds   (31'd1),
    .frame_sample (frame_sample),
    .cfg_enable   (1'b1),
    .cfg_channel  (CHANNEL),
    .cfg_shift    (4'd2),
    .wen          (wen),
    .waddr        (waddr),
    .wdata        (wdata),
    .commit_ptr   (commit_ptr),
    .read_ptr     (11'd0),
    .drop_count   (drop_count),
    .drop         (drop)
  );

  // CHECKS
  // drop_count moves on an edge exactly when drop was high in the cycle
  // before it, until it saturates.
  int          errors = 0;
  longint      samples = 0;        // samples of CHANNEL taken by the writer
  longint      commits = 0;
  longint      discards = 0;       // cycles with drop high
  longint      late_discards = 0;  // of them, after drop_count reached SATURATED
  logic        saturated = 1'b0;
  logic        last_drop = 1'b0;
  logic [15:0] last_count = '0;
  logic [10:0] last_commit = '0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t %s", $time, message);
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      logic [15:0] expected;
      expected = last_count == SATURATED ? SATURATED : last_count + 16'(last_drop);
      if (drop_count !== expected) begin
        fail($sformatf("drop_count %0d after %0d with drop %b", drop_count, last_count, last_drop));
      end
      if (drop === 1'b1) begin
        discards++;
        if (saturated) begin
          late_discards++;
        end
      end else if (drop !== 1'b0) begin
        fail($sformatf("drop is %b", drop));
      end
      if (commit_ptr != last_commit) begin
        commits++;
      end
      if (ch_valid && ch_ch == CHANNEL) begin
        samples++;
      end
      saturated = saturated || drop_count == SATURATED;
    end
    last_drop = drop;
    last_count = drop_count;
    last_commit = commit_ptr;
  end

  // CHANNEL STREAM
  // The recorded channel takes slot 0 of each frame. The stream stops at a
  // block boundary, AFTER_SATURATION blocks after the count saturated.
  // Inputs change with nonblocking assignments on the edge, which keeps the
  // run free of delays and fast.
  longint stop_at = -1;
  longint sent = 0;  // samples of CHANNEL driven so far
  longint frame = 0;
  int     slot = 0;
  logic   streaming = 1'b1;

  initial begin
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && streaming) begin
      if (saturated && stop_at < 0) begin
        stop_at = (sent / BLOCK_SAMPLES + 1 + AFTER_SATURATION) * BLOCK_SAMPLES;
      end
      if (slot == 0 && stop_at >= 0 && sent >= stop_at) begin
        streaming <= 1'b0;
        ch_valid <= 1'b0;
      end else begin
        ch_valid <= 1'b1;
        ch_ch <= slot == 0 ? CHANNEL : CHANNEL + 4'(slot);
        ch_i <= 16'($urandom);
        ch_q <= 16'($urandom);
        if (slot == 0) begin
          frame_sample <= 32'(16 * frame);
          frame <= frame + 1;
          sent <= sent + 1;
        end
        slot <= slot == slots - 1 ? 0 : slot + 1;
      end
    end
  end

  initial begin
    wait (rst_n && !streaming);
    repeat (4 * BLOCK_SAMPLES) @(posedge clk);
    finish();
  end

  // RESULTS
  task automatic finish();
    longint blocks;
    longint wanted;
    blocks = samples / BLOCK_SAMPLES;
    wanted = blocks - commits;
    if (wrong_expectation) begin
      wanted = wanted > longint'(SATURATED) ? longint'(SATURATED) : wanted;
    end
    if (samples % BLOCK_SAMPLES != 0) begin
      fail($sformatf("the stream stopped %0d samples into a block", samples % BLOCK_SAMPLES));
    end
    if (commits == 0 || commits >= blocks) begin
      fail($sformatf("%0d of %0d blocks committed", commits, blocks));
    end
    if (discards != wanted) begin
      fail($sformatf("%0d discards signalled on drop, %0d of %0d blocks were not committed", discards, wanted,
                     blocks));
    end
    if (drop_count != SATURATED) begin
      fail($sformatf("drop_count is %0d at the end", drop_count));
    end
    if (!wrong_expectation && late_discards < AFTER_SATURATION) begin
      fail($sformatf("%0d discards signalled after the count saturated", late_discards));
    end
    $display("dropped: %0d blocks, %0d committed, %0d discards, %0d of them after drop_count saturated, %0d cycles",
             blocks, commits, discards, late_discards, $time / 10);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(1s);
    fail("watchdog: the stream did not end in 1 s");
    finish();
  end

endmodule
