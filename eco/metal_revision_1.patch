diff -ruN a/model/rsr_model.py b/model/rsr_model.py
--- a/model/rsr_model.py
+++ b/model/rsr_model.py
@@ -15,7 +15,7 @@
 CHIP_ID = 0x52535201
 REG_REVISION = 0x0007
 BASE_REVISION = 0x02
-METAL_REVISION = 0x0
+METAL_REVISION = 0x1
 
 
 def revision(base=BASE_REVISION, metal=METAL_REVISION):
diff -ruN a/rtl/rsr_core.sv b/rtl/rsr_core.sv
--- a/rtl/rsr_core.sv
+++ b/rtl/rsr_core.sv
@@ -151,6 +151,7 @@
   logic [11*QUASARS-1:0] q_commit_ptr;
   logic [11*QUASARS-1:0] q_read_ptr;
   logic [16*QUASARS-1:0] drop_count;
+  logic [QUASARS-1:0]    quasar_drop;
   logic [QUASARS-1:0]    q_ren;
   logic [10*QUASARS-1:0] q_raddr;
   logic [32*QUASARS-1:0] q_rdata;
@@ -173,7 +174,8 @@
     .buf_wdata   (q_wdata),
     .commit_ptr  (q_commit_ptr),
     .read_ptr    (q_read_ptr),
-    .drop_count  (drop_count)
+    .drop_count  (drop_count),
+    .drop        (quasar_drop)
   );
 
   rsr_sram_2p1024x32 u_qbuf0 (
@@ -354,6 +356,7 @@
     .smp_valid      (smp_valid),
     .now_time       (now_time),
     .drop_count     (drop_count),
+    .drop           (quasar_drop),
     .cfg_enable     (cfg_enable),
     .cfg_channel    (cfg_channel),
     .cfg_shift      (cfg_shift),
diff -ruN a/rtl/rsr_quasar.sv b/rtl/rsr_quasar.sv
--- a/rtl/rsr_quasar.sv
+++ b/rtl/rsr_quasar.sv
@@ -22,7 +22,8 @@
   output logic [32*QUASARS-1:0] buf_wdata,
   output logic [11*QUASARS-1:0] commit_ptr,
   input  logic [11*QUASARS-1:0] read_ptr,
-  output logic [16*QUASARS-1:0] drop_count
+  output logic [16*QUASARS-1:0] drop_count,
+  output logic [QUASARS-1:0]    drop
 );
 
   // FRAME TIME
@@ -69,7 +70,8 @@
       .wdata         (buf_wdata[32*j +: 32]),
       .commit_ptr    (commit_ptr[11*j +: 11]),
       .read_ptr      (read_ptr[11*j +: 11]),
-      .drop_count    (drop_count[16*j +: 16])
+      .drop_count    (drop_count[16*j +: 16]),
+      .drop          (drop[j])
     );
   end
 
diff -ruN a/rtl/rsr_quasar_writer.sv b/rtl/rsr_quasar_writer.sv
--- a/rtl/rsr_quasar_writer.sv
+++ b/rtl/rsr_quasar_writer.sv
@@ -20,7 +20,8 @@
   output logic [31:0] wdata,
   output logic [10:0] commit_ptr,
   input  logic [10:0] read_ptr,
-  output logic [15:0] drop_count
+  output logic [15:0] drop_count,
+  output logic        drop
 );
 
   localparam logic [10:0] BLOCK_WORDS = 11'd66;
@@ -87,7 +88,6 @@
   end
 
   // DROP ACCOUNTING
-  logic drop;
   logic write_time;
   logic time_pending;
   logic drop_clk;
diff -ruN a/rtl/rsr_regs.sv b/rtl/rsr_regs.sv
--- a/rtl/rsr_regs.sv
+++ b/rtl/rsr_regs.sv
@@ -25,6 +25,7 @@
   input  logic                  smp_valid,
   input  logic [63:0]           now_time,
   input  logic [16*QUASARS-1:0] drop_count,
+  input  logic [QUASARS-1:0]    drop,
   output logic [QUASARS-1:0]    cfg_enable,
   output logic [4*QUASARS-1:0]  cfg_channel,
   output logic [4*QUASARS-1:0]  cfg_shift,
@@ -34,7 +35,7 @@
 
   localparam logic [31:0] CHIP_ID = 32'h5253_5201;
   localparam logic [7:0] BASE_REVISION = 8'h02;   // release 1.4
