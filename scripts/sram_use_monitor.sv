`timescale 1ns/1ps

// WINDOW
package sram_use;
  real from_ns = -1.0;
  real to_ns = -1.0;

  function automatic bit inside_window();
    if (from_ns < 0.0) begin
      if (!$value$plusargs("use_from_ns=%f", from_ns) || !$value$plusargs("use_to_ns=%f", to_ns)) begin
        $fatal(1, "SRAMUSE ERROR no +use_from_ns= or +use_to_ns= given");
      end
    end
    return $realtime >= from_ns && $realtime < to_ns;
  endfunction
endpackage

// WRITE PORTS
// A write in the window counts as used when a later read of its address
// comes before the next write to it, whenever that read falls.
module sram_use_two_port #(parameter int WORDS = 1024, parameter int BITS = 10) (
  input logic wclk, input logic wen, input logic [BITS-1:0] waddr,
  input logic rclk, input logic ren, input logic [BITS-1:0] raddr
);
  bit pending [WORDS];
  longint write_cycles = 0, writes_read = 0, read_cycles = 0;

  always @(posedge wclk) begin
    if (wen) begin
      pending[waddr] = sram_use::inside_window();
      if (pending[waddr]) write_cycles++;
    end
  end

  always @(posedge rclk) begin
    if (ren) begin
      if (pending[raddr]) writes_read++;
      pending[raddr] = 1'b0;
      if (sram_use::inside_window()) read_cycles++;
    end
  end

  final $display("SRAMUSE %m write_enabled %0d write_used %0d read_enabled %0d", write_cycles, writes_read, read_cycles);
endmodule

module sram_use_one_port (
  input logic clk, input logic enable, input logic write, input logic [5:0] addr
);
  bit pending [64];
  longint enable_cycles = 0, write_cycles = 0, writes_read = 0, read_cycles = 0;

  always @(posedge clk) begin
    if (enable && sram_use::inside_window()) enable_cycles++;
    if (enable && write) begin
      pending[addr] = sram_use::inside_window();
      if (pending[addr]) write_cycles++;
    end else if (enable) begin
      if (pending[addr]) writes_read++;
      pending[addr] = 1'b0;
      if (sram_use::inside_window()) read_cycles++;
    end
  end

  final $display("SRAMUSE %m enabled %0d write_enabled %0d write_used %0d read_enabled %0d", enable_cycles,
                 write_cycles, writes_read, read_cycles);
endmodule

// FRAMER READS
// A ring or record buffer read at edge E is captured at E+1 when its
// capture gate opens, and counts as used when the output stage takes the
// held word into a data word, or a quasar block's gap flag into a header,
// before the next capture from that source.
module sram_use_framer #(parameter int SOURCES = 5, parameter int RECORDS = 4) (
  input logic clk, input logic [SOURCES-1:0] issue_ren, input logic [SOURCES-1:0] fetch_ren,
  input logic [2:0] output_source, input logic data_step, input logic header_step
);
  bit fresh [SOURCES];
  bit held_in_window [SOURCES];
  bit fetched_in_window [SOURCES];
  longint reads_used [SOURCES];

  always @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (fresh[s] && output_source == 3'(s) && (data_step || (header_step && s != RECORDS))) begin
        if (held_in_window[s]) reads_used[s]++;
        fresh[s] = 1'b0;
      end
      if (fetch_ren[s]) begin
        fresh[s] = 1'b1;
        held_in_window[s] = fetched_in_window[s];
      end
      if (issue_ren[s]) fetched_in_window[s] = sram_use::inside_window();
    end
  end

  string scope;

  initial scope = $sformatf("%m");

  final begin
    for (int s = 0; s < SOURCES; s++) $display("SRAMUSE %s source %0d read_used %0d", scope, s, reads_used[s]);
  end
endmodule

// TRACKER READS
// A start reads both state banks and the predicts bank at edge E, and the
// update takes the words in at E+2, when p2_valid is high. The state words
// count as used unless the sample is the first after a commit, which takes
// its phase and frequency from the predicts word instead. Bus reads of the
// predicts bank always answer the bus.
module sram_use_tracker (
  input logic clk, input logic start, input logic p2_valid, input logic p2_first,
  input logic bus_read
);
  bit read_1, read_2;
  longint state_used = 0, predicts_used = 0, bus_reads = 0;

  always @(posedge clk) begin
    if (read_2 && p2_valid) begin
      predicts_used++;
      if (!p2_first) state_used++;
    end
    if (bus_read && sram_use::inside_window()) bus_reads++;
    read_2 = read_1;
    read_1 = start && sram_use::inside_window();
  end

  final $display("SRAMUSE %m state_read_used %0d predicts_read_used %0d predicts_bus_read_used %0d", state_used,
                 predicts_used, bus_reads);
endmodule

bind rsr_sram_2p1024x32 sram_use_two_port #(1024, 10) sram_use (.wclk(wclk), .wen(wen), .waddr(waddr),
  .rclk(rclk), .ren(ren), .raddr(raddr));
bind rsr_sram_2p256x32 sram_use_two_port #(256, 8) sram_use (.wclk(wclk), .wen(wen), .waddr(waddr),
  .rclk(rclk), .ren(ren), .raddr(raddr));
bind rsr_sram_1p64x64 sram_use_one_port sram_use (.clk(clk), .enable(enable), .write(write), .addr(addr));
bind rsr_framer sram_use_framer #(SOURCES, RECORDS) sram_use (.clk(clk), .issue_ren(issue_ren),
  .fetch_ren(fetch_ren), .output_source(output_source), .data_step(output_op == OP_HIGH || output_op == OP_LOW),
  .header_step(output_op == OP_HEADER));
bind rsr_tracker sram_use_tracker sram_use (.clk(clk), .start(start), .p2_valid(p2_valid), .p2_first(p2_first),
  .bus_read(spi_access && !spi_write));
