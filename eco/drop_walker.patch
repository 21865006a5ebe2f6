diff --git a/rtl/block_free_list.sv b/rtl/block_free_list.sv
index 5e9b785..0b2a50d 100644
--- a/rtl/block_free_list.sv
+++ b/rtl/block_free_list.sv
@@ -22,7 +22,12 @@ module block_free_list (
   input  logic [7:0] link_read_block,
   input  logic       link_read_request,
   output logic [7:0] link_read_next,
-  output logic       link_read_granted
+  output logic       link_read_granted,
+
+  // Link reads of the walker of dropped blocks, after the read engine and the fetch
+  input  logic [7:0] link_walk_block,
+  input  logic       link_walk_request,
+  output logic       link_walk_granted
 );
 
   localparam int BLOCKS = 256;
@@ -57,13 +62,14 @@ module block_free_list (
 
   // Fetch the head's successor after each pop, unless the read engine asks for the link of the
   // block that it has just entered. The fetch then waits a cycle, so that the read never stalls at
-  // the block end. Both terms of the port select are flops, as each address bit fans out to the
-  // whole table.
+  // the block end. The walker takes the port only when neither asks. Every term of the port select
+  // is a flop or a gate of flops, as each address bit fans out to the whole table.
   assign fetch_grant = fetch_next && !link_read_request;
-  assign read_block = fetch_grant ? list_head : link_read_block;
+  assign link_walk_granted = link_walk_request && !link_read_request && !fetch_next;
+  assign read_block = fetch_grant ? list_head : link_walk_granted ? link_walk_block : link_read_block;
   assign read_next = link_table[read_block];
   assign link_read_next = read_next;
-  assign link_read_granted = !fetch_grant;
+  assign link_read_granted = !fetch_grant && !link_walk_granted;
 
   // Decode the list count
   assign pop_fresh = !fresh_next[8];
diff --git a/rtl/command_fifo.sv b/rtl/command_fifo.sv
index 1c008d3..d5caff2 100644
--- a/rtl/command_fifo.sv
+++ b/rtl/command_fifo.sv
@@ -1,4 +1,4 @@
-// Section command FIFO
+// Take command FIFO
 
 module command_fifo #(
   parameter int QUEUE_BITS = 3,
@@ -8,107 +8,62 @@ module command_fifo #(
   input  logic                   clk,
   input  logic                   reset,
 
-  // One command a cycle, a take or a discard
+  // One take a cycle
   input  logic                   push_valid,
   input  logic [QUEUE_BITS-1:0]  push_queue,
   input  logic [LENGTH_BITS-1:0] push_length,
-  input  logic                   push_discard,
+  input  logic [7:0]             push_start_block,
+  input  logic [7:0]             push_start_byte,
+  input  logic                   push_skip,
   output logic                   take_room,
-  output logic                   discard_room,
 
   output logic                   out_valid,
   output logic [QUEUE_BITS-1:0]  out_queue,
   output logic [LENGTH_BITS-1:0] out_length,
-  output logic                   out_discard,
+  output logic [7:0]             out_start_block,
+  output logic [7:0]             out_start_byte,
+  output logic                   out_skip,
   input  logic                   out_ready
 );
 
-  localparam int INDEX_BITS = $clog2(DEPTH);
   localparam int COUNT_BITS = $clog2(DEPTH + 1);
+  localparam int ENTRY_BITS = QUEUE_BITS + LENGTH_BITS + 17;
 
   // Entries in age order, entry 0 the oldest
-  logic [DEPTH-1:0][QUEUE_BITS-1:0]  entry_queue;
-  logic [DEPTH-1:0][LENGTH_BITS-1:0] entry_length;
-  logic [DEPTH-1:0]                  entry_discard;
-  logic [COUNT_BITS-1:0]             count;
-
-  // Find the oldest take. It leaves ahead of older discards unless one of them is for its own
-  // queue, because a discard frees blocks that the read engine walks in queue order.
-  logic [DEPTH-1:0]                  is_take;
-  logic [DEPTH-1:0]                  take_first;
-  logic [DEPTH-1:0]                  take_blocked;
-  logic [INDEX_BITS-1:0]             out_index;
-  logic                              read;
-
-  always_comb begin
-    for (int i = 0; i < DEPTH; i++) begin
-      is_take[i] = COUNT_BITS'(i) < count && !entry_discard[i];
-    end
-    take_first = '0;
-    take_blocked = '0;
-    for (int i = DEPTH - 1; i >= 0; i--) begin
-      if (is_take[i]) begin
-        take_first = '0;
-        take_first[i] = 1'b1;
-      end
-    end
-    for (int i = 1; i < DEPTH; i++) begin
-      for (int j = 0; j < i; j++) begin
-        if (entry_discard[j] && entry_queue[j] == entry_queue[i]) begin
-          take_blocked[i] = 1'b1;
-        end
-      end
-    end
-    out_index = '0;
-    for (int i = 0; i < DEPTH; i++) begin
-      if (take_first[i] && !take_blocked[i]) begin
-        out_index = INDEX_BITS'(i);
-      end
-    end
-  end
+  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
+  logic [COUNT_BITS-1:0]            count;
+  logic                             read;
 
   assign out_valid = count != '0;
-  assign out_queue = entry_queue[out_index];
-  assign out_length = entry_length[out_index];
-  assign out_discard = entry_discard[out_index];
+  assign {out_queue, out_length, out_start_block, out_start_byte, out_skip} = entry[0];
   assign read = out_valid && out_ready;
 
-  // Close the gap of the entry read, then write behind the rest
+  // Shift out the oldest, then write behind the rest
   logic [COUNT_BITS-1:0] count_kept;
   logic [COUNT_BITS-1:0] count_next;
 
   assign count_kept = count - COUNT_BITS'(read);
   assign count_next = count_kept + COUNT_BITS'(push_valid);
 
-  // Clear the entries in reset, because the read select looks at every entry, valid or not
   always_ff @(posedge clk) begin
     for (int i = 0; i < DEPTH; i++) begin
       if (reset) begin
