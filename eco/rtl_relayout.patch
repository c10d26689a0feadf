--- a/rtl/top/igb_desc_queue.sv
+++ c/rtl/top/igb_desc_queue.sv
@@ -66,9 +66,12 @@
     end
   end
 
+  // A trimmed frame still takes a descriptor and frees it only behind the
+  // bodies queued ahead of it, so a queue can gain up to four more after
+  // lnk_above rises. Trimming starts above 8, so that those find room.
   always_comb begin
     for (int q = 0; q < 8; q++) begin
-      queue_high[q] = in_use[q] > 5'd12;
+      queue_high[q] = in_use[q] > 5'd8;
     end
   end
 
--- a/rtl/top/igb_ingress.sv
+++ c/rtl/top/igb_ingress.sv
@@ -34,6 +34,7 @@
   // body-cell write
   output logic         write_valid,
   output logic         write_class,
+  output logic [3:0]   write_pair,
   output logic [255:0] write_data,
   input  logic         write_placed,
 
@@ -323,6 +324,36 @@
   end
 
   // ==========================================================================
+  // Pair of the next cycle's cell
+  // ==========================================================================
+
+  // The pair of the cell in the link register is registered a cycle ahead,
+  // from the item that the link register takes and the tail that the
+  // placement leaves, so that the pair arbitration starts from flops.
+  logic         next_rsv;
+  logic         next_rsv_class;
+  logic         next_class;
+  logic [1:0][9:0] next_tail;
+
+  always_comb begin
+    if (link_free) begin
+      next_rsv       = skid_busy ? skid_rsv : take_rsv;
+      next_rsv_class = skid_busy ? skid_rsv_class : lnk_rsv_class;
+    end else begin
+      next_rsv       = link_rsv & !rsv_done;
+      next_rsv_class = link_rsv_class;
+    end
+    next_class = next_rsv ? next_rsv_class : (open_push ? link_rsv_class : newest_class);
+    for (int c = 0; c < 2; c++) begin
+      next_tail[c] = (write_valid & write_placed & (write_class == 1'(c))) ? next_cell(fifo_tail[c]) : fifo_tail[c];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    write_pair <= next_tail[next_class][3:0];
+  end
+
+  // ==========================================================================
   // Header staging and request register
   // ==========================================================================
 
--- a/rtl/top/igb_payload.sv
+++ c/rtl/top/igb_payload.sv
@@ -23,6 +23,10 @@
   input  logic [PAIRS-1:0][3:0] place_select,
   input  logic [3:0][255:0]     write_data,
 
+  // pairs whose write register holds a cell not yet written, to the write
+  // scheduler and as bank-busy to the grant loop
+  output logic [PAIRS-1:0]      pair_pending,
+
   // selected cells, in the cycle after the macro access
   output logic [255:0]          cell0,
   output logic [255:0]          cell1
@@ -40,11 +44,20 @@
   logic [PAIRS-1:0]      output_pair0;
   logic [PAIRS-1:0]      output_pair1;
 
+  // A placed cell whose pair is read in its bank cycle waits in the pair's
+  // write register, so the partition's link goes on. The pair is busy to
+  // the grant loop from the next cycle, and the grant made in that cycle
+  // is the last that can still read it, so the cell is written within two
+  // cycles.
+  logic [PAIRS-1:0][7:0] pending_row;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       bank_enable  <= '0;
       bank_write   <= '0;
       bank_address <= '0;
+      pair_pending <= '0;
+      pending_row  <= '0;
       access_pair0 <= '0;
       access_pair1 <= '0;
       output_pair0 <= '0;
@@ -53,17 +66,27 @@
       for (int j = 0; j < PAIRS; j++) begin
         logic read0;
         logic read1;
-        read0           = read_valid & read_pair0[j];
-        read1           = read_valid & read_pair1[j];
-        bank_enable[j]  <= read0 | read1 | place_valid[j];
-        bank_write[j]   <= !read0 & !read1 & place_valid[j];
+        logic write;
+        logic wait_next;
+        read0     = read_valid & read_pair0[j];
+        read1     = read_valid & read_pair1[j];
+        write     = pair_pending[j] | place_valid[j];
+        wait_next = write & (read0 | read1);
+        bank_enable[j]  <= read0 | read1 | write;
+        bank_write[j]   <= !read0 & !read1 & write;
         if (read0) begin
           bank_address[j] <= read_row0;
         end else if (read1) begin
           bank_address[j] <= read_row1;
+        end else if (pair_pending[j]) begin
+          bank_address[j] <= pending_row[j];
         end else begin
           bank_address[j] <= place_row[j];
         end
+        pair_pending[j] <= wait_next;
+        if (place_valid[j]) begin
+          pending_row[j] <= place_row[j];
+        end
       end
       access_pair0 <= read_valid ? read_pair0 : '0;
       access_pair1 <= read_valid ? read_pair1 : '0;
@@ -169,9 +192,23 @@
   // ==========================================================================
 
   for (genvar j = 0; j < PAIRS; j++) begin : g_check
+    logic pending_before;
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        pending_before <= 1'b0;
+      end else begin
+        pending_before <= pair_pending[j];
+      end
+    end
+
+    assert property (@(posedge clk) disable iff (rst)
+      !(pair_pending[j] & place_valid[j]))
+      else $error("write placed on bank pair %0d while its register holds a cell", j);
+
     assert property (@(posedge clk) disable iff (rst)
-      !(read_valid & (read_pair0[j] | read_pair1[j]) & place_valid[j]))
-      else $error("read and write met on bank pair %0d", j);
+      !(pending_before & pair_pending[j] & read_valid & (read_pair0[j] | read_pair1[j])))
+      else $error("cell on bank pair %0d not written within two cycles", j);
 
     // Pair select, every pair
     assert property (@(posedge clk) disable iff (rst)
--- a/rtl/top/igb_top.sv
+++ c/rtl/top/igb_top.sv
@@ -286,6 +286,7 @@
   logic [7:0][9:0]        fifo_head;
   logic [3:0]             write_valid;
   logic [3:0]             write_class;
+  logic [3:0][3:0]        write_pair;
   logic [3:0][255:0]      write_data;
   logic [3:0]             write_placed;
   logic [3:0]             request_valid;
@@ -325,6 +326,7 @@
       .fifo_tail        (fifo_tail[2 * p +: 2]),
       .write_valid      (write_valid[p]),
       .write_class      (write_class[p]),
+      .write_pair       (write_pair[p]),
       .write_data       (write_data[p]),
       .write_placed     (write_placed[p]),
       .request_valid    (request_valid[p]),
@@ -422,11 +424,10 @@
 
   logic [8:0]             threshold_0;
   logic [8:0]             threshold_1;
-  logic [PAIRS-1:0]       read_pairs;
+  logic [PAIRS-1:0]       pair_pending;
   logic [PAIRS-1:0]       place_valid;
   logic [PAIRS-1:0][7:0]  place_row;
   logic [PAIRS-1:0][3:0]  place_select;
-  logic [PAIRS-1:0]       bank_busy;
 
   igb_fifo_ctrl #(
     .PAIRS (PAIRS)
@@ -451,14 +452,14 @@
     .rst          (rst),
     .write_valid  (write_valid),
     .write_class  (write_class),
+    .write_pair   (write_pair),
     .write_data   (write_data),
     .write_placed (write_placed),
     .fifo_tail    (fifo_tail),
-    .read_pairs   (read_pairs),
+    .pair_pending (pair_pending),
     .place_valid  (place_valid),
     .place_row    (place_row),
-    .place_select (place_select),
-    .bank_busy    (bank_busy)
+    .place_select (place_select)
   );
 
   // ==========================================================================
@@ -492,7 +493,7 @@
     .head_data         (head_data),
     .head_done         (head_done),
     .fifo_head         (fifo_head),
-    .bank_busy         (bank_busy),
+    .bank_busy         (pair_pending),
     .header_busy_valid (header_busy_valid),
     .header_busy_pair  (header_busy_pair),
     .credit_ok         (credit_ok),
@@ -514,8 +515,6 @@
     .grant_row1        (grant_row1)
   );
 
