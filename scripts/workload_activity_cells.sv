`timescale 1ns/1ps

import "DPI-C" function int activity_register(input string name, input string kind);
import "DPI-C" function void activity_note(input int id, input real time_ns);
import "DPI-C" function void activity_write();

// FLOPS
// A flop notes the bin of every edge at which it takes a value other than
// the one it holds, and of every reset that clears a set flop.
module sg13g2_sdfrbpq_1 (output logic Q, input logic CLK, input logic D, input logic RESET_B,
                         input logic SCD, input logic SCE);
  int changed;
  logic next;

  initial changed = activity_register($sformatf("%m"), "flop");

  always @(posedge CLK or negedge RESET_B) begin
    next = !RESET_B ? 1'b0 : SCE ? SCD : D;
    if (next !== Q) activity_note(changed, $realtime);
    Q <= next;
  end
endmodule

module sg13g2_sdfrbpq_2 (output logic Q, input logic CLK, input logic D, input logic RESET_B,
                         input logic SCD, input logic SCE);
  int changed;
  logic next;

  initial changed = activity_register($sformatf("%m"), "flop");

  always @(posedge CLK or negedge RESET_B) begin
    next = !RESET_B ? 1'b0 : SCE ? SCD : D;
    if (next !== Q) activity_note(changed, $realtime);
    Q <= next;
  end
endmodule

// Spare flops are tied off and not counted.
module sg13g2_dfrbpq_1 (output logic Q, input logic CLK, input logic D, input logic RESET_B);
  always @(posedge CLK or negedge RESET_B) Q <= RESET_B ? D : 1'b0;
endmodule

module sg13g2_dllrq_1 (output logic Q, input logic D, input logic GATE_N, input logic RESET_B);
  always_latch begin
    if (!RESET_B) Q = 1'b0;
    else if (!GATE_N) Q = D;
  end
endmodule

// CLOCK GATE
// The enable is latched while CLK is low, so the value read at the rising
// edge is the one that opens or holds the gate for that cycle.
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable;
  int edges;
  int open;

  initial begin
    edges = activity_register($sformatf("%m"), "gate_edge");
    open = activity_register($sformatf("%m"), "gate_open");
  end

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

  always @(posedge CLK) begin
    activity_note(edges, $realtime);
    if (enable) activity_note(open, $realtime);
  end
endmodule

// CLOCK ROOTS
module activity_clock (input logic clock);
  int rise;
  int fall;

  initial begin
    rise = activity_register($sformatf("%m"), "clock_rise");
    fall = activity_register($sformatf("%m"), "clock_fall");
  end

  always @(posedge clock) activity_note(rise, $realtime);
  always @(negedge clock) activity_note(fall, $realtime);
endmodule

module activity_top (input logic smp_clk, input logic spi_sck);
  activity_clock u_smp_clk (.clock(smp_clk));
  activity_clock u_spi_sck (.clock(spi_sck));

  final activity_write();
endmodule

// SRAM PORTS
// A port notes its clock edges, and the edges with the macro enable, the
// write enable and the read enable high.
module activity_sram_port (input logic clock, input logic men, input logic wen, input logic ren);
  int edges;
  int enabled;
  int written;
  int read;

  initial begin
    edges = activity_register($sformatf("%m"), "port_edge");
    enabled = activity_register($sformatf("%m"), "port_enable");
    written = activity_register($sformatf("%m"), "port_write");
    read = activity_register($sformatf("%m"), "port_read");
  end

  always @(posedge clock) begin
    activity_note(edges, $realtime);
    if (men) activity_note(enabled, $realtime);
    if (men && wen) activity_note(written, $realtime);
    if (men && ren) activity_note(read, $realtime);
  end
endmodule

bind donegal_rsr activity_top activity_top (.smp_clk(smp_clk), .spi_sck(spi_sck));
bind sg13g2_mux2_2 activity_clock activity_mux (.clock(X));
bind RM_IHPSG13_1P_64x64_c2_bm_bist activity_sram_port activity_a (.clock(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
bind RM_IHPSG13_2P_1024x32_c2_bm_bist activity_sram_port activity_a (.clock(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
bind RM_IHPSG13_2P_1024x32_c2_bm_bist activity_sram_port activity_b (.clock(B_CLK), .men(B_MEN), .wen(B_WEN), .ren(B_REN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist activity_sram_port activity_a (.clock(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist activity_sram_port activity_b (.clock(B_CLK), .men(B_MEN), .wen(B_WEN), .ren(B_REN));
