// Core of the recorder with every unit and the five buffer memories.
module rsr_core
  import rsr_pkg::*;
(
  input  logic       smp_clk,
  input  logic [7:0] dig_i,
  input  logic [7:0] dig_q,
  input  logic       dig_marker,

  output logic       rec_clk,
  output logic [7:0] rec_data,
  output logic       rec_frame,
  input  logic       rec_ready,

  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,

  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  // The scan chains are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_tail
);

  // CLOCKS AND RESETS
  logic clk;
  logic out_clk;
  logic sck_clk;
  logic div_q;
  logic reg_rst_n;
  logic dp_rst_n;
  logic out_rst_n;
  logic cg_test_en;
  logic soft_dp_reset;
  logic soft_out_reset;

  rsr_clocks u_clocks (
    .smp_clk_pad    (smp_clk),
    .sck_pad        (spi_sck),
    .rst_n_pad      (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .soft_dp_reset  (soft_dp_reset),
    .soft_out_reset (soft_out_reset),
    .smp_clk        (clk),
    .out_clk        (out_clk),
    .sck_clk        (sck_clk),
    .div_q          (div_q),
    .reg_rst_n      (reg_rst_n),
    .dp_rst_n       (dp_rst_n),
    .out_rst_n      (out_rst_n),
    .cg_test_en     (cg_test_en)
  );

  // CAPTURE AND TIMEBASE
  logic [7:0]  cap_i;
  logic [7:0]  cap_q;
  logic        cap_marker;
  logic        smp_valid;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic [3:0]  smp_slot;
  logic [63:0] smp_time;
  logic [63:0] now_time;

  rsr_capture u_capture (
    .clk        (clk),
    .pad_i      (dig_i),
    .pad_q      (dig_q),
    .pad_marker (dig_marker),
    .cap_i      (cap_i),
    .cap_q      (cap_q),
    .cap_marker (cap_marker)
  );

  rsr_timebase u_timebase (
    .clk        (clk),
    .rst_n      (dp_rst_n),
    .cap_i      (cap_i),
    .cap_q      (cap_q),
    .cap_marker (cap_marker),
    .smp_valid  (smp_valid),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_slot   (smp_slot),
    .smp_time   (smp_time),
    .now_time   (now_time)
  );

  // CHANNELIZER
  logic        branch_valid;
  logic [15:0] branch_i;
  logic [15:0] branch_q;
  logic [3:0]  branch_slot;
  logic [63:0] branch_time;
  logic        ch_valid;
  logic [15:0] ch_i;
  logic [15:0] ch_q;
  logic [3:0]  ch_ch;
  logic        ch_first;
  logic [63:0] ch_time;

  rsr_pfb #(
    .TAPS (TAPS)
  ) u_pfb (
    .clk        (clk),
    .rst_n      (dp_rst_n),
    .cg_test_en (cg_test_en),
    .in_valid   (smp_valid),
    .in_i       (smp_i),
    .in_q       (smp_q),
    .in_slot    (smp_slot),
    .in_time    (smp_time),
    .out_valid  (branch_valid),
    .out_i      (branch_i),
    .out_q      (branch_q),
    .out_slot   (branch_slot),
    .out_time   (branch_time)
  );

  rsr_fft16 u_fft (
    .clk        (clk),
    .rst_n      (dp_rst_n),
    .cg_test_en (cg_test_en),
    .in_valid   (branch_valid),
    .in_i       (branch_i),
    .in_q       (branch_q),
    .in_slot    (branch_slot),
    .in_time    (branch_time),
    .out_valid  (ch_valid),
    .out_i      (ch_i),
    .out_q      (ch_q),
    .out_ch     (ch_ch),
    .out_first  (ch_first),
    .out_time   (ch_time)
  );

  // QUASAR RECORDER AND RING BUFFERS
  logic [QUASARS-1:0]    cfg_enable;
  logic [4*QUASARS-1:0]  cfg_channel;
  logic [4*QUASARS-1:0]  cfg_shift;
  logic [QUASARS-1:0]    q_wen;
  logic [10*QUASARS-1:0] q_waddr;
  logic [32*QUASARS-1:0] q_wdata;
  logic [11*QUASARS-1:0] q_commit_ptr;
  logic [11*QUASARS-1:0] q_read_ptr;
  logic [16*QUASARS-1:0] drop_count;
  logic [QUASARS-1:0]    quasar_drop;
  logic [QUASARS-1:0]    q_ren;
  logic [10*QUASARS-1:0] q_raddr;
  logic [32*QUASARS-1:0] q_rdata;

  rsr_quasar u_quasar (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .cg_test_en  (cg_test_en),
    .ch_valid    (ch_valid),
    .ch_i        (ch_i),
    .ch_q        (ch_q),
    .ch_ch       (ch_ch),
    .ch_first    (ch_first),
    .ch_time     (ch_time),
    .cfg_enable  (cfg_enable),
    .cfg_channel (cfg_channel),
    .cfg_shift   (cfg_shift),
    .buf_wen     (q_wen),
    .buf_waddr   (q_waddr),
    .buf_wdata   (q_wdata),
    .commit_ptr  (q_commit_ptr),
    .read_ptr    (q_read_ptr),
    .drop_count  (drop_count),
    .drop        (quasar_drop)
  );

  rsr_sram_2p1024x32 u_qbuf0 (
    .wclk  (clk),
    .wen   (q_wen[0]),
    .waddr (q_waddr[9:0]),
    .wdata (q_wdata[31:0]),
    .rclk  (out_clk),
    .ren   (q_ren[0]),
    .raddr (q_raddr[9:0]),
    .rdata (q_rdata[31:0])
  );

  rsr_sram_2p1024x32 u_qbuf1 (
    .wclk  (clk),
    .wen   (q_wen[1]),
    .waddr (q_waddr[19:10]),
    .wdata (q_wdata[63:32]),
    .rclk  (out_clk),
    .ren   (q_ren[1]),
    .raddr (q_raddr[19:10]),
    .rdata (q_rdata[63:32])
  );

  rsr_sram_2p1024x32 u_qbuf2 (
    .wclk  (clk),
    .wen   (q_wen[2]),
    .waddr (q_waddr[29:20]),
    .wdata (q_wdata[95:64]),
    .rclk  (out_clk),
    .ren   (q_ren[2]),
    .raddr (q_raddr[29:20]),
    .rdata (q_rdata[95:64])
  );

  rsr_sram_2p1024x32 u_qbuf3 (
    .wclk  (clk),
    .wen   (q_wen[3]),
    .waddr (q_waddr[39:30]),
    .wdata (q_wdata[127:96]),
    .rclk  (out_clk),
    .ren   (q_ren[3]),
    .raddr (q_raddr[39:30]),
    .rdata (q_rdata[127:96])
  );

  // TONE TRACKER AND RECORD BUFFER
  logic        reg_req;
  logic        reg_write;
  logic [14:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        tracker_ack;
  logic [31:0] tracker_rdata;
  logic        r_wen;
  logic [7:0]  r_waddr;
  logic [31:0] r_wdata;
  logic [8:0]  r_commit_ptr;
  logic [8:0]  r_read_ptr;
  logic        r_ren;
  logic [7:0]  r_raddr;
  logic [31:0] r_rdata;

  rsr_tracker u_tracker (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .cg_test_en     (cg_test_en),
    .ch_valid       (ch_valid),
    .ch_i           (ch_i),
    .ch_q           (ch_q),
    .ch_ch          (ch_ch),
    .ch_first       (ch_first),
    .ch_time        (ch_time),
    .now_time       (now_time),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (tracker_ack),
    .reg_rdata      (tracker_rdata),
    .rec_wen        (r_wen),
    .rec_waddr      (r_waddr),
    .rec_wdata      (r_wdata),
    .rec_commit_ptr (r_commit_ptr),
    .rec_read_ptr   (r_read_ptr)
  );

  rsr_sram_2p256x32 u_tone_rec (
    .wclk  (clk),
    .wen   (r_wen),
    .waddr (r_waddr),
    .wdata (r_wdata),
    .rclk  (out_clk),
    .ren   (r_ren),
    .raddr (r_raddr),
    .rdata (r_rdata)
  );

  // FRAMER AND RECORDER OUTPUT
  logic [15:0] word;
  logic        word_frame;

  rsr_framer u_framer (
    .clk          (out_clk),
    .rst_n        (out_rst_n),
    .cg_test_en   (cg_test_en),
    .rec_ready    (rec_ready),
    .dp_rst_n     (dp_rst_n),
    .q_ren        (q_ren),
    .q_raddr      (q_raddr),
    .q_rdata      (q_rdata),
    .q_commit_ptr (q_commit_ptr),
    .q_read_ptr   (q_read_ptr),
    .r_ren        (r_ren),
    .r_raddr      (r_raddr),
    .r_rdata      (r_rdata),
    .r_commit_ptr (r_commit_ptr),
    .r_read_ptr   (r_read_ptr),
    .word         (word),
    .word_frame   (word_frame)
  );

  rsr_recorder_if u_recorder_if (
    .clk        (clk),
    .rst_n      (reg_rst_n),
    .cg_test_en (cg_test_en),
    .div_q      (div_q),
    .word       (word),
    .word_frame (word_frame),
    .rec_data   (rec_data),
    .rec_frame  (rec_frame),
    .rec_clk    (rec_clk)
  );

  // SPI AND REGISTERS
  logic        spi_select_n;
  logic        spi_req;
  logic        spi_write;
  logic [14:0] spi_addr;
  logic [31:0] spi_wdata;
  logic        spi_ready;
  logic [31:0] spi_rdata;

  // The chip select clears the SPI frame logic asynchronously, so it is held
  // low in test mode to keep those flops scannable.
  assign spi_select_n = spi_cs_n & ~test_mode;

  rsr_spi u_spi (
    .sck   (sck_clk),
    .cs_n  (spi_select_n),
    .mosi  (spi_mosi),
    .miso  (spi_miso),
    .req   (spi_req),
    .write (spi_write),
    .addr  (spi_addr),
    .wdata (spi_wdata),
    .ready (spi_ready),
    .rdata (spi_rdata)
  );

  rsr_regs u_regs (
    .clk            (clk),
    .rst_n          (reg_rst_n),
    .dp_rst_n       (dp_rst_n),
    .cg_test_en     (cg_test_en),
    .spi_cs_n       (spi_select_n),
    .spi_req        (spi_req),
    .spi_write      (spi_write),
    .spi_addr       (spi_addr),
    .spi_wdata      (spi_wdata),
    .spi_ready      (spi_ready),
    .spi_rdata      (spi_rdata),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .tracker_ack    (tracker_ack),
    .tracker_rdata  (tracker_rdata),
    .smp_valid      (smp_valid),
    .now_time       (now_time),
    .drop_count     (drop_count),
    .drop           (quasar_drop),
    .cfg_enable     (cfg_enable),
    .cfg_channel    (cfg_channel),
    .cfg_shift      (cfg_shift),
    .soft_dp_reset  (soft_dp_reset),
    .soft_out_reset (soft_out_reset)
  );

  // SCAN
  assign scan_tail = 4'd0;

endmodule
