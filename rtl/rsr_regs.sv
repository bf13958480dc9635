// Register bus master behind the SPI slave, with the core registers.
module rsr_regs
  import rsr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  dp_rst_n,
  input  logic                  cg_test_en,

  input  logic                  spi_cs_n,
  input  logic                  spi_req,
  input  logic                  spi_write,
  input  logic [14:0]           spi_addr,
  input  logic [31:0]           spi_wdata,
  output logic                  spi_ready,
  output logic [31:0]           spi_rdata,

  output logic                  reg_req,
  output logic                  reg_write,
  output logic [14:0]           reg_addr,
  output logic [31:0]           reg_wdata,
  input  logic                  tracker_ack,
  input  logic [31:0]           tracker_rdata,

  input  logic                  smp_valid,
  input  logic [63:0]           now_time,
  input  logic [16*QUASARS-1:0] drop_count,
  input  logic [QUASARS-1:0]    drop,
  output logic [QUASARS-1:0]    cfg_enable,
  output logic [4*QUASARS-1:0]  cfg_channel,
  output logic [4*QUASARS-1:0]  cfg_shift,
  output logic                  soft_dp_reset,
  output logic                  soft_out_reset
);

  localparam logic [31:0] CHIP_ID = 32'h5253_5201;
  localparam logic [7:0] BASE_REVISION = 8'h03;   // release 1.5
  localparam logic [3:0] METAL_REVISION = 4'h0;
  localparam logic [3:0] RESET_HOLD = 4'd15;      // soft reset pulses last 16 cycles
  localparam logic [4:0] TIMEOUT_LAST = 5'd31;    // tracker answers within 32 cycles

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_SCRATCH = 8'h03;
  localparam logic [7:0] ADDR_TIME_SECONDS = 8'h04;
  localparam logic [7:0] ADDR_TIME_SAMPLE = 8'h05;
  localparam logic [7:0] ADDR_BUS_TIMEOUTS = 8'h06;
  localparam logic [7:0] ADDR_REVISION = 8'h07;
  localparam logic [5:0] ADDR_QCFG = 6'h02;       // 0x08 to 0x0B
  localparam logic [5:0] ADDR_QDROP = 6'h03;      // 0x0C to 0x0F

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT_TRACKER
  } state_t;

  state_t      state;
  logic        frame_clear_n;
  logic        req_sync;
  logic        cs_sync;
  logic        spi_armed;
  logic        req_seen;
  logic        start;
  logic        capture_clk;
  logic        bus_write;
  logic [14:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [7:0]  word;
  logic        local_hit;
  logic        tracker_hit;
  logic        forward;
  logic        local_write;
  logic        local_read;
  logic [4:0]  wait_count;
  logic        timeout;
  logic        finish;
  logic [31:0] local_rdata;
  logic [31:0] answer;
  logic        answer_clk;
  logic [3:0]  dp_hold;
  logic [3:0]  out_hold;
  logic [15:0] bus_timeouts;
  logic        timeout_clk;
  logic [31:0] scratch;
  logic        scratch_clk;
  logic [31:0] snapshot_sample;
  logic        snapshot_clk;
  logic        aligned;
  logic [31:0] qcfg_word [QUASARS];
  logic [3:0]  metal_revision;
  logic        status_read;
  logic        dropped;

  // SPI REQUEST
  // The request synchronizer is cleared with the frame logic while cs_n is
  // high. Its input is low then as well, so the release cannot go metastable.
  assign frame_clear_n = ~spi_cs_n;

  rsr_sync u_req_sync (
    .clk   (clk),
    .rst_n (frame_clear_n),
    .d     (spi_req),
    .q     (req_sync)
  );

  rsr_sync u_cs_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_sync)
  );

  // After reset no request is taken until cs_n has been high, so a frame
  // that overlaps the reset writes nothing. req_seen starts high for the
  // same reason and only follows the request while the bus is idle, which
  // keeps an early request pending instead of losing it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_armed <= 1'b0;
      req_seen <= 1'b1;
    end else begin
      if (cs_sync) begin
        spi_armed <= 1'b1;
      end
      if (state == IDLE) begin
        req_seen <= req_sync;
      end
    end
  end

  assign start = (state == IDLE) & spi_armed & req_sync & ~req_seen;

  // FIELD CAPTURE
  rsr_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (start),
    .test_en   (cg_test_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    bus_write <= spi_write;
    bus_addr <= spi_addr;
    bus_wdata <= spi_wdata;
  end

  assign reg_write = bus_write;
  assign reg_addr = bus_addr;
  assign reg_wdata = bus_wdata;

  // ADDRESS DECODE
  assign word = bus_addr[7:0];
  assign local_hit = bus_addr[14:8] == 7'h00;
  assign tracker_hit = (bus_addr[14:8] == 7'h01) | (bus_addr[14:8] == 7'h10);
  assign forward = tracker_hit & dp_rst_n;
  assign local_write = (state == DECODE) & local_hit & bus_write;
  assign local_read = (state == DECODE) & local_hit & ~bus_write;

  // BUS SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      reg_req <= 1'b0;
      wait_count <= 5'd0;
    end else begin
      reg_req <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          wait_count <= 5'd0;
          if (forward) begin
            state <= WAIT_TRACKER;
            reg_req <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          wait_count <= wait_count + 5'd1;
          if (tracker_ack || timeout) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign timeout = (state == WAIT_TRACKER) & ~tracker_ack & (wait_count == TIMEOUT_LAST);
  assign finish = ((state == DECODE) & ~forward) | ((state == WAIT_TRACKER) & (tracker_ack | timeout));

  // ANSWER
  // Addresses outside both ranges, tracker accesses during the datapath
  // reset and timed out accesses all answer zero.
  always_comb begin
    if (state == WAIT_TRACKER) begin
      answer = tracker_ack ? tracker_rdata : 32'd0;
    end else if (local_hit && !bus_write) begin
      answer = local_rdata;
    end else begin
      answer = 32'd0;
    end
  end

  rsr_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (finish),
    .test_en   (cg_test_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_rdata <= 32'd0;
    end else begin
      spi_rdata <= answer;
    end
  end

  // Ready rises with the answer and falls when the frame ends. It is never
  // raised for a frame that has already ended.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_ready <= 1'b0;
    end else begin
      spi_ready <= req_sync & (spi_ready | finish);
    end
  end

  // SOFT RESETS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_dp_reset <= 1'b0;
      dp_hold <= 4'd0;
    end else if (local_write && word == ADDR_CTRL && bus_wdata[0]) begin
      soft_dp_reset <= 1'b1;
      dp_hold <= RESET_HOLD;
    end else if (dp_hold != 4'd0) begin
      dp_hold <= dp_hold - 4'd1;
    end else begin
      soft_dp_reset <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_out_reset <= 1'b0;
      out_hold <= 4'd0;
    end else if (local_write && word == ADDR_CTRL && bus_wdata[1]) begin
      soft_out_reset <= 1'b1;
      out_hold <= RESET_HOLD;
    end else if (out_hold != 4'd0) begin
      out_hold <= out_hold - 4'd1;
    end else begin
      soft_out_reset <= 1'b0;
    end
  end

  // BUS TIMEOUT COUNT
  // The count keeps its load condition as well, so that it holds while scan
  // enable opens the gate.
  rsr_clock_gate u_timeout_gate (
    .clk       (clk),
    .enable    (timeout && bus_timeouts != 16'hFFFF),
    .test_en   (cg_test_en),
    .gated_clk (timeout_clk)
  );

  always_ff @(posedge timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_timeouts <= 16'd0;
    end else if (timeout && bus_timeouts != 16'hFFFF) begin
      bus_timeouts <= bus_timeouts + 16'd1;
    end
  end

  // SCRATCH
  rsr_clock_gate u_scratch_gate (
    .clk       (clk),
    .enable    (local_write && word == ADDR_SCRATCH),
    .test_en   (cg_test_en),
    .gated_clk (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else begin
      scratch <= bus_wdata;
    end
  end

  // TIME SNAPSHOT
  rsr_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (local_read && word == ADDR_TIME_SECONDS),
    .test_en   (cg_test_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_sample <= 32'd0;
    end else begin
      snapshot_sample <= now_time[31:0];
    end
  end

  assign aligned = now_time[63:32] != 32'd0;

  // DROP STATUS
  // A discard in the cycle of a STATUS read sets the bit after the read has
  // taken the old value, so the next read reports it.
  assign status_read = local_read && word == ADDR_STATUS;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      dropped <= 1'b0;
    end else begin
      dropped <= (|drop) | (dropped & ~status_read);
    end
  end

  // QUASAR CONFIGURATION
  for (genvar j = 0; j < QUASARS; j++) begin : g_qcfg
    logic       qcfg_clk;
    logic       enable;
    logic [3:0] channel;
    logic [3:0] shift;

    rsr_clock_gate u_gate (
      .clk       (clk),
      .enable    (local_write && word == {ADDR_QCFG, 2'(j)}),
      .test_en   (cg_test_en),
      .gated_clk (qcfg_clk)
    );

    always_ff @(posedge qcfg_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        channel <= 4'd0;
        shift <= 4'd0;
      end else begin
        enable <= bus_wdata[0];
        channel <= bus_wdata[11:8];
        shift <= bus_wdata[19:16];
      end
    end

    assign cfg_enable[j] = enable;
    assign cfg_channel[4*j +: 4] = channel;
    assign cfg_shift[4*j +: 4] = shift;
    assign qcfg_word[j] = {12'd0, shift, 4'd0, channel, 7'd0, enable};
  end

  // REVISION
  // METAL_REVISION only selects the tie cell of each bit. A metal-only
  // revision rewires the bits in the layout and sets the same value here.
  for (genvar k = 0; k < 4; k++) begin : g_metal_revision
    rsr_metal_bit #(
      .VALUE (METAL_REVISION[k])
    ) u_metal_bit (
      .value (metal_revision[k])
    );
  end

  // LOCAL READ
  always_comb begin
    local_rdata = 32'd0;
    case (word)
      ADDR_ID: local_rdata = CHIP_ID;
      ADDR_CTRL: local_rdata = {30'd0, soft_out_reset, soft_dp_reset};
      ADDR_STATUS: local_rdata = {29'd0, dropped, aligned, smp_valid};
      ADDR_SCRATCH: local_rdata = scratch;
      ADDR_TIME_SECONDS: local_rdata = now_time[63:32];
      ADDR_TIME_SAMPLE: local_rdata = snapshot_sample;
      ADDR_BUS_TIMEOUTS: local_rdata = {16'd0, bus_timeouts};
      ADDR_REVISION: local_rdata = {16'd0, BASE_REVISION, 4'd0, metal_revision};
      default: begin
        if (word[7:2] == ADDR_QCFG) begin
          local_rdata = qcfg_word[word[1:0]];
        end else if (word[7:2] == ADDR_QDROP) begin
          local_rdata = {16'd0, drop_count[16*word[1:0] +: 16]};
        end
      end
    endcase
  end

  // ASSERTIONS
  request_only_when_waiting : assert property (@(posedge clk) disable iff (!rst_n)
    !reg_req || state == WAIT_TRACKER);

  request_only_out_of_reset : assert property (@(posedge clk) disable iff (!rst_n)
    !reg_req || dp_rst_n);

endmodule
