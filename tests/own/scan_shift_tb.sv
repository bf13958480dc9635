`timescale 1ns/1ps

`ifndef DESIGN_TOP
`define DESIGN_TOP donegal_rsr
`endif

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int CHAINS = 4;
  localparam int MIN_OVERLAP = 64;          // pattern bits a discovered length must explain
  localparam logic [7:0] PREAMBLE = 8'b0011_0101;

  // PINS
  logic       smp_clk = 1'b0;
  logic [7:0] dig_i = 8'd0;
  logic [7:0] dig_q = 8'd0;
  logic       dig_marker = 1'b0;
  wire        rec_clk;
  wire  [7:0] rec_data;
  wire        rec_frame;
  logic       rec_ready = 1'b0;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [3:0] scan_in = 4'd0;
  wire  [3:0] scan_out;

  always #(SHIFT_PERIOD / 2.0) smp_clk = ~smp_clk;

  `DESIGN_TOP dut (
    .smp_clk    (smp_clk),
    .dig_i      (dig_i),
    .dig_q      (dig_q),
    .dig_marker (dig_marker),
    .rec_clk    (rec_clk),
    .rec_data   (rec_data),
    .rec_frame  (rec_frame),
    .rec_ready  (rec_ready),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // PATTERN
  // Each chain gets the preamble and then its own LFSR sequence, so that a
  // chain that picks up another chain's data matches at no length.
  int cycles;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  task automatic make_pattern();
    logic [31:0] state [CHAINS];
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h1357_9BDF ^ (32'(k + 1) * 32'h0101_0101);
    end
    for (int c = 0; c < cycles; c++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (c < 8) begin
          sent[c][k] = PREAMBLE[7 - c];
        end else begin
          state[k] = lfsr_step(state[k]);
          sent[c][k] = state[k][0];
        end
      end
    end
  endtask

  // LENGTH SEARCH
  // The length of a chain is the smallest delay at which scan_out repeats
  // scan_in for every cycle after it.
  function automatic int chain_length(input int k);
    bit match;
    for (int delay = 0; delay <= cycles - MIN_OVERLAP; delay++) begin
      match = 1'b1;
      for (int c = delay; c < cycles && match; c++) begin
        match = seen[c][k] === sent[c - delay][k];
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction


`ifdef CAPTURE_FLOP
  // CAPTURE AND SHIFT
  // A flop added by a metal revision (CAPTURE_FLOP, its Q pin) must hold a
  // 1 from the chain, keep it through one capture edge with scan_en low, and
  // show it at scan_out after as many cycles as the shift out takes. Its
  // place in the chain is found from its own Q, not from the listing.
  localparam int HUNT = 64;                 // shift cycles allowed to bring a 1 into the flop

  task automatic capture_and_shift(inout int failures);
    int chain;
    int hunted;
    int delay;
    logic captured;
    logic held [];
    logic [CHAINS-1:0] shifted [];

    if (!$value$plusargs("capture_chain=%d", chain)) begin
      $display("ERROR give +capture_chain= with the chain of the captured flop");
      failures++;
      return;
    end
    hunted = 0;
    while (`CAPTURE_FLOP !== 1'b1 && hunted < HUNT) begin
      @(posedge smp_clk);
      #(SHIFT_PERIOD / 4.0);
      scan_in = 4'b1111;
      hunted++;
    end
    if (`CAPTURE_FLOP !== 1'b1) begin
      $display("ERROR the captured flop holds no 1 after %0d more shift cycles", HUNT);
      failures++;
      return;
    end

    @(negedge smp_clk);
    scan_en = 1'b0;
    @(posedge smp_clk);
    #(SHIFT_PERIOD / 4.0);
    captured = `CAPTURE_FLOP;
    scan_en = 1'b1;
    scan_in = 4'b0000;

    held = new[cycles];
    shifted = new[cycles];
    for (int c = 0; c < cycles; c++) begin
      held[c] = `CAPTURE_FLOP;
      #(SHIFT_PERIOD * 5.0 / 8.0);
      shifted[c] = scan_out;
      @(posedge smp_clk);
      #(SHIFT_PERIOD / 4.0);
    end

    delay = -1;
    for (int d = 0; d < cycles - MIN_OVERLAP && delay < 0; d++) begin
      bit match = 1'b1;
      for (int c = 0; c + d < cycles && match; c++) begin
        match = shifted[c + d][chain] === held[c];
      end
      if (match) begin
        delay = d;
      end
    end
    if (delay < 0) begin
      $display("ERROR chain %0d: scan_out never repeats the captured flop", chain);
      failures++;
    end else if (captured !== 1'b1 || shifted[delay][chain] !== 1'b1) begin
      $display("ERROR chain %0d: the flop captured %b and scan_out shows %b after %0d cycles", chain, captured,
               shifted[delay][chain], delay);
      failures++;
    end else begin
      $display("capture chain %0d: the flop captured 1 and scan_out shows it after %0d cycles", chain, delay);
    end
  endtask
`endif

  // SHIFT
  // scan_in changes a quarter period after the rising edge and scan_out is
  // read an eighth of a period before the next one, after the falling edge
  // has moved the falling-edge flops.
  initial begin
    int failures;
    int length;

    failures = 0;
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 2 * MIN_OVERLAP) begin
      $display("FAIL give +cycles= with at least %0d shift cycles", 2 * MIN_OVERLAP);
      $fatal(1);
    end
    sent = new[cycles];
    seen = new[cycles];
    make_pattern();

    for (int c = 0; c < cycles; c++) begin
      @(posedge smp_clk);
      #(SHIFT_PERIOD / 4.0);
      scan_in = sent[c];
      #(SHIFT_PERIOD * 5.0 / 8.0);
      seen[c] = scan_out;
    end

    for (int k = 0; k < CHAINS; k++) begin
      length = chain_length(k);
      if (length < 0) begin
        $display("ERROR chain %0d: scan_out matches the pattern at no length up to %0d", k, cycles - MIN_OVERLAP);
        failures++;
      end else begin
        $display("chain %0d length %0d", k, length);
      end
    end

`ifdef CAPTURE_FLOP
    capture_and_shift(failures);
`endif

    // A run goes on after $finish until this block returns, so the failing
    // branch is an else, not the code after it.
    if (failures == 0) begin
      $display("PASS %0d chains shifted for %0d cycles", CHAINS, cycles);
      $finish;
    end else begin
      $display("FAIL %0d chains do not shift", failures);
      $fatal(1);
    end
  end

endmodule
