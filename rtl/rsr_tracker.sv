// Time-multiplexed tracker for eight tones with predicted NCOs and third-order PLLs.
module rsr_tracker
  import rsr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cg_test_en,

  input  logic        ch_valid,
  input  logic [15:0] ch_i,
  input  logic [15:0] ch_q,
  input  logic [3:0]  ch_ch,
  input  logic        ch_first,
  input  logic [63:0] ch_time,
  // Commits compare against the frame time of the channel stream instead.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] now_time,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [14:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        rec_wen,
  output logic [7:0]  rec_waddr,
  output logic [31:0] rec_wdata,
  output logic [8:0]  rec_commit_ptr,
  input  logic [8:0]  rec_read_ptr
);

  localparam logic [1:0] RUN = 2'd0;
  localparam logic [1:0] FIRST = 2'd1;
  localparam logic [1:0] SECOND = 2'd2;
  localparam logic [11:0] MIN_INTERVAL = 12'd4;

  // CYCLE PARITY
  // Free-running from reset. Starts and state-bank reads fall on even
  // cycles (bit 0 clear), write-backs and register-bus access to the
  // predicts bank on odd ones.
  logic [3:0] cycle_count;
  logic       even;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 4'd1;
    end
  end

  assign even = ~cycle_count[0];

  // REGISTER BUS DECODE
  logic       in_registers;
  logic       in_predicts;
  logic       register_write;
  logic       register_read;
  logic [7:0] offset;
  logic [2:0] offset_tone;

  assign in_registers = reg_addr[14:8] == 7'h01;
  assign in_predicts = reg_addr[14:8] == 7'h10;
  assign register_write = reg_req & in_registers & reg_write;
  assign register_read = reg_req & in_registers & ~reg_write;
  assign offset = reg_addr[7:0];
  assign offset_tone = reg_addr[2:0];

  // COMMIT REGISTERS
  logic [31:0] commit_seconds;
  logic [31:0] commit_sample;
  logic [7:0]  commit_mask;
  logic        commit_armed;
  logic        commit_fired;
  logic        frame_start;
  logic        time_reached;
  logic        fire;
  logic        copy;
  logic        write_commit_seconds;
  logic        write_commit_sample;
  logic        write_commit_control;

  assign frame_start = ch_valid & ch_first;
  assign time_reached = ch_time >= {commit_seconds, commit_sample};
  assign fire = frame_start & commit_armed & ~commit_fired & time_reached;
  assign copy = frame_start & commit_fired;
  assign write_commit_seconds = register_write & offset == 8'h20 & ~commit_armed;
  assign write_commit_sample = register_write & offset == 8'h21 & ~commit_armed;
  assign write_commit_control = register_write & offset == 8'h22 & ~commit_armed & (|reg_wdata[7:0]);

  logic commit_time_clk;

  rsr_clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (write_commit_seconds | write_commit_sample),
    .test_en   (cg_test_en),
    .gated_clk (commit_time_clk)
  );

  always_ff @(posedge commit_time_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_seconds <= '0;
      commit_sample <= '0;
    end else if (write_commit_seconds) begin
      commit_seconds <= reg_wdata;
    end else begin
      commit_sample <= reg_wdata;
    end
  end

  logic mask_clk;

  rsr_clock_gate u_mask_gate (
    .clk       (clk),
    .enable    (write_commit_control),
    .test_en   (cg_test_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_mask <= '0;
    end else begin
      commit_mask <= reg_wdata[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_armed <= 1'b0;
      commit_fired <= 1'b0;
    end else begin
      if (write_commit_control) begin
        commit_armed <= 1'b1;
      end
      if (copy) begin
        commit_armed <= 1'b0;
        commit_fired <= 1'b0;
      end else if (fire) begin
        commit_fired <= 1'b1;
      end
    end
  end

  // PER-TONE SETTINGS AND STATE
  // Shadow settings are written over the bus, active ones are copied from
  // them at a commit. Loop state below the bank words lives here as well.
  logic        active_enable [TONES];
  logic [3:0]  active_channel [TONES];
  logic [11:0] active_interval [TONES];
  logic [17:0] active_gains [TONES];
  logic        active_set [TONES];
  logic        shadow_enable [TONES];
  logic [3:0]  shadow_channel [TONES];
  logic [11:0] shadow_interval [TONES];
  logic [17:0] shadow_gains [TONES];
  logic [1:0]  sequence_state [TONES];
  logic [11:0] dump_count [TONES];
  logic        dropped [TONES];
  logic        first_record [TONES];
  logic [15:0] phase_low [TONES];
  logic [31:0] frequency_low [TONES];
  logic [31:0] residual_low [TONES];
  logic [31:0] loop_frequency_low [TONES];
  logic [23:0] loop_rate_low [TONES];
  logic [16:0] error [TONES];
  logic [31:0] amplitude_sum [TONES];

  logic [7:0]  write_config;
  logic [7:0]  write_gains;
  logic [7:0]  take_new;
  logic [7:0]  drop_tone;
  logic [7:0]  capture_tone;
  logic        config_busy;
  logic        config_short;

  // Pipeline signals used by the per-tone registers
  logic        p1_valid;
  logic [2:0]  p1_tone;
  logic        p1_first;
  logic        p1_second;
  logic        p1_dump_frame;
  logic [11:0] count_next;
  logic        p3_valid;
  logic [2:0]  p3_tone;
  logic        p4_valid;
  logic [2:0]  p4_tone;
  logic        p5_valid;
  logic [2:0]  p5_tone;
  logic        p6_valid;
  logic [2:0]  p6_tone;
  logic [23:0] update_loop_rate_low;
  logic [31:0] update_frequency_low;
  logic [31:0] update_loop_frequency_low;
  logic [15:0] update_phase_low;
  logic [31:0] update_residual_low;
  logic        p8_valid;
  logic [2:0]  p8_tone;
  logic signed [16:0] mixed_i;
  logic signed [16:0] mixed_q;
  logic        p9_valid;
  logic [2:0]  p9_tone;
  logic        p9_dump;
  logic [31:0] amplitude_total;
  logic        queue_full;
  logic        drop_head;
  logic        capture;

  assign config_busy = commit_armed & commit_mask[offset_tone];
  assign config_short = reg_wdata[27:16] < MIN_INTERVAL;

  // SEQUENCE, DUMP COUNT AND FLAG GATES
  // Each gate opens on the union of its tones' load conditions, and each
  // tone keeps its own condition inside. A drop at the push can only come
  // with a full queue, so the flag gate takes queue_full in place of the
  // push cone, the chip's longest path.
  logic sequence_clk;
  logic count_clk;
  logic dropped_clk;
  logic first_clk;

  rsr_clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    ((|take_new) | (p1_valid & (p1_first | p1_second))),
    .test_en   (cg_test_en),
    .gated_clk (sequence_clk)
  );

  rsr_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (p1_valid & (p1_first | p1_dump_frame)),
    .test_en   (cg_test_en),
    .gated_clk (count_clk)
  );

  rsr_clock_gate u_dropped_gate (
    .clk       (clk),
    .enable    (drop_head | queue_full | capture),
    .test_en   (cg_test_en),
    .gated_clk (dropped_clk)
  );

  rsr_clock_gate u_first_gate (
    .clk       (clk),
    .enable    ((p1_valid & p1_first) | capture),
    .test_en   (cg_test_en),
    .gated_clk (first_clk)
  );

  for (genvar n = 0; n < TONES; n++) begin : g_tone
    logic config_clk;
    logic gains_clk;
    logic active_clk;
    logic error_clk;
    logic sum_clk;
    logic shadow_enable_q;
    logic [3:0] shadow_channel_q;
    logic [11:0] shadow_interval_q;
    logic [17:0] shadow_gains_q;
    logic active_enable_q;
    logic [3:0] active_channel_q;
    logic [11:0] active_interval_q;
    logic [17:0] active_gains_q;
    logic active_set_q;
    logic [15:0] phase_low_q;
    logic [31:0] frequency_low_q;
    logic [31:0] residual_low_q;
    logic [31:0] loop_frequency_low_q;
    logic [23:0] loop_rate_low_q;
    logic [16:0] error_q;
    logic [31:0] amplitude_sum_q;

    assign shadow_enable[n] = shadow_enable_q;
    assign shadow_channel[n] = shadow_channel_q;
    assign shadow_interval[n] = shadow_interval_q;
    assign shadow_gains[n] = shadow_gains_q;
    assign active_enable[n] = active_enable_q;
    assign active_channel[n] = active_channel_q;
    assign active_interval[n] = active_interval_q;
    assign active_gains[n] = active_gains_q;
    assign active_set[n] = active_set_q;
    assign phase_low[n] = phase_low_q;
    assign frequency_low[n] = frequency_low_q;
    assign residual_low[n] = residual_low_q;
    assign loop_frequency_low[n] = loop_frequency_low_q;
    assign loop_rate_low[n] = loop_rate_low_q;
    assign error[n] = error_q;
    assign amplitude_sum[n] = amplitude_sum_q;

    assign write_config[n] = register_write & offset == 8'h00 + 8'(n) & ~config_busy & ~config_short;
    assign write_gains[n] = register_write & offset == 8'h08 + 8'(n) & ~config_busy;
    assign take_new[n] = copy & commit_mask[n];

    // SHADOW SETTINGS
    rsr_clock_gate u_config_gate (
      .clk       (clk),
      .enable    (write_config[n]),
      .test_en   (cg_test_en),
      .gated_clk (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_enable_q <= 1'b0;
        shadow_channel_q <= '0;
        shadow_interval_q <= MIN_INTERVAL;
      end else begin
        shadow_enable_q <= reg_wdata[0];
        shadow_channel_q <= reg_wdata[7:4];
        shadow_interval_q <= reg_wdata[27:16];
      end
    end

    rsr_clock_gate u_gains_gate (
      .clk       (clk),
      .enable    (write_gains[n]),
      .test_en   (cg_test_en),
      .gated_clk (gains_clk)
    );

    always_ff @(posedge gains_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_gains_q <= '0;
      end else begin
        shadow_gains_q <= {reg_wdata[21:16], reg_wdata[13:8], reg_wdata[5:0]};
      end
    end

    // ACTIVE SETTINGS
    rsr_clock_gate u_active_gate (
      .clk       (clk),
      .enable    (take_new[n]),
      .test_en   (cg_test_en),
      .gated_clk (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_enable_q <= 1'b0;
        active_channel_q <= '0;
        active_interval_q <= MIN_INTERVAL;
        active_gains_q <= '0;
        active_set_q <= 1'b0;
      end else begin
        active_enable_q <= shadow_enable[n];
        active_channel_q <= shadow_channel[n];
        active_interval_q <= shadow_interval[n];
        active_gains_q <= shadow_gains[n];
        active_set_q <= ~active_set_q;
      end
    end

    // SEQUENCE, DUMP COUNTER AND FLAGS
    always_ff @(posedge sequence_clk or negedge rst_n) begin
      if (!rst_n) begin
        sequence_state[n] <= RUN;
      end else if (take_new[n]) begin
        sequence_state[n] <= FIRST;
      end else if (p1_valid && p1_tone == 3'(n) && p1_first) begin
        sequence_state[n] <= SECOND;
      end else if (p1_valid && p1_tone == 3'(n) && p1_second) begin
        sequence_state[n] <= RUN;
      end
    end

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        dump_count[n] <= MIN_INTERVAL;
      end else if (p1_tone == 3'(n)) begin
        dump_count[n] <= count_next;
      end
    end

    always_ff @(posedge dropped_clk or negedge rst_n) begin
      if (!rst_n) begin
        dropped[n] <= 1'b0;
      end else if (drop_tone[n]) begin
        dropped[n] <= 1'b1;
      end else if (capture_tone[n]) begin
        dropped[n] <= 1'b0;
      end
    end

    always_ff @(posedge first_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_record[n] <= 1'b0;
      end else if (p1_valid && p1_tone == 3'(n) && p1_first) begin
        first_record[n] <= 1'b1;
      end else if (capture_tone[n]) begin
        first_record[n] <= 1'b0;
      end
    end

    // LOW-ORDER LOOP STATE
    // Each part is written in the stage after the update computes it.
    logic rate_clk;
    logic frequency_clk;
    logic residual_clk;

    rsr_clock_gate u_rate_gate (
      .clk       (clk),
      .enable    (p3_valid && p3_tone == 3'(n)),
      .test_en   (cg_test_en),
      .gated_clk (rate_clk)
    );

    always_ff @(posedge rate_clk or negedge rst_n) begin
      if (!rst_n) begin
        loop_rate_low_q <= '0;
        frequency_low_q <= '0;
      end else begin
        loop_rate_low_q <= update_loop_rate_low;
        frequency_low_q <= update_frequency_low;
      end
    end

    rsr_clock_gate u_frequency_gate (
      .clk       (clk),
      .enable    (p4_valid && p4_tone == 3'(n)),
      .test_en   (cg_test_en),
      .gated_clk (frequency_clk)
    );

    always_ff @(posedge frequency_clk or negedge rst_n) begin
      if (!rst_n) begin
        loop_frequency_low_q <= '0;
      end else begin
        loop_frequency_low_q <= update_loop_frequency_low;
      end
    end

    rsr_clock_gate u_residual_gate (
      .clk       (clk),
      .enable    (p5_valid && p5_tone == 3'(n)),
      .test_en   (cg_test_en),
      .gated_clk (residual_clk)
    );

    always_ff @(posedge residual_clk or negedge rst_n) begin
      if (!rst_n) begin
        residual_low_q <= '0;
        phase_low_q <= '0;
      end else begin
        residual_low_q <= update_residual_low;
        phase_low_q <= update_phase_low;
      end
    end

    // PHASE ERROR
    rsr_clock_gate u_error_gate (
      .clk       (clk),
      .enable    (p8_valid && p8_tone == 3'(n)),
      .test_en   (cg_test_en),
      .gated_clk (error_clk)
    );

    always_ff @(posedge error_clk or negedge rst_n) begin
      if (!rst_n) begin
        error_q <= '0;
      end else begin
        error_q <= mixed_q;
      end
    end

    // AMPLITUDE SUM
    rsr_clock_gate u_sum_gate (
      .clk       (clk),
      .enable    (p9_valid && p9_tone == 3'(n)),
      .test_en   (cg_test_en),
      .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        amplitude_sum_q <= '0;
      end else if (p9_dump) begin
        amplitude_sum_q <= '0;
      end else begin
        amplitude_sum_q <= amplitude_total;
      end
    end
  end

  // CHANNEL MATCH
  // At the commit frame the tones in the mask take no sample. At the next
  // frame start they match with the shadow settings, which are copied into
  // the active ones at the end of that cycle.
  logic [7:0] hit;
  logic       push;
  logic [2:0] push_tone;
  logic [1:0] frame_tag;
  logic [1:0] push_tag;
  logic [63:0] frame_time [4];

  for (genvar n = 0; n < TONES; n++) begin : g_match
    logic       match_enable;
    logic [3:0] match_channel;
    logic       held;

    assign match_enable = take_new[n] ? shadow_enable[n] : active_enable[n];
    assign match_channel = take_new[n] ? shadow_channel[n] : active_channel[n];
    assign held = commit_mask[n] & (fire | (commit_fired & ~copy));
    assign hit[n] = ch_valid & match_enable & ~held & (match_channel == ch_ch);
  end

  always_comb begin
    push_tone = '0;
    for (int n = TONES - 1; n >= 0; n--) begin
      if (hit[n]) begin
        push_tone = 3'(n);
      end
    end
  end

  assign push = |hit;
  assign push_tag = frame_start ? frame_tag + 2'd1 : frame_tag;

  // FRAME TIME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_tag <= 2'd0;
    end else if (frame_start) begin
      frame_tag <= frame_tag + 2'd1;
    end
  end

  // Four frame times are kept, because a short frame at a marker can bring
  // two frame starts while a sample of the frame before it is still in the
  // queue or the pipeline.
  for (genvar n = 0; n < 4; n++) begin : g_frame_time
    logic       time_clk;
    logic [63:0] time_q;

    assign frame_time[n] = time_q;

    rsr_clock_gate u_gate (
      .clk       (clk),
      .enable    (frame_start && frame_tag + 2'd1 == 2'(n)),
      .test_en   (cg_test_en),
      .gated_clk (time_clk)
    );

    always_ff @(posedge time_clk or negedge rst_n) begin
      if (!rst_n) begin
        time_q <= '0;
      end else begin
        time_q <= ch_time;
      end
    end
  end

  // SAMPLE QUEUE
  // An entry is {tag, dump frame, arrival stamp, tone, q, i}. The stamp is
  // the cycle count of the first cycle the sample spends in the queue.
  logic        head_valid;
  logic [41:0] head_data;
  logic [2:0]  head_tone;
  logic [3:0]  head_stamp;
  logic [3:0]  head_age;
  logic        hazard;
  logic        start;
  logic        drop_push;
  logic        pop;
  logic        p2_valid;
  logic [2:0]  p2_tone;

  rsr_tracker_queue #(
    .WIDTH (42)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (cg_test_en),
    .push       (push),
    .push_data  ({push_tag, ch_time[6:4] == push_tone, cycle_count + 4'd1, push_tone, ch_q, ch_i}),
    .pop        (pop),
    .full       (queue_full),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  assign head_tone = head_data[34:32];
  assign head_stamp = head_data[38:35];
  assign head_age = cycle_count - head_stamp;

  // START SCHEDULE
  // A head whose tone still has an update in flight is dropped rather than
  // read before its write-back. At an odd cycle a head of age 8 can no
  // longer start within 8 cycles, so it is dropped there.
  assign hazard = (p2_valid & p2_tone == head_tone) | (p4_valid & p4_tone == head_tone) | (p6_valid & p6_tone == head_tone);
  assign start = head_valid & even & ~hazard & head_age <= 4'd8;
  assign drop_head = head_valid & ~start & (even | head_age >= 4'd8);
  assign drop_push = push & queue_full;
  assign pop = start | drop_head;

  for (genvar n = 0; n < TONES; n++) begin : g_drop
    assign drop_tone[n] = (drop_head & head_tone == 3'(n)) | (drop_push & push_tone == 3'(n));
  end

  // STATE BANKS AND PREDICTS
  logic        p7_valid;
  logic [2:0]  p7_tone;
  logic [63:0] word_a;
  logic [63:0] word_b;
  logic [63:0] state_a_data;
  logic [63:0] state_b_data;
  logic [63:0] predicts_data;
  logic [1:0]  head_word;
  logic        spi_access;
  logic        spi_legal;
  logic        spi_pending;
  logic        spi_write;
  logic [7:0]  spi_address;
  logic [31:0] spi_wdata;

  assign head_word = sequence_state[head_tone] == FIRST ? 2'd0 : sequence_state[head_tone] == SECOND ? 2'd1 : 2'd2;

  rsr_sram_1p64x64 u_state_a (
    .clk    (clk),
    .enable (start | p7_valid),
    .write  (p7_valid),
    .addr   ({3'd0, p7_valid ? p7_tone : head_tone}),
    .wdata  (word_a),
    .wmask  ({64{1'b1}}),
    .rdata  (state_a_data)
  );

  rsr_sram_1p64x64 u_state_b (
    .clk    (clk),
    .enable (start | p7_valid),
    .write  (p7_valid),
    .addr   ({3'd0, p7_valid ? p7_tone : head_tone}),
    .wdata  (word_b),
    .wmask  ({64{1'b1}}),
    .rdata  (state_b_data)
  );

  rsr_sram_1p64x64 u_predicts (
    .clk    (clk),
    .enable (start | spi_access),
    .write  (spi_access & spi_write),
    .addr   (start ? {head_tone, active_set[head_tone], head_word} : spi_address[6:1]),
    .wdata  ({spi_wdata, spi_wdata}),
    .wmask  (spi_address[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}),
    .rdata  (predicts_data)
  );

  // PREDICTS ACCESS FROM THE BUS
  // Writes to the active set, or to a tone waiting for a commit, are
  // refused. Addresses 0x1080 to 0x10FF hold nothing.
  logic       spi_due;
  logic       spi_in_range;
  logic       spi_read_1;
  logic       spi_read_2;
  logic [2:0] spi_tone;
  logic       spi_set_error;
  logic       spi_busy_error;

  assign spi_due = spi_pending & ~even;
  assign spi_tone = spi_address[6:4];
  assign spi_in_range = ~spi_address[7];
  assign spi_set_error = spi_write & spi_address[3] == active_set[spi_tone];
  assign spi_busy_error = spi_write & commit_armed & commit_mask[spi_tone];
  assign spi_legal = spi_in_range & ~spi_set_error & ~spi_busy_error;
  assign spi_access = spi_due & spi_legal;

  logic spi_clk;

  rsr_clock_gate u_spi_gate (
    .clk       (clk),
    .enable    (reg_req & in_predicts),
    .test_en   (cg_test_en),
    .gated_clk (spi_clk)
  );

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_write <= 1'b0;
      spi_address <= '0;
      spi_wdata <= '0;
    end else begin
      spi_write <= reg_write;
      spi_address <= reg_addr[7:0];
      spi_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_pending <= 1'b0;
      spi_read_1 <= 1'b0;
      spi_read_2 <= 1'b0;
    end else begin
      if (reg_req && in_predicts) begin
        spi_pending <= 1'b1;
      end else if (spi_due) begin
        spi_pending <= 1'b0;
      end
      spi_read_1 <= spi_access & ~spi_write;
      spi_read_2 <= spi_read_1;
    end
  end

  // PIPELINE STAGE 1: PER-TONE REGISTERS AND LOOP TERMS
  logic [1:0]  p1_tag;
  logic [11:0] p1_count;
  logic [16:0] p1_error;
  logic [17:0] p1_gains;
  logic        p1_dump;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    p1_tone <= head_tone;
    p1_dump_frame <= head_data[39];
    p1_tag <= head_data[41:40];
    p1_first <= head_word == 2'd0;
    p1_second <= head_word == 2'd1;
  end

  assign p1_error = error[p1_tone];
  assign p1_gains = active_gains[p1_tone];
  assign p1_count = p1_first ? active_interval[p1_tone] : dump_count[p1_tone];
  assign p1_dump = p1_dump_frame & p1_count == 12'd1;
  assign count_next = p1_dump ? active_interval[p1_tone] : p1_dump_frame ? p1_count - 12'd1 : p1_count;

  logic [47:0] error_48;
  logic [55:0] error_56;

  assign error_48 = {{31{p1_error[16]}}, p1_error};
  assign error_56 = {{39{p1_error[16]}}, p1_error};

  // STAGE CLOCKS
  // The data registers of stage n load on the clock gated by the valid bit
  // of stage n - 1 (by start for stage 1) and hold outside a start. The
  // predicts word also loads one cycle after a bus read, which answers from
  // it in the cycle after.
  logic [8:1] stage_load;
  logic [8:1] stage_clk;
  logic       predicts_clk;

  assign stage_load = {p7_valid, p6_valid, p5_valid, p4_valid, p3_valid, p2_valid, p1_valid, start};

  for (genvar n = 1; n <= 8; n++) begin : g_stage
    rsr_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_load[n]),
      .test_en   (cg_test_en),
      .gated_clk (stage_clk[n])
    );
  end

  rsr_clock_gate u_predicts_gate (
    .clk       (clk),
    .enable    (p1_valid | spi_read_1),
    .test_en   (cg_test_en),
    .gated_clk (predicts_clk)
  );

  // PIPELINE STAGE 2: BANK WORDS AND UPDATE
  logic [1:0]  p2_tag;
  logic        p2_dump;
  logic        p2_first;
  logic        p2_second;
  logic [47:0] p2_phase_term;
  logic [55:0] p2_frequency_term;
  logic [47:0] p2_rate_term;
  logic [15:0] p2_phase_low;
  logic [31:0] p2_frequency_low;
  logic [31:0] p2_residual_low;
  logic [31:0] p2_loop_frequency_low;
  logic [23:0] p2_loop_rate_low;
  logic [63:0] state_a_q;
  logic [63:0] state_b_q;
  logic [63:0] predicts_q;
  logic [31:0] theta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_tone <= p1_tone;
    p2_tag <= p1_tag;
    p2_dump <= p1_dump;
    p2_first <= p1_first;
    p2_second <= p1_second;
  end

  always_ff @(posedge stage_clk[2]) begin
    p2_phase_term <= error_48 << p1_gains[5:0];
    p2_frequency_term <= error_56 << p1_gains[11:6];
    p2_rate_term <= error_48 << p1_gains[17:12];
    p2_phase_low <= phase_low[p1_tone];
    p2_frequency_low <= frequency_low[p1_tone];
    p2_residual_low <= residual_low[p1_tone];
    p2_loop_frequency_low <= loop_frequency_low[p1_tone];
    p2_loop_rate_low <= loop_rate_low[p1_tone];
    state_a_q <= state_a_data;
    state_b_q <= state_b_data;
  end

  always_ff @(posedge predicts_clk) begin
    predicts_q <= predicts_data;
  end

  rsr_tracker_update u_update (
    .clk_1              (stage_clk[3]),
    .clk_2              (stage_clk[4]),
    .clk_3              (stage_clk[5]),
    .clk_4              (stage_clk[6]),
    .first              (p2_first),
    .second             (p2_second),
    .phase              ({state_a_q[63:32], p2_phase_low}),
    .frequency          ({state_a_q[31:0], p2_frequency_low}),
    .prediction         (predicts_q),
    .residual           ({state_b_q[63:48], p2_residual_low}),
    .loop_frequency     ({state_b_q[47:24], p2_loop_frequency_low}),
    .loop_rate          ({state_b_q[23:0], p2_loop_rate_low}),
    .phase_term         (p2_phase_term),
    .frequency_term     (p2_frequency_term),
    .rate_term          (p2_rate_term),
    .loop_rate_low      (update_loop_rate_low),
    .frequency_low      (update_frequency_low),
    .loop_frequency_low (update_loop_frequency_low),
    .phase_low          (update_phase_low),
    .residual_low       (update_residual_low),
    .word_a             (word_a),
    .word_b             (word_b),
    .theta              (theta)
  );

  // STAGES 3 TO 6: CONTROL ALONG THE UPDATE
  logic [3:0]  p3_control;             // tag, dump, first
  logic [3:0]  p4_control;
  logic [3:0]  p5_control;
  logic [3:0]  p6_control;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
      p5_valid <= 1'b0;
      p6_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
      p5_valid <= p4_valid;
      p6_valid <= p5_valid;
    end
  end

  always_ff @(posedge clk) begin
    p3_tone <= p2_tone;
    p4_tone <= p3_tone;
    p5_tone <= p4_tone;
    p6_tone <= p5_tone;
    p3_control <= {p2_tag, p2_dump, p2_first};
    p4_control <= p3_control;
    p5_control <= p4_control;
    p6_control <= p5_control;
  end

  // CHANNEL SAMPLE ON ITS WAY TO THE MIXER
  // Starts are at least two cycles apart, so the sample moves every other
  // cycle through three registers that each hold it for two cycles.
  logic [31:0] sample_hold [3];
  logic [2:0]  sample_clk;

  assign sample_clk = {stage_clk[5], stage_clk[3], stage_clk[1]};

  for (genvar n = 0; n < 3; n++) begin : g_sample
    logic [31:0] hold_q;

    assign sample_hold[n] = hold_q;

    always_ff @(posedge sample_clk[n]) begin
      hold_q <= n == 0 ? head_data[31:0] : sample_hold[n - 1];
    end
  end

  // WRITE-BACK
  // The bank words of stage 6 stay in place for one more cycle and are
  // written from there, exactly seven cycles after the read.
  logic [3:0]  p7_control;
  logic [31:0] p7_theta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p7_valid <= 1'b0;
    end else begin
      p7_valid <= p6_valid;
    end
  end

  always_ff @(posedge clk) begin
    p7_tone <= p6_tone;
    p7_control <= p6_control;
  end

  always_ff @(posedge stage_clk[7]) begin
    p7_theta <= theta;
  end

  // MIXER
  rsr_nco_mixer u_mixer (
    .clk_1 (stage_clk[7]),
    .clk_2 (stage_clk[8]),
    .theta (theta[31:22]),
    .in_i  (sample_hold[2][15:0]),
    .in_q  (sample_hold[2][31:16]),
    .out_i (mixed_i),
    .out_q (mixed_q)
  );

  logic [3:0]  p8_control;
  logic [31:0] p8_theta;
  logic [63:0] dump_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p8_valid <= 1'b0;
    end else begin
      p8_valid <= p7_valid;
    end
  end

  always_ff @(posedge clk) begin
    p8_tone <= p7_tone;
    p8_control <= p7_control;
  end

  always_ff @(posedge stage_clk[8]) begin
    p8_theta <= p7_theta;
  end

  // DUMP TIME
  // The frame time is taken one stage ahead of the record, while the tag
  // still names the frame of this sample and not the one two frames later.
  logic dump_clk;

  rsr_clock_gate u_dump_gate (
    .clk       (clk),
    .enable    (p8_valid && p8_control[1]),
    .test_en   (cg_test_en),
    .gated_clk (dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    dump_time <= frame_time[p8_control[3:2]];
  end

  // AMPLITUDE AND RECORD
  logic [16:0]  p9_i;
  logic         p9_first;
  logic [31:0]  p9_theta;
  logic [31:0]  p9_sum;
  logic [127:0] capture_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p9_valid <= 1'b0;
    end else begin
      p9_valid <= p8_valid;
    end
  end

  always_ff @(posedge clk) begin
    p9_tone <= p8_tone;
    p9_dump <= p8_control[1];
    p9_first <= p8_control[0];
    p9_theta <= p8_theta;
    p9_i <= mixed_i;
  end

  assign p9_sum = p9_first ? 32'd0 : amplitude_sum[p9_tone];
  assign amplitude_total = p9_sum + {{15{p9_i[16]}}, p9_i};
  assign capture = p9_valid & p9_dump;
  assign capture_record = {p9_theta, dump_time[31:0], dump_time[63:32], p9_tone, dropped[p9_tone], 1'b0, first_record[p9_tone], 2'b00, amplitude_total[31:8]};

  for (genvar n = 0; n < TONES; n++) begin : g_capture
    assign capture_tone[n] = capture & p9_tone == 3'(n);
  end

  logic record_discard;
  logic record_overflow;

  rsr_record_writer u_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .cg_test_en     (cg_test_en),
    .capture        (capture),
    .capture_record (capture_record),
    .rec_wen        (rec_wen),
    .rec_waddr      (rec_waddr),
    .rec_wdata      (rec_wdata),
    .rec_commit_ptr (rec_commit_ptr),
    .rec_read_ptr   (rec_read_ptr),
    .discard        (record_discard),
    .overflow       (record_overflow)
  );

  // COUNTERS AND ERRORS
  logic [15:0] drop_count;
  logic [15:0] lost_count;
  logic [3:0]  errors;
  logic [1:0]  drops_now;
  logic [1:0]  losses_now;
  logic [3:0]  error_set;
  logic        write_errors;

  assign drops_now = {1'b0, drop_head} + {1'b0, drop_push};
  assign losses_now = {1'b0, record_discard} + {1'b0, record_overflow};
  assign error_set[0] = register_write & offset[7:3] == 5'd0 & config_short & ~config_busy;
  assign error_set[1] = spi_due & spi_in_range & spi_set_error;
  assign error_set[2] = (register_write & offset[7:4] == 4'd0 & config_busy) | (register_write & offset >= 8'h20 & offset <= 8'h22 & commit_armed) | (spi_due & spi_in_range & spi_busy_error);
  assign error_set[3] = record_overflow;
  assign write_errors = register_write & offset == 8'h24;

  // The drop counter's gate takes queue_full for the push cone, as the
  // flag gate does.
  logic drop_clk;
  logic lost_clk;

  rsr_clock_gate u_drop_gate (
    .clk       (clk),
    .enable    (drop_head | queue_full),
    .test_en   (cg_test_en),
    .gated_clk (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drops_now != 2'd0) begin
      drop_count <= drop_count > 16'hFFFF - 16'(drops_now) ? 16'hFFFF : drop_count + 16'(drops_now);
    end
  end

  rsr_clock_gate u_lost_gate (
    .clk       (clk),
    .enable    (record_discard | record_overflow),
    .test_en   (cg_test_en),
    .gated_clk (lost_clk)
  );

  always_ff @(posedge lost_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count <= '0;
    end else begin
      lost_count <= lost_count > 16'hFFFF - 16'(losses_now) ? 16'hFFFF : lost_count + 16'(losses_now);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~(write_errors ? reg_wdata[3:0] : 4'd0)) | error_set;
    end
  end

  // REGISTER READ
  logic [31:0] read_value;
  logic [7:0]  active_sets;
  logic [7:0]  active_enables;

  for (genvar n = 0; n < TONES; n++) begin : g_status
    assign active_sets[n] = active_set[n];
    assign active_enables[n] = active_enable[n];
  end

  always_comb begin
    read_value = '0;
    case (offset[7:3])
      5'h00: read_value = {4'd0, shadow_interval[offset_tone], 8'd0, shadow_channel[offset_tone], 3'd0, shadow_enable[offset_tone]};
      5'h01: read_value = {10'd0, shadow_gains[offset_tone][17:12], 2'd0, shadow_gains[offset_tone][11:6], 2'd0, shadow_gains[offset_tone][5:0]};
      5'h02: read_value = {4'd0, active_interval[offset_tone], 8'd0, active_channel[offset_tone], 3'd0, active_enable[offset_tone]};
      5'h03: read_value = {10'd0, active_gains[offset_tone][17:12], 2'd0, active_gains[offset_tone][11:6], 2'd0, active_gains[offset_tone][5:0]};
      5'h04: begin
        case (offset_tone)
          3'd0: read_value = commit_seconds;
          3'd1: read_value = commit_sample;
          3'd2: read_value = {22'd0, commit_fired, commit_armed, commit_mask};
          3'd3: read_value = {16'd0, active_enables, active_sets};
          3'd4: read_value = {28'd0, errors};
          3'd5: read_value = {16'd0, drop_count};
          3'd6: read_value = {16'd0, lost_count};
          default: read_value = {23'd0, rec_commit_ptr};
        endcase
      end
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= (reg_req & in_registers) | (spi_due & ~spi_access) | (spi_access & spi_write) | spi_read_2;
    end
  end

  // Read data is non-zero only in an acknowledged cycle, so the gate also
  // opens on reg_ack to clear it.
  logic rdata_clk;

  rsr_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (register_read | spi_read_2 | reg_ack),
    .test_en   (cg_test_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (register_read) begin
      reg_rdata <= read_value;
    end else if (spi_read_2) begin
      reg_rdata <= spi_address[0] ? predicts_q[63:32] : predicts_q[31:0];
    end else begin
      reg_rdata <= '0;
    end
  end

  // ASSERTIONS
  logic       in_reset;
  logic [1:0] stable_frames;
  logic [4:0] frame_cycles;

  // Frames since the last irregular frame boundary, for the drop check.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stable_frames <= '0;
      frame_cycles <= '0;
    end else if (!ch_valid) begin
      stable_frames <= '0;
      frame_cycles <= '0;
    end else if (frame_start) begin
      frame_cycles <= '0;
      if (frame_cycles != 5'd15) begin
        stable_frames <= '0;
      end else if (stable_frames != 2'd3) begin
        stable_frames <= stable_frames + 2'd1;
      end
    end else begin
      frame_cycles <= frame_cycles + 5'd1;
    end
  end

  assign in_reset = ~rst_n;

  // CYCLES SINCE RESET
  // The write-back checks look back 7 cycles, but a 20 ns rst_n holds the
  // datapath reset for only 3 cycles at the worst phase. They wait until 7
  // cycles have passed, so they never see a start from before the reset.
  logic [2:0] reset_age;  // saturates at 7
  logic       history_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_age <= '0;
    end else if (reset_age != 3'd7) begin
      reset_age <= reset_age + 3'd1;
    end
  end

  assign history_valid = reset_age == 3'd7;

  wait_limit: assert property (@(posedge clk) disable iff (in_reset) !start || head_age <= 4'd8);
  write_back: assert property (@(posedge clk) disable iff (in_reset) !history_valid || !$past(start, 7) || (p7_valid && p7_tone == $past(head_tone, 7)));
  write_origin: assert property (@(posedge clk) disable iff (in_reset) !history_valid || !p7_valid || $past(start, 7));
  read_even: assert property (@(posedge clk) disable iff (in_reset) !start || even);
  write_odd: assert property (@(posedge clk) disable iff (in_reset) !p7_valid || !even);
  bus_odd: assert property (@(posedge clk) disable iff (in_reset) !spi_access || !even);
  no_drop: assert property (@(posedge clk) disable iff (in_reset) stable_frames != 2'd3 || !(drop_head || drop_push));
  record_room: assert property (@(posedge clk) disable iff (in_reset) !record_overflow);

`ifndef SYNTHESIS
  // GATED STAGES
  // Registers behind a stage clock hold outside a start. Wherever they are
  // read, they must hold what the free clock would have loaded at the edge
  // before, as in release 1.3.
  bank_words: assert property (@(posedge clk) disable iff (in_reset) !p2_valid || (state_a_q == $past(state_a_data) && state_b_q == $past(state_b_data)));
  predicts_word: assert property (@(posedge clk) disable iff (in_reset) !(p2_valid || spi_read_2) || predicts_q == $past(predicts_data));
  low_words: assert property (@(posedge clk) disable iff (in_reset) !p2_valid || (p2_phase_low == $past(phase_low[p1_tone]) && p2_frequency_low == $past(frequency_low[p1_tone]) && p2_residual_low == $past(residual_low[p1_tone]) && p2_loop_frequency_low == $past(loop_frequency_low[p1_tone]) && p2_loop_rate_low == $past(loop_rate_low[p1_tone])));
  mixer_sample: assert property (@(posedge clk) disable iff (in_reset) !p7_valid || (u_mixer.sample_i == $past(sample_hold[2][15:0]) && u_mixer.sample_q == $past(sample_hold[2][31:16])));
  theta_stages: assert property (@(posedge clk) disable iff (in_reset) (!p7_valid || p7_theta == $past(theta)) && (!p8_valid || p8_theta == $past(p7_theta)));
`endif

endmodule