-  assign read_pairs = grant_body ? (grant_pair0 | grant_pair1) : '0;
-
   // ==========================================================================
   // Stores and egress
   // ==========================================================================
@@ -556,6 +555,7 @@
     .place_row    (place_row),
     .place_select (place_select),
     .write_data   (write_data),
+    .pair_pending (pair_pending),
     .cell0        (cell0),
     .cell1        (cell1)
   );
--- a/rtl/top/igb_write_sched.sv
+++ c/rtl/top/igb_write_sched.sv
@@ -12,22 +12,20 @@
   // requests, one per partition
   input  logic [3:0]            write_valid,
   input  logic [3:0]            write_class,
+  input  logic [3:0][3:0]       write_pair,
   input  logic [3:0][255:0]     write_data,
   output logic [3:0]            write_placed,
 
   // tails of the eight FIFOs
   input  logic [7:0][9:0]       fifo_tail,
 
-  // pairs read by the registered grant
-  input  logic [PAIRS-1:0]      read_pairs,
+  // pairs whose write register holds a cell not yet written
+  input  logic [PAIRS-1:0]      pair_pending,
 
   // placements to the payload banks
   output logic [PAIRS-1:0]      place_valid,
   output logic [PAIRS-1:0][7:0] place_row,
-  output logic [PAIRS-1:0][3:0] place_select,
-
-  // pairs of writes left waiting, to the grant loop
-  output logic [PAIRS-1:0]      bank_busy
+  output logic [PAIRS-1:0][3:0] place_select
 );
 
   // ==========================================================================
