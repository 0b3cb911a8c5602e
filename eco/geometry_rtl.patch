diff -ru a/rtl/axil_regs.sv b/rtl/axil_regs.sv
--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -323,7 +323,7 @@
     read_result = {OKAY, 32'd0};
     case (ar_addr)
       ADDR_ID:
-        read_result[31:0] = 32'h1BC0_0100;
+        read_result[31:0] = 32'h1BC0_0102;
       ADDR_FRAME_SIZE:
         read_result[31:0] = {7'd0, cfg.height_blocks, 9'd0, cfg.width_ctus};
       ADDR_FRAME_START:
diff -ru a/rtl/rec_ingress.sv b/rtl/rec_ingress.sv
--- a/rtl/rec_ingress.sv
+++ b/rtl/rec_ingress.sv
@@ -11,8 +11,14 @@
   input  logic [63:0]      rec_data,
   input  logic             rec_sof,
 
-  // configuration, memory test and status
+  // configuration, geometry from src_ingress, memory test and status
+  // Only the start row of cfg is read, for the first row's compare with its slot
+  /* verilator lint_off UNUSEDSIGNAL */
   input  frame_cfg_t       cfg,
+  /* verilator lint_on UNUSEDSIGNAL */
+  input  frame_cfg_t       geometry,
+  input  logic             frame_ahead,
+  output logic             frame_taken,
   input  logic             mbist_hold,
   output logic             rec_idle,
   output logic [31:0]      rec_count,
@@ -58,6 +64,8 @@
   blk_pos_t    next_pos;
   logic        next_wrap;
   logic        frame_start;
+  logic        start_wait;
+  logic        geometry_wait;
   blk_pos_t    start_pos;
   blk_pos_t    new_pos;
   blk_pos_t    accept_pos;
@@ -110,7 +118,7 @@
       rec_count <= 32'd0;
     end else begin
       accept_row <= accept_row + 3'(accepted);
-      first_in_q <= first_in;
+      first_in_q <= first_in | frame_taken;
       rec_count <= rec_count + 32'(block_done);
     end
   end
@@ -123,18 +131,41 @@
   assign start_pos = {~accept_pos.parity, cfg.start_ctu_row, 12'd0};
   assign new_pos = frame_start ? start_pos : next_pos;
 
+  // Take the source stream's geometry at a frame start. A first row that
+  // comes before the source stream has started the frame waits for it.
+  assign frame_taken = frame_ahead & ((first_in & frame_start) | start_wait);
+  assign geometry_wait = start_wait | (first_in & frame_start & ~frame_ahead);
+
   always_ff @(posedge clk) begin
     if (rst) begin
-      accept_pos <= '0;
+      start_wait <= 1'b0;
     end else if (first_in) begin
-      accept_pos <= new_pos;
+      start_wait <= frame_start & ~frame_ahead;
+    end else if (frame_ahead) begin
+      start_wait <= 1'b0;
+    end
+  end
+
+  // The first row's compare with its slot uses the live start row, which
+  // cannot match because a frame's first row always needs a retag. The row
+  // that the block keeps comes from the source stream's geometry.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      accept_pos <= '0;
+    end else begin
+      if (first_in) begin
+        accept_pos <= new_pos;
+      end
+      if (frame_taken) begin
+        accept_pos.ctu_y <= geometry.start_ctu_row;
+      end
     end
   end
 
   always_ff @(posedge clk) begin
-    if (first_in & frame_start) begin
-      width_q <= cfg.width_ctus;
-      height_q <= cfg.height_blocks;
+    if (frame_taken) begin
+      width_q <= geometry.width_ctus;
+      height_q <= geometry.height_blocks;
     end
   end
 
@@ -218,8 +249,11 @@
   assign wr_row = {write_index[5:3], write_row};
 
   // Retag in a cycle of its own, when no search uses the old CTU and no
-  // update runs
-  assign retag = skid_count != 2'd0 && write_row == 3'd0 && retag_needed
+  // update runs. A first row that waits for the geometry always needs a
+  // retag, because slot 0 holds the previous frame's parity or no tag, so
+  // the row is never written early. It must not retag either, because its
+  // row is not known yet and the source stream can still search the old CTU.
+  assign retag = skid_count != 2'd0 && write_row == 3'd0 && retag_needed && !start_wait
               && !slot_busy[accept_pos.ctu_x[0]] && !upd_busy;
   assign retag_tag = pending_tag;
 
@@ -287,7 +321,7 @@
   assign boundary_next = accept_index == 3'd0 || (rec_ready && accept_index == 3'd7);
 
   assign ready_next = 3'(held) + 3'(rec_ready) <= 3'd1 + 3'(writes_ahead)
-                   && !(mbist_hold && boundary_next);
+                   && !(mbist_hold && boundary_next) && !geometry_wait;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -297,7 +331,8 @@
     end
   end
 
-  assign rec_idle = accept_row == 3'd0 && !accepted && !upd_busy && !(rec_ready && mbist_hold);
+  // A first row that waits for the source stream's frame start counts as idle
+  assign rec_idle = (accept_row == 3'd0 || start_wait) && !accepted && !upd_busy && !(rec_ready && mbist_hold);
 
   // The skid buffer never overflows
   assert property (@(posedge clk) disable iff (rst) !(skid_push && !skid_pop && skid_count == 2'd2));
diff -ru a/rtl/recon_map.sv b/rtl/recon_map.sv
--- a/rtl/recon_map.sv
+++ b/rtl/recon_map.sv
@@ -9,6 +9,10 @@
   input  logic                  retag,
   input  slot_tag_t             retag_tag,
 
+  // source frame start not yet taken, and its parity
+  input  logic                  frame_ahead,
+  input  logic                  frame_parity,
+
   // block done from sig_update
   input  logic                  map_set,
   input  logic [6:0]            map_set_block,
@@ -27,12 +31,15 @@
 
     assign take = retag & (retag_tag.ctu_x[0] == 1'(slot));
 
-    // Update the tag
+    // Update the tag, and drop a tag from two frames back once the source
+    // stream has started a frame of the same parity
     always_ff @(posedge clk) begin
       if (rst | map_clear) begin
         tag.valid <= 1'b0;
       end else if (take) begin
         tag <= retag_tag;
+      end else if (frame_ahead && tag.parity == frame_parity) begin
+        tag.valid <= 1'b0;
       end
     end
 
diff -ru a/rtl/src_ingress.sv b/rtl/src_ingress.sv
--- a/rtl/src_ingress.sv
+++ b/rtl/src_ingress.sv
@@ -16,6 +16,12 @@
   input  logic        mbist_hold,
   output logic        ingress_idle,
 
+  // frame geometry hand-over to rec_ingress
+  output frame_cfg_t  geometry,
+  output logic        frame_ahead,
+  input  logic        frame_taken,
+  output logic        frame_parity,
+
   // beats to palette and sig_gen
   output logic        ing_valid,
   input  logic        ing_ready,
@@ -54,8 +60,11 @@
   logic        skid_pop;
   logic        ing_sof;
   logic        move;
+  logic        head_valid;
+  logic        start_hold;
 
-  assign ing_valid = beat_in || (skid_count != 2'd0);
+  assign head_valid = beat_in || (skid_count != 2'd0);
+  assign ing_valid = head_valid && !start_hold;
   assign {ing_sof, ing_data} = (skid_count != 2'd0) ? skid[skid_head] : {port_sof, port_data};
   assign move = ing_valid && ing_ready;
   assign skid_pop = move && (skid_count != 2'd0);
@@ -89,7 +98,7 @@
   assign port_beat_next = port_beat + {3'd0, beat_in};
   assign occupancy = skid_count + {1'b0, beat_in} - {1'b0, move};
   assign boundary = (port_beat_next == 4'd0) || (src_ready && port_beat_next == 4'd15);
-  assign ready_next = ({1'b0, occupancy} + {2'd0, src_ready} <= 3'd1) && !(mbist_hold && boundary);
+  assign ready_next = ({1'b0, occupancy} + {2'd0, src_ready} <= 3'd1) && !(mbist_hold && boundary) && !start_hold;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -102,8 +111,11 @@
   end
 
   // Count an open port as busy only under a memory test request, where a
-  // beat arriving at the start edge would be lost to the test
-  assign ingress_idle = !(src_ready && mbist_hold) && !beat_in && (skid_count == 2'd0) && (port_beat == 4'd0);
+  // beat arriving at the start edge would be lost to the test. A block held
+  // at a frame start counts as idle, because the hand-over it waits for can
+  // depend on the other stream, which the test stops.
+  assign ingress_idle = !(src_ready && mbist_hold) && !beat_in
+                     && (((skid_count == 2'd0) && (port_beat == 4'd0)) || start_hold);
 
   // Beat index on the block side
   always_ff @(posedge clk) begin
@@ -123,10 +135,14 @@
   logic       block_start;
   logic [6:0] width_ctus;
   logic [8:0] height_blocks;
+  logic [5:0] start_row;
 
   assign block_start = move && (ing_beat == 4'd0);
   assign frame_start = ing_sof || start_pending || next_wrap;
 
+  // Hold a frame start until rec_ingress has taken the last geometry
+  assign start_hold = head_valid && (ing_beat == 4'd0) && frame_start && frame_ahead;
+
   always_comb begin
     start_position = '0;
     start_position.parity = !position.parity;
@@ -161,9 +177,23 @@
     if (block_start && frame_start) begin
       width_ctus <= cfg.width_ctus;
       height_blocks <= cfg.height_blocks;
+      start_row <= cfg.start_ctu_row;
     end
   end
 
+  // Hand the geometry over
+  always_ff @(posedge clk) begin
+    if (rst)
+      frame_ahead <= 1'b0;
+    else if (block_start && frame_start)
+      frame_ahead <= 1'b1;
+    else if (frame_taken)
+      frame_ahead <= 1'b0;
+  end
+
+  assign geometry = {width_ctus, height_blocks, start_row};
+  assign frame_parity = position.parity;
+
   // Find the next position in two registered steps
   // The position holds for at least 16 cycles, so the result is ready long
   // before the next block starts.
diff -ru a/rtl/tonatiuh_ibc.sv b/rtl/tonatiuh_ibc.sv
--- a/rtl/tonatiuh_ibc.sv
+++ b/rtl/tonatiuh_ibc.sv
@@ -127,6 +127,10 @@
   blk_pos_t     ing_pos;
   logic         pal_valid;
   logic         pal_text;
+  frame_cfg_t   geometry;
+  logic         frame_ahead;
+  logic         frame_taken;
+  logic         frame_parity;
 
   src_ingress u_src_ingress (
     .clk          (clk),
@@ -138,6 +142,10 @@
     .cfg          (cfg),
     .mbist_hold   (mbist_hold),
     .ingress_idle (ingress_idle),
+    .geometry     (geometry),
+    .frame_ahead  (frame_ahead),
+    .frame_taken  (frame_taken),
+    .frame_parity (frame_parity),
     .ing_valid    (ing_valid),
     .ing_ready    (ing_ready),
     .ing_data     (ing_data),
@@ -379,6 +387,9 @@
     .rec_data    (rec_data),
     .rec_sof     (rec_sof),
     .cfg         (cfg),
+    .geometry    (geometry),
+    .frame_ahead (frame_ahead),
+    .frame_taken (frame_taken),
     .mbist_hold  (mbist_hold),
     .rec_idle    (rec_idle),
     .rec_count   (rec_count),
@@ -455,6 +466,8 @@
     .rst           (rst),
     .retag         (retag),
     .retag_tag     (retag_tag),
+    .frame_ahead   (frame_ahead),
+    .frame_parity  (frame_parity),
     .map_set       (map_set),
     .map_set_block (map_set_block),
     .map_clear     (map_clear),
