diff -ru a/tb/ibc_model_pkg.sv b/tb/ibc_model_pkg.sv
--- a/tb/ibc_model_pkg.sv
+++ b/tb/ibc_model_pkg.sv
@@ -469,6 +469,7 @@
     block_pos_t pos;
     color_block_t colors;
     bit sof;
+    bit frame_first;
     int after_results = -1;
     int after_recs = -1;
     int settle = 0;
@@ -504,6 +505,7 @@
     block_pos_t pos;
     luma_block_t luma;
     bit sof;
+    bit frame_first;
     int after_results = -1;
     int after_sources = -1;
     int delay = 0;
diff -ru a/tb/tonatiuh_ibc_tb.sv b/tb/tonatiuh_ibc_tb.sv
--- a/tb/tonatiuh_ibc_tb.sv
+++ b/tb/tonatiuh_ibc_tb.sv
@@ -77,7 +77,7 @@
   localparam logic [11:0] ADDR_VEC_COUNT = 12'h018;
   localparam logic [11:0] ADDR_REC_COUNT = 12'h01C;
   localparam logic [11:0] ADDR_CONFIG = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h1BC0_0100;
+  localparam logic [31:0] ID_VALUE = 32'h1BC0_0102;
   localparam logic [31:0] FRAME_SIZE_RESET = 32'h010E_003C;
   localparam logic [31:0] FRAME_SIZE_MASK = 32'h01FF_007F;
   localparam logic [31:0] FRAME_START_MASK = 32'h0000_003F;
@@ -148,6 +148,22 @@
   int tag_x[2];
   int tag_y[2];
 
+  // frame geometry sequences: blocks from these ids wait, and the last frame each stream entered
+  int source_gate = -1;
+  int recon_gates[$];
+  bit serial_loop = 0;
+  bit source_pause[int];
+  bit recon_pause[int];
+  int src_frame_entered = 0;
+  int rec_frame_entered = 0;
+
+  // Edge at which the third beat of each frame's first source block is taken. The first beat has left the
+  // skid buffer and started the frame by the edge before, because the buffer holds two beats.
+  longint src_frame_started[int];
+  int frame_starts_checked = 0;
+  int frame_starts_waited = 0;
+  longint longest_frame_start = 0;
+
   // traffic settings
   int traffic_total = 0;
   int traffic_kind = KIND_MIXED;
@@ -381,6 +397,16 @@
       return;
     end
 
