// Input register stage for the digitizer bus.
module rsr_capture (
  input  logic       clk,
  input  logic [7:0] pad_i,
  input  logic [7:0] pad_q,
  input  logic       pad_marker,
  output logic [7:0] cap_i,
  output logic [7:0] cap_q,
  output logic       cap_marker
);

  // No reset, so the sample that the timebase takes first after a reset
  // keeps its marker along with its data
  always_ff @(posedge clk) begin
    cap_i      <= pad_i;
    cap_q      <= pad_q;
    cap_marker <= pad_marker;
  end

endmodule
