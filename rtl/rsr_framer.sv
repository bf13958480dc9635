// Framer that drains the ring buffers and the record buffer onto the recorder word bus.
module rsr_framer
  import rsr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cg_test_en,
  input  logic                  rec_ready,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  dp_rst_n,           // clears the read pointers and is sampled as a level
  /* verilator lint_on SYNCASYNCNET */

  output logic [QUASARS-1:0]    q_ren,
  output logic [10*QUASARS-1:0] q_raddr,
  input  logic [32*QUASARS-1:0] q_rdata,
  input  logic [11*QUASARS-1:0] q_commit_ptr,
  output logic [11*QUASARS-1:0] q_read_ptr,

  output logic                  r_ren,
  output logic [7:0]            r_raddr,
  input  logic [31:0]           r_rdata,
  input  logic [8:0]            r_commit_ptr,
  output logic [8:0]            r_read_ptr,

  output logic [15:0]           word,
  output logic                  word_frame
);

  localparam int SOURCES = QUASARS + 1;
  localparam int RECORDS = QUASARS;                 // source number of the record buffer
  localparam logic [6:0] BLOCK_WORDS = 7'd66;
  localparam logic [3:0] SYNC = 4'hA;

  typedef enum logic [1:0] {
    OP_IDLE,
    OP_HEADER,
    OP_HIGH,
    OP_LOW
  } op_t;

  // READY AND RESET STATE
  logic ready;
  logic datapath_run;
  logic realign;

  rsr_sync u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rec_ready),
    .q     (ready)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_run <= 1'b0;
      realign <= 1'b1;
    end else begin
      datapath_run <= dp_rst_n;
      realign <= 1'b0;
    end
  end

  // AVAILABLE DATA
  logic [10:0] read_ptr [QUASARS];
  logic [8:0]  record_words;
  logic [2:0]  record_field;
  logic [1:0]  unused_record_offset;               // pointers move in whole records
  logic [SOURCES-1:0] available;

  // Every commit pointer is taken into an out_clk register before any logic,
  // so the whole framer, its clock-gate enables included, sees one value of
  // each pointer in a cycle. They are cleared with the datapath like the
  // pointers themselves.
  logic [8:0]  record_commit;
  logic [10:0] quasar_commit [QUASARS];

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      record_commit <= 9'd0;
    end else begin
      record_commit <= r_commit_ptr;
    end
  end

  for (genvar j = 0; j < QUASARS; j++) begin : g_commit
    always_ff @(posedge clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        quasar_commit[j] <= 11'd0;
      end else begin
        quasar_commit[j] <= q_commit_ptr[11*j +: 11];
      end
    end
  end

  assign record_words = record_commit - r_read_ptr;
  assign unused_record_offset = record_words[1:0];
  assign record_field = (record_words[8:5] != 4'd0) ? 3'd7 : record_words[4:2] - 3'd1;

  always_comb begin
    for (int j = 0; j < QUASARS; j++) begin
      available[j] = quasar_commit[j] != read_ptr[j];
    end
    available[RECORDS] = record_words[8:2] != 7'd0;
  end

  // ARBITRATION
  // The rings are served in turn, and the record buffer gets a turn after
  // every quasar frame whenever it holds a record. This keeps records at
  // their production rate while the rings drain a backlog.
  op_t         state;
  logic [2:0]  frame_source;
  logic [1:0]  last_ring;                          // ring of the last quasar frame
  logic [SOURCES-1:0] eligible;
  logic        ring_valid;
  logic [1:0]  ring_pick;
  logic        record_turn;
  logic        pick_valid;
  logic [2:0]  pick;

  assign eligible = available & {SOURCES{ready & datapath_run & ~realign & (state == OP_IDLE)}};

  always_comb begin
    ring_valid = 1'b0;
    ring_pick = 2'd0;
    for (int k = QUASARS; k >= 1; k--) begin
      logic [1:0] candidate;
      candidate = last_ring + 2'(k);
      if (eligible[{1'b0, candidate}]) begin
        ring_valid = 1'b1;
        ring_pick = candidate;
      end
    end
  end

  assign record_turn = eligible[RECORDS] & ((frame_source != 3'(RECORDS)) | ~ring_valid);
  assign pick_valid = ring_valid | eligible[RECORDS];
  assign pick = record_turn ? 3'(RECORDS) : {1'b0, ring_pick};

  // SEQUENCER
  logic        frame_gap;
  logic [4:0]  frame_sequence;
  logic [2:0]  frame_field;
  logic [6:0]  frame_words;
  logic [6:0]  word_index;
  logic [9:0]  next_addr;
  logic [SOURCES-1:0] pending_gap;
  logic [4:0]  sequence_number [SOURCES];
  logic [9:0]  start_addr;
  logic        last_word;
  logic        frame_done;
  logic        cut;
  logic        start;
  logic        frame_clk;

  always_comb begin
    start_addr = {2'd0, r_read_ptr[7:0]};
    for (int j = 0; j < QUASARS; j++) begin
      if (pick == 3'(j)) begin
        start_addr = read_ptr[j][9:0];
      end
    end
  end

  assign last_word = word_index == frame_words - 7'd1;
  assign frame_done = (state == OP_LOW) & last_word & datapath_run;
  assign cut = (state != OP_IDLE) & ~datapath_run;

  assign start = (state == OP_IDLE) & pick_valid;

  rsr_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (start),
    .test_en   (cg_test_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_source <= 3'(RECORDS);
      frame_gap <= 1'b0;
      frame_sequence <= 5'd0;
      frame_field <= 3'd0;
      frame_words <= 7'd0;
    end else begin
      frame_source <= pick;
      frame_gap <= pending_gap[pick];
      frame_sequence <= sequence_number[pick];
      frame_field <= (pick == 3'(RECORDS)) ? record_field : 3'd0;
      frame_words <= (pick == 3'(RECORDS)) ? {2'd0, record_field, 2'd0} + 7'd4 : BLOCK_WORDS;
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_ring <= 2'(QUASARS - 1);
    end else if (!record_turn) begin
      last_ring <= ring_pick;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OP_IDLE;
      word_index <= 7'd0;
    end else if (cut) begin
      state <= OP_IDLE;
    end else begin
      case (state)
        OP_IDLE: begin
          if (pick_valid) begin
            state <= OP_HEADER;
            word_index <= 7'd0;
          end
        end
        OP_HEADER: begin
          state <= OP_HIGH;
        end
        OP_HIGH: begin
          state <= OP_LOW;
        end
        default: begin
          if (last_word) begin
            state <= OP_IDLE;
          end else begin
            state <= OP_HIGH;
            word_index <= word_index + 7'd1;
          end
        end
      endcase
    end
  end

  // NEXT READ ADDRESS
  // The address is set at the start of a frame and steps in each high half
  // after the first word. A cut leaves it as it is. Like the other registers
  // behind the new gates, it keeps its load condition as well, so that it
  // holds while scan enable opens the gate.
  logic address_step;
  logic address_clk;

  assign address_step = start | ((state == OP_HIGH) & datapath_run & (word_index != 7'd0));

  rsr_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (address_step),
    .test_en   (cg_test_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_addr <= 10'd0;
    end else if (start) begin
      next_addr <= start_addr + 10'd1;
    end else if (address_step) begin
      next_addr <= next_addr + 10'd1;
    end
  end

  // Every source starts with the gap flag after a framer reset, and again
  // whenever the datapath has been seen in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_gap <= {SOURCES{1'b1}};
    end else if (!datapath_run) begin
      pending_gap <= {SOURCES{1'b1}};
    end else if (start) begin
      pending_gap[pick] <= 1'b0;
    end
  end

  // One gate serves every source's count, which keeps its own load
  // condition, since a count alone is five flops.
  logic sequence_clk;

  rsr_clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    (start),
    .test_en   (cg_test_en),
    .gated_clk (sequence_clk)
  );

  for (genvar s = 0; s < SOURCES; s++) begin : g_sequence
    logic [4:0] number;

    always_ff @(posedge sequence_clk or negedge rst_n) begin
      if (!rst_n) begin
        number <= 5'd0;
      end else if (start && pick == 3'(s)) begin
        number <= number + 5'd1;
      end
    end

    assign sequence_number[s] = number;
  end

  // READ POINTERS
  // The read pointers follow the datapath reset, not the framer reset, so the
  // writers see a valid pointer while the framer alone is held in reset. The
  // framer reset realigns them to the commit pointers instead.
  for (genvar j = 0; j < QUASARS; j++) begin : g_read_ptr
    logic        block_done;
    logic        read_clk;
    logic [10:0] pointer;

    assign block_done = frame_done & (frame_source == 3'(j));

    rsr_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (realign | block_done),
      .test_en   (cg_test_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        pointer <= 11'd0;
      end else if (realign) begin
        pointer <= quasar_commit[j];
      end else if (block_done) begin
        pointer <= pointer + {4'd0, BLOCK_WORDS};
      end
    end

    assign read_ptr[j] = pointer;
    assign q_read_ptr[11*j +: 11] = pointer;
  end

  logic records_done;
  logic record_read_clk;

  assign records_done = frame_done & (frame_source == 3'(RECORDS));

  rsr_clock_gate u_record_read_gate (
    .clk       (clk),
    .enable    (realign | records_done),
    .test_en   (cg_test_en),
    .gated_clk (record_read_clk)
  );

  always_ff @(posedge record_read_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      r_read_ptr <= 9'd0;
    end else if (realign) begin
      r_read_ptr <= record_commit;
    end else if (records_done) begin
      r_read_ptr <= r_read_ptr + {2'd0, frame_words};
    end
  end

  // ISSUE STAGE
  op_t               issue_op;
  logic [2:0]        issue_source;
  logic [SOURCES-1:0] issue_ren;
  logic [9:0]        issue_addr;
  op_t               next_op;
  logic [SOURCES-1:0] next_ren;
  logic [9:0]        next_read_addr;

  always_comb begin
    next_op = OP_IDLE;
    next_ren = '0;
    next_read_addr = next_addr;
    if (!cut) begin
      case (state)
        OP_IDLE: begin
          if (pick_valid) begin
            next_ren[pick] = 1'b1;
            next_read_addr = start_addr;
          end
        end
        OP_HEADER: begin
          next_op = OP_HEADER;
        end
        OP_HIGH: begin
          next_op = OP_HIGH;
          next_ren[frame_source] = word_index != 7'd0;
        end
        default: begin
          next_op = OP_LOW;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_op <= OP_IDLE;
      issue_source <= 3'd0;
      issue_ren <= '0;
    end else begin
      issue_op <= next_op;
      issue_source <= (state == OP_IDLE) ? pick : frame_source;
      issue_ren <= next_ren;
    end
  end

  always_ff @(posedge clk) begin
    issue_addr <= next_read_addr;
  end

  assign q_ren = issue_ren[QUASARS-1:0];
  assign q_raddr = {QUASARS{issue_addr}};
  assign r_ren = issue_ren[RECORDS];
  assign r_raddr = issue_addr[7:0];

  // READ DATA STAGE
  // Every macro output is registered on its own before the source select.
  op_t               fetch_op;
  logic [2:0]        fetch_source;
  logic [SOURCES-1:0] fetch_ren;
  logic [31:0]       macro_data [SOURCES];
  logic [SOURCES-1:0][31:0] held_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_op <= OP_IDLE;
      fetch_source <= 3'd0;
      fetch_ren <= '0;
    end else begin
      fetch_op <= issue_op;
      fetch_source <= issue_source;
      fetch_ren <= issue_ren;
    end
  end

  always_comb begin
    for (int j = 0; j < QUASARS; j++) begin
      macro_data[j] = q_rdata[32*j +: 32];
    end
    macro_data[RECORDS] = r_rdata;
  end

  for (genvar s = 0; s < SOURCES; s++) begin : g_capture
    logic        capture_clk;
    logic [31:0] held;

    rsr_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (fetch_ren[s]),
      .test_en   (cg_test_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      held <= macro_data[s];
    end

    assign held_data[s] = held;
  end

  // OUTPUT STAGE
  op_t         output_op;
  logic [2:0]  output_source;
  logic [31:0] selected;
  logic [15:0] header;
  logic        header_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_op <= OP_IDLE;
      output_source <= 3'd0;
    end else begin
      output_op <= fetch_op;
      output_source <= fetch_source;
    end
  end

  always_comb begin
    selected = held_data[RECORDS];
    for (int j = 0; j < QUASARS; j++) begin
      if (output_source == 3'(j)) begin
        selected = held_data[j];
      end
    end
  end

  // A quasar block carries its own gap flag in bit 31 of its first word.
  assign header_gap = frame_gap | ((output_source != 3'(RECORDS)) & selected[31]);
  assign header = {SYNC, output_source, header_gap, frame_sequence, frame_field};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 16'd0;
      word_frame <= 1'b0;
    end else begin
      case (output_op)
        OP_HEADER: begin
          word <= header;
          word_frame <= 1'b1;
        end
        OP_HIGH: begin
          word <= selected[31:16];
          word_frame <= 1'b1;
        end
        OP_LOW: begin
          word <= selected[15:0];
          word_frame <= 1'b1;
        end
        default: begin
          word <= 16'd0;
          word_frame <= 1'b0;
        end
      endcase
    end
  end

  // ASSERTIONS
  frame_starts_when_ready : assert property (@(posedge clk) disable iff (!rst_n)
    !start || ready);

  one_read_at_a_time : assert property (@(posedge clk) disable iff (!rst_n)
    (issue_ren & (issue_ren - 1'b1)) == '0);

endmodule