+    // a block that waits at a frame start for the other stream keeps its port closed from the second edge after it
+    if (src_current != null && src_current.frame_first && src_beat > 0 && rec_frame_entered < src_current.pos.frame - 1
+        && e >= src_current.t_first + 2 && src_ready !== 1'b0)
+      error($sformatf("src_ready is 1 while source block %0d waits at the start of frame %0d", src_current.id,
+                      src_current.pos.frame));
+    if (rec_current != null && rec_current.frame_first && rec_row > 0 && src_frame_entered < rec_current.pos.frame
+        && e >= rec_current.t_first + 2 && rec_ready !== 1'b0)
+      error($sformatf("rec_ready is 1 while reconstructed block %0d waits at the start of frame %0d", rec_current.id,
+                      rec_current.pos.frame));
+
     // memory test
     if (mbist_done === 1'b0 && mbist_done_before) mbist_started(e);
     if (mbist_done === 1'b1 && !mbist_done_before) mbist_ended(e);
@@ -398,6 +424,18 @@
   function automatic void mbist_started(longint e);
     bit partial_source = src_beat > 0 && !(src_fire && src_beat == 15);
     bit partial_recon = rec_row > 0 && !(rec_fire && rec_row == 7);
+
+    // A block that waits at a frame start for the other stream does not delay the test
+    if (partial_source && src_current.frame_first && rec_frame_entered < src_current.pos.frame - 1) begin
+      $display("memory test started while source block %0d waits at the start of frame %0d", src_current.id,
+               src_current.pos.frame);
+      partial_source = 0;
+    end
+    if (partial_recon && rec_current.frame_first && src_frame_entered < rec_current.pos.frame) begin
+      $display("memory test started while reconstructed block %0d waits at the start of frame %0d", rec_current.id,
+               rec_current.pos.frame);
+      partial_recon = 0;
+    end
     $display("memory test started at edge %0d, %0d cycles after its request", e, e - mbist_request_edge);
     if (!mbist_request_open) error("a memory test started with no request");
     mbist_request_open = 0;
@@ -503,8 +541,13 @@
       scan_in = 16'(rng.next());
       if (edge_count > watchdog_limit)
         fatal($sformatf("watchdog: the run exceeded %0d cycles", watchdog_limit));
-      if (edge_count - last_progress > 12000)
+      if (edge_count - last_progress > 12000) begin
+        $display("stopped with %0d source blocks queued (next %0d), block %0d at beat %0d, %0d reconstructed blocks queued (next %0d), block %0d at row %0d, %0d results, %0d reconstructed, gates %0d and %0d, src_ready %b, rec_ready %b",
+                 src_queue.size(), src_queue.size() > 0 ? src_queue[0].id : -1, src_current == null ? -1 : src_current.id, src_beat,
+                 rec_queue.size(), rec_queue.size() > 0 ? rec_queue[0].id : -1, rec_current == null ? -1 : rec_current.id, rec_row,
+                 results_done, rec_blocks_done, source_gate, recon_gates.size() > 0 ? recon_gates[0] : -1, src_ready, rec_ready);
         fatal("watchdog: no transfer on any port for 12000 cycles");
+      end
     end
   end
 
@@ -522,6 +565,12 @@
       vec_fire = 0;
       take_result(vec_word, vec_seen_edge);
     end
+
+    // an intra loop that takes result k + 1 only after reconstructed block k
+    if (serial_loop) begin
+      vec_ready = rec_blocks_done >= results_done;
+      return;
+    end
     if (vec_mode == READY_STRETCHES) begin
       if (edge_count >= vec_stretch_end) begin
         int roll = rng.range(0, 99);
@@ -616,6 +665,7 @@
   endfunction
 
   function automatic bit source_may_start(source_block block);
+    if (source_gate >= 0 && block.id >= source_gate) return 0;
     if (block.after_results >= 0 && results_done < block.after_results) return 0;
     if (block.after_recs >= 0) begin
       if (rec_blocks_done < block.after_recs) return 0;
@@ -640,7 +690,9 @@
       if (src_beat == 0) begin
         src_current.t_first = edge_count;
         src_current.idle_start = results_done == src_current.id;
+        src_frame_entered = src_current.pos.frame;
       end
+      if (src_beat == 2 && src_current.frame_first) src_frame_started[src_current.pos.frame] = edge_count;
       src_beat++;
       if (src_beat == 16) begin
         src_current.t_last = edge_count;
@@ -673,6 +725,10 @@
       idle_source();
       return;
     end
+    if (src_beat > 0 && source_pause.exists(src_current.id)) begin
+      idle_source();
+      return;
+    end
     src_valid = 1;
     src_data = src_current.beat(src_beat);
     src_sof = src_beat == 0 ? src_current.sof : sideband_noise ? rng.next() & 1 : 0;
@@ -685,6 +741,7 @@
   endfunction
 
   function automatic bit recon_may_start(recon_block block);
+    if (recon_gates.size() > 0 && block.id >= recon_gates[0]) return 0;
     if (block.after_results >= 0 && results_done < block.after_results) return 0;
     if (block.after_sources >= 0 && src_blocks_done < block.after_sources) return 0;
     return 1;
@@ -694,9 +751,13 @@
     return a.frame == b.frame && a.ctu_x == b.ctu_x && a.ctu_y == b.ctu_y;
   endfunction
 
-  // edge by which a waiting first row must be taken, or -1 while a search may still hold it
-  function automatic longint recon_deadline(recon_block block);
+  // edge by which a waiting first row must be taken, or -1 while a search or the source stream may still hold it
+  function automatic longint recon_deadline(recon_block block, bit searches_only = 0);
     longint start = block.t_offer;
+    if (block.frame_first && !searches_only) begin
+      if (!src_frame_started.exists(block.pos.frame)) return -1;
+      if (src_frame_started[block.pos.frame] > start) start = src_frame_started[block.pos.frame];
+    end
     if (rec_previous != null) begin
       if (rec_previous.t_last + UPDATE_LATENCY > start) start = rec_previous.t_last + UPDATE_LATENCY;
     end
@@ -726,6 +787,7 @@
   function automatic void recon_taken(recon_block block);
     int slot = block.pos.ctu_x % 2;
     longint waited = block.t_first - block.t_offer;
+    longint counted_from = block.t_first;
     tag_valid[slot] = 1;
     tag_frame[slot] = block.pos.frame;
     tag_x[slot] = block.pos.ctu_x;
@@ -735,11 +797,19 @@
     if (!block.retag && pending.size() > 0) begin
       if (block.pos.ctu_x < pending[0].pos.ctu_x && block.pos.frame == pending[0].pos.frame) late_left_blocks++;
     end
-    // A retagging first row may wait in the skid buffer until the searches that use the old CTU end
-    if (rec_wait_checks && block.t_last - block.t_first > (block.held ? 40 + RETAG_HOLD_LIMIT : 40))
-      error($sformatf("reconstructed block %0d (%s, %s) took %0d cycles from its first row at edge %0d to its last",
+    // A retagging first row may wait in the skid buffer until the searches that use the old CTU end. A frame's
+    // first row may also wait there until the source stream starts the frame, so its count begins no earlier.
+    if (block.frame_first && src_frame_started.exists(block.pos.frame) && src_frame_started[block.pos.frame] > counted_from)
+      counted_from = src_frame_started[block.pos.frame];
+    if (rec_wait_checks && block.frame_first) begin
+      frame_starts_checked++;
+      if (counted_from > block.t_first) frame_starts_waited++;
+      if (block.t_last - counted_from > longest_frame_start) longest_frame_start = block.t_last - counted_from;
+    end
+    if (rec_wait_checks && block.t_last - counted_from > (block.held ? 40 + RETAG_HOLD_LIMIT : 40))
+      error($sformatf("reconstructed block %0d (%s, %s) took %0d cycles to its last row, counted from edge %0d",
                       block.id, pos_text(block.pos), choose(block.retag, "new CTU in its slot", "CTU already held"),
-                      block.t_last - block.t_first, block.t_first));
+                      block.t_last - counted_from, counted_from));
   endfunction
 
   function automatic void drive_recon();
@@ -751,7 +821,8 @@
       rec_fire = 0;
       if (rec_row == 0) begin
         rec_current.t_first = edge_count;
-        rec_current.held = rec_current.retag && recon_deadline(rec_current) < 0;
+        rec_current.held = rec_current.retag && recon_deadline(rec_current, 1) < 0;
+        rec_frame_entered = rec_current.pos.frame;
       end
       rec_row++;
       if (rec_row == 8) begin
@@ -803,6 +874,10 @@
       idle_recon();
       return;
     end
+    if (rec_row > 0 && recon_pause.exists(rec_current.id)) begin
+      idle_recon();
+      return;
+    end
     rec_valid = 1;
     rec_data = rec_current.row(rec_row);
     rec_sof = rec_row == 0 ? rec_current.sof : sideband_noise ? rng.next() & 1 : 0;
@@ -1090,6 +1165,13 @@
     result_edges.delete();
     tag_valid[0] = 0;
     tag_valid[1] = 0;
+    source_gate = -1;
+    recon_gates.delete();
+    source_pause.delete();
+    recon_pause.delete();
+    src_frame_entered = 0;
+    rec_frame_entered = 0;
+    src_frame_started.delete();
     next_sof = 1;
     traffic_total = 0;
     model.clear();
@@ -1402,10 +1484,414 @@
     finish_traffic();
   endtask
 
+  // frame geometry changes without a core reset
+
+  localparam int DISTURB_NONE = 0;
+  localparam int DISTURB_WRITE = 1;
+  localparam int DISTURB_WRITE_BEFORE_REC = 2;
+  localparam int DISTURB_CTL_RESET = 3;
+
+  localparam int PACE_RESULT = 0;
+  localparam int PACE_LATE = 1;
+  localparam int PACE_AHEAD = 2;
+  localparam int PACE_AFTER_FRAME = 3;
+
+  typedef struct {
+    int width;
+    int height;
+    int start;
+    int blocks;
+    bit sof;
+    int disturb;
+    int delay;
+    int pacing;
+    bit mbist;
+    bit safe_write;
+    bit pause_first;
+    bit idle_start;
+    bit tail_sync;
+    bit reset_in_wait;
+    bit early_rec;
+    bit burst_start;
+  } frame_plan_t;
+
+  function automatic frame_plan_t frame_plan(int width, int height, int start, int disturb = DISTURB_NONE,
+                                             int delay = 0, int pacing = PACE_RESULT, bit sof = 1, int blocks = 0,
+                                             bit mbist = 0, bit safe_write = 0, bit pause_first = 0,
+                                             bit idle_start = 0, bit tail_sync = 0, bit reset_in_wait = 0,
+                                             bit early_rec = 0, bit burst_start = 0);
+    frame_plan_t plan;
+    plan.width = width;
+    plan.height = height;
+    plan.start = start;
+    plan.blocks = blocks;
+    plan.sof = sof;
+    plan.disturb = disturb;
+    plan.delay = delay;
+    plan.pacing = pacing;
+    plan.mbist = mbist;
+    plan.safe_write = safe_write;
+    plan.pause_first = pause_first;
+    plan.idle_start = idle_start;
+    plan.tail_sync = tail_sync;
+    plan.reset_in_wait = reset_in_wait;
+    plan.early_rec = early_rec;
+    plan.burst_start = burst_start;
+    if (width < 1 || width > 64 || height < 1 || height > 511 || 8 * start >= height)
+      fatal($sformatf("frame of %0d CTUs, %0d block rows from CTU row %0d is outside the registers' ranges", width,
+                      height, start));
+    return plan;
+  endfunction
+
+  function automatic int plan_length(frame_plan_t plan);
+    int total = 0;
+    if (plan.blocks > 0) return plan.blocks;
+    for (int row = plan.start; 8 * row < plan.height; row++)
+      total += plan.width * 8 * (plan.height - 8 * row >= 8 ? 8 : plan.height - 8 * row);
+    return total;
+  endfunction
+
+  function automatic logic [31:0] size_word(int width, int height);
+    return (32'(height) << 16) | 32'(width);
+  endfunction
+
+  // queue both streams' blocks of every frame, each frame with its own geometry
+  function automatic void queue_frames(frame_plan_t plan[$], ref int first_id[$]);
+    first_id.delete();
+    foreach (plan[f]) begin
+      int count = plan_length(plan[f]);
+      first_id.push_back(src_generated);
+      for (int k = 0; k < count; k++) begin
+        source_block source = new;
+        recon_block recon = new;
+        bit sof = k == 0 && plan[f].sof;
+        source.pos = source_walker.step(sof, plan[f].width, plan[f].height, plan[f].start);
+        if (k == 0 && source.pos.index + source.pos.ctu_x != 0)
+          fatal($sformatf("frame plan %0d does not start at block 0 of CTU column 0", f));
+        content.make_block(source, KIND_MIXED);
+        source.sof = sof;
+        source.frame_first = k == 0;
+        source.id = src_generated++;
+
+        // the first block after an idle engine, and a last block that starts idle with the next frame right behind it
+        if (k == 0 && plan[f].idle_start) source.after_results = source.id;
+        if (k == count - 1 && plan[f].tail_sync) begin
+          source.after_recs = source.id;
+          source.settle = 20;
+        end
+        if (k == 0 && plan[f].pause_first && plan[f].pacing != PACE_AHEAD) source_pause[source.id] = 1;
+        recon.pos = recon_walker.step(sof, plan[f].width, plan[f].height, plan[f].start);
+        content.reconstruct(recon, 10);
+        recon.sof = sof;
+        recon.frame_first = k == 0;
+        recon.id = rec_generated++;
+        if (k == 0 && plan[f].pause_first && plan[f].pacing == PACE_AHEAD) recon_pause[recon.id] = 1;
+        if (plan[f].pacing == PACE_AHEAD) recon.after_sources = recon.id;
+        else recon.after_results = recon.id + 1;
+        if (k == 0 && plan[f].early_rec) recon.after_sources = recon.id - 1;
+        recon.delay = k == 0 && plan[f].disturb == DISTURB_WRITE_BEFORE_REC ? 0 : rng.range(0, 24);
+
+        // the previous frame's last rows and this frame's first row in one burst
+        if (k == 0 && plan[f].burst_start && rec_queue.size() > 0) begin
+          rec_queue[rec_queue.size() - 1].burst = 1;
+          rec_queue[rec_queue.size() - 1].delay = 0;
+          recon.burst = 1;
+          recon.delay = 0;
+        end
+        src_queue.push_back(source);
+        rec_queue.push_back(recon);
+      end
+    end
+    first_id.push_back(src_generated);
+  endfunction
+
+  task automatic wait_until_sources(int count, int limit = 20000);
+    longint start = edge_count;
+    while (src_blocks_done < count) begin
+      next_cycle();
+      if (edge_count - start > limit) begin
+        error($sformatf("source block %0d was never taken", count - 1));
+        return;
+      end
+    end
+  endtask
+
+  // a geometry other than the frame's, written between the two streams' frame starts
+  task automatic write_decoy(frame_plan_t plan);
+    int width = plan.width % 3 + 1;
+    int start = plan.start == 0 ? 1 : 0;
+    int height = 8 * start + 1 + plan.height % 5;
+    write_register(ADDR_FRAME_SIZE, size_word(width, height));
+    write_register(ADDR_FRAME_START, start);
+  endtask
+
+  task automatic disturb_frame(frame_plan_t plan, int frame);
+    case (plan.disturb)
+      DISTURB_WRITE: begin
+        wait_cycles(plan.delay);
+        $display("geometry: frame %0d, registers written %0d cycles after its first source block", frame, plan.delay);
+        write_decoy(plan);
+      end
+      DISTURB_WRITE_BEFORE_REC: begin
+        wait_recons(recon_gates[0]);
+        wait_results(recon_gates[0] + 1);
+        write_decoy(plan);
+        wait_cycles(plan.delay);
+        $display("geometry: frame %0d, registers written %0d cycles before its first reconstructed row is offered",
+                 frame, plan.delay);
+        void'(recon_gates.pop_front());
+      end
+      DISTURB_CTL_RESET: begin
+        wait_cycles(plan.delay);
+        $display("geometry: frame %0d, control reset %0d cycles after its first source block", frame, plan.delay);
+        ctl_reset_assert();
+        repeat (3) next_ctl_cycle();
+        ctl_reset_release();
+        wait_cycles(4);
+        check_register(ADDR_FRAME_SIZE, FRAME_SIZE_RESET);
+        void'(recon_gates.pop_front());
+      end
+      default: ;
+    endcase
+  endtask
+
+  // the source block that starts the next frame must wait while the reconstruction stream is a frame behind
+  task automatic check_source_waits(int id, int frame, bit with_test, bit reset);
+    longint start = edge_count;
+    while (!(src_current != null && src_current.id == id && src_beat > 0)) begin
+      next_cycle();
+      if (edge_count - start > 20000) begin
+        error($sformatf("source block %0d was never offered", id));
+        return;
+      end
+    end
+    wait_results(id);
+    wait_cycles(40);
+    $display("geometry: source block %0d, first of frame %0d, has %0d beats taken with the reconstruction stream before frame %0d",
+             id, frame, src_beat, frame - 1);
+    if (src_blocks_done > id || src_beat > 2 || src_ready !== 1'b0)
+      error($sformatf("source block %0d started frame %0d while the reconstruction stream had not started frame %0d",
+                      id, frame, frame - 1));
+    if (with_test) run_waiting_test();
+    source_pause.delete(id);
+    if (reset) begin
+      $display("geometry: core reset while source block %0d waits", id);
+      core_reset(6);
+      wait_cycles(4);
+    end
+  endtask
+
+  // the first reconstructed row of a frame must wait while the source stream has not started that frame
+  task automatic check_recon_waits(int id, int frame, bit with_test, bit reset);
+    longint start = edge_count;
+    while (!(rec_current != null && rec_current.id == id && rec_row > 0)) begin
+      next_cycle();
+      if (edge_count - start > 20000) begin
+        error($sformatf("reconstructed block %0d was never offered", id));
+        return;
+      end
+    end
+    wait_cycles(40);
+    $display("geometry: reconstructed block %0d, first of frame %0d, has %0d rows taken before the source stream started it",
+             id, frame, rec_row);
+    if (rec_blocks_done > id || rec_row > 2 || rec_ready !== 1'b0)
+      error($sformatf("reconstructed block %0d started frame %0d before the source stream did", id, frame));
+    if (with_test) run_waiting_test();
+    recon_pause.delete(id);
+    if (reset) begin
+      $display("geometry: core reset while reconstructed block %0d waits", id);
+      core_reset(6);
+      wait_cycles(4);
+    end
+  endtask
+
+  task automatic run_waiting_test();
+    int tests = mbist_tests;
+    mbist_pin_request(1);
+    mbist_low_from = mbist_request_edge + 4;
+    mbist_block_from = mbist_request_edge + 4;
+    wait_mbist(tests + 1);
+    wait_cycles(2);
+    if (mbist_fail !== 1'b0) error("mbist_fail is set after a memory test with a block waiting at a frame start");
+  endtask
+
+  task automatic run_frames(string name, frame_plan_t plan[$]);
+    int first_id[$];
+    $display("geometry: sequence %s, %0d frames", name, plan.size());
+    source_gate = src_generated;
+    queue_frames(plan, first_id);
+    foreach (plan[f]) begin
+      int frame = source_walker.frame - plan.size() + f + 1;
+      $display("geometry: frame %0d, %0d CTUs wide, %0d block rows, from CTU row %0d, %0d blocks from block %0d",
+               frame, plan[f].width, plan[f].height, plan[f].start, first_id[f + 1] - first_id[f], first_id[f]);
+      if (plan[f].disturb == DISTURB_WRITE_BEFORE_REC || plan[f].disturb == DISTURB_CTL_RESET
+          || plan[f].pacing == PACE_LATE || plan[f].pacing == PACE_AFTER_FRAME)
+        recon_gates.push_back(first_id[f]);
+
+      // the previous frame: its first source block taken, then what falls before its reconstruction starts
+      if (f > 0) begin
+        wait_until_sources(first_id[f - 1] + 1);
+        disturb_frame(plan[f - 1], frame - 1);
+        if (plan[f].safe_write) begin
+          longint start = edge_count;
+          while (rec_frame_entered < frame - 1 && edge_count - start < 20000) next_cycle();
+        end
+      end
+
+      // a reconstruction ahead of the source stream waits at the frame start
+      if (plan[f].pacing == PACE_AHEAD) begin
+        check_recon_waits(first_id[f], frame, plan[f].mbist, plan[f].reset_in_wait);
+        if (plan[f].reset_in_wait) return;
+      end
+
+      // the previous frame's last source block, searched while the next frame's first row waits
+      if (plan[f].early_rec) begin
+        source_gate = first_id[f];
+        wait_results(first_id[f]);
+        $display("geometry: source block %0d searched while reconstructed block %0d waits", first_id[f] - 1, first_id[f]);
+      end
+
+      // this frame's geometry, written while its first source block is held back
+      write_register(ADDR_FRAME_SIZE, size_word(plan[f].width, plan[f].height));
+      write_register(ADDR_FRAME_START, plan[f].start);
+      source_gate = first_id[f + 1];
+      if (f < plan.size() - 1 && plan[f + 1].early_rec) source_gate = first_id[f + 1] - 1;
+      if (f == plan.size() - 1) source_gate = -1;
+
+      // the previous frame's reconstruction, held back until the source stream waits or the frame's results are out
+      if (f > 0 && plan[f - 1].pacing == PACE_LATE) begin
+        check_source_waits(first_id[f], frame, plan[f - 1].mbist, plan[f].reset_in_wait);
+        if (plan[f].reset_in_wait) return;
+        void'(recon_gates.pop_front());
+      end
+      if (f > 0 && plan[f - 1].pacing == PACE_AFTER_FRAME) begin
+        wait_results(first_id[f]);
+        void'(recon_gates.pop_front());
+      end
+      if (bench_log::finished) return;
+    end
+    if (plan[plan.size() - 1].pacing == PACE_AFTER_FRAME) begin
+      wait_results(first_id[plan.size()]);
+      void'(recon_gates.pop_front());
+    end
+    drain(40000);
+    $display("geometry: sequence %s done, %0d results, %0d memory tests so far", name, results_done, mbist_tests);
+  endtask
+
+  task automatic test_geometry();
+    frame_plan_t plan[$];
+    rec_wait_checks = 1;
+
+    // widths 2, 1, 2 from one CTU row: the third frame's search of CTU 1 runs before any of its reconstruction
+    plan.push_back(frame_plan(2, 18, 2, .safe_write(1)));
+    plan.push_back(frame_plan(1, 18, 2, .safe_write(1)));
+    plan.push_back(frame_plan(2, 18, 2, .pacing(PACE_AFTER_FRAME), .safe_write(1)));
+    plan.push_back(frame_plan(2, 18, 2));
+    run_frames("stale slot tag", plan);
+
+    // register writes and a control reset between the two streams' frame starts
+    plan.delete();
+    plan.push_back(frame_plan(1, 1, 0, DISTURB_WRITE, 0, .tail_sync(1)));
+    plan.push_back(frame_plan(2, 3, 0, DISTURB_WRITE, 9, .tail_sync(1)));
+    plan.push_back(frame_plan(3, 9, 1, DISTURB_WRITE, 23, .sof(0)));
+    plan.push_back(frame_plan(1, 12, 1, DISTURB_WRITE, 57));
+    plan.push_back(frame_plan(2, 17, 2, DISTURB_WRITE, 121, .sof(0)));
+    plan.push_back(frame_plan(3, 1, 0, DISTURB_WRITE_BEFORE_REC, 0));
+    plan.push_back(frame_plan(1, 2, 0, DISTURB_WRITE_BEFORE_REC, 1));
+    plan.push_back(frame_plan(2, 25, 3, DISTURB_WRITE_BEFORE_REC, 2, .sof(0)));
+    plan.push_back(frame_plan(1, 10, 1, DISTURB_WRITE_BEFORE_REC, 3));
+    plan.push_back(frame_plan(2, 2, 0, DISTURB_CTL_RESET, 5));
+    plan.push_back(frame_plan(3, 10, 1, DISTURB_CTL_RESET, 70, .sof(0)));
+    plan.push_back(frame_plan(1, 1, 0));
+    run_frames("writes between the frame starts", plan);
+
+    // a stream that waits for the other, with a memory test meanwhile, and frames of a single block
+    plan.delete();
+    plan.push_back(frame_plan(1, 2, 0, .pacing(PACE_LATE)));
+    plan.push_back(frame_plan(2, 1, 0, .pause_first(1), .idle_start(1), .tail_sync(1)));
+    plan.push_back(frame_plan(3, 1, 0, .pacing(PACE_AHEAD), .mbist(1), .pause_first(1)));
+    plan.push_back(frame_plan(2, 10, 1, .pacing(PACE_AHEAD), .tail_sync(1), .burst_start(1)));
+    plan.push_back(frame_plan(1, 2, 0, .pacing(PACE_AHEAD)));
+    plan.push_back(frame_plan(2, 1, 0, .pacing(PACE_AHEAD), .early_rec(1)));
+    plan.push_back(frame_plan(1, 1, 0, .blocks(1)));
+    plan.push_back(frame_plan(2, 1, 0, .blocks(1), .pacing(PACE_AHEAD)));
+    plan.push_back(frame_plan(1, 1, 0, .blocks(1)));
+    plan.push_back(frame_plan(3, 2, 0, .pacing(PACE_LATE), .mbist(1)));
+    plan.push_back(frame_plan(1, 1, 0, .pause_first(1)));
+    run_frames("waiting streams", plan);
+
+    // a core reset while either stream waits, then another geometry
+    plan.delete();
+    plan.push_back(frame_plan(1, 1, 0, .pacing(PACE_LATE)));
+    plan.push_back(frame_plan(2, 1, 0, .reset_in_wait(1)));
+    run_frames("core reset while the source stream waits", plan);
+    plan.delete();
+    plan.push_back(frame_plan(1, 1, 0));
+    plan.push_back(frame_plan(3, 1, 0, .pacing(PACE_AHEAD), .reset_in_wait(1)));
+    run_frames("core reset while the reconstruction stream waits", plan);
+    plan.delete();
+    plan.push_back(frame_plan(2, 9, 1, .tail_sync(1)));
+    plan.push_back(frame_plan(1, 3, 0, .tail_sync(1)));
+    run_frames("after the core resets", plan);
+
+    // memory tests requested around the first row of a frame that waits for the source stream
+    test_at_waiting_row();
+
+    // widths 2, 1, 2 and repeated width 1 under an intra loop that waits for each reconstructed block
+    plan.delete();
+    plan.push_back(frame_plan(2, 8, 0, .safe_write(1)));
+    plan.push_back(frame_plan(1, 1, 0, .safe_write(1)));
+    plan.push_back(frame_plan(2, 8, 0, .safe_write(1)));
+    plan.push_back(frame_plan(1, 1, 0));
+    plan.push_back(frame_plan(1, 1, 0, .sof(0)));
+    plan.push_back(frame_plan(1, 1, 0));
+    serial_loop = 1;
+    run_frames("serial loop", plan);
+    serial_loop = 0;
+    rec_wait_checks = 0;
+
+    // report the frame-start blocks that the wait bounds saw
+    $display("geometry: %0d first reconstructed blocks of a frame checked, %0d of them taken before the source stream's frame start, longest %0d cycles to the last row",
+             frame_starts_checked, frame_starts_waited, longest_frame_start);
+    if (frame_starts_waited == 0) error("no first reconstructed block of a frame waited for the source stream");
+  endtask
+
+  // Request a memory test by pin and offer the first reconstructed row of the next frame 0 to 3 edges later,
+  // with that frame's first source block held back. One of the offsets lets the test's hold close the port at
+  // the row's own edge, and the row's wait must then keep it closed until the source stream starts the frame.
+  task automatic test_at_waiting_row();
+    frame_plan_t plan[$];
+    for (int offset = 0; offset < 4; offset++) begin
+      int first_id[$];
+      int tests = mbist_tests;
+      plan.delete();
+      plan.push_back(frame_plan(1, 1, 0, .pacing(PACE_AHEAD)));
+      write_register(ADDR_FRAME_SIZE, size_word(1, 1));
+      write_register(ADDR_FRAME_START, 0);
+      source_gate = src_generated;
+      queue_frames(plan, first_id);
+      recon_gates.push_back(first_id[0]);
+      foreach (rec_queue[i]) if (rec_queue[i].id == first_id[0]) rec_queue[i].delay = 0;
+      $display("geometry: memory test requested, reconstructed block %0d offered %0d edges later, first of frame %0d",
+               first_id[0], offset, source_walker.frame);
+      mbist_pin_request(1);
+      mbist_low_from = mbist_request_edge + 4;
+      mbist_block_from = mbist_request_edge + 4;
+      wait_cycles(offset);
+      void'(recon_gates.pop_front());
+      wait_mbist(tests + 1);
+      wait_cycles(2);
+      if (mbist_fail !== 1'b0) error("mbist_fail is set after a memory test with a block waiting at a frame start");
+      source_gate = -1;
+      drain(40000);
+    end
+  endtask
+
   task automatic test_frame_edge();
     run_case("frame_edge_4k");
     run_case("frame_edge_odd_rows");
     geometry_changes();
+    test_geometry();
     finish_traffic();
   endtask
 