-  localparam logic [3:0] METAL_REVISION = 4'h0;
+  localparam logic [3:0] METAL_REVISION = 4'h1;   // metal revision 1, STATUS DROPPED
   localparam logic [3:0] RESET_HOLD = 4'd15;      // soft reset pulses last 16 cycles
   localparam logic [4:0] TIMEOUT_LAST = 5'd31;    // tracker answers within 32 cycles
 
@@ -89,6 +90,8 @@
   logic        aligned;
   logic [31:0] qcfg_word [QUASARS];
   logic [3:0]  metal_revision;
+  logic        status_read;
+  logic        dropped;
 
   // SPI REQUEST
   // The request synchronizer is cleared with the frame logic while cs_n is
@@ -310,6 +313,19 @@
 
   assign aligned = now_time[63:32] != 32'd0;
 
+  // DROP STATUS
+  // A discard in the cycle of a STATUS read sets the bit after the read has
+  // taken the old value, so the next read reports it.
+  assign status_read = local_read && word == ADDR_STATUS;
+
+  always_ff @(posedge clk or negedge dp_rst_n) begin
+    if (!dp_rst_n) begin
+      dropped <= 1'b0;
+    end else begin
+      dropped <= (|drop) | (dropped & ~status_read);
+    end
+  end
+
   // QUASAR CONFIGURATION
   for (genvar j = 0; j < QUASARS; j++) begin : g_qcfg
     logic       qcfg_clk;
