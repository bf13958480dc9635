// Gated register block against its release 1.3 twin on the same inputs.
module regs_equiv
  import rsr_pkg::*;
(
  input logic                  rst_n,
  input logic                  cg_test_en,
  input logic                  dp_rst_n,
  input logic                  spi_cs_n,
  input logic                  spi_req,
  input logic                  spi_write,
  input logic [14:0]           spi_addr,
  input logic [31:0]           spi_wdata,
  input logic                  tracker_ack,
  input logic [31:0]           tracker_rdata,
  input logic                  smp_valid,
  input logic [63:0]           now_time,
  input logic [QUASARS-1:0]    drop,
  input logic [16*QUASARS-1:0] drop_count
);

  // CLOCK
  // A solver step is half a clock period.
  (* gclk *) logic formal_step;
  logic clk = 1'b0;

  always_ff @(posedge formal_step) begin
    clk <= ~clk;
  end

  // TWO UNITS
  logic                 spi_ready [2];
  logic [31:0]          spi_rdata [2];
  logic                 reg_req [2];
  logic                 reg_write [2];
  logic [14:0]          reg_addr [2];
  logic [31:0]          reg_wdata [2];
  logic [QUASARS-1:0]   cfg_enable [2];
  logic [4*QUASARS-1:0] cfg_channel [2];
  logic [4*QUASARS-1:0] cfg_shift [2];
  logic                 soft_dp_reset [2];
  logic                 soft_out_reset [2];

  rsr_regs u_gated (
    .clk            (clk),
    .rst_n          (rst_n),
    .dp_rst_n       (dp_rst_n),
    .cg_test_en     (cg_test_en),
    .spi_cs_n       (spi_cs_n),
    .spi_req        (spi_req),
    .spi_write      (spi_write),
    .spi_addr       (spi_addr),
    .spi_wdata      (spi_wdata),
    .spi_ready      (spi_ready[0]),
    .spi_rdata      (spi_rdata[0]),
    .reg_req        (reg_req[0]),
    .reg_write      (reg_write[0]),
    .reg_addr       (reg_addr[0]),
    .reg_wdata      (reg_wdata[0]),
    .tracker_ack    (tracker_ack),
    .tracker_rdata  (tracker_rdata),
    .smp_valid      (smp_valid),
    .now_time       (now_time),
    .drop           (drop),
    .drop_count     (drop_count),
    .cfg_enable     (cfg_enable[0]),
    .cfg_channel    (cfg_channel[0]),
    .cfg_shift      (cfg_shift[0]),
    .soft_dp_reset  (soft_dp_reset[0]),
    .soft_out_reset (soft_out_reset[0])
  );

  rsr_regs_1_3 u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .dp_rst_n       (dp_rst_n),
    .cg_test_en     (cg_test_en),
    .spi_cs_n       (spi_cs_n),
    .spi_req        (spi_req),
    .spi_write      (spi_write),
    .spi_addr       (spi_addr),
    .spi_wdata      (spi_wdata),
    .spi_ready      (spi_ready[1]),
    .spi_rdata      (spi_rdata[1]),
    .reg_req        (reg_req[1]),
    .reg_write      (reg_write[1]),
    .reg_addr       (reg_addr[1]),
    .reg_wdata      (reg_wdata[1]),
    .tracker_ack    (tracker_ack),
    .tracker_rdata  (tracker_rdata),
    .smp_valid      (smp_valid),
    .now_time       (now_time),
    .drop           (drop),
    .drop_count     (drop_count),
    .cfg_enable     (cfg_enable[1]),
    .cfg_channel    (cfg_channel[1]),
    .cfg_shift      (cfg_shift[1]),
    .soft_dp_reset  (soft_dp_reset[1]),
    .soft_out_reset (soft_out_reset[1])
  );

  // STATE
  logic [QUASARS-1:0] same_qcfg;
  logic               same_state;

  for (genvar j = 0; j < QUASARS; j++) begin : g_qcfg
    assign same_qcfg[j] =
      u_gated.g_qcfg[j].enable == u_release.g_qcfg[j].enable &&
      u_gated.g_qcfg[j].channel == u_release.g_qcfg[j].channel &&
      u_gated.g_qcfg[j].shift == u_release.g_qcfg[j].shift;
  end

  assign same_state =
    &same_qcfg &&
    u_gated.u_req_sync.stage1 == u_release.u_req_sync.stage1 &&
    u_gated.u_req_sync.stage2 == u_release.u_req_sync.stage2 &&
    u_gated.u_cs_sync.stage1 == u_release.u_cs_sync.stage1 &&
    u_gated.u_cs_sync.stage2 == u_release.u_cs_sync.stage2 &&
    u_gated.spi_armed == u_release.spi_armed &&
    u_gated.req_seen == u_release.req_seen &&
    u_gated.bus_write == u_release.bus_write &&
    u_gated.bus_addr == u_release.bus_addr &&
    u_gated.bus_wdata == u_release.bus_wdata &&
    u_gated.state == u_release.state &&
    u_gated.reg_req == u_release.reg_req &&
    u_gated.wait_count == u_release.wait_count &&
    u_gated.spi_rdata == u_release.spi_rdata &&
    u_gated.spi_ready == u_release.spi_ready &&
    u_gated.soft_dp_reset == u_release.soft_dp_reset &&
    u_gated.dp_hold == u_release.dp_hold &&
    u_gated.soft_out_reset == u_release.soft_out_reset &&
    u_gated.out_hold == u_release.out_hold &&
    u_gated.bus_timeouts == u_release.bus_timeouts &&
    u_gated.scratch == u_release.scratch &&
    u_gated.snapshot_sample == u_release.snapshot_sample &&
    u_gated.dropped == u_release.dropped;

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
    outputs_match : assert (spi_ready[0] == spi_ready[1] && spi_rdata[0] == spi_rdata[1] &&
                            reg_req[0] == reg_req[1] && reg_write[0] == reg_write[1] &&
                            reg_addr[0] == reg_addr[1] && reg_wdata[0] == reg_wdata[1] &&
                            cfg_enable[0] == cfg_enable[1] && cfg_channel[0] == cfg_channel[1] &&
                            cfg_shift[0] == cfg_shift[1] && soft_dp_reset[0] == soft_dp_reset[1] &&
                            soft_out_reset[0] == soft_out_reset[1]);
  end

endmodule
