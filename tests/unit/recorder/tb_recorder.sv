// Unit testbench for the quasar writer, framer and recorder output with their buffers.
`timescale 1ns / 1ps

module tb_recorder;

  // CLOCKS
  // Both clocks are toggled by one process so their edges fall in the same
  // time step, as the balanced tree makes them on the chip.
  logic smp_clk = 1'b0;
  logic out_clk = 1'b0;
  logic div_q = 1'b0;

  initial begin
    forever begin
      #5.0;
      smp_clk = 1'b1;
      out_clk = ~out_clk;
      #5.0;
      smp_clk = 1'b0;
    end
  end

  always @(posedge smp_clk) begin
    div_q <= ~div_q;
  end

  // SETTINGS
  int frames_total;
  int stall_start;
  int stall_cycles;
  int dp_reset_frame;
  int dp_reset_cycles;
  int dp_reset_slot;
  int out_reset_cycle;
  int out_reset_cycles;
  int record_period;
  int cfg_change_frame;
  logic [3:0]  cfg_enable;
  logic [15:0] cfg_channel;
  logic [15:0] cfg_shift;
  logic [3:0]  new_enable;
  logic [15:0] new_channel;
  logic [15:0] new_shift;
  int drain_cycles;
  logic [31:0] stimulus [18 * 8192];

  initial begin
    string path;
    if (!$value$plusargs("frames=%d", frames_total)) frames_total = 2000;
    if (!$value$plusargs("stall_start=%d", stall_start)) stall_start = -1;
    if (!$value$plusargs("stall_cycles=%d", stall_cycles)) stall_cycles = 0;
    if (!$value$plusargs("dp_reset_frame=%d", dp_reset_frame)) dp_reset_frame = -1;
    if (!$value$plusargs("dp_reset_cycles=%d", dp_reset_cycles)) dp_reset_cycles = 20;
    if (!$value$plusargs("dp_reset_slot=%d", dp_reset_slot)) dp_reset_slot = 0;
    if (!$value$plusargs("out_reset_cycle=%d", out_reset_cycle)) out_reset_cycle = -1;
    if (!$value$plusargs("out_reset_cycles=%d", out_reset_cycles)) out_reset_cycles = 8;
    if (!$value$plusargs("record_period=%d", record_period)) record_period = 4;
    if (!$value$plusargs("cfg_change_frame=%d", cfg_change_frame)) cfg_change_frame = -1;
    if (!$value$plusargs("cfg_enable=%h", cfg_enable)) cfg_enable = 4'hF;
    if (!$value$plusargs("cfg_channel=%h", cfg_channel)) cfg_channel = 16'h3F83;
    if (!$value$plusargs("cfg_shift=%h", cfg_shift)) cfg_shift = 16'hC840;
    if (!$value$plusargs("new_enable=%h", new_enable)) new_enable = cfg_enable;
    if (!$value$plusargs("new_channel=%h", new_channel)) new_channel = cfg_channel;
    if (!$value$plusargs("new_shift=%h", new_shift)) new_shift = cfg_shift;
    if (!$value$plusargs("stimulus=%s", path)) path = "stimulus.hex";
    if (!$value$plusargs("drain_cycles=%d", drain_cycles)) drain_cycles = 6000;
    $readmemh(path, stimulus);
  end

  // RESETS
  logic chip_rst_n = 1'b0;
  logic dp_rst_n = 1'b0;
  logic out_rst_n = 1'b0;
  logic dp_reset_request = 1'b0;
  logic out_reset_request = 1'b0;

  initial begin
    #1;
    repeat (10) @(posedge smp_clk);
    chip_rst_n <= 1'b1;
  end

  always @(posedge smp_clk or negedge chip_rst_n or posedge dp_reset_request) begin
    if (!chip_rst_n || dp_reset_request) begin
      dp_rst_n <= 1'b0;
    end else begin
      dp_rst_n <= 1'b1;
    end
  end

  always @(posedge out_clk or negedge chip_rst_n or posedge out_reset_request) begin
    if (!chip_rst_n || out_reset_request) begin
      out_rst_n <= 1'b0;
    end else begin
      out_rst_n <= 1'b1;
    end
  end

  int cycle = 0;

  always @(posedge smp_clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    if (out_reset_cycle >= 0) begin
      wait (cycle == out_reset_cycle);
      #2.0;
      out_reset_request = 1'b1;

      // Marked once the last word from before the reset has left the pins
      repeat (3) @(posedge smp_clk);
      #1.0;
      $display("OUTRESET %0d", cycle);
      repeat (2 * out_reset_cycles - 3) @(posedge smp_clk);
      #2.0;
      out_reset_request = 1'b0;
    end
  end

  // RECORDER READY
  logic rec_ready = 1'b1;

  initial begin
    if (stall_start >= 0) begin
      wait (cycle == stall_start);
      #3.3;
      rec_ready = 1'b0;
      repeat (stall_cycles) @(posedge smp_clk);
      #7.1;
      rec_ready = 1'b1;
    end
  end

  // CHANNEL STREAM
  logic        ch_valid = 1'b0;
  logic [15:0] ch_i = '0;
  logic [15:0] ch_q = '0;
  logic [3:0]  ch_ch = '0;
  logic        ch_first = 1'b0;
  logic [63:0] ch_time = '0;
  int          frame_index = 0;
  logic        finished = 1'b0;

  function automatic logic [3:0] bit_reverse(input logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  initial begin
    @(posedge dp_rst_n);
    while (frame_index < frames_total) begin
      for (int slot = 0; slot < 16; slot++) begin
        logic [3:0]  channel;
        logic [31:0] value;
        @(posedge smp_clk);
        #1.0;
        if (frame_index == dp_reset_frame && slot == dp_reset_slot) begin
          ch_valid = 1'b0;
          dp_reset_request = 1'b1;
          $display("DPRESET %0d", frame_index);
          repeat (dp_reset_cycles) @(posedge smp_clk);
          #1.0;
          dp_reset_request = 1'b0;
          @(posedge dp_rst_n);
          repeat (3) @(posedge smp_clk);
          dp_reset_frame = -1;
          if (slot != 0) begin
            frame_index++;
          end
          $display("RESUME %0d", frame_index);
          slot = 0;
          @(posedge smp_clk);
          #1.0;
        end
        channel = bit_reverse(4'(slot));
        value = stimulus[frame_index * 18 + 2 + int'(channel)];
        ch_valid = 1'b1;
        ch_ch = channel;
        ch_i = value[15:0];
        ch_q = value[31:16];
        ch_first = slot == 0;
        ch_time = {stimulus[frame_index * 18], stimulus[frame_index * 18 + 1]};
      end
      frame_index++;
      if (frame_index == cfg_change_frame) begin
        cfg_enable = new_enable;
        cfg_channel = new_channel;
        cfg_shift = new_shift;
        $display("CFGCHANGE %0d", frame_index);
      end
    end
    @(posedge smp_clk);
    #1.0;
    ch_valid = 1'b0;
    repeat (drain_cycles) @(posedge smp_clk);
    finished = 1'b1;
  end

  // TRACKER STAND-IN
  // Writes whole records into the record buffer and drops them when it is full.
  logic        rec_wen = 1'b0;
  logic [7:0]  rec_waddr = '0;
  logic [31:0] rec_wdata = '0;
  logic [8:0]  rec_commit_ptr = '0;
  logic [8:0]  rec_read_ptr;
  int          record_number = 0;

  function automatic logic [31:0] record_word(input int number, input int index);
    return 32'(number) * 32'h9E3779B1 + 32'(index) * 32'h85EBCA77;
  endfunction

  int          dp_resets = 0;

  // The tracker's commit pointer is cleared by the datapath reset.
  always @(negedge dp_rst_n) begin
    rec_commit_ptr = '0;
    dp_resets++;
  end

  initial begin
    @(posedge dp_rst_n);
    forever begin
      repeat (16 * record_period) @(posedge smp_clk);
      if (finished || frame_index >= frames_total) begin
        break;
      end
      if (dp_rst_n && ch_valid) begin
        logic [8:0] used;
        int         resets_before;
        resets_before = dp_resets;
        used = rec_commit_ptr - rec_read_ptr;
        if (used <= 9'd252) begin
          for (int k = 0; k < 4; k++) begin
            #1.0;
            rec_wen = 1'b1;
            rec_waddr = rec_commit_ptr[7:0] + 8'(k);
            rec_wdata = record_word(record_number, k);
            @(posedge smp_clk);
          end
          #1.0;
          rec_wen = 1'b0;
          @(posedge smp_clk);
          #1.0;
          if (dp_resets == resets_before) begin
            rec_commit_ptr = rec_commit_ptr + 9'd4;
            $display("RECORD %0d", record_number);
          end else begin
            $display("RECLOST %0d", record_number);
          end
        end else begin
          $display("RECDROP %0d", record_number);
        end
        record_number++;
      end
    end
  end

  // DEVICES UNDER TEST
  logic [3:0]   buf_wen;
  logic [39:0]  buf_waddr;
  logic [127:0] buf_wdata;
  logic [43:0]  commit_ptr;
  logic [43:0]  read_ptr;
  logic [63:0]  drop_count;
  logic [3:0]   q_ren;
  logic [39:0]  q_raddr;
  logic [127:0] q_rdata;
  logic         r_ren;
  logic [7:0]   r_raddr;
  logic [31:0]  r_rdata;
  logic [15:0]  word;
  logic         word_frame;
  logic [7:0]   rec_data;
  logic         rec_frame;
  logic         rec_clk;

  rsr_quasar u_quasar (
    .clk         (smp_clk),
    .rst_n       (dp_rst_n),
    .cg_test_en  (1'b0),
    .ch_valid    (ch_valid),
    .ch_i        (ch_i),
    .ch_q        (ch_q),
    .ch_ch       (ch_ch),
    .ch_first    (ch_first),
    .ch_time     (ch_time),
    .cfg_enable  (cfg_enable),
    .cfg_channel (cfg_channel),
    .cfg_shift   (cfg_shift),
    .buf_wen     (buf_wen),
    .buf_waddr   (buf_waddr),
    .buf_wdata   (buf_wdata),
    .commit_ptr  (commit_ptr),
    .read_ptr    (read_ptr),
    .drop_count  (drop_count)
  );

  for (genvar j = 0; j < 4; j++) begin : g_qbuf
    rsr_sram_2p1024x32 u_qbuf (
      .wclk  (smp_clk),
      .wen   (buf_wen[j]),
      .waddr (buf_waddr[10*j +: 10]),
      .wdata (buf_wdata[32*j +: 32]),
      .rclk  (out_clk),
      .ren   (q_ren[j]),
      .raddr (q_raddr[10*j +: 10]),
      .rdata (q_rdata[32*j +: 32])
    );
  end

  rsr_sram_2p256x32 u_tone_rec (
    .wclk  (smp_clk),
    .wen   (rec_wen),
    .waddr (rec_waddr),
    .wdata (rec_wdata),
    .rclk  (out_clk),
    .ren   (r_ren),
    .raddr (r_raddr),
    .rdata (r_rdata)
  );

  rsr_framer u_framer (
    .clk          (out_clk),
    .rst_n        (out_rst_n),
    .cg_test_en   (1'b0),
    .rec_ready    (rec_ready),
    .dp_rst_n     (dp_rst_n),
    .q_ren        (q_ren),
    .q_raddr      (q_raddr),
    .q_rdata      (q_rdata),
    .q_commit_ptr (commit_ptr),
    .q_read_ptr   (read_ptr),
    .r_ren        (r_ren),
    .r_raddr      (r_raddr),
    .r_rdata      (r_rdata),
    .r_commit_ptr (rec_commit_ptr),
    .r_read_ptr   (rec_read_ptr),
    .word         (word),
    .word_frame   (word_frame)
  );

  rsr_recorder_if u_recorder_if (
    .clk        (smp_clk),
    .rst_n      (chip_rst_n),
    .cg_test_en (1'b0),
    .div_q      (div_q),
    .word       (word),
    .word_frame (word_frame),
    .rec_data   (rec_data),
    .rec_frame  (rec_frame),
    .rec_clk    (rec_clk)
  );

  // RECORDER BUS MONITOR
  // Bytes are taken on both rec_clk edges, high byte on the rising edge.
  logic was_framed = 1'b0;

  always @(posedge rec_frame) begin
    $display("F %0d", cycle);
  end

  always @(negedge rec_ready) begin
    $display("STALL %0d", cycle);
  end

  always @(posedge rec_ready) begin
    $display("READY %0d", cycle);
  end

  always @(rec_clk) begin
    if (rec_frame) begin
      $display("B %02x %0d", rec_data, rec_clk);
    end else if (was_framed) begin
      $display("I");
    end
    was_framed <= rec_frame;
  end

  // END OF RUN
  initial begin
    wait (finished);
    $display("DROPS %0d %0d %0d %0d", drop_count[15:0], drop_count[31:16], drop_count[47:32], drop_count[63:48]);
    $display("POINTERS %h %h %h %h", commit_ptr, read_ptr, rec_commit_ptr, rec_read_ptr);
    $display("CYCLES %0d", cycle);
    $finish;
  end

  initial begin
    #50ms;
    $display("WATCHDOG");
    $finish;
  end

endmodule
