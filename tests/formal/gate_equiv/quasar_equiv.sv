// Gated quasar recorder and its four writers against their release 1.3 twins.
module quasar_equiv
  import rsr_pkg::*;
(
  input logic                  rst_n,
  input logic                  cg_test_en,
  input logic                  ch_valid,
  input logic [15:0]           ch_i,
  input logic [15:0]           ch_q,
  input logic [3:0]            ch_ch,
  input logic                  ch_first,
  input logic [63:0]           ch_time,
  input logic [QUASARS-1:0]    cfg_enable,
  input logic [4*QUASARS-1:0]  cfg_channel,
  input logic [4*QUASARS-1:0]  cfg_shift,
  input logic [11*QUASARS-1:0] read_ptr
);

  // CLOCK
  // A solver step is half a clock period.
  (* gclk *) logic formal_step;
  logic clk = 1'b0;

  always_ff @(posedge formal_step) begin
    clk <= ~clk;
  end

  // TWO UNITS
  logic [QUASARS-1:0]    buf_wen [2];
  logic [10*QUASARS-1:0] buf_waddr [2];
  logic [32*QUASARS-1:0] buf_wdata [2];
  logic [11*QUASARS-1:0] commit_ptr [2];
  logic [16*QUASARS-1:0] drop_count [2];

  rsr_quasar u_gated (
    .clk         (clk),
    .rst_n       (rst_n),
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
    .buf_wen     (buf_wen[0]),
    .buf_waddr   (buf_waddr[0]),
    .buf_wdata   (buf_wdata[0]),
    .commit_ptr  (commit_ptr[0]),
    .read_ptr    (read_ptr),
    .drop_count  (drop_count[0])
  );

  rsr_quasar_1_3 u_release (
    .clk         (clk),
    .rst_n       (rst_n),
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
    .buf_wen     (buf_wen[1]),
    .buf_waddr   (buf_waddr[1]),
    .buf_wdata   (buf_wdata[1]),
    .commit_ptr  (commit_ptr[1]),
    .read_ptr    (read_ptr),
    .drop_count  (drop_count[1])
  );

  // STATE
  logic [QUASARS-1:0] same_lane;
  logic               same_state;

  for (genvar j = 0; j < QUASARS; j++) begin : g_lane
    assign same_lane[j] =
      u_gated.g_lane[j].u_writer.fits == u_release.g_lane[j].u_writer.fits &&
      u_gated.g_lane[j].u_writer.block_enable == u_release.g_lane[j].u_writer.block_enable &&
      u_gated.g_lane[j].u_writer.block_channel == u_release.g_lane[j].u_writer.block_channel &&
      u_gated.g_lane[j].u_writer.block_shift == u_release.g_lane[j].u_writer.block_shift &&
      u_gated.g_lane[j].u_writer.sample_count == u_release.g_lane[j].u_writer.sample_count &&
      u_gated.g_lane[j].u_writer.keep == u_release.g_lane[j].u_writer.keep &&
      u_gated.g_lane[j].u_writer.gap == u_release.g_lane[j].u_writer.gap &&
      u_gated.g_lane[j].u_writer.drop_count == u_release.g_lane[j].u_writer.drop_count &&
      u_gated.g_lane[j].u_writer.early_pair == u_release.g_lane[j].u_writer.early_pair &&
      u_gated.g_lane[j].u_writer.time_pending == u_release.g_lane[j].u_writer.time_pending &&
      u_gated.g_lane[j].u_writer.data_late == u_release.g_lane[j].u_writer.data_late &&
      u_gated.g_lane[j].u_writer.late_pair == u_release.g_lane[j].u_writer.late_pair &&
      u_gated.g_lane[j].u_writer.wen == u_release.g_lane[j].u_writer.wen &&
      u_gated.g_lane[j].u_writer.commit_pending == u_release.g_lane[j].u_writer.commit_pending &&
      u_gated.g_lane[j].u_writer.waddr == u_release.g_lane[j].u_writer.waddr &&
      u_gated.g_lane[j].u_writer.wdata == u_release.g_lane[j].u_writer.wdata &&
      u_gated.g_lane[j].u_writer.write_addr == u_release.g_lane[j].u_writer.write_addr &&
      u_gated.g_lane[j].u_writer.commit_ptr == u_release.g_lane[j].u_writer.commit_ptr;
  end

  assign same_state = &same_lane && u_gated.frame_sample == u_release.frame_sample;

  // CHECKS
  // Both units start from the same state, and after the first edge they must
  // keep it and drive the same outputs.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (started) begin
      state_matches : assert (same_state);
    end else begin
      state_starts_equal : assume (same_state);
    end
    outputs_match : assert (buf_wen[0] == buf_wen[1] && buf_waddr[0] == buf_waddr[1] &&
                            buf_wdata[0] == buf_wdata[1] && commit_ptr[0] == commit_ptr[1] &&
                            drop_count[0] == drop_count[1]);
  end

endmodule
