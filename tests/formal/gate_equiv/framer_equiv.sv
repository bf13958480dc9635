// Gated framer against its release 1.3 twin on the same inputs.
module framer_equiv
  import rsr_pkg::*;
(
  input logic                  rst_n,
  input logic                  cg_test_en,
  input logic                  rec_ready,
  input logic                  dp_rst_n,
  input logic [32*QUASARS-1:0] q_rdata,
  input logic [11*QUASARS-1:0] q_commit_ptr,
  input logic [31:0]           r_rdata,
  input logic [8:0]            r_commit_ptr
);

  // CLOCK
  // A solver step is half a clock period.
  (* gclk *) logic formal_step;
  logic clk = 1'b0;

  always_ff @(posedge formal_step) begin
    clk <= ~clk;
  end

  localparam int SOURCES = QUASARS + 1;

  // TWO UNITS
  logic [QUASARS-1:0]    q_ren [2];
  logic [10*QUASARS-1:0] q_raddr [2];
  logic [11*QUASARS-1:0] q_read_ptr [2];
  logic                  r_ren [2];
  logic [7:0]            r_raddr [2];
  logic [8:0]            r_read_ptr [2];
  logic [15:0]           word [2];
  logic                  word_frame [2];

  rsr_framer u_gated (
    .clk          (clk),
    .rst_n        (rst_n),
    .cg_test_en   (cg_test_en),
    .rec_ready    (rec_ready),
    .dp_rst_n     (dp_rst_n),
    .q_ren        (q_ren[0]),
    .q_raddr      (q_raddr[0]),
    .q_rdata      (q_rdata),
    .q_commit_ptr (q_commit_ptr),
    .q_read_ptr   (q_read_ptr[0]),
    .r_ren        (r_ren[0]),
    .r_raddr      (r_raddr[0]),
    .r_rdata      (r_rdata),
    .r_commit_ptr (r_commit_ptr),
    .r_read_ptr   (r_read_ptr[0]),
    .word         (word[0]),
    .word_frame   (word_frame[0])
  );

  rsr_framer_1_3 u_release (
    .clk          (clk),
    .rst_n        (rst_n),
    .cg_test_en   (cg_test_en),
    .rec_ready    (rec_ready),
    .dp_rst_n     (dp_rst_n),
    .q_ren        (q_ren[1]),
    .q_raddr      (q_raddr[1]),
    .q_rdata      (q_rdata),
    .q_commit_ptr (q_commit_ptr),
    .q_read_ptr   (q_read_ptr[1]),
    .r_ren        (r_ren[1]),
    .r_raddr      (r_raddr[1]),
    .r_rdata      (r_rdata),
    .r_commit_ptr (r_commit_ptr),
    .r_read_ptr   (r_read_ptr[1]),
    .word         (word[1]),
    .word_frame   (word_frame[1])
  );

  // STATE
  logic [SOURCES-1:0] same_held;
  logic               same_state;

  for (genvar s = 0; s < SOURCES; s++) begin : g_held
    assign same_held[s] = u_gated.g_capture[s].held == u_release.g_capture[s].held;
  end

  assign same_state =
    &same_held &&
    u_gated.u_ready_sync.stage1 == u_release.u_ready_sync.stage1 &&
    u_gated.u_ready_sync.stage2 == u_release.u_ready_sync.stage2 &&
    u_gated.datapath_run == u_release.datapath_run &&
    u_gated.realign == u_release.realign &&
    u_gated.record_commit == u_release.record_commit &&
    u_gated.quasar_commit == u_release.quasar_commit &&
    u_gated.frame_source == u_release.frame_source &&
    u_gated.last_ring == u_release.last_ring &&
    u_gated.frame_gap == u_release.frame_gap &&
    u_gated.frame_sequence == u_release.frame_sequence &&
    u_gated.frame_field == u_release.frame_field &&
    u_gated.frame_words == u_release.frame_words &&
    u_gated.state == u_release.state &&
    u_gated.word_index == u_release.word_index &&
    u_gated.next_addr == u_release.next_addr &&
    u_gated.pending_gap == u_release.pending_gap &&
    u_gated.sequence_number == u_release.sequence_number &&
    u_gated.read_ptr == u_release.read_ptr &&
    u_gated.r_read_ptr == u_release.r_read_ptr &&
    u_gated.issue_op == u_release.issue_op &&
    u_gated.issue_source == u_release.issue_source &&
    u_gated.issue_ren == u_release.issue_ren &&
    u_gated.issue_addr == u_release.issue_addr &&
    u_gated.fetch_op == u_release.fetch_op &&
    u_gated.fetch_source == u_release.fetch_source &&
    u_gated.fetch_ren == u_release.fetch_ren &&
    u_gated.output_op == u_release.output_op &&
    u_gated.output_source == u_release.output_source &&
    u_gated.word == u_release.word &&
    u_gated.word_frame == u_release.word_frame;

  // A frame source past the record buffer reads outside the source arrays,
  // which the solver takes as a free value in each unit. Reset and every pick
  // keep it in range, so the range is checked along with the state.
  logic source_in_range;

  assign source_in_range = u_release.frame_source <= 3'(QUASARS);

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
      source_stays_in_range : assert (source_in_range);
    end else begin
      state_starts_equal : assume (same_state && source_in_range);
    end
    outputs_match : assert (q_ren[0] == q_ren[1] && q_raddr[0] == q_raddr[1] && q_read_ptr[0] == q_read_ptr[1] &&
                            r_ren[0] == r_ren[1] && r_raddr[0] == r_raddr[1] && r_read_ptr[0] == r_read_ptr[1] &&
                            word[0] == word[1] && word_frame[0] == word_frame[1]);
  end

endmodule