-        entry_queue[i] <= '0;
-        entry_length[i] <= '0;
-        entry_discard[i] <= 1'b0;
+        entry[i] <= '0;
       end else if (push_valid && COUNT_BITS'(i) == count_kept) begin
-        entry_queue[i] <= push_queue;
-        entry_length[i] <= push_length;
-        entry_discard[i] <= push_discard;
-      end else if (read && i >= int'(out_index) && i < DEPTH - 1) begin
-        entry_queue[i] <= entry_queue[i+1];
-        entry_length[i] <= entry_length[i+1];
-        entry_discard[i] <= entry_discard[i+1];
+        entry[i] <= {push_queue, push_length, push_start_block, push_start_byte, push_skip};
+      end else if (read && i < DEPTH - 1) begin
+        entry[i] <= entry[i+1];
       end
     end
   end
 
-  // Keep the last place for a take, so that discards never hold one up
   always_ff @(posedge clk) begin
     if (reset) begin
       count <= '0;
       take_room <= 1'b1;
-      discard_room <= 1'b1;
     end else begin
       count <= count_next;
       take_room <= count_next <= COUNT_BITS'(DEPTH - 1);
-      discard_room <= count_next <= COUNT_BITS'(DEPTH - 2);
     end
   end
 
diff --git a/rtl/deadline_scheduler.sv b/rtl/deadline_scheduler.sv
index 7b0a159..0f77853 100644
--- a/rtl/deadline_scheduler.sv
+++ b/rtl/deadline_scheduler.sv
@@ -25,6 +25,8 @@ module deadline_scheduler
   input  logic [TIME_BITS-1:0]                   desc_push_deadline,
   input  logic [SECTION_LENGTH_BITS-1:0]         desc_push_length,
   input  logic                                   desc_push_bad,
+  input  logic [7:0]                             desc_push_start_block,
+  input  logic [7:0]                             desc_push_start_byte,
   output logic [NUM_QUEUES-1:0]                  queue_space,
 
   // Pick interface to egress_framer
@@ -38,12 +40,15 @@ module deadline_scheduler
   input  logic [NUM_QUEUES-1:0]                  take_select,
   input  logic [SECTION_LENGTH_BITS-1:0]         take_length,
 
-  // Section commands to reorder_buffer
+  // Take commands and drops to reorder_buffer
   output logic                                   cmd_valid,
   output logic [QUEUE_BITS-1:0]                  cmd_queue,
   output logic [SECTION_LENGTH_BITS-1:0]         cmd_length,
-  output logic                                   cmd_discard,
+  output logic [7:0]                             cmd_start_block,
+  output logic [7:0]                             cmd_start_byte,
+  output logic                                   cmd_skip,
   input  logic                                   cmd_ready,
+  output logic [NUM_QUEUES-1:0]                  dropped,
 
   // Event
   output logic                                   window_drop
@@ -92,6 +97,8 @@ module deadline_scheduler
   logic [TIME_BITS-1:0]                           fill_deadline;
   logic [SECTION_LENGTH_BITS-1:0]                 fill_length;
   logic                                           fill_bad;
+  logic [7:0]                                     fill_start_block;
+  logic [7:0]                                     fill_start_byte;
 
   descriptor_store #(
     .NUM_QUEUES (NUM_QUEUES)
@@ -103,6 +110,8 @@ module deadline_scheduler
     .push_deadline (desc_push_deadline),
     .push_length   (desc_push_length),
     .push_bad      (desc_push_bad),
+    .push_start_block (desc_push_start_block),
+    .push_start_byte (desc_push_start_byte),
     .queue_space   (queue_space),
     .pop           (pop),
     .take          (take_select),
@@ -110,7 +119,9 @@ module deadline_scheduler
     .fill          (fill),
     .fill_deadline (fill_deadline),
     .fill_length   (fill_length),
-    .fill_bad      (fill_bad)
+    .fill_bad      (fill_bad),
+    .fill_start_block (fill_start_block),
+    .fill_start_byte (fill_start_byte)
   );
 
   // Queue heads
@@ -120,6 +131,8 @@ module deadline_scheduler
   logic [NUM_QUEUES-1:0][TIME_BITS-1:0]           remaining;
   logic [NUM_QUEUES-1:0][SECTION_LENGTH_BITS-1:0] length;
   logic [NUM_QUEUES-1:0]                          error;
+  logic [NUM_QUEUES-1:0][7:0]                     start_block;
+  logic [NUM_QUEUES-1:0][7:0]                     start_byte;
 
   for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
     queue_head u_queue_head (
@@ -131,6 +144,8 @@ module deadline_scheduler
       .fill_deadline (fill_deadline),
       .fill_length   (fill_length),
       .fill_bad      (fill_bad),
+      .fill_start_block (fill_start_block),
+      .fill_start_byte (fill_start_byte),
       .take          (take_select[q]),
       .drop          (drop_select[q]),
       .rank_valid    (rank_valid[q]),
@@ -138,14 +153,15 @@ module deadline_scheduler
       .not_urgent    (not_urgent[q]),
       .remaining     (remaining[q]),
       .length        (length[q]),
-      .error         (error[q])
+      .error         (error[q]),
+      .start_block   (start_block[q]),
+      .start_byte    (start_byte[q])
     );
   end
 
   // Ranking
   logic                                           winner_valid;
   logic                                           take_room;
-  logic                                           discard_room;
 
   urgency_ranking_tree #(
     .NUM_QUEUES (NUM_QUEUES)
@@ -169,86 +185,97 @@ module deadline_scheduler
   // still holds in between is never picked.
   assign head_valid = winner_valid && take_room;
 
-  // Pick one expired head a cycle
-  logic                                           drop_pending;
-  logic [NUM_QUEUES-1:0]                          drop_candidate;
-  logic [QUEUE_BITS-1:0]                          drop_queue;
-  logic [NUM_QUEUES-1:0]                          drop_search;
-  logic [NUM_QUEUES-1:0]                          drop_first;
-  logic                                           drop_live;
-  logic                                           drop_now;
-  logic [SECTION_LENGTH_BITS-1:0]                 drop_length;
-
-  // Drop only in qtr phases 0 and 1, away from the pick in phase 2 and the take in phase 3.
-  // A dropped head was already unranked in the key register of the cycle before, so the tree
-  // never shows it at the next pick, and a take and a drop never meet. Drop no candidate whose
-  // queue popped at the last edge, it was found on the old head.
-  assign drop_live = drop_pending && !(|(drop_candidate & popped));
-  assign drop_now = drop_live && discard_room && !qtr_phase[1];
-  assign drop_select = drop_now ? drop_candidate : '0;
-
-  // Search past the present candidate, so that the drop decision stays out of the search.
-  // A candidate that is held is found again a cycle later. A queue popped at the last edge
-  // already shows its next head's key, so it is searched at once.
-  assign drop_search = expired & ~drop_candidate;
+  // Drop each queue's expired head on its own, in qtr phases 0 and 1, away from the pick in phase 2
+  // and the take in phase 3. The pick in phase 2 ranks keys registered two cycles before it, so a
+  // head dropped in phase 1 must already have been expired in the key register of phase 0. A take
+  // and a drop never meet, and a queue popped at the last edge already shows its next head's key.
+  logic [NUM_QUEUES-1:0]                          expired_before;
+  logic [NUM_QUEUES-1:0]                          skipped;
 
   always_comb begin
-    drop_first = '0;
-    for (int q = NUM_QUEUES - 1; q >= 0; q--) begin
-      if (drop_search[q]) begin
-        drop_first = '0;
-        drop_first[q] = 1'b1;
-      end
-    end
+    case (qtr_phase)
+      2'd0:    drop_select = expired;
+      2'd1:    drop_select = expired & expired_before;
+      default: drop_select = '0;
+    endcase
   end
 
+  // Remember the dropped bytes ahead of each queue's next head, for its take
   always_ff @(posedge clk_core) begin
+    expired_before <= expired;
     if (core_reset) begin
-      drop_pending <= 1'b0;
-      window_drop <= 1'b0;
+      skipped <= '0;
+      dropped <= '0;
     end else begin
-      drop_pending <= |drop_search;
-      window_drop <= drop_now;
+      skipped <= (skipped & ~take_select) | drop_select;
+      dropped <= drop_select;
     end
   end
 
-  always_ff @(posedge clk_core) begin
-    drop_candidate <= drop_first;
-    drop_queue <= '0;
+  // Count every drop, one event a cycle
+  localparam int BACKLOG_BITS = $clog2(4 * NUM_QUEUES);
+
+  logic [BACKLOG_BITS-1:0]                        drop_backlog;
+  logic [BACKLOG_BITS-1:0]                        drop_total;
+  logic                                           drop_event;
+
+  always_comb begin
+    drop_total = '0;
     for (int q = 0; q < NUM_QUEUES; q++) begin
-      if (drop_first[q]) begin
-        drop_queue <= QUEUE_BITS'(q);
+      drop_total = drop_total + BACKLOG_BITS'(drop_select[q]);
       end
     end
+
+  assign drop_event = drop_backlog != '0 || drop_select != '0;
+
+  always_ff @(posedge clk_core) begin
+    if (core_reset) begin
+      drop_backlog <= '0;
+      window_drop <= 1'b0;
+    end else begin
+      drop_backlog <= drop_backlog + drop_total - BACKLOG_BITS'(drop_event);
+      window_drop <= drop_event;
+  end
   end
 
+  // Select the taken head's start and skip flag by the one-hot take register
+  logic [7:0]                                     take_start_block;
+  logic [7:0]                                     take_start_byte;
+  logic                                           take_skip;
+
   always_comb begin
-    drop_length = '0;
+    take_start_block = '0;
+    take_start_byte = '0;
     for (int q = 0; q < NUM_QUEUES; q++) begin
-      drop_length = drop_length | ({SECTION_LENGTH_BITS{drop_candidate[q]}} & length[q]);
+      take_start_block = take_start_block | ({8{take_select[q]}} & start_block[q]);
+      take_start_byte = take_start_byte | ({8{take_select[q]}} & start_byte[q]);
     end
   end
 
-  // Queue the commands, takes ahead of discards of other queues
+  assign take_skip = |(take_select & skipped);
 
+  // Queue the takes
   command_fifo #(
     .QUEUE_BITS  (QUEUE_BITS),
     .LENGTH_BITS (SECTION_LENGTH_BITS),
     .DEPTH       (4)
   ) u_command_fifo (
-    .clk          (clk_core),
-    .reset        (core_reset),
-    .push_valid   (head_take || drop_now),
-    .push_queue   (head_take ? take_queue : drop_queue),
-    .push_length  (head_take ? take_length : drop_length),
-    .push_discard (!head_take),
-    .take_room    (take_room),
-    .discard_room (discard_room),
-    .out_valid    (cmd_valid),
-    .out_queue    (cmd_queue),
-    .out_length   (cmd_length),
-    .out_discard  (cmd_discard),
-    .out_ready    (cmd_ready)
+    .clk              (clk_core),
+    .reset            (core_reset),
+    .push_valid       (head_take),
+    .push_queue       (take_queue),
+    .push_length      (take_length),
+    .push_start_block (take_start_block),
+    .push_start_byte  (take_start_byte),
+    .push_skip        (take_skip),
+    .take_room        (take_room),
+    .out_valid        (cmd_valid),
+    .out_queue        (cmd_queue),
+    .out_length       (cmd_length),
+    .out_start_block  (cmd_start_block),
+    .out_start_byte   (cmd_start_byte),
+    .out_skip         (cmd_skip),
+    .out_ready        (cmd_ready)
   );
 
 endmodule