@@ -359,7 +375,7 @@
     case (word)
       ADDR_ID: local_rdata = CHIP_ID;
       ADDR_CTRL: local_rdata = {30'd0, soft_out_reset, soft_dp_reset};
-      ADDR_STATUS: local_rdata = {30'd0, aligned, smp_valid};
+      ADDR_STATUS: local_rdata = {29'd0, dropped, aligned, smp_valid};
       ADDR_SCRATCH: local_rdata = scratch;
       ADDR_TIME_SECONDS: local_rdata = now_time[63:32];
       ADDR_TIME_SAMPLE: local_rdata = snapshot_sample;
diff -ruN a/tb/rsr_tb.sv b/tb/rsr_tb.sv
--- a/tb/rsr_tb.sv
+++ b/tb/rsr_tb.sv
@@ -15,7 +15,8 @@
   localparam logic [14:0] QCFG = 15'h0008;
   localparam logic [14:0] QDROP = 15'h000C;
   localparam logic [31:0] ID_VALUE = 32'h5253_5201;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0200;  // base 0x02, metal 0x0
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0201;  // base 0x02, metal 0x1
+  localparam logic [31:0] DROPPED = 32'h0000_0004;         // STATUS bit 2
 
   // TRACKER REGISTERS
   localparam logic [14:0] TONE_CONFIG = 15'h0100;
@@ -46,6 +47,7 @@
   int     seed = 1;
   string  folder;
   int     errors = 0;
+  realtime watchdog_limit = 2ms;
 
   // CASE FILES
   localparam int RUN_FRAMES = 0;
@@ -298,6 +300,11 @@
       {start, deadline, access, data, mask} = entries[program_next];
       wait_frame(longint'(start));
       if (access[15]) begin
+        // The bench reads the case files of the release, so REVISION is
+        // judged against the bench's own value.
+        if (access[14:0] == REVISION) begin
+          data = REVISION_VALUE;
+        end
         expect_read(access[14:0], data, mask, $sformatf("program entry %0d", program_next));
       end else begin
         register_write(access[14:0], data);
@@ -424,6 +431,8 @@
     wait_frame(recovered);
     recorder.gaps_allowed = 1'b0;
     wait_frame(longint'(setup[RUN_FRAMES]));
+    expect_read(STATUS, DROPPED | 32'h3, 32'hFFFF_FFFF, "STATUS after the ring discards");
+    expect_read(STATUS, 32'h3, 32'hFFFF_FFFF, "STATUS read again after the ring discards");
 
     for (int b = 0; b < 4; b++) begin
       read_value(QDROP + 15'(b), count);
@@ -494,7 +503,7 @@
     end
     spi.write(TIME_SECONDS, 32'hFFFF_FFFF);
     expect_read(TIME_SAMPLE, sample, 32'hFFFF_FFFF, "TIME_SAMPLE after a write to TIME_SECONDS");
-    expect_read(STATUS, 32'h3, 32'h3, "STATUS running and aligned");
+    expect_read(STATUS, 32'h3, 32'h7, "STATUS running and aligned");
     expect_read(BUS_TIMEOUTS, 32'h0, 32'hFFFF, "bus timeouts");
 
     // Blocks under the changed QCFG values
@@ -623,7 +632,7 @@
     if (seconds != 0 || longint'(sample) < elapsed - 2 || longint'(sample) > elapsed + 5) begin
       fail($sformatf("time %0d.%0d, %0d cycles after rst_n rose", seconds, sample, elapsed));
     end
-    expect_read(STATUS, 32'h1, 32'h3, "STATUS running, not aligned");
+    expect_read(STATUS, 32'h1, 32'h7, "STATUS running, not aligned");
 
     // Overlapping read
     fork
@@ -651,10 +660,10 @@
     spi.write(TONE_CONFIG + 15'd3, 32'h0004_0051);
     expect_read(TONE_CONFIG + 15'd3, 32'h0004_0051, 32'h0FFF_00F1, "tracker write after the datapath reset");
     expect_read(CTRL, 32'h0, 32'h3, "CTRL after the datapath reset");
-    expect_read(STATUS, 32'h1, 32'h3, "STATUS after the datapath reset");
+    expect_read(STATUS, 32'h1, 32'h7, "STATUS after the datapath reset");
     expect_read(TIME_SECONDS, 32'h0, 32'hFFFF_FFFF, "TIME_SECONDS after the datapath reset");
     wait_frame(1);
-    expect_read(STATUS, 32'h3, 32'h3, "STATUS after the marker");
+    expect_read(STATUS, 32'h3, 32'h7, "STATUS after the marker");
     expect_read(TIME_SECONDS, 32'h1, 32'hFFFF_FFFF, "TIME_SECONDS after the marker");
     wait_frame(300);
     check_resumed("the datapath reset");
@@ -688,7 +697,7 @@
     digitizer.hold_marker = 1'b0;
     #(60ns);
     expect_read(TIME_SECONDS, seconds, 32'hFFFF_FFFF, $sformatf("seconds after a marker held for %0d edges", edges));
-    expect_read(STATUS, {30'd0, seconds != 0, 1'b1}, 32'h3, $sformatf("STATUS after a marker held for %0d edges",
+    expect_read(STATUS, {30'd0, seconds != 0, 1'b1}, 32'h7, $sformatf("STATUS after a marker held for %0d edges",
                                                                       edges));
   endtask
 
@@ -1172,6 +1181,295 @@
     check_traffic();
   endtask
 
+  // RING DISCARDS AND DROPPED
+  // While rec_ready is low a full ring discards one block every 2048 cycles.
+  // Reads that start 3 ns after a rising smp_clk edge reach the register bus
+  // a fixed number of cycles later, so a sweep in whole cycles meets the
+  // discard exactly once. QDROPn reads leave DROPPED as it is.
+  localparam int BLOCK_CYCLES = 2048;
+  localparam int DISCARD_WAIT = 24;  // block periods a ring may take to fill
+
+  task automatic expect_dropped(input logic dropped, input string what);
+    expect_read(STATUS, dropped ? DROPPED : 32'h0, 32'hFFFF_FFFC, what);
+  endtask
+
+  // Polls QDROPn until it moves on from count. prior is the start cycle of
+  // the last read that did not see the discard (-1 if there was none), and
+  // found that of the read that saw it.
+  task automatic wait_discard(input int ring, inout logic [15:0] count, output longint prior,
+                              output longint found);
+    logic [31:0] data;
+    longint      start;
+    longint      limit;
+
+    limit = digitizer.cycle + DISCARD_WAIT * BLOCK_CYCLES;
+    prior = -1;
+    forever begin
+      @(posedge smp_clk);
+      #(3ns);
+      start = digitizer.cycle;
+      read_value(QDROP + 15'(ring), data);
+      if (data[15:0] != count) begin
+        break;
+      end
+      if (digitizer.cycle > limit) begin
+        fail($sformatf("ring %0d discarded no block in %0d block periods", ring, DISCARD_WAIT));
+        found = start;
+        return;
+      end
+      prior = start;
+    end
+    if (data[15:0] != count + 16'd1) begin
+      fail($sformatf("QDROP%0d moved from %0d to %0d between two reads", ring, count, data[15:0]));
+    end
+    count = data[15:0];
+    found = start;
+  endtask
+
+  task automatic read_at(input longint start, output logic [31:0] data);
+    wait_cycle(start);
+    #(2999ps);
+    read_value(STATUS, data);
+  endtask
+
+  // A STATUS read starts at cycle start, with a clearing read 800 cycles
+  // before it and a last read 600 cycles after it, and one discard falls
+  // between the first and the last. Exactly one of the two later reads must
+  // report it.
+  task automatic probe(input longint start, input logic cleared, output logic seen);
+    logic [31:0] first;
+    logic [31:0] middle;
+    logic [31:0] last;
+
+    if (digitizer.cycle >= start - 800) begin
+      fail($sformatf("STATUS probe due at cycle %0d, now %0d", start, digitizer.cycle));
+    end
+    read_at(start - 800, first);
+    read_at(start, middle);
+    read_at(start + 600, last);
+    if (cleared && first[2]) begin
+      fail($sformatf("DROPPED set before the discard, in the read 800 cycles before cycle %0d", start));
+    end
+    if (!middle[2] && !last[2]) begin
+      fail($sformatf("the discard around the STATUS read from cycle %0d was lost", start));
+    end
+    if (middle[2] && last[2]) begin
+      fail($sformatf("the discard around the STATUS read from cycle %0d was reported twice", start));
+    end
+    seen = middle[2];
+  endtask
+
+  // First cycle at the given offset from a discard period that leaves room
+  // for the clearing read.
+  function automatic longint next_start(input longint offset);
+    longint start;
+    start = offset;
+    while (start - 800 <= digitizer.cycle + 4) begin
+      start += BLOCK_CYCLES;
+    end
+    return start;
+  endfunction
+
+  task automatic read_counts(output logic [15:0] count [4]);
+    logic [31:0] data;
+    for (int b = 0; b < 4; b++) begin
+      read_value(QDROP + 15'(b), data);
+      count[b] = data[15:0];
+    end
+  endtask
+
+  task automatic enable_only(input int ring);
+    for (int b = 0; b < 4; b++) begin
+      register_write(QCFG + 15'(b), b == ring ? setup[QCFG_FIRST + b] : setup[QCFG_FIRST + b] & ~32'h1);
+    end
+  endtask
+
+  task automatic run_dropped();
+    logic [15:0] count [4];
+    logic [31:0] data;
+    longint      prior;
+    longint      found;
+    longint      low;
+    longint      high;
+    longint      middle;
+    logic        seen;
+    int          ring;
+    int          cuts [5] = '{16, 20, 24, 40, 53};  // rising edges, the 54th takes bit 2
+
+    watchdog_limit = $realtime + 2ms;
+    for (int b = 0; b < 4; b++) begin
+      if (!setup[QCFG_FIRST + b][0]) begin
+        fail($sformatf("ring %0d is not enabled in the case", b));
+        return;
+      end
+    end
+    recorder.gaps_allowed = 1'b1;
+    recorder.loose_records = 1'b1;
+    wait_frame(1);
+    rec_ready = 1'b0;
+    read_counts(count);
+    wait_discard(0, count[0], prior, found);
+
+    // Each ring alone
+    // A ring takes a new QCFG value at its next block boundary, so the counts
+    // are read two block periods after the change.
+    for (int b = 0; b < 4; b++) begin
+      enable_only(b);
+      cycles(2 * BLOCK_CYCLES);
+      read_value(STATUS, data);
+      read_counts(count);
+      wait_discard(b, count[b], prior, found);
+      expect_dropped(1'b1, $sformatf("STATUS after a discard in ring %0d alone", b));
+      expect_dropped(1'b0, $sformatf("STATUS read again after a discard in ring %0d", b));
+      expect_read(QDROP + 15'(b), 32'(count[b]), 32'hFFFF, $sformatf("QDROP%0d after its discard", b));
+      for (int other = 0; other < 4; other++) begin
+        if (other != b) begin
+          expect_read(QDROP + 15'(other), 32'(count[other]), 32'hFFFF,
+                      $sformatf("QDROP%0d while ring %0d alone records", other, b));
+        end
+      end
+    end
+    ring = 3;  // records alone from here on
+
+    // Writes to STATUS
+    wait_discard(ring, count[ring], prior, found);
+    spi.write(STATUS, 32'h0);
+    expect_dropped(1'b1, "DROPPED after a write of zeros to STATUS");
+    spi.write(STATUS, 32'hFFFF_FFFF);
+    expect_dropped(1'b0, "DROPPED after a write of ones to STATUS");
+    expect_read(QDROP + 15'(ring), 32'(count[ring]), 32'hFFFF, "QDROP after the writes to STATUS");
+
+    // Read in the cycle of a discard
+    // The polls bound the discard, and a search in whole cycles finds the
+    // first start whose read reports it. The start one cycle earlier meets
+    // the discard on the register bus. The bounds are widened by eight
+    // cycles in case DROPPED is set a few cycles apart from QDROPn.
+    wait_discard(ring, count[ring], prior, found);
+    if (prior < 0) begin
+      wait_discard(ring, count[ring], prior, found);
+    end
+    low = prior - 8;
+    high = found + 8;
+    probe(next_start(low), 1'b0, seen);
+    if (seen) begin
+      fail($sformatf("a STATUS read from cycle %0d reported the discard after it", low));
+    end
+    probe(next_start(high), 1'b1, seen);
+    if (!seen) begin
+      fail($sformatf("a STATUS read from cycle %0d missed the discard before it", high));
+    end
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      probe(next_start(middle), 1'b1, seen);
+      if (seen) begin
+        high = middle;
+      end else begin
+        low = middle;
+      end
+    end
+    for (longint offset = high - 3; offset <= high + 2; offset++) begin
+      probe(next_start(offset), 1'b1, seen);
+      if (seen != (offset >= high)) begin
+        fail($sformatf("the STATUS read from cycle %0d of the discard period reported %0d, the search %0d", offset,
+                       seen, offset >= high));
+      end
+    end
+    $display("dropped: STATUS reads from cycle %0d of the block period report the discard, the one from %0d meets it",
+             high % BLOCK_CYCLES, (high - 1) % BLOCK_CYCLES);
+    read_value(QDROP + 15'(ring), data);
+    count[ring] = data[15:0];
+
+    // Cut STATUS reads
+    foreach (cuts[k]) begin
+      wait_discard(ring, count[ring], prior, found);
+      spi.abort(1'b0, STATUS, 32'h0, cuts[k]);
+      expect_dropped(1'b0, $sformatf("STATUS after a read cut after %0d edges", cuts[k]));
+      expect_read(QDROP + 15'(ring), 32'(count[ring]), 32'hFFFF,
+                  $sformatf("QDROP%0d after a STATUS read cut after %0d edges", ring, cuts[k]));
+    end
+    wait_discard(ring, count[ring], prior, found);
+    expect_dropped(1'b1, "DROPPED after the cut reads");
+
+    // Framer reset
+    wait_discard(ring, count[ring], prior, found);
+    framer_reset();
+    expect_dropped(1'b1, "DROPPED after the framer reset");
+    expect_read(QDROP + 15'(ring), 32'(count[ring]), 32'hFFFF, "QDROP after the framer reset");
+
+    // Datapath reset
+    restart_quasar();
+    wait_discard(ring, count[ring], prior, found);
+    datapath_reset();
+    expect_dropped(1'b0, "DROPPED after the datapath reset");
+    for (int b = 0; b < 4; b++) begin
+      expect_read(QDROP + 15'(b), 32'h0, 32'hFFFF, "QDROP after the datapath reset");
+    end
+    rec_ready = 1'b1;
+    recorder.gaps_allowed = 1'b0;
+    wait_frame(400);
+    check_resumed("the DROPPED cases");
+    expect_dropped(1'b0, "DROPPED after the recovery");
+    check_traffic();
+  endtask
+
+  // Every reset but the framer reset clears DROPPED. Each case fills the
+  // rings again, so it takes about 15 block periods. A read after the first
+  // discard shows that the bit was set, and the reset follows the next one.
+  task automatic discard_before_reset(inout logic [15:0] count, input string what);
+    longint prior;
+    longint found;
+    wait_discard(0, count, prior, found);
+    expect_dropped(1'b1, $sformatf("DROPPED before %s", what));
+    wait_discard(0, count, prior, found);
+  endtask
+
+  task automatic run_dropped_resets();
+    logic [15:0] count;
+
+    watchdog_limit = $realtime + 2ms;
+    recorder.gaps_allowed = 1'b1;
+    recorder.loose_records = 1'b1;
+    rec_ready = 1'b0;
+
+    // Chip reset
+    count = 16'h0;
+    discard_before_reset(count, "rst_n");
+    chip_reset(20.0);
+    #(50ns);
+    expect_dropped(1'b0, "DROPPED after rst_n");
+    expect_read(QDROP, 32'h0, 32'hFFFF, "QDROP0 after rst_n");
+    digitizer.restart(16);
+    restart_quasar();
+
+    // Both soft resets
+    count = 16'h0;
+    discard_before_reset(count, "both soft resets");
+    spi.write(CTRL, 32'h3);
+    recorder.expect_zero_time();
+    recorder.expect_restart(1'b1, 1'b1);
+    recorder.records_closed = 1'b1;
+    digitizer.restart(32);
+    expect_dropped(1'b0, "DROPPED after both soft resets");
+    expect_read(QDROP, 32'h0, 32'hFFFF, "QDROP0 after both soft resets");
+
+    // Chip reset while the datapath reset is held
+    count = 16'h0;
+    discard_before_reset(count, "rst_n in the datapath reset");
+    spi.write(CTRL, 32'h1);
+    chip_reset(20.0);
+    #(50ns);
+    expect_dropped(1'b0, "DROPPED after rst_n in the datapath reset");
+    expect_read(QDROP, 32'h0, 32'hFFFF, "QDROP0 after rst_n in the datapath reset");
+    digitizer.restart(16);
+    restart_quasar();
+
+    rec_ready = 1'b1;
+    recorder.gaps_allowed = 1'b0;
+    wait_frame(400);
+    check_resumed("the resets after discards");
+    check_traffic();
+  endtask
+
   // RUN SELECTION
   initial begin
     void'($value$plusargs("test=%s", test));
@@ -1203,6 +1501,8 @@
       case (test)
         "spi_reset_sweep": run_spi_reset_sweep();
         "ring_reset_sweep": run_ring_reset_sweep();
+        "dropped": run_dropped();
+        "dropped_resets": run_dropped_resets();
         default: fail($sformatf("no sweep named %s", test));
       endcase
     end
@@ -1211,9 +1511,13 @@
   end
 
   // WATCHDOG
+  // A case that runs on from another sets a limit of its own.
   initial begin
     #(2ms);
-    fail("watchdog: the run did not finish in 2 ms");
+    while ($realtime < watchdog_limit) begin
+      #(watchdog_limit - $realtime);
+    end
+    fail($sformatf("watchdog: the run did not finish in %.2f ms", $realtime / 1ms));
     finish();
   end
 
diff -ruN a/tests/cases/spi/program.hex b/tests/cases/spi/program.hex
--- a/tests/cases/spi/program.hex
+++ b/tests/cases/spi/program.hex
@@ -24,9 +24,9 @@
 0000014000090005000100000000
 0000014d000a0005070100000000
 0000015a000b0000000000000000
-00000169800700000200ffffffff
+00000169800700000201ffffffff
 000001760007ffffffff00000000
-00000185800700000200ffffffff
+00000185800700000201ffffffff
 00000193800383ec603fffffffff
 000001a2800800000000ffffffff
 000001b1800900050001ffffffff
diff -ruN a/tests/unit/dropped/dropped_tb.sv b/tests/unit/dropped/dropped_tb.sv
--- a/tests/unit/dropped/dropped_tb.sv
+++ b/tests/unit/dropped/dropped_tb.sv
@@ -0,0 +1,196 @@
+module dropped_tb;
+
+  localparam int BLOCK_SAMPLES = 128;
+  localparam logic [15:0] SATURATED = 16'hFFFF;
+  localparam int AFTER_SATURATION = 24;  // blocks offered once the count has saturated
+  localparam logic [3:0] CHANNEL = 4'd6;
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+
+  always #5 clk = ~clk;
+
+  // SETTINGS
+  // A frame of a few slots instead of 16 brings a block every few hundred
+  // cycles, so the count saturates within seconds.
+  int   slots;
+  logic wrong_expectation;
+
+  initial begin
+    if (!$value$plusargs("slots=%d", slots)) slots = 2;
+    wrong_expectation = $test$plusargs("wrong_expectation");
+  end
+
+  // DEVICE
+  // read_ptr stays at zero, so the ring fills and every later block is discarded.
+  logic        ch_valid = 1'b0;
+  logic [15:0] ch_i = '0;
+  logic [15:0] ch_q = '0;
+  logic [3:0]  ch_ch = '0;
+  logic [31:0] frame_sample = '0;
+  logic        wen;
+  logic [9:0]  waddr;
+  logic [31:0] wdata;
+  logic [10:0] commit_ptr;
+  logic [15:0] drop_count;
+  logic        drop;
+
+  rsr_quasar_writer u_writer (
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .cg_test_en   (1'b0),
+    .ch_valid     (ch_valid),
+    .ch_i         (ch_i),
+    .ch_q         (ch_q),
+    .ch_ch        (ch_ch),
+    .ch_seconds   (31'd1),
+    .frame_sample (frame_sample),
+    .cfg_enable   (1'b1),
+    .cfg_channel  (CHANNEL),
+    .cfg_shift    (4'd2),
+    .wen          (wen),
+    .waddr        (waddr),
+    .wdata        (wdata),
+    .commit_ptr   (commit_ptr),
+    .read_ptr     (11'd0),
+    .drop_count   (drop_count),
+    .drop         (drop)
+  );
+
+  // CHECKS
+  // drop_count moves on an edge exactly when drop was high in the cycle
+  // before it, until it saturates.
+  int          errors = 0;
+  longint      samples = 0;        // samples of CHANNEL taken by the writer
+  longint      commits = 0;
+  longint      discards = 0;       // cycles with drop high
+  longint      late_discards = 0;  // of them, after drop_count reached SATURATED
+  logic        saturated = 1'b0;
+  logic        last_drop = 1'b0;
+  logic [15:0] last_count = '0;
+  logic [10:0] last_commit = '0;
+
+  function automatic void fail(input string message);
+    errors++;
+    if (errors <= 10) begin
+      $display("ERROR %0t %s", $time, message);
+    end
+  endfunction
+
+  always @(posedge clk) begin
+    if (rst_n) begin
+      logic [15:0] expected;
+      expected = last_count == SATURATED ? SATURATED : last_count + 16'(last_drop);
+      if (drop_count !== expected) begin
+        fail($sformatf("drop_count %0d after %0d with drop %b", drop_count, last_count, last_drop));
+      end
+      if (drop === 1'b1) begin
+        discards++;
+        if (saturated) begin
+          late_discards++;
+        end
+      end else if (drop !== 1'b0) begin
+        fail($sformatf("drop is %b", drop));
+      end
+      if (commit_ptr != last_commit) begin
+        commits++;
+      end
+      if (ch_valid && ch_ch == CHANNEL) begin
+        samples++;
+      end
+      saturated = saturated || drop_count == SATURATED;
+    end
+    last_drop = drop;
+    last_count = drop_count;
+    last_commit = commit_ptr;
+  end
+
+  // CHANNEL STREAM
+  // The recorded channel takes slot 0 of each frame. The stream stops at a
+  // block boundary, AFTER_SATURATION blocks after the count saturated.
+  // Inputs change with nonblocking assignments on the edge, which keeps the
+  // run free of delays and fast.
+  longint stop_at = -1;
+  longint sent = 0;  // samples of CHANNEL driven so far
+  longint frame = 0;
+  int     slot = 0;
+  logic   streaming = 1'b1;
+
+  initial begin
+    repeat (5) @(posedge clk);
+    #1;
+    rst_n = 1'b1;
+  end
+
+  always @(posedge clk) begin
+    if (rst_n && streaming) begin
+      if (saturated && stop_at < 0) begin
+        stop_at = (sent / BLOCK_SAMPLES + 1 + AFTER_SATURATION) * BLOCK_SAMPLES;
+      end
+      if (slot == 0 && stop_at >= 0 && sent >= stop_at) begin
+        streaming <= 1'b0;
+        ch_valid <= 1'b0;
+      end else begin
+        ch_valid <= 1'b1;
+        ch_ch <= slot == 0 ? CHANNEL : CHANNEL + 4'(slot);
+        ch_i <= 16'($urandom);
+        ch_q <= 16'($urandom);
+        if (slot == 0) begin
+          frame_sample <= 32'(16 * frame);
+          frame <= frame + 1;
+          sent <= sent + 1;
+        end
+        slot <= slot == slots - 1 ? 0 : slot + 1;
+      end
+    end
+  end
+
+  initial begin
+    wait (rst_n && !streaming);
+    repeat (4 * BLOCK_SAMPLES) @(posedge clk);
+    finish();
+  end
+
+  // RESULTS
+  task automatic finish();
+    longint blocks;
+    longint wanted;
+    blocks = samples / BLOCK_SAMPLES;
+    wanted = blocks - commits;
+    if (wrong_expectation) begin
+      wanted = wanted > longint'(SATURATED) ? longint'(SATURATED) : wanted;
+    end
+    if (samples % BLOCK_SAMPLES != 0) begin
+      fail($sformatf("the stream stopped %0d samples into a block", samples % BLOCK_SAMPLES));
+    end
+    if (commits == 0 || commits >= blocks) begin
+      fail($sformatf("%0d of %0d blocks committed", commits, blocks));
+    end
+    if (discards != wanted) begin
+      fail($sformatf("%0d discards signalled on drop, %0d of %0d blocks were not committed", discards, wanted,
+                     blocks));
+    end
+    if (drop_count != SATURATED) begin
+      fail($sformatf("drop_count is %0d at the end", drop_count));
+    end
+    if (!wrong_expectation && late_discards < AFTER_SATURATION) begin
+      fail($sformatf("%0d discards signalled after the count saturated", late_discards));
+    end
+    $display("dropped: %0d blocks, %0d committed, %0d discards, %0d of them after drop_count saturated, %0d cycles",
+             blocks, commits, discards, late_discards, $time / 10);
+    if (errors == 0) begin
+      $display("PASS");
+    end else begin
+      $display("FAIL %0d errors", errors);
+    end
+    $finish;
+  endtask
+
+  // WATCHDOG
+  initial begin
+    #(1s);
+    fail("watchdog: the stream did not end in 1 s");
+    finish();
+  end
+
+endmodule
diff -ruN a/tests/unit/dropped/run_test.py b/tests/unit/dropped/run_test.py
--- a/tests/unit/dropped/run_test.py
+++ b/tests/unit/dropped/run_test.py
@@ -0,0 +1,77 @@
+#!/usr/bin/env python3
+import argparse
+import pathlib
+import subprocess
+import sys
+import time
+
+ROOT = pathlib.Path(__file__).resolve().parents[3]
+HERE = pathlib.Path(__file__).resolve().parent
+BUILD = ROOT / "build" / "dropped"
+
+RTL = ["rsr_clock_gate.sv", "rsr_quasar_requant.sv", "rsr_quasar_writer.sv"]
+CELLS = ROOT / "tests" / "unit" / "tracker" / "sg13g2_slgcp_1.sv"
+
+
+def build(rtl, folder):
+    folder.mkdir(parents=True, exist_ok=True)
+    sources = [str(rtl / name) for name in RTL] + [str(CELLS), str(HERE / "dropped_tb.sv")]
+    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
+               "-Wno-style", "-O2", "-j", "4", "--top-module", "dropped_tb", "--Mdir", str(folder),
+               "-o", "dropped_tb"] + sources
+    try:
+        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
+    except FileNotFoundError:
+        raise SystemExit("DROPPED FAIL: verilator not found")
+    if result.returncode:
+        print(result.stdout[-3000:], result.stderr[-3000:])
+        raise SystemExit("DROPPED FAIL: build failed")
+    return folder / "dropped_tb"
+
+
+def start(binary, plusargs):
+    return subprocess.Popen([str(binary)] + plusargs, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
+                            text=True)
+
+
+def result(process):
+    try:
+        output, _ = process.communicate(timeout=120)
+    except subprocess.TimeoutExpired:
+        process.kill()
+        return False, ["simulation timed out after 120 s"]
+    words = [line for line in output.splitlines() if line and not line.startswith("-")]
+    return process.returncode == 0 and bool(words) and words[-1] == "PASS", words
+
+
+def main():
+    parser = argparse.ArgumentParser(description="Run a quasar writer until its drop count saturates.")
+    parser.add_argument("--rtl", help="take the RTL from this folder instead of rtl/, building in a folder of its own")
+    arguments = parser.parse_args()
+    rtl = ROOT / "rtl"
+    folder = BUILD / "obj"
+    if arguments.rtl:
+        rtl = pathlib.Path(arguments.rtl).resolve()
+        folder = BUILD / "obj_other"
+    began = time.monotonic()
+    binary = build(rtl, folder)
+
+    # The checker self test runs beside the real run. A bench that expects
+    # drop to stop with the count must fail.
+    runs = [start(binary, []), start(binary, ["+wrong_expectation"])]
+    passed, words = result(runs[0])
+    blind, wrong = result(runs[1])
+    for line in words:
+        print(line)
+    if blind:
+        print("DROPPED FAIL: the bench passed with drop expected to stop at saturation")
+        passed = False
+    else:
+        print("wrong expectation: %s" % next((line for line in wrong if line.startswith("ERROR")), "no PASS"))
+
+    print("DROPPED %s in %.1f s" % ("PASS" if passed else "FAIL", time.monotonic() - began))
+    return 0 if passed else 1
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff -ruN a/tests/unit/infra/rsr_infra_tb.sv b/tests/unit/infra/rsr_infra_tb.sv
--- a/tests/unit/infra/rsr_infra_tb.sv
+++ b/tests/unit/infra/rsr_infra_tb.sv
@@ -6,7 +6,7 @@
   localparam real SCK_HALF = 20.0;                 // 25 MHz
   localparam real SCK_PERIOD = 2.0 * SCK_HALF;
   localparam logic [31:0] CHIP_ID = 32'h5253_5201;
-  localparam logic [31:0] REVISION = 32'h0000_0200;  // base 0x02, metal 0x0
+  localparam logic [31:0] REVISION = 32'h0000_0201;  // base 0x02, metal 0x1
 
   localparam logic [14:0] ADDR_ID = 15'h0000;
   localparam logic [14:0] ADDR_CTRL = 15'h0001;
