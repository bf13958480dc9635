`timescale 1ns/1ps

module rsr_infra_tb;
  import rsr_pkg::*;

  localparam real SCK_HALF = 20.0;                 // 25 MHz
  localparam real SCK_PERIOD = 2.0 * SCK_HALF;
  localparam logic [31:0] CHIP_ID = 32'h5253_5201;
  localparam logic [31:0] REVISION = 32'h0000_0300;  // base 0x03, metal 0x0

  localparam logic [14:0] ADDR_ID = 15'h0000;
  localparam logic [14:0] ADDR_CTRL = 15'h0001;
  localparam logic [14:0] ADDR_STATUS = 15'h0002;
  localparam logic [14:0] ADDR_SCRATCH = 15'h0003;
  localparam logic [14:0] ADDR_TIME_SECONDS = 15'h0004;
  localparam logic [14:0] ADDR_TIME_SAMPLE = 15'h0005;
  localparam logic [14:0] ADDR_BUS_TIMEOUTS = 15'h0006;
  localparam logic [14:0] ADDR_REVISION = 15'h0007;
  localparam logic [14:0] ADDR_QCFG = 15'h0008;
  localparam logic [14:0] ADDR_QDROP = 15'h000C;
  localparam logic [14:0] ADDR_SILENT = 15'h10FF;  // the tracker model never answers here

  // PINS
  logic smp_clk = 1'b0;
  logic rst_n = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic [7:0] dig_i = 8'd0;
  logic [7:0] dig_q = 8'd0;
  logic dig_marker = 1'b0;
  logic hold_tracker_reset = 1'b0;

  always #5.0 smp_clk = ~smp_clk;

  // DEVICE UNDER TEST
  logic        clk;
  logic        out_clk;
  logic        sck_clk;
  logic        div_q;
  logic        reg_rst_n;
  logic        dp_rst_n;
  logic        out_rst_n;
  logic        cg_test_en;
  logic        soft_dp_reset;
  logic        soft_out_reset;
  logic        spi_req;
  logic        spi_write;
  logic [14:0] spi_addr;
  logic [31:0] spi_wdata;
  logic        spi_ready;
  logic [31:0] spi_rdata;
  logic        reg_req;
  logic        reg_write;
  logic [14:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        tracker_ack = 1'b0;
  logic [31:0] tracker_rdata = 32'd0;
  logic [QUASARS-1:0]    cfg_enable;
  logic [4*QUASARS-1:0]  cfg_channel;
  logic [4*QUASARS-1:0]  cfg_shift;
  logic [16*QUASARS-1:0] drop_count = 64'h0004_0003_0002_0001;
  logic [7:0]  cap_i;
  logic [7:0]  cap_q;
  logic        cap_marker;
  logic        smp_valid;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic [3:0]  smp_slot;
  logic [63:0] smp_time;
  logic [63:0] now_time;

  rsr_clocks u_clocks (
    .smp_clk_pad    (smp_clk),
    .sck_pad        (spi_sck),
    .rst_n_pad      (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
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

  rsr_spi u_spi (
    .sck   (sck_clk),
    .cs_n  (spi_cs_n),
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
    .dp_rst_n       (dp_rst_n & ~hold_tracker_reset),
    .cg_test_en     (cg_test_en),
    .spi_cs_n       (spi_cs_n),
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
    .drop           ('0),
    .drop_count     (drop_count),
    .cfg_enable     (cfg_enable),
    .cfg_channel    (cfg_channel),
    .cfg_shift      (cfg_shift),
    .soft_dp_reset  (soft_dp_reset),
    .soft_out_reset (soft_out_reset)
  );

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

  // CHECKING
  int errors = 0;
  bit wrong_expectation = 1'b0;

  task automatic check(input bit good, input string what);
    if (!good) begin
      errors++;
      $display("%0t ERROR %s", $time, what);
    end
  endtask

  task automatic check_word(input logic [31:0] seen, input logic [31:0] expected, input string what);
    check(seen === expected, $sformatf("%s: read %08h, expected %08h", what, seen, expected));
  endtask

  // TRACKER MODEL
  // Answers 0x0100 to 0x01FF after 1 + addr[3:0] cycles, 0x1000 to 0x10FE
  // after 16 cycles, and never answers 0x10FF.
  logic [31:0] tracker_mem [512];
  int          tracker_wait = 0;
  logic        tracker_busy = 1'b0;
  logic        tracker_store;
  logic [8:0]  tracker_index;
  int          tracker_requests = 0;

  function automatic int tracker_latency(input logic [14:0] addr);
    if (addr == ADDR_SILENT) begin
      return 0;
    end
    if (addr[12]) begin
      return 16;
    end
    return 1 + int'(addr[3:0]);
  endfunction

  task automatic tracker_answer();
    tracker_ack <= 1'b1;
    tracker_rdata <= tracker_store ? 32'hBAD0_BAD0 : tracker_mem[tracker_index];
    tracker_busy <= 1'b0;
  endtask

  always @(posedge clk) begin
    tracker_ack <= 1'b0;
    if (reg_req) begin
      tracker_requests++;
      check(!tracker_busy, "second tracker request while one is outstanding");
      check(dp_rst_n && !hold_tracker_reset, "tracker request while the datapath is in reset");
      tracker_index = {reg_addr[12], reg_addr[7:0]};
      tracker_store = reg_write;
      if (reg_write) begin
        tracker_mem[tracker_index] <= reg_wdata;
      end
      tracker_wait = tracker_latency(reg_addr);
      tracker_busy <= tracker_wait != 0;
      if (tracker_wait == 1) begin
        tracker_answer();
      end
    end else if (tracker_busy && tracker_wait > 1) begin
      tracker_wait--;
      if (tracker_wait == 1) begin
        tracker_answer();
      end
    end
  end

  // SPI MASTER
  `include "rsr_spi_master.svh"

  // DIGITIZER
  // Every sample carries the low bits of its number in {dig_i, dig_q}, and
  // the marker goes high on the numbers in marker_at.
  int unsigned dig_number = 0;
  int unsigned marker_at [2] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF};

  always @(posedge smp_clk) begin
    #2.0;
    dig_number++;
    {dig_i, dig_q} = dig_number[15:0];
    dig_marker = (dig_number == marker_at[0]) || (dig_number == marker_at[1]);
  end

  // TIMEBASE MONITOR
  logic [16:0] dig_delay [2];
  logic        was_valid = 1'b0;
  logic [3:0]  last_slot;
  logic [31:0] last_seconds;
  logic [31:0] last_sample;
  int          valid_rises = 0;
  int          markers_seen = 0;

  always @(posedge clk) begin
    if (smp_valid) begin
      check({smp_i, smp_q} === dig_delay[1][15:0], "sample data not two cycles behind the pins");
      check(smp_time === now_time, "now_time differs from smp_time");
      if (!was_valid) begin
        valid_rises++;
        check(smp_slot == 4'd0, "valid rose on a slot other than 0");
        check(smp_time[31:0] == 32'd0, "first sample after reset is not sample 0");
        check(smp_time[63:32] == {31'd0, dig_delay[1][16]}, "seconds not 0 at the first sample");
      end else if (dig_delay[1][16]) begin
        markers_seen++;
        check(smp_slot == 4'd0, "marker sample not on slot 0");
        check(smp_time[31:0] == 32'd0, "marker sample is not sample 0");
        check(smp_time[63:32] == last_seconds + 32'd1, "marker did not start the next second");
      end else begin
        check(smp_slot == last_slot + 4'd1, "slot did not advance");
        check(smp_time[31:0] == last_sample + 32'd1, "sample did not advance");
        check(smp_time[63:32] == last_seconds, "seconds changed without a marker");
      end
    end
    if (was_valid && dp_rst_n) begin
      check(smp_valid, "valid fell without a datapath reset");
    end
    was_valid <= smp_valid;
    last_slot <= smp_slot;
    last_seconds <= smp_time[63:32];
    last_sample <= smp_time[31:0];
    dig_delay[0] <= {dig_marker, dig_i, dig_q};
    dig_delay[1] <= dig_delay[0];
  end

  // SOFT RESET PULSES
  int dp_pulse_cycles = 0;
  int out_pulse_cycles = 0;
  int dp_reset_cycles = 0;
  int last_dp_pulse = 0;
  int last_out_pulse = 0;
  int last_dp_reset = 0;

  always @(posedge clk) begin
    if (soft_dp_reset) begin
      dp_pulse_cycles++;
    end else if (dp_pulse_cycles != 0) begin
      last_dp_pulse = dp_pulse_cycles;
      dp_pulse_cycles = 0;
    end
    if (soft_out_reset) begin
      out_pulse_cycles++;
    end else if (out_pulse_cycles != 0) begin
      last_out_pulse = out_pulse_cycles;
      out_pulse_cycles = 0;
    end
    if (!dp_rst_n) begin
      dp_reset_cycles++;
    end else if (dp_reset_cycles != 0) begin
      last_dp_reset = dp_reset_cycles;
      dp_reset_cycles = 0;
    end
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("ERROR watchdog expired");
    $fatal(1, "FAIL");
  end

  // TESTS
  initial begin
    logic [31:0] data;
    logic [31:0] second_before;
    logic [31:0] sample_before;
    logic [31:0] sample_after;
    int requests_before;

    if ($test$plusargs("wrong_expectation")) begin
      wrong_expectation = 1'b1;
    end

    // chip reset, first frame after the stated cs_n high time
    // The SPI clear acts on the level, but event-driven simulators only
    // see it on an edge after time zero.
    #1.0;
    spi_cs_n = 1'b1;
    #99.0;
    rst_n = 1'b1;
    #50.0;
    expect_read(ADDR_ID, wrong_expectation ? ~CHIP_ID : CHIP_ID, "ID in the first frame after reset");
    expect_read(ADDR_SCRATCH, 32'd0, "SCRATCH after reset");
    expect_read(ADDR_REVISION, REVISION, "REVISION after reset");
    check(valid_rises == 1, "sample stream did not start after reset");

    // local registers
    spi_write_word(ADDR_SCRATCH, 32'hA5C3_0F96);
    expect_read(ADDR_SCRATCH, 32'hA5C3_0F96, "SCRATCH after write");
    spi_write_word(ADDR_ID, 32'h0000_0000);
    expect_read(ADDR_ID, CHIP_ID, "ID after a write");
    spi_write_word(ADDR_REVISION, 32'hFFFF_FFFF);
    expect_read(ADDR_REVISION, REVISION, "REVISION after a write");
    expect_read(ADDR_SCRATCH, 32'hA5C3_0F96, "SCRATCH after a write to REVISION");
    expect_read(15'h00FF, 32'd0, "unused local word");
    spi_write_word(15'h2000, 32'h1234_5678);
    expect_read(15'h2000, 32'd0, "unmapped word");
    expect_read(15'h7FFF, 32'd0, "last word");

    // quasar configuration and drop counts
    for (int j = 0; j < QUASARS; j++) begin
      spi_write_word(ADDR_QCFG + 15'(j), {12'd0, 4'(j + 3), 4'd0, 4'(15 - j), 7'd0, 1'(j % 2)});
    end
    for (int j = 0; j < QUASARS; j++) begin
      expect_read(ADDR_QCFG + 15'(j), {12'd0, 4'(j + 3), 4'd0, 4'(15 - j), 7'd0, 1'(j % 2)}, $sformatf("QCFG%0d", j));
      check(cfg_enable[j] == 1'(j % 2), $sformatf("cfg_enable[%0d]", j));
      check(cfg_channel[4*j +: 4] == 4'(15 - j), $sformatf("cfg_channel[%0d]", j));
      check(cfg_shift[4*j +: 4] == 4'(j + 3), $sformatf("cfg_shift[%0d]", j));
      expect_read(ADDR_QDROP + 15'(j), 32'(j + 1), $sformatf("QDROP%0d", j));
    end

    // tracker range, every latency from 1 to 16 cycles
    measure_ready = 1'b1;
    for (int k = 0; k < 16; k++) begin
      spi_write_word(15'h0100 + 15'(k), 32'hC000_0000 + 32'(k));
    end
    spi_write_word(15'h1000, 32'h5EC0_0001);
    spi_write_word(15'h10FE, 32'h5EC0_00FE);
    for (int k = 0; k < 16; k++) begin
      expect_read(15'h0100 + 15'(k), 32'hC000_0000 + 32'(k), $sformatf("tracker word 0x%04h", 15'h0100 + 15'(k)));
    end
    expect_read(15'h1000, 32'h5EC0_0001, "tracker word 0x1000");
    expect_read(15'h10FE, 32'h5EC0_00FE, "tracker word 0x10FE");
    measure_ready = 1'b0;
    $display("smallest margin from ready to the 23rd rising sck edge: %0.1f ns", ready_margin_ns);

    // bus timeout answers zero and is counted
    expect_read(ADDR_SILENT, 32'd0, "silent tracker word");
    spi_write_word(ADDR_SILENT, 32'hFFFF_FFFF);
    expect_read(ADDR_BUS_TIMEOUTS, 32'd2, "BUS_TIMEOUTS");
    expect_read(15'h0105, 32'hC000_0005, "tracker word after timeouts");

    // tracker held in reset takes no request
    hold_tracker_reset = 1'b1;
    requests_before = tracker_requests;
    expect_read(15'h0101, 32'd0, "tracker word during datapath reset");
    spi_write_word(15'h0101, 32'h0BAD_0BAD);
    check(tracker_requests == requests_before, "tracker saw a request during datapath reset");
    hold_tracker_reset = 1'b0;
    expect_read(15'h0101, 32'hC000_0001, "tracker word after datapath reset");

    // aborted frames
    spi_frame(1'b0, ADDR_SCRATCH, 32'h1111_1111, data, 30);
    spi_frame(1'b0, ADDR_SCRATCH, 32'h2222_2222, data, 47);
    spi_frame(1'b0, ADDR_SCRATCH, 32'h3333_3333, data, 3);
    expect_read(ADDR_SCRATCH, 32'hA5C3_0F96, "SCRATCH after aborted writes");
    spi_frame(1'b1, 15'h0100, 32'd0, data, 20);
    spi_frame(1'b1, ADDR_SCRATCH, 32'd0, data, 40);
    spi_frame(1'b1, 15'h1000, 32'd0, data, 17);
    expect_read(ADDR_ID, CHIP_ID, "ID after aborted reads");
    expect_read(15'h010F, 32'hC000_000F, "tracker word after aborted reads");
    spi_frame(1'b0, ADDR_SCRATCH, 32'h4444_4444, data, 56);
    expect_read(ADDR_SCRATCH, 32'h4444_4444, "SCRATCH after a write with extra clocks");

    // markers at an arbitrary slot, then ten frames later, and the snapshot
    marker_at[0] = dig_number + 37;
    marker_at[1] = marker_at[0] + 160;
    #1000.0;
    check(markers_seen == 1, "first marker not seen");
    #2000.0;
    check(markers_seen == 2, "second marker not seen");
    sample_before = now_time[31:0];
    expect_read(ADDR_TIME_SECONDS, 32'd2, "TIME_SECONDS");
    sample_after = now_time[31:0];
    spi_read_word(ADDR_TIME_SAMPLE, data);
    check(data >= sample_before && data <= sample_after, $sformatf("TIME_SAMPLE %0d outside %0d to %0d", data, sample_before, sample_after));
    expect_read(ADDR_STATUS, 32'h0000_0003, "STATUS running and aligned");

    // datapath soft reset
    spi_write_word(ADDR_CTRL, 32'h0000_0001);
    #300.0;
    check(last_dp_pulse == 16, $sformatf("datapath soft reset lasted %0d cycles", last_dp_pulse));
    check(last_dp_reset >= 16, $sformatf("dp_rst_n low for %0d cycles", last_dp_reset));
    check(valid_rises == 2, "sample stream did not restart after the datapath soft reset");
    expect_read(ADDR_STATUS, 32'h0000_0001, "STATUS after the datapath soft reset");
    expect_read(ADDR_TIME_SECONDS, 32'd0, "TIME_SECONDS after the datapath soft reset");
    expect_read(ADDR_SCRATCH, 32'h4444_4444, "SCRATCH kept through the datapath soft reset");
    expect_read(ADDR_REVISION, REVISION, "REVISION after the datapath soft reset");

    // framer soft reset
    spi_write_word(ADDR_CTRL, 32'h0000_0002);
    #300.0;
    check(last_out_pulse == 16, $sformatf("framer soft reset lasted %0d cycles", last_out_pulse));
    check(valid_rises == 2, "framer soft reset touched the sample stream");
    expect_read(ADDR_CTRL, 32'd0, "CTRL after the pulses");
    expect_read(ADDR_REVISION, REVISION, "REVISION after the framer soft reset");

    // write that overlaps a short chip reset writes nothing
    reset_at_bit = 5;
    reset_length_ns = 300.0;
    spi_write_word(ADDR_SCRATCH, 32'hDEAD_BEEF);
    reset_at_bit = -1;
    expect_read(ADDR_SCRATCH, 32'd0, "SCRATCH after a write that overlapped reset");

    // read that overlaps a chip reset returns zero, the next one works
    reset_at_bit = 10;
    reset_length_ns = 100.0;
    spi_read_word(ADDR_ID, data);
    reset_at_bit = -1;
    check_word(data, 32'd0, "ID read that overlapped reset");
    expect_read(ADDR_ID, CHIP_ID, "ID after the overlapped read");

    // write in flight at the request when reset releases
    reset_at_bit = 40;
    reset_length_ns = 250.0;
    spi_write_word(ADDR_SCRATCH, 32'hFACE_FACE);
    reset_at_bit = -1;
    expect_read(ADDR_SCRATCH, 32'd0, "SCRATCH after a write whose request met reset");

    // chip reset at its minimum length
    spi_write_word(ADDR_SCRATCH, 32'h7777_7777);
    rst_n = 1'b0;
    #20.0;
    rst_n = 1'b1;
    #50.0;
    expect_read(ADDR_SCRATCH, 32'd0, "SCRATCH after a minimum chip reset");
    expect_read(ADDR_REVISION, REVISION, "REVISION after a minimum chip reset");

    #200.0;
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL with %0d errors", errors);
    end
  end

endmodule
