// Quasar recorder that feeds four ring buffers from chosen channels.
module rsr_quasar
  import rsr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cg_test_en,

  input  logic                  ch_valid,
  input  logic [15:0]           ch_i,
  input  logic [15:0]           ch_q,
  input  logic [3:0]            ch_ch,
  input  logic                  ch_first,
  input  logic [63:0]           ch_time,

  input  logic [QUASARS-1:0]    cfg_enable,
  input  logic [4*QUASARS-1:0]  cfg_channel,
  input  logic [4*QUASARS-1:0]  cfg_shift,

  output logic [QUASARS-1:0]    buf_wen,
  output logic [10*QUASARS-1:0] buf_waddr,
  output logic [32*QUASARS-1:0] buf_wdata,
  output logic [11*QUASARS-1:0] commit_ptr,
  input  logic [11*QUASARS-1:0] read_ptr,
  output logic [16*QUASARS-1:0] drop_count,
  output logic [QUASARS-1:0]    drop
);

  // FRAME TIME
  // The register keeps its load condition as well, so that it holds while
  // scan enable opens the gate.
  logic [31:0] frame_sample;
  logic        frame_first;
  logic        frame_sample_clk;
  logic        unused_seconds_msb;   // replaced by the gap flag in the block

  assign unused_seconds_msb = ch_time[63];
  assign frame_first = ch_valid && ch_first;

  rsr_clock_gate u_frame_sample_gate (
    .clk       (clk),
    .enable    (frame_first),
    .test_en   (cg_test_en),
    .gated_clk (frame_sample_clk)
  );

  always_ff @(posedge frame_sample_clk) begin
    if (frame_first) begin
      frame_sample <= ch_time[31:0];
    end
  end

  // LANES
  for (genvar j = 0; j < QUASARS; j++) begin : g_lane
    rsr_quasar_writer u_writer (
      .clk           (clk),
      .rst_n         (rst_n),
      .cg_test_en    (cg_test_en),
      .ch_valid      (ch_valid),
      .ch_i          (ch_i),
      .ch_q          (ch_q),
      .ch_ch         (ch_ch),
      .ch_seconds    (ch_time[62:32]),
      .frame_sample  (frame_sample),
      .cfg_enable    (cfg_enable[j]),
      .cfg_channel   (cfg_channel[4*j +: 4]),
      .cfg_shift     (cfg_shift[4*j +: 4]),
      .wen           (buf_wen[j]),
      .waddr         (buf_waddr[10*j +: 10]),
      .wdata         (buf_wdata[32*j +: 32]),
      .commit_ptr    (commit_ptr[11*j +: 11]),
      .read_ptr      (read_ptr[11*j +: 11]),
      .drop_count    (drop_count[16*j +: 16]),
      .drop          (drop[j])
    );
  end

endmodule