diff --git a/rtl/deodar_uls.sv b/rtl/deodar_uls.sv
index 191db2c..a126dd6 100644
--- a/rtl/deodar_uls.sv
+++ b/rtl/deodar_uls.sv
@@ -216,11 +216,16 @@ module deodar_uls #(
   logic [TIME_BITS-1:0]           desc_push_deadline;
   logic [SECTION_LENGTH_BITS-1:0] desc_push_length;
   logic                           desc_push_bad;
+  logic [7:0]                     desc_push_start_block;
+  logic [7:0]                     desc_push_start_byte;
   logic                           cmd_valid;
   logic [QUEUE_BITS-1:0]          cmd_queue;
   logic [SECTION_LENGTH_BITS-1:0] cmd_length;
-  logic                           cmd_discard;
+  logic [7:0]                     cmd_start_block;
+  logic [7:0]                     cmd_start_byte;
+  logic                           cmd_skip;
   logic                           cmd_ready;
+  logic [NUM_QUEUES-1:0]          dropped;
 
   // Reorder buffer admission and write
   logic                           admit_valid;
@@ -237,6 +242,8 @@ module deodar_uls #(
   logic                           reorder_write_drop;
   logic                           reorder_write_ready;
   logic                           reorder_section_done;
+  logic [7:0]                     section_start_block;
+  logic [7:0]                     section_start_byte;
 
 
   local_ingress #(