@@ -37,18 +35,18 @@
   logic [3:0][3:0]       target_pair;
   logic [3:0][PAIRS-1:0] target_mask;
   logic [3:0][7:0]       target_row;
-  logic [3:0]            read_conflict;
+  logic [3:0]            target_pending;
 
   always_comb begin
     for (int p = 0; p < 4; p++) begin
       logic [9:0] tail;
       tail           = fifo_tail[2 * p + int'(write_class[p])];
-      target_pair[p] = tail[3:0];
+      target_pair[p] = write_pair[p];
       target_row[p]  = {3'(2 * p + int'(write_class[p])), tail[8:4]};
       for (int j = 0; j < PAIRS; j++) begin
-        target_mask[p][j] = tail[3:0] == 4'(j);
+        target_mask[p][j] = write_pair[p] == 4'(j);
       end
-      read_conflict[p] = |(target_mask[p] & read_pairs);
+      target_pending[p] = |(target_mask[p] & pair_pending);
     end
   end
 
@@ -56,26 +54,12 @@
   // Pair arbitration
   // ==========================================================================
 
-  // A held write goes ahead of a new one, the one with more yields first,
-  // so a write whose busy bit the grant loop has seen never loses its pair
-  // to another write. Equal writes take turns by partition.
-  logic [1:0]      first;
-  logic [3:0]      held;
-  logic [3:0][1:0] yields;
-  logic [3:0][1:0] standing;
-  logic [3:0]      wins;
-  logic [3:0]      forced;
-  logic [3:0]      yield;
-
-  always_comb begin
-    for (int p = 0; p < 4; p++) begin
-      if (!held[p]) begin
-        standing[p] = 2'd0;
-      end else begin
-        standing[p] = 2'd1 + yields[p];
-      end
-    end
-  end
+  // A held write goes ahead of a new one, and equal writes take turns by
+  // partition. A pair whose write register still holds a cell takes no new
+  // one.
+  logic [1:0] first;
+  logic [3:0] held;
+  logic [3:0] wins;
 
   always_comb begin
     for (int p = 0; p < 4; p++) begin
@@ -86,84 +70,38 @@
         logic [1:0] rank_o;
         logic       ahead;
         rank_o = 2'(o) - first;
-        ahead  = (standing[o] > standing[p]) | ((standing[o] == standing[p]) & (rank_o < rank_p));
+        ahead  = (held[o] & !held[p]) | ((held[o] == held[p]) & (rank_o < rank_p));
         if ((o != p) & write_valid[o] & (target_pair[o] == target_pair[p]) & ahead) begin
           wins[p] = 1'b0;
         end
       end
