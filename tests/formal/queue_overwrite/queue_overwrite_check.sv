// QUEUE SIDE
// spoiled[n] marks an entry that a write without an accepted push would have
// overwritten since its last accepted push. Such an entry must never be live.
module queue_overwrite_queue_check (
  input logic       clk,
  input logic       rst_n,
  input logic       accept,
  input logic [2:0] write_index,
  input logic [2:0] read_index,
  input logic [3:0] count,
  input logic       head_valid
);

  logic [7:0] spoiled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spoiled <= 8'hFF;
    end else begin
      spoiled[write_index] <= ~accept;
    end
  end

  always_comb begin
    count_in_range : assert (count <= 4'd8);
    indices_follow_count : assert (write_index == read_index + count[2:0]);
    head_never_spoiled : assert (!head_valid || !spoiled[read_index]);
  end

  for (genvar n = 0; n < 8; n++) begin : g_live
    always_comb begin
      live_never_spoiled : assert (!(3'(3'(n) - read_index) < count) || !spoiled[n]);
    end
  end

endmodule

// TRACKER SIDE
// The queue can fill only on an even cycle, where every head is popped.
module queue_overwrite_tracker_check (
  input logic clk,
  input logic rst_n,
  input logic even,
  input logic queue_full,
  input logic pop
);

  logic started = 1'b0;  // a clock edge has passed since time zero

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    reset_at_start : assume (started || !rst_n);
    full_only_on_even : assert (!queue_full || even);
    full_is_popped : assert (!queue_full || pop);
    queue_fills : cover (queue_full);
  end

endmodule

bind rsr_tracker_queue queue_overwrite_queue_check u_queue_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .accept      (accept),
  .write_index (write_index),
  .read_index  (read_index),
  .count       (count),
  .head_valid  (head_valid)
);

bind rsr_tracker queue_overwrite_tracker_check u_tracker_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .even       (even),
  .queue_full (queue_full),
  .pop        (pop)
);