@@ -263,6 +270,8 @@ module deodar_uls #(
     .desc_push_deadline   (desc_push_deadline),
     .desc_push_length     (desc_push_length),
     .desc_push_bad        (desc_push_bad),
+    .desc_push_start_block (desc_push_start_block),
+    .desc_push_start_byte (desc_push_start_byte),
     .admit_valid          (admit_valid),
     .admit_queue          (admit_queue),
     .admit_length         (admit_length),
@@ -277,6 +286,8 @@ module deodar_uls #(
     .write_drop           (reorder_write_drop),
     .write_ready          (reorder_write_ready),
     .section_done         (reorder_section_done),
+    .section_start_block  (section_start_block),
+    .section_start_byte   (section_start_byte),
     .accepted_event       (local_accepted_event),
     .rejected_event       (local_rejected_event),
     .reset_drop_event     (local_reset_drop_event),
@@ -302,11 +313,16 @@ module deodar_uls #(
     .write_drop         (reorder_write_drop),
     .write_ready        (reorder_write_ready),
     .section_done       (reorder_section_done),
+    .section_start_block (section_start_block),
+    .section_start_byte (section_start_byte),
     .cmd_valid          (cmd_valid),
     .cmd_queue          (cmd_queue),
     .cmd_length         (cmd_length),
-    .cmd_discard        (cmd_discard),
+    .cmd_start_block    (cmd_start_block),
+    .cmd_start_byte     (cmd_start_byte),
+    .cmd_skip           (cmd_skip),
     .cmd_ready          (cmd_ready),
+    .dropped            (dropped),
     .rob_word_valid     (rob_word_valid),
     .rob_word_data      (rob_word_data),
     .rob_word_first     (rob_word_first),
@@ -333,6 +349,8 @@ module deodar_uls #(
     .desc_push_deadline (desc_push_deadline),
     .desc_push_length   (desc_push_length),
     .desc_push_bad      (desc_push_bad),
+    .desc_push_start_block (desc_push_start_block),
+    .desc_push_start_byte (desc_push_start_byte),
     .queue_space        (queue_space),
     .head_valid         (head_valid),
     .head_urgent        (head_urgent),
@@ -346,8 +364,11 @@ module deodar_uls #(
     .cmd_valid          (cmd_valid),
     .cmd_queue          (cmd_queue),
     .cmd_length         (cmd_length),
-    .cmd_discard        (cmd_discard),
+    .cmd_start_block    (cmd_start_block),
+    .cmd_start_byte     (cmd_start_byte),
+    .cmd_skip           (cmd_skip),
     .cmd_ready          (cmd_ready),
+    .dropped            (dropped),
     .window_drop        (window_drop_event)
   );
 
diff --git a/rtl/descriptor_store.sv b/rtl/descriptor_store.sv
index 31778a8..35d2b8a 100644
--- a/rtl/descriptor_store.sv
+++ b/rtl/descriptor_store.sv
@@ -15,6 +15,8 @@ module descriptor_store
   input  logic [TIME_BITS-1:0]           push_deadline,
   input  logic [SECTION_LENGTH_BITS-1:0] push_length,
   input  logic                           push_bad,
+  input  logic [7:0]                     push_start_block,
+  input  logic [7:0]                     push_start_byte,
   output logic [NUM_QUEUES-1:0]          queue_space,
 
   // Heads leaving their queues at the next edge, and those that left at the last one
@@ -26,7 +28,9 @@ module descriptor_store
   output logic [NUM_QUEUES-1:0]          fill,
   output logic [TIME_BITS-1:0]           fill_deadline,
   output logic [SECTION_LENGTH_BITS-1:0] fill_length,
-  output logic                           fill_bad
+  output logic                           fill_bad,
+  output logic [7:0]                     fill_start_block,
+  output logic [7:0]                     fill_start_byte
 );
 
   localparam int ENTRIES_PER_QUEUE = DESCRIPTORS / NUM_QUEUES;
@@ -104,7 +108,8 @@ module descriptor_store
     if (push_valid) begin
       push_pending_queue <= push_queue;
       push_entry <= write_entry[push_queue];
