// Quasar lane that requantizes one channel and writes whole blocks into its ring buffer.
module rsr_quasar_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cg_test_en,

  input  logic        ch_valid,
  input  logic [15:0] ch_i,
  input  logic [15:0] ch_q,
  input  logic [3:0]  ch_ch,
  input  logic [30:0] ch_seconds,
  input  logic [31:0] frame_sample,    // sample time of the current frame, held until the next one starts

  input  logic        cfg_enable,
  input  logic [3:0]  cfg_channel,
  input  logic [3:0]  cfg_shift,

  output logic        wen,
  output logic [9:0]  waddr,
  output logic [31:0] wdata,
  output logic [10:0] commit_ptr,
  input  logic [10:0] read_ptr,
  output logic [15:0] drop_count,
  output logic        drop
);

  localparam logic [10:0] BLOCK_WORDS = 11'd66;
  localparam logic [10:0] LAST_START = 11'd958;   // ring size less one block

  // BLOCK SETTINGS
  logic       block_enable;
  logic [3:0] block_channel;
  logic [3:0] block_shift;
  logic [6:0] sample_count;
  logic       keep;
  logic       gap;

  logic match;
  logic block_start;
  logic settings_open;
  logic settings_change;
  logic [3:0] shift_limited;
  logic [10:0] write_addr;
  logic [10:0] used;
  logic fits;

  assign shift_limited = (cfg_shift > 4'd8) ? 4'd8 : cfg_shift;
  assign match = ch_valid & block_enable & (ch_ch == block_channel);
  assign block_start = match & (sample_count == 7'd0);
  assign settings_open = (sample_count == 7'd0) & ~match;
  assign settings_change = (cfg_enable != block_enable) | (cfg_channel != block_channel) | (shift_limited != block_shift);
  // Free space is judged one cycle late from the write address, which
  // reaches the end of a block one cycle after its last sample. A new
  // channel can start its block two cycles after that sample, before the
  // commit pointer has moved.
  assign used = write_addr - read_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fits <= 1'b1;
    end else begin
      fits <= (used <= LAST_START);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_enable <= 1'b0;
      block_channel <= 4'd0;
      block_shift <= 4'd0;
    end else if (settings_open) begin
      block_enable <= cfg_enable;
      block_channel <= cfg_channel;
      block_shift <= shift_limited;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 7'd0;
      keep <= 1'b0;
    end else if (match) begin
      sample_count <= sample_count + 7'd1;
      if (block_start) begin
        keep <= fits;
      end
    end
  end

  // DROP ACCOUNTING
  logic write_time;
  logic time_pending;
  logic drop_clk;

  assign drop = block_start & ~fits;
  assign write_time = block_start & fits;

  rsr_clock_gate u_drop_gate (
    .clk       (clk),
    .enable    (drop & (drop_count != 16'hFFFF)),
    .test_en   (cg_test_en),
    .gated_clk (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // GAP FLAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 1'b1;
    end else if (drop || (settings_open && settings_change)) begin
      gap <= 1'b1;
    end else if (write_time) begin
      gap <= 1'b0;
    end
  end

  // REQUANTIZER
  logic [7:0] small_i;
  logic [7:0] small_q;
  logic       kept;
  logic       data_write;

  rsr_quasar_requant u_requant_i (
    .value  (ch_i),
    .shift  (block_shift),
    .result (small_i)
  );

  rsr_quasar_requant u_requant_q (
    .value  (ch_q),
    .shift  (block_shift),
    .result (small_q)
  );

  assign kept = match & (block_start ? fits : keep);
  assign data_write = kept & sample_count[0];

  // WORD PACKING
  logic [15:0] early_pair;
  logic        pack_clk;

  rsr_clock_gate u_pack_gate (
    .clk       (clk),
    .enable    (kept & ~sample_count[0]),
    .test_en   (cg_test_en),
    .gated_clk (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    early_pair <= {small_q, small_i};
  end

  // DEFERRED DATA WORD
  // After a one-sample frame the second sample of a block can arrive in the
  // cycle of the sample word. Its pair is held for one cycle and its word
  // written after the sample word. The pair register loads on every sample
  // word, so its gate opens on a flop and stays off the match path.
  logic        data_late;
  logic [15:0] late_pair;
  logic        late_clk;

  rsr_clock_gate u_late_gate (
    .clk       (clk),
    .enable    (time_pending),
    .test_en   (cg_test_en),
    .gated_clk (late_clk)
  );

  always_ff @(posedge late_clk) begin
    if (time_pending) begin
      late_pair <= {small_q, small_i};
    end
  end

  // WRITE PORT
  // The seconds word goes first, straight from the stream, and the sample
  // word one cycle later from the frame register.
  logic        commit_pending;
  logic        any_write;

  assign any_write = write_time | time_pending | data_write | data_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_pending <= 1'b0;
      data_late <= 1'b0;
      wen <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      time_pending <= write_time;
      data_late <= data_write & time_pending;
      wen <= any_write;
      commit_pending <= data_write & (sample_count == 7'd127);
    end
  end

  logic write_clk;

  rsr_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (any_write),
    .test_en   (cg_test_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    waddr <= write_addr[9:0];
    if (write_time) begin
      wdata <= {gap, ch_seconds};
    end else if (time_pending) begin
      wdata <= frame_sample;
    end else if (data_late) begin
      wdata <= {late_pair, early_pair};
    end else begin
      wdata <= {small_q, small_i, early_pair};
    end
  end

  // The write address advances on every write, so it shares the write gate.
  // It keeps its load condition as well, so that it holds while scan enable
  // opens the gate.
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= 11'd0;
    end else if (any_write) begin
      write_addr <= write_addr + 11'd1;
    end
  end

  // COMMIT
  // The commit moves on the edge that writes the last word into the macro.
  logic commit_clk;

  rsr_clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (commit_pending),
    .test_en   (cg_test_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ptr <= 11'd0;
    end else if (commit_pending) begin
      commit_ptr <= write_addr;
    end
  end

  // ASSERTIONS
  write_sources_exclusive : assert property (@(posedge clk) disable iff (!rst_n)
    !(write_time & time_pending) && !(write_time & data_write) && !(data_late & (write_time | data_write)));

  whole_block_committed : assert property (@(posedge clk) disable iff (!rst_n)
    !commit_pending || write_addr == commit_ptr + BLOCK_WORDS);

  ring_not_overrun : assert property (@(posedge clk) disable iff (!rst_n)
    used <= 11'd1024);

endmodule