-    end
-  end
-
-  // The grant made one cycle before a second yield could not see the busy
-  // bit, but every later one has, so the write then goes without looking.
-  always_comb begin
-    for (int p = 0; p < 4; p++) begin
-      forced[p]       = held[p] & (yields[p] == 2'd2);
-      write_placed[p] = wins[p] & (forced[p] | !read_conflict[p]);
-      yield[p]        = wins[p] & !forced[p] & read_conflict[p];
+      write_placed[p] = wins[p] & !target_pending[p];
     end
   end
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      first  <= 2'd0;
-      held   <= '0;
-      yields <= '0;
+      first <= 2'd0;
+      held  <= '0;
     end else begin
       first <= first + 2'd1;
-      for (int p = 0; p < 4; p++) begin
-        held[p] <= write_valid[p] & !write_placed[p];
-        if (!write_valid[p] | write_placed[p]) begin
-          yields[p] <= 2'd0;
-        end else if (yield[p]) begin
-          yields[p] <= yields[p] + 2'd1;
-        end
-      end
-    end
-  end
-
-  always_comb begin
-    for (int j = 0; j < PAIRS; j++) begin
-      place_valid[j] = 1'b0;
-      place_row[j]   = '0;
-      for (int p = 0; p < 4; p++) begin
-        if (write_placed[p] & target_mask[p][j]) begin
-          place_valid[j] = 1'b1;
-          place_row[j]   = target_row[p];
-        end
-      end
+      held  <= write_valid & ~write_placed;
     end
   end
 
-  // The data select follows the pair's winner, whether it is placed or
-  // yields, so that it does not wait for the read conflict. A yielding
-  // winner's data reaches the pair's write register, and no write uses it.
+  // The select, the row and the register's load all follow the pair's
+  // winner, and only the load waits for the pair's held cell, so that the
+  // check does not lengthen the select.
   always_comb begin
     for (int j = 0; j < PAIRS; j++) begin
+      place_row[j] = '0;
       for (int p = 0; p < 4; p++) begin
         place_select[j][p] = wins[p] & target_mask[p][j];
-      end
-    end
-  end
-
-  // ==========================================================================
-  // Busy pairs
-  // ==========================================================================
-
-  always_ff @(posedge clk) begin
-    if (rst) begin
-      bank_busy <= '0;
-    end else begin
-      for (int j = 0; j < PAIRS; j++) begin
-        logic busy;
-        busy = 1'b0;
-        for (int p = 0; p < 4; p++) begin
-          if (yield[p] & target_mask[p][j]) begin
-            busy = 1'b1;
-          end
+        if (place_select[j][p]) begin
+          place_row[j] = target_row[p];
         end
-        bank_busy[j] <= busy;
       end
+      place_valid[j] = (|place_select[j]) & !pair_pending[j];
     end
   end
 
@@ -171,26 +109,15 @@
   // Assertions
   // ==========================================================================
 
-  // A write that yields a second time must go in the next cycle, so it
-  // waits at most two cycles for reads.
+  // The registered pair of each cell is its FIFO's tail pair.
   for (genvar p = 0; p < 4; p++) begin : g_check
-    logic second_yield;
+    logic [9:0] tail;
 
-    always_ff @(posedge clk) begin
-      if (rst) begin
-        second_yield <= 1'b0;
-      end else begin
-        second_yield <= yield[p] & (yields[p] == 2'd1);
-      end
-    end
-
-    assert property (@(posedge clk) disable iff (rst)
-      !(yield[p] & (yields[p] == 2'd2)))
-      else $error("write of partition %0d yielded to a read three times", p);
+    assign tail = fifo_tail[2 * p + int'(write_class[p])];
 
     assert property (@(posedge clk) disable iff (rst)
-      !(second_yield & !write_placed[p]))
-      else $error("write of partition %0d not placed after two yields", p);
+      !write_valid[p] | (write_pair[p] == tail[3:0]))
+      else $error("write of partition %0d has pair %0d, its tail is at pair %0d", p, write_pair[p], tail[3:0]);
   end
 
 endmodule