-      push_word <= {{(DESCRIPTOR_BITS - TIME_BITS - SECTION_LENGTH_BITS - 1){1'b0}}, push_bad, push_length, push_deadline};
+      push_word <= {{(DESCRIPTOR_BITS - TIME_BITS - SECTION_LENGTH_BITS - 17){1'b0}}, push_start_byte, push_start_block,
+                    push_bad, push_length, push_deadline};
     end
   end
 
@@ -214,6 +219,8 @@ module descriptor_store
   assign fill_deadline = read_word[TIME_BITS-1:0];
   assign fill_length = read_word[TIME_BITS +: SECTION_LENGTH_BITS];
   assign fill_bad = read_word[TIME_BITS + SECTION_LENGTH_BITS];
+  assign fill_start_block = read_word[TIME_BITS + SECTION_LENGTH_BITS + 1 +: 8];
+  assign fill_start_byte = read_word[TIME_BITS + SECTION_LENGTH_BITS + 9 +: 8];
 
   // Update the per-queue state. The keep attributes hold each next value as its own net,
   // so that the late core reset meets only the last gate.
diff --git a/rtl/local_ingress.sv b/rtl/local_ingress.sv
index 6b3cb54..72174cc 100644
--- a/rtl/local_ingress.sv
+++ b/rtl/local_ingress.sv
@@ -33,6 +33,8 @@ module local_ingress
   output logic [TIME_BITS-1:0]                 desc_push_deadline,
   output logic [SECTION_LENGTH_BITS-1:0]       desc_push_length,
   output logic                                 desc_push_bad,
+  output logic [7:0]                           desc_push_start_block,
+  output logic [7:0]                           desc_push_start_byte,
 
   // Reorder buffer admission
   output logic                                 admit_valid,
@@ -51,6 +53,8 @@ module local_ingress
   output logic                                 write_drop,
   input  logic                                 write_ready,
   input  logic                                 section_done,
+  input  logic [7:0]                           section_start_block,
+  input  logic [7:0]                           section_start_byte,
 
   // Events
   output logic                                 accepted_event,
@@ -770,6 +774,8 @@ module local_ingress
     desc_push_deadline <= push_deadline[push_read];
     desc_push_length <= push_length[push_read];
     desc_push_bad <= push_bad[push_read];
+    desc_push_start_block <= section_start_block;
+    desc_push_start_byte <= section_start_byte;
   end
 
 endmodule
diff --git a/rtl/queue_head.sv b/rtl/queue_head.sv
index 08ea010..48e0511 100644
--- a/rtl/queue_head.sv
+++ b/rtl/queue_head.sv
@@ -13,6 +13,8 @@ module queue_head
   input  logic [TIME_BITS-1:0]           fill_deadline,
   input  logic [SECTION_LENGTH_BITS-1:0] fill_length,
   input  logic                           fill_bad,
+  input  logic [7:0]                     fill_start_block,
+  input  logic [7:0]                     fill_start_byte,
 
   // Head leaving at the next edge, by a take or by a drop
   input  logic                           take,
@@ -26,7 +28,9 @@ module queue_head
 
   // Current head
   output logic [SECTION_LENGTH_BITS-1:0] length,
-  output logic                           error
+  output logic                           error,
+  output logic [7:0]                     start_block,
+  output logic [7:0]                     start_byte
 );
 
   // Two descriptor slots used as a ring, head_slot points at the head
@@ -35,6 +39,8 @@ module queue_head
   logic [1:0][TIME_BITS-1:0]                 slot_urgency;
   logic [1:0][SECTION_LENGTH_BITS-1:0]       slot_length;
   logic [1:0]                                slot_bad;
+  logic [1:0][7:0]                           slot_start_block;
+  logic [1:0][7:0]                           slot_start_byte;
   logic [1:0]                                slot_ready;
   logic                                      head_slot;
   logic                                      deadline_slot;
@@ -56,6 +62,8 @@ module queue_head
   assign urgency = slot_urgency[urgency_slot];
   assign length = slot_length[head_slot];
   assign error = slot_bad[head_slot];
+  assign start_block = slot_start_block[head_slot];
+  assign start_byte = slot_start_byte[head_slot];
 
   // A fill never meets two valid slots, so its slot does not depend on the late pop
   assign fill_slot = head_slot ^ head_valid;
@@ -96,6 +104,8 @@ module queue_head
       slot_deadline[fill_slot] <= fill_deadline;
       slot_length[fill_slot] <= fill_length;
       slot_bad[fill_slot] <= fill_bad;
+      slot_start_block[fill_slot] <= fill_start_block;
+      slot_start_byte[fill_slot] <= fill_start_byte;
     end
   end
 
diff --git a/rtl/reorder_buffer.sv b/rtl/reorder_buffer.sv
index 1476e36..854e5e2 100644
--- a/rtl/reorder_buffer.sv
+++ b/rtl/reorder_buffer.sv
@@ -28,13 +28,18 @@ module reorder_buffer
   input  logic                           write_drop,
   output logic                           write_ready,
   output logic                           section_done,
+  output logic [7:0]                     section_start_block,
+  output logic [7:0]                     section_start_byte,
 
-  // Commands
+  // Take commands and drops
   input  logic                           cmd_valid,
   input  logic [QUEUE_BITS-1:0]          cmd_queue,
   input  logic [SECTION_LENGTH_BITS-1:0] cmd_length,
-  input  logic                           cmd_discard,
+  input  logic [7:0]                     cmd_start_block,
+  input  logic [7:0]                     cmd_start_byte,
+  input  logic                           cmd_skip,
   output logic                           cmd_ready,
+  input  logic [NUM_QUEUES-1:0]          dropped,
 
   // Read stream
   output logic                           rob_word_valid,
@@ -80,6 +85,7 @@ module reorder_buffer
   logic [7:0] link_read_next;
   logic       link_read_granted;
   logic       link_read_request;
+  logic       link_walk_granted;
 
   // Bank access registers
   logic                     access_valid;
@@ -96,12 +102,27 @@ module reorder_buffer
   logic       read_release;
   logic [7:0] read_release_block;
 
-  // Idle chain release
+  // Release of dropped blocks
+  logic                  walk_valid;
+  logic [QUEUE_BITS-1:0] walk_queue;
+  logic [7:0]            walk_block;
+  logic [7:0]            walk_stop;
+  logic                  walk_release;
+  logic                  waiting_valid;
+  logic [QUEUE_BITS-1:0] waiting_queue;
+  logic [7:0]            waiting_block;
+  logic [7:0]            waiting_stop;
+
+  // Idle chain release and drain
   logic [QUEUE_BITS-1:0] scan_queue;
   logic [QUEUE_BITS-1:0] scan_held_queue;
   logic                  scan_candidate;
   logic [7:0]            scan_block;
   logic                  scan_release;
+  logic                  drain_candidate;
+  logic [7:0]            scan_tail;
+  logic [7:0]            scan_write;
+  logic                  drain_start;
   logic                  scan_busy_now;
   logic                  scan_busy_held;
 
@@ -206,8 +227,8 @@ module reorder_buffer
     end
   end
 
-  // Count descriptor entries from the grant until the command. This runs ahead of queue_space,
-  // which sees a push only after the section's end.
+  // Count descriptor entries from the grant until the take command or the drop. This runs ahead of
+  // queue_space, which sees a push only after the section's end.
   logic                  cmd_take;
   logic                  abort_start;
   logic [QUEUE_BITS-1:0] open_queue;
@@ -236,6 +257,7 @@ module reorder_buffer
       end else begin
         held_count[q] <= held_count[q] + HELD_BITS'(admit_grant && size_queue == QUEUE_BITS'(q))
                                        - HELD_BITS'(cmd_take && cmd_queue == QUEUE_BITS'(q))
+                                       - HELD_BITS'(dropped[q])
                                        - HELD_BITS'(abort_started && open_queue == QUEUE_BITS'(q));
       end
     end
@@ -246,6 +268,8 @@ module reorder_buffer
   logic                    open_valid;
   logic [7:0]              open_start;
   logic                    open_start_chain;
+  logic                    open_first;
+  logic [7:0]              first_block;
   logic                    write_fresh;
   logic [7:0]              write_block;
   logic [7:0]              write_at;
@@ -398,6 +422,9 @@ module reorder_buffer
         store_row <= target_block;
         write_block <= target_block;
         last_word <= merged_word[PARTIAL_BITS-1:0];
+        if (open_first) begin
+          first_block <= target_block;
+        end
         merge_mask <= '0;
         if (need_block) begin
           spare_valid <= 1'b0;
@@ -427,6 +454,7 @@ module reorder_buffer
         open_queue <= opening_queue;
         open_start <= opening_start;
         open_start_chain <= opening_chain;
+        open_first <= 1'b1;
         write_fresh <= !opening_chain;
         alloc_remaining <= opening_blocks;
         alloc_count <= 6'd0;
@@ -440,6 +468,9 @@ module reorder_buffer
       end else if (commit) begin
         open_valid <= 1'b0;
       end
+      if (!opening && accept_data) begin
+        open_first <= 1'b0;
+      end
       if (opening || abort_start || (scan_release && scan_held_queue == last_queue)) begin
         last_valid <= 1'b0;
       end else if (commit) begin
@@ -492,6 +523,8 @@ module reorder_buffer
 
   // Commit the section to its queue a cycle later, to keep the wide table enables off the accept.
   // last_word still holds the section's last word then, as a later word lands only at that cycle's end.
+  // The section's start goes out with section_done for its descriptor. Its first byte is in the block
+  // of its first data word.
   assign opening_pending = commit_pending && commit_queue == opening_queue;
   assign opening_tail = opening_pending ? commit_block : tail_block[opening_queue];
 
@@ -505,6 +538,8 @@ module reorder_buffer
     commit_block <= final_block;
     commit_fresh <= write_fresh;
     commit_head <= fresh_head;
+    section_start_block <= open_first ? target_block : first_block;
+    section_start_byte <= (open_start_chain && open_start != BLOCK_END) ? open_start : 8'd0;
   end
 
   always_ff @(posedge clk_core) begin
@@ -532,18 +567,19 @@ module reorder_buffer
 
   // Read engine
 
-  // Waiting and running commands
+  // Waiting and running takes
   logic                           queued_valid;
   logic [QUEUE_BITS-1:0]          queued_queue;
   logic [SECTION_LENGTH_BITS-1:0] queued_length;
-  logic                           queued_discard;
+  logic [7:0]                     queued_start_block;
+  logic [7:0]                     queued_start_byte;
+  logic                           queued_skip;
   logic                           queued_fetched;
   logic [7:0]                     queued_block;
   logic [7:0]                     queued_position;
 
   logic                           run_valid;
   logic [QUEUE_BITS-1:0]          run_queue;
-  logic                           run_discard;
   logic [7:0]                     run_block;
   logic                           run_at_end;
   logic [3:0]                     run_bank;
@@ -552,7 +588,6 @@ module reorder_buffer
   logic [13:0]                    run_rest;
   logic                           run_final;
   logic [7:0]                     run_final_end;
-  logic [13:0]                    run_span;
   logic [7:0]                     link_next;
   logic                           link_valid;
 
@@ -564,23 +599,21 @@ module reorder_buffer
   logic                           send_issue;
   logic [7:0]                     issue_row;
   logic [3:0]                     issue_bank;
-  logic                           discard_step;
-  logic                           discard_end;
-  logic                           discard_cross;
-  logic                           discard_enter;
   logic                           run_ending;
   logic [7:0]                     end_block;
   logic [7:0]                     end_position;
   logic                           forward;
   logic                           start_queued;
+  logic                           walk_take;
 
+  logic [7:0]                     from_block;
+  logic [7:0]                     start_block;
   logic [7:0]                     start_position;
   logic                           start_at_end;
   logic [3:0]                     start_bank;
   logic [13:0]                    start_rest;
   logic                           start_final;
   logic [7:0]                     start_final_end;
-  logic [13:0]                    start_span;
 
   assign cmd_ready = !queued_valid;
 
@@ -589,7 +622,9 @@ module reorder_buffer
     if (cmd_take) begin
       queued_queue <= cmd_queue;
       queued_length <= cmd_length;
-      queued_discard <= cmd_discard;
+      queued_start_block <= cmd_start_block;
+      queued_start_byte <= cmd_start_byte;
+      queued_skip <= cmd_skip;
     end
     if (!queued_fetched) begin
       queued_block <= head_block[queued_queue];
@@ -601,35 +636,34 @@ module reorder_buffer
   // block, and the read leaves the old one.
   assign issue_row = run_at_end ? link_next : run_block;
   assign issue_bank = run_at_end ? 4'd0 : run_bank;
-  assign send_issue = run_valid && !run_discard && credit && (!run_at_end || link_valid);
+  assign send_issue = run_valid && credit && (!run_at_end || link_valid);
 
-  // Step a discard through its blocks
-  assign discard_step = run_valid && run_discard;
-  assign discard_end = discard_step && (run_at_end ? link_valid : 1'b1) && run_span <= 14'd192;
-  assign discard_enter = discard_step && run_at_end && link_valid && run_span > 14'd192;
-  assign discard_cross = discard_step && !run_at_end && link_valid && run_span > 14'd192;
+  assign run_ending = send_issue && run_final;
+  assign end_block = issue_row;
+  assign end_position = run_final_end;
 
-  assign run_ending = (send_issue && run_final) || discard_end;
-  assign end_block = (run_discard ? run_at_end : 1'b1) ? issue_row : run_block;
-  assign end_position = run_discard ? run_span[7:0] : run_final_end;
-
-  assign read_release = (send_issue && run_at_end) || (discard_end && run_at_end) || discard_enter || discard_cross;
+  assign read_release = send_issue && run_at_end;
   assign read_release_block = run_block;
 
-  // Start where the running section ends for the same queue, else at the fetched position
-  assign start_queued = queued_valid && (run_valid ? run_ending && (forward || queued_fetched) : queued_fetched);
-  assign start_position = forward ? end_position : queued_position;
+  // Start where the running section ends for the same queue, else at the fetched position. A take
+  // behind dropped sections starts at its stored start instead and hands the blocks from the read
+  // position up to that start to the walker, so it waits only while the walker has a walk waiting.
+  assign start_queued = queued_valid && !(queued_skip && waiting_valid) &&
+                        (run_valid ? run_ending && (forward || queued_fetched) : queued_fetched);
+  assign walk_take = start_queued && queued_skip;
+  assign from_block = forward ? end_block : queued_block;
+  assign start_block = queued_skip ? queued_start_block : from_block;
+  assign start_position = queued_skip ? queued_start_byte : forward ? end_position : queued_position;
   assign start_at_end = start_position == BLOCK_END;
   assign start_bank = start_at_end ? 4'd0 : start_position[7:4];
   assign start_rest = {10'd0, start_position[3:0]} + {1'b0, queued_length};
   assign start_final = queued_length <= SECTION_LENGTH_BITS'(5'd16 - {1'b0, start_position[3:0]});
   assign start_final_end = (start_at_end ? 8'd0 : {start_position[7:4], 4'd0}) + start_rest[7:0];
-  assign start_span = (start_at_end ? 14'd0 : {6'd0, start_position}) + {1'b0, queued_length};
 
   // Ask for the link of the running block until it is read, ahead of the free list's fetch
   assign link_read_request = run_valid && !link_valid;
 
-  // Hold the link while the free list has the port, as it stays good while the block stays
+  // Hold the link while the free list or the walker has the port, as it stays good while the block stays
   always_ff @(posedge clk_core) begin
     if (link_read_granted) begin
       link_next <= link_read_next;
@@ -662,7 +696,7 @@ module reorder_buffer
     end else begin
       link_valid <= link_valid || link_read_granted;
 
-      // Refetch when the running command stores the waiting one's queue
+      // Refetch when the running take stores the waiting one's queue
       if (cmd_take) begin
         queued_valid <= 1'b1;
         queued_fetched <= 1'b0;
@@ -672,21 +706,19 @@ module reorder_buffer
         queued_fetched <= !(run_ending && run_queue == queued_queue);
       end
 
-      // Step the running command
+      // Step the running take
       if (start_queued) begin
         run_valid <= 1'b1;
         run_queue <= queued_queue;
-        run_discard <= queued_discard;
         run_first <= 1'b1;
-        run_block <= forward ? end_block : queued_block;
+        run_block <= start_block;
         run_at_end <= start_at_end;
         run_bank <= start_bank;
         run_offset <= start_position[3:0];
         run_rest <= start_rest;
         run_final <= start_final;
         run_final_end <= start_final_end;
-        run_span <= start_span;
-        link_valid <= forward && end_block == run_block && (link_valid || link_read_granted);
+        link_valid <= !queued_skip && forward && end_block == run_block && (link_valid || link_read_granted);
       end else if (run_ending) begin
         run_valid <= 1'b0;
       end else if (send_issue) begin
@@ -701,19 +733,11 @@ module reorder_buffer
         if (run_at_end) begin
           link_valid <= 1'b0;
         end
-      end else if (discard_enter) begin
-        run_block <= link_next;
-        run_at_end <= 1'b0;
-        link_valid <= 1'b0;
-      end else if (discard_cross) begin
-        run_block <= link_next;
-        run_span <= run_span - 14'd192;
-        link_valid <= 1'b0;
       end
     end
   end
 
-  // Store where the command stopped
+  // Store where the take stopped, or the write end of a drained queue
   always_ff @(posedge clk_core) begin
     for (int q = 0; q < NUM_QUEUES; q++) begin
       if (commit_pending && commit_fresh && commit_queue == QUEUE_BITS'(q)) begin
@@ -722,10 +746,60 @@ module reorder_buffer
       end else if (run_ending && run_queue == QUEUE_BITS'(q)) begin
         head_block[q] <= end_block;
         read_position[q] <= end_position;
+      end else if (drain_start && scan_held_queue == QUEUE_BITS'(q)) begin
+        head_block[q] <= scan_tail;
+        read_position[q] <= scan_write;
       end
     end
   end
 
+  // Walker of dropped blocks
+
+  // Give back the blocks that dropped sections leave behind, one a cycle beside the send, from the
+  // queue's read position up to the block where the next take starts, or up to the write end's block
+  // of a drained queue. The read has passed every byte of those blocks, and the write has left them.
+  // The walker reads each link on the port left free by the send and the free list's fetch, and it
+  // gives its block back in a cycle without a read release. A take's walk that meets a busy walker
+  // waits in a register of its own.
+  assign walk_release = link_walk_granted && !read_release;
+
+  always_ff @(posedge clk_core) begin
+    if (core_reset) begin
+      waiting_valid <= 1'b0;
+    end else if (walk_take && walk_valid) begin
+      waiting_valid <= from_block != queued_start_block;
+      waiting_queue <= queued_queue;
+      waiting_block <= from_block;
+      waiting_stop <= queued_start_block;
+    end else if (!walk_valid && !walk_take) begin
+      waiting_valid <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (core_reset) begin
+      walk_valid <= 1'b0;
+    end else if (walk_take && !walk_valid) begin
+      walk_valid <= from_block != queued_start_block;
+      walk_queue <= queued_queue;
+      walk_block <= from_block;
+      walk_stop <= queued_start_block;
+    end else if (!walk_valid && waiting_valid) begin
+      walk_valid <= 1'b1;
+      walk_queue <= waiting_queue;
+      walk_block <= waiting_block;
+      walk_stop <= waiting_stop;
+    end else if (drain_start) begin
+      walk_valid <= scan_block != scan_tail;
+      walk_queue <= scan_held_queue;
+      walk_block <= scan_block;
+      walk_stop <= scan_tail;
+    end else if (walk_release) begin
+      walk_valid <= link_read_next != walk_stop;
+      walk_block <= link_read_next;
+    end
+  end
+
   // Read pipeline
   logic                    access_first;
   logic                    access_last;
@@ -823,24 +897,36 @@ module reorder_buffer
     return (admit_valid && admit_queue == queue) || (size_valid && size_queue == queue) ||
            (open_valid && open_queue == queue) || (next_valid && next_queue == queue) ||
            (run_valid && run_queue == queue) || (queued_valid && queued_queue == queue) ||
-           (commit_pending && commit_queue == queue);
+           (commit_pending && commit_queue == queue) || (walk_valid && walk_queue == queue) ||
+           (waiting_valid && waiting_queue == queue);
   endfunction
 
   assign scan_busy_now = queue_busy(scan_queue);
   assign scan_busy_held = queue_busy(scan_held_queue);
-  assign scan_release = scan_candidate && !scan_busy_held && !read_release;
+  assign scan_release = scan_candidate && !scan_busy_held && !read_release && !walk_release;
+
+  // Drain a queue that holds no section but whose read stops short of its write, which happens only
+  // when its last sections were dropped. Its read moves to the write end, and the walker gives back
+  // the blocks before the last one.
+  assign drain_start = drain_candidate && !scan_busy_held && !walk_valid && !waiting_valid && !walk_take;
 
   always_ff @(posedge clk_core) begin
     if (core_reset) begin
       scan_queue <= '0;
       scan_candidate <= 1'b0;
+      drain_candidate <= 1'b0;
     end else begin
       scan_queue <= (scan_queue == QUEUE_BITS'(NUM_QUEUES - 1)) ? '0 : scan_queue + 1'b1;
       scan_held_queue <= scan_queue;
       scan_block <= head_block[scan_queue];
+      scan_tail <= tail_block[scan_queue];
+      scan_write <= write_position[scan_queue];
       scan_candidate <= chain_valid[scan_queue] && !scan_busy_now &&
                         (tail_block[scan_queue] == head_block[scan_queue]) &&
                         (write_position[scan_queue] == read_position[scan_queue]);
+      drain_candidate <= chain_valid[scan_queue] && !scan_busy_now && held_count[scan_queue] == '0 &&
+                         !((tail_block[scan_queue] == head_block[scan_queue]) &&
+                           (write_position[scan_queue] == read_position[scan_queue]));
     end
   end
 
@@ -872,8 +958,9 @@ module reorder_buffer
 
   // Free list
 
-  // Release read blocks first, then idle chains, then drops
-  assign abort_push = aborting && !read_release && !scan_release && (alloc_count != 6'd0 || spare_valid);
+  // Release read blocks first, then dropped blocks, then idle chains, then aborted sections
+  assign abort_push = aborting && !read_release && !walk_release && !scan_release &&
+                      (alloc_count != 6'd0 || spare_valid);
 
   // Hold each release for a cycle to keep the read step off the free-list counters. The free count
   // then lags by a cycle, which only delays an admission.
@@ -881,7 +968,7 @@ module reorder_buffer
     if (core_reset) begin
       push_valid <= 1'b0;
     end else begin
-      push_valid <= read_release || scan_release || abort_push;
+      push_valid <= read_release || walk_release || scan_release || abort_push;
     end
   end
 
@@ -889,7 +976,10 @@ module reorder_buffer
     push_first <= read_release_block;
     push_last <= read_release_block;
     push_count <= 6'd1;
-    if (!read_release && scan_release) begin
+    if (!read_release && walk_release) begin
+      push_first <= walk_block;
+      push_last <= walk_block;
+    end else if (!read_release && scan_release) begin
       push_first <= scan_block;
       push_last <= scan_block;
     end else if (!read_release && alloc_count != 6'd0) begin
@@ -918,7 +1008,10 @@ module reorder_buffer
     .link_read_block  (run_block),
     .link_read_request (link_read_request),
     .link_read_next   (link_read_next),
-    .link_read_granted (link_read_granted)
+    .link_read_granted (link_read_granted),
+    .link_walk_block  (walk_block),
+    .link_walk_request (walk_valid),
+    .link_walk_granted (link_walk_granted)
   );
 
   // Banks
diff --git a/scripts/pick_paths.tcl b/scripts/pick_paths.tcl
index 665cfbd..4e8676f 100644
--- a/scripts/pick_paths.tcl
+++ b/scripts/pick_paths.tcl
@@ -3,7 +3,7 @@
 # Worst setup path at SS into each stage of the pick loop (the pick register,
 # the key registers of each queue head, the slot ring, the command FIFO, the
 # urgency and deadline slots, the tree's group and winner registers, the
-# descriptor read select and the drop candidate), on the placed database with
+# descriptor read select and the drop registers), on the placed database with
 # placement parasitics, for the run records of the pick loop. It is a report,
 # not a check: the sign-off judges setup on the final database. It stops with
 # an error when the placed database is missing or a stage matches no register.
@@ -71,7 +71,7 @@ worst "slot urgency" $urgency_regs
 worst "slot deadline" $deadline_regs
 worst "group registers" $group_regs
 worst "descriptor read select" [pins_of "*u_descriptor_store.read_select*" D]
-worst "drop candidate" [pins_of "u_deadline_scheduler.drop_*" D]
+worst "drop registers" [concat [pins_of "u_deadline_scheduler.expired_before*" D] [pins_of "u_deadline_scheduler.skipped*" D] [pins_of "u_deadline_scheduler.dropped*" D] [pins_of "u_deadline_scheduler.drop_backlog*" D]]
 worst "winner registers" $winner_regs
 
 puts "pick_paths: worst endpoints"
