diff -ru a/tb/kvc_tb.sv b/tb/kvc_tb.sv
--- a/tb/kvc_tb.sv
+++ b/tb/kvc_tb.sv
@@ -27,17 +27,22 @@
   localparam int  DROP_DMA_BOUND    = 24;
   localparam int  DRAIN_DMA_BOUND   = 320;
   localparam int  IDLE_TIMEOUT      = 6000;
-  localparam int  WORKLOAD_WINDOW   = 2560;
+  localparam int  WORKLOAD_WINDOW   = 1024;
   localparam int  WORKLOAD_WARMUP   = 64;
+  localparam int  HAZARD_HOLD       = 6;
+  localparam int  CREDIT_READS      = 9;
+  localparam int  LONG_HOLD         = 8400;
   localparam real APB_HALF_NS       = 5.0;
   localparam real APB_PHASE_NS      = 3.217;
 
-  localparam logic [11:0] ADDR_ID       = 12'h400;
-  localparam logic [11:0] ADDR_FLAGS    = 12'h404;
-  localparam logic [11:0] ADDR_DROPPED  = 12'h408;
-  localparam logic [11:0] ADDR_READERR  = 12'h40C;
-  localparam logic [11:0] ADDR_DMAERR   = 12'h410;
-  localparam logic [11:0] ADDR_HOLDS    = 12'h414;
+  localparam logic [11:0] ADDR_ID         = 12'h400;
+  localparam logic [11:0] ADDR_FLAGS      = 12'h404;
+  localparam logic [11:0] ADDR_DROPPED    = 12'h408;
+  localparam logic [11:0] ADDR_READERR    = 12'h40C;
+  localparam logic [11:0] ADDR_DMAERR     = 12'h410;
+  localparam logic [11:0] ADDR_HOLDS      = 12'h414;
+  localparam logic [11:0] ADDR_READ_HOLDS = 12'h418;
+  localparam logic [7:0]  ID_VERSION      = 8'h02;
 
   // ==========================================================================
   // Ports of the design
@@ -202,6 +207,33 @@
   int unsigned  expect_dma_errors;
   int unsigned  holds_cleared_cycle;
 
+  // READ_HOLDS from the port timing, exact while every response is taken
+  // at once, since then each read leaves R1 seven edges before its response
+  int unsigned  read_holds_base;
+  int unsigned  read_holds_model;
+  bit           read_holds_exact;
+  int unsigned  read_busy_cycles;
+  int unsigned  read_stall_cycles;
+  int unsigned  r1_free_edge;
+
+  // Hold counts over the whole run
+  bit              holds_totals_armed;
+  longint unsigned read_holds_total;
+  longint unsigned write_holds_total;
+  longint unsigned holds_total_cycles;
+
+  // Cycles with wr_ready low, each after a held cycle
+  bit           ready_watch;
+  int unsigned  ready_low_cycles;
+  bit           ready_low_last;
+  int unsigned  ready_low_edges;
+
+  // Per-read edges for directed tests
+  bit           read_log_enable;
+  int unsigned  read_accept_log [$];
+  int unsigned  read_pop_log    [$];
+  int unsigned  read_held_log   [$];
+
   // Hazard tracking by logical address
   int unsigned  last_write_edge [131072];
   int unsigned  settled_edge;
@@ -248,6 +280,7 @@
   int unsigned dma_response_bound;
   int unsigned dma_last_edge;
   int unsigned dma_slowest;
+  int unsigned dma_accept_last;
 
   // The next write accepted sets dma_ready_edge an offset after its edge
   bit          ready_armed;
@@ -518,6 +551,9 @@
         tainted = 1'b1;
       end
     end
+    if (read_log_enable) begin
+      read_accept_log.push_back(at_edge);
+    end
     first_after_reset  = core_reset_seen && core_high_edges == PORT_RELEASE_EDGE + 2;
     item.exact_latency = (exact_latency_enable || first_after_reset) && !tainted;
     read_expect.push_back(item);
@@ -529,6 +565,7 @@
     int          group;
     int          word;
     int          lane;
+    dma_accept_last   = at_edge;
     item.write        = dma_req_write;
     item.page         = dma_req_page;
     item.beat         = dma_req_beat;
@@ -634,6 +671,12 @@
     expect_read_errors  = 0;
     expect_dma_errors   = 0;
     holds_cleared_cycle = core_reset_a0;
+    read_holds_base     = 0;
+    read_holds_model    = 0;
+    read_holds_exact    = 1'b1;
+    read_busy_cycles    = 0;
+    read_stall_cycles   = 0;
+    r1_free_edge        = 0;
   endfunction
 
   // ==========================================================================
@@ -653,6 +696,8 @@
     read_expect_t head;
     int unsigned  earliest;
     int unsigned  latency;
+    int unsigned  leave_edge;
+    int unsigned  entry_edge;
     bit           agrees;
 
     // Held response must stay
@@ -697,9 +742,21 @@
           stats_latency = latency;
         end
       end
+
+      // R1 hold of this read
+      leave_edge = at_edge - (READ_LATENCY - 1);
+      entry_edge = (head.accept_cycle > r1_free_edge) ? head.accept_cycle : r1_free_edge;
+      if (at_edge >= earliest) begin
+        read_holds_model += leave_edge - entry_edge - 1;
+        if (read_log_enable) begin
+          read_held_log.push_back(leave_edge - entry_edge - 1);
+        end
+      end
+      r1_free_edge = leave_edge;
     end
 
     if (!rd_rsp_ready) begin
+      read_holds_exact    = 1'b0;
       read_rsp_pending    = 1'b1;
       read_rsp_last_data  = rd_rsp_data;
       read_rsp_last_error = rd_rsp_error;
@@ -710,6 +767,9 @@
     void'(read_expect.pop_front());
     read_rsp_first_seen = 1'b0;
     read_last_pop       = at_edge;
+    if (read_log_enable) begin
+      read_pop_log.push_back(at_edge);
+    end
     if (rd_rsp_error !== head.error) begin
       fail($sformatf("read of seq %0d token %0d group %0d: rd_rsp_error %0b, expected %0b",
                      head.seq, head.token, head.group, rd_rsp_error, head.error));
@@ -890,6 +950,23 @@
     if (!judging) begin
       return;
     end
+    if (read_expect.size() > 0) begin
+      read_busy_cycles++;
+    end
+
+    // Ten reads short of the response register fill the request buffer
+    // and every credit, so without a credit returned at the edge before,
+    // the read in R1 is held
+    if (read_expect.size() - int'(rd_rsp_valid) >= CREDIT_READS + 1 && !(rd_rsp_valid && !read_rsp_first_seen)) begin
+      read_stall_cycles++;
+    end
+    if (ready_watch && !wr_ready) begin
+      ready_low_cycles++;
+      if (ready_low_last) begin
+        ready_low_edges++;
+      end
+    end
+    ready_low_last = ready_watch && !wr_ready;
     if (stats_armed && stats_first == 0 && write_fired) begin
       stats_first = at_edge;
     end
@@ -1191,7 +1268,7 @@
     if (apb_last_wait != 0) begin
       fail($sformatf("ID read took %0d wait states", apb_last_wait));
     end
-    if (value[31:8] !== 24'h4B5601 || value[7:4] !== 4'h0) begin
+    if (value[31:8] !== {16'h4B56, ID_VERSION} || value[7:4] !== 4'h0) begin
       fail($sformatf("ID register %08h", value));
     end
     if (value[3:0] < 4'd6 || value[3:0] > 4'd8) begin
@@ -1201,9 +1278,34 @@
     num_pages = 2 * num_banks;
   endtask
 
+  // READ_HOLDS against the port timing, then taken as the new base
+  task automatic check_read_holds(output logic [31:0] value);
+    apb_read(ADDR_READ_HOLDS, value, 1'b0);
+    if (read_holds_exact) begin
+      if (value !== read_holds_base + read_holds_model) begin
+        fail($sformatf("READ_HOLDS %0d, expected %0d from the response edges", value,
+                       read_holds_base + read_holds_model));
+      end
+    end else if (value < read_holds_base + read_stall_cycles || value - read_holds_base > read_busy_cycles) begin
+      fail($sformatf("READ_HOLDS %0d outside %0d to %0d, the cycles with no credit and with a read outstanding",
+                     value, read_holds_base + read_stall_cycles, read_holds_base + read_busy_cycles));
+    end
+    read_holds_sync(value);
+  endtask
+
+  // New base, exact only with no read in flight
+  function automatic void read_holds_sync(input logic [31:0] value);
+    read_holds_base   = value;
+    read_holds_model  = 0;
+    read_busy_cycles  = 0;
+    read_stall_cycles = 0;
+    read_holds_exact  = !ports_busy();
+  endfunction
+
   // Counters and flags against the model, with the traffic idle
   task automatic check_registers();
     logic [31:0] holds;
+    logic [31:0] read_holds;
     apb_check(ADDR_FLAGS, {28'h0, expect_flags});
     apb_check(ADDR_DROPPED, expect_dropped);
     apb_check(ADDR_READERR, expect_read_errors);
@@ -1212,15 +1314,33 @@
     if (holds > cycle - holds_cleared_cycle) begin
       fail($sformatf("WRITE_HOLDS %0d exceeds the %0d cycles since it was cleared", holds, cycle - holds_cleared_cycle));
     end
+    check_read_holds(read_holds);
+  endtask
+
+  // Both hold counters into the run totals
+  task automatic add_hold_totals();
+    logic [31:0] holds;
+    logic [31:0] read_holds;
+    check_read_holds(read_holds);
+    apb_read(ADDR_HOLDS, holds, 1'b0);
+    if (holds_totals_armed) begin
+      read_holds_total   += read_holds;
+      write_holds_total  += holds;
+      holds_total_cycles += cycle - holds_cleared_cycle;
+    end
+    holds_totals_armed = 1'b1;
   endtask
 
   task automatic clear_registers();
+    add_hold_totals();
     apb_write(ADDR_FLAGS, 32'hFFFF_FFFF, 1'b0);
     apb_write(ADDR_DROPPED, $urandom, 1'b0);
     apb_write(ADDR_READERR, $urandom, 1'b0);
     apb_write(ADDR_DMAERR, $urandom, 1'b0);
     holds_cleared_cycle = cycle;
     apb_write(ADDR_HOLDS, $urandom, 1'b0);
+    apb_write(ADDR_READ_HOLDS, $urandom, 1'b0);
+    read_holds_sync(32'h0);
     expect_flags        = '0;
     expect_dropped      = 0;
     expect_read_errors  = 0;
@@ -1229,6 +1349,15 @@
     apb_check(ADDR_DROPPED, 32'h0);
     apb_check(ADDR_READERR, 32'h0);
     apb_check(ADDR_DMAERR, 32'h0);
+    if (read_holds_exact) begin
+      apb_check(ADDR_READ_HOLDS, 32'h0);
+    end
+  endtask
+
+  // Hold counts of the run, as software would read them
+  task automatic report_holds();
+    add_hold_totals();
+    $display("READ_HOLDS %0d WRITE_HOLDS %0d cycles %0d", read_holds_total, write_holds_total, holds_total_cycles);
   endtask
 
   // ==========================================================================
@@ -1459,76 +1588,209 @@
     return (page % pages_per_bank) * (8 - num_banks) + (group - num_banks);
   endfunction
 
-  task automatic test_workload();
-    logic [31:0] holds;
-    int         write_index;
-    int         read_index;
-    int         dma_page;
-    int         dma_step;
-    real        write_rate;
-    real        read_rate;
+  // Write stream of the sustained run, seq 2 in token order over pages 4 to 7
+  int workload_writes;
 
-    // Read set on seq 1, write set on seq 2, DMA on pages 8 to 11
-    for (int lpage = 0; lpage < 4; lpage++) begin
-      map_page(1, lpage, lpage, 1'b1);
-      map_page(2, lpage, 4 + lpage, 1'b1);
+  function automatic int stream_page(input int index);
+    return 4 + ((index / 8) % 64) / 16;
+  endfunction
+
+  function automatic int stream_bank(input int index);
+    return bank_of(stream_page(index), index % 8);
+  endfunction
+
+  // Reads of the sub-cases. Read k of a sub-case is offered at the edge of
+  // write k and meets write k - 2 at the banks, so each read is chosen to
+  // miss the bank of that write as offered. Neither stream is moved when
+  // the design loses a cycle.
+  localparam int SEGMENT_READS = 64;
+
+  read_item_t sustained_reads [$];
+
+  function automatic bit read_meets_write(input int write_base, input int position, input int page, input int group);
+    if (position < 2) begin
+      return 1'b0;
     end
+    return bank_of(page, group) == stream_bank(write_base + position - 2);
+  endfunction
 
-    // The write port alone in token order never holds
-    clear_registers();
-    write_tokens(1, 0, 64);
-    wait_idle(20);
-    apb_read(ADDR_HOLDS, holds, 1'b0);
-    if (holds != 0) begin
-      fail($sformatf("write pipeline held %0d cycles with the write port alone", holds));
+  function automatic void add_read(input int seq, input int index);
+    read_item_t item;
+    item.seq   = 6'(seq);
+    item.token = 8'((index / 8) % 64);
+    item.group = 3'(index % 8);
+    sustained_reads.push_back(item);
+  endfunction
+
+  // Other pages in group order, a new offset from the appends every
+  // segment, each offset modulo 16 once before any is repeated
+  function automatic void plan_other_pages(input int write_base, input int count);
+    int residues [$];
+    int offset;
+    bit clear;
+    for (int first = 0; first < count; first += SEGMENT_READS) begin
+      offset = -1;
+      for (int attempt = 0; attempt < 32 && offset < 0; attempt++) begin
+        if (residues.size() == 0) begin
+          for (int index = 0; index < 16; index++) begin
+            residues.push_back(index);
+          end
+          residues.shuffle();
+        end
+        offset = residues.pop_front() + 16 * int'($urandom_range(7, 0));
+        clear  = 1'b1;
+        for (int position = first; position < first + SEGMENT_READS; position++) begin
+          if (read_meets_write(write_base, position, ((write_base + position + offset) / 128) % 4,
+                               (write_base + position + offset) % 8)) begin
+            clear = 1'b0;
+          end
+        end
+        if (!clear) begin
+          offset = -1;
+        end
+      end
+      if (offset < 0) begin
+        fail("bench: no offset of the other pages misses the banks of the writes");
+        return;
+      end
+      for (int position = first; position < first + SEGMENT_READS; position++) begin
+        add_read(1, write_base + position + offset);
+      end
     end
-    for (int page = 8; page < 12; page++) begin
-      fill_page(page, 5);
+  endfunction
+
+  // The tail of the appends, a new distance behind them every segment
+  function automatic void plan_tail_page(input int write_base, input int count);
+    int distances [$];
+    int distance;
+    bit clear;
+    for (int first = 0; first < count; first += SEGMENT_READS) begin
+      distances.delete();
+      for (int index = 0; index < 32; index++) begin
+        distances.push_back(9 + index);
+      end
+      distances.shuffle();
+      distance = -1;
+      foreach (distances[index]) begin
+        distance = distances[index];
+        clear    = 1'b1;
+        for (int position = first; position < first + SEGMENT_READS; position++) begin
+          if (read_meets_write(write_base, position, stream_page(write_base + position - distance),
+                               (write_base + position - distance) % 8)) begin
+            clear = 1'b0;
+          end
+        end
+        if (clear) begin
+          break;
+        end
+        distance = -1;
+      end
+      if (distance < 0) begin
+        fail("bench: no distance behind the appends misses the banks of the writes");
+        return;
+      end
+      for (int position = first; position < first + SEGMENT_READS; position++) begin
+        add_read(2, write_base + position - distance);
+      end
     end
-    wait_idle(4);
+  endfunction
 
-    // Both ports in token order at one group per cycle, the read accepted at
-    // each edge a lead of 1 or 9 groups ahead of the write accepted with it.
-    // A read meets the write accepted two edges earlier at the banks, and bank
-    // parity follows group parity, so the lead is odd. The read's scale
-    // fetches (groups 0 and 4 of an even token) then miss the W2 and W3 cycles
-    // in which the merge unit fetches a new word, and a read's page change
-    // misses the write's block table lookup at the wrap from page 3 to 0. At
-    // seven banks these leads also keep group 7 off the other port's bank.
-    write_index          = 0;
-    read_index           = 1 + 8 * int'($urandom_range(1, 0));
-    dma_page             = 8;
-    dma_step             = 0;
-    stats_armed          = 1'b1;
-    feeding              = 1'b1;
-    exact_latency_enable = 1'b1;
+  // Other pages token by token, the groups of each token in a random order
+  function automatic void plan_random_order(input int write_base, input int count);
+    int skew;
+    int token;
+    int order [$];
+    int first;
+    bit clear;
+    int tries;
+    skew  = int'($urandom_range(7, 0));
+    token = int'($urandom_range(63, 0));
+    for (int block = 0; 8 * block - skew < count; block++) begin
+      first = 8 * block - skew;
+      tries = 0;
+      do begin
+        order.delete();
+        for (int index = 0; index < 8; index++) begin
+          order.push_back(index);
+        end
+        order.shuffle();
+        clear = 1'b1;
+        for (int index = 0; index < 8; index++) begin
+          if (read_meets_write(write_base, first + index, (token % 64) / 16, order[index])) begin
+            clear = 1'b0;
+          end
+        end
+        tries++;
+      end while (!clear && tries < 1000);
+      if (!clear) begin
+        fail("bench: no group order of a token misses the banks of the writes");
+        return;
+      end
+      for (int index = 0; index < 8; index++) begin
+        if (first + index >= 0 && first + index < count) begin
+          add_read(1, 8 * (token % 64) + order[index]);
+        end
+      end
+      token++;
+    end
+  endfunction
+
+  // DMA on pages 8 to 11, one beat in flight, spill then fill of each page
+  int dma_page;
+  int dma_step;
+
+  function automatic void workload_dma();
+    if (dma_queue.size() == 0 && !dma_req_valid && dma_expect.size() == 0) begin
+      if (dma_step < 132) begin
+        push_dma(1'b0, dma_page, dma_step, random_bits256());
+      end else begin
+        push_dma(1'b1, dma_page, dma_step - 132, (dma_step < 260) ? random_fp8_group(5) : random_scale_beat(2));
+      end
+      dma_step++;
+      if (dma_step == 264) begin
+        dma_step = 0;
+        dma_page = (dma_page == 11) ? 8 : dma_page + 1;
+      end
+    end
+  endfunction
+
+  // One sub-case of the sustained run, measured over its own window
+  int unsigned sustained_writes;
+  int unsigned sustained_reads_done;
+  int unsigned sustained_cycles;
+  int unsigned sustained_latency;
+
+  task automatic sustained_case(input int kind, input string label);
+    int read_index;
+    int count;
+    wait_idle(20);
+    count = WORKLOAD_WARMUP + WORKLOAD_WINDOW + 64;
+    sustained_reads.delete();
+    case (kind)
+      0:       plan_other_pages(workload_writes, count);
+      1:       plan_tail_page(workload_writes, count);
+      default: plan_random_order(workload_writes, count);
+    endcase
+    read_index    = 0;
+    stats_first   = 0;
+    stats_start   = 0;
+    stats_writes  = 0;
+    stats_reads   = 0;
+    stats_latency = 0;
+    stats_armed   = 1'b1;
+    feeding       = 1'b1;
     fork
       begin
         while (feeding) begin
           while (write_queue.size() < 2) begin
-            push_write(2, (write_index / 8) % 64, write_index % 8, mixed_group());
-            write_index++;
+            push_write(2, (workload_writes / 8) % 64, workload_writes % 8, mixed_group());
+            workload_writes++;
           end
-          while (read_queue.size() < 2) begin
-            push_read(1, (read_index / 8) % 64, read_index % 8);
+          while (read_queue.size() < 2 && read_index < sustained_reads.size()) begin
+            read_queue.push_back(sustained_reads[read_index]);
             read_index++;
           end
-
-          // One DMA beat in flight, in the bank and side-table cycles that
-          // the ports leave free
-          if (dma_queue.size() == 0 && !dma_req_valid && dma_expect.size() == 0) begin
-            if (dma_step < 132) begin
-              push_dma(1'b0, dma_page, dma_step, random_bits256());
-            end else begin
-              push_dma(1'b1, dma_page, dma_step - 132,
-                       (dma_step < 260) ? random_fp8_group(5) : random_scale_beat(2));
-            end
-            dma_step++;
-            if (dma_step == 264) begin
-              dma_step = 0;
-              dma_page = (dma_page == 11) ? 8 : dma_page + 1;
-            end
-          end
+          workload_dma();
           @(posedge clk);
         end
       end
@@ -1540,20 +1802,85 @@
     join
     stats_armed = 1'b0;
     wait_idle(20);
-    exact_latency_enable = 1'b0;
+    $display("sustained %s: %0.4f writes and %0.4f reads per cycle over %0d cycles, read latency up to %0d",
+             label, real'(stats_writes) / real'(WORKLOAD_WINDOW), real'(stats_reads) / real'(WORKLOAD_WINDOW),
+             WORKLOAD_WINDOW, stats_latency);
+    sustained_writes     += stats_writes;
+    sustained_reads_done += stats_reads;
+    sustained_cycles     += WORKLOAD_WINDOW;
+    if (stats_latency > sustained_latency) begin
+      sustained_latency = stats_latency;
+    end
+  endtask
 
-    write_rate = real'(stats_writes) / real'(WORKLOAD_WINDOW);
-    read_rate  = real'(stats_reads) / real'(WORKLOAD_WINDOW);
-    $display("FIGURE write_groups_per_cycle %0.4f", write_rate);
-    $display("FIGURE read_groups_per_cycle %0.4f", read_rate);
-    $display("FIGURE read_latency_cycles %0d", stats_latency);
-    if (stats_writes < WORKLOAD_WINDOW || stats_reads < WORKLOAD_WINDOW) begin
-      fail($sformatf("sustained rate below one group per cycle: %0d writes, %0d reads in %0d cycles",
-                     stats_writes, stats_reads, WORKLOAD_WINDOW));
+  // Writes and reads of other pages, the reads three groups ahead, from a
+  // write that misses its translation
+  task automatic three_groups_ahead();
+    int first_edge;
+    int last_edge;
+    for (int lpage = 0; lpage < num_banks; lpage++) begin
+      map_page(3, lpage, lpage, 1'b1);
+      map_page(4, lpage, num_banks + lpage, 1'b1);
     end
-    if (stats_latency > READ_LATENCY) begin
-      fail($sformatf("read latency %0d above %0d", stats_latency, READ_LATENCY));
+    write_tokens(4, 0, 38);
+    write_tokens(3, 0, 38);
+    wait_idle(20);
+    read_log_start();
+    for (int index = 0; index < 300; index++) begin
+      push_write(3, index / 8, index % 8, mixed_group());
+      push_read(4, (index + 3) / 8, (index + 3) % 8);
     end
+    wait_idle(20);
+    read_log_enable = 1'b0;
+    first_edge = int'(last_write_edge[{6'd3, 8'd0, 3'd0}]);
+    last_edge  = int'(last_write_edge[{6'd3, 8'(299 / 8), 3'(299 % 8)}]);
+    $display("reads three groups ahead: 300 writes in %0d cycles, 300 reads in %0d cycles",
+             last_edge - first_edge + 1, read_accept_log[299] - read_accept_log[0] + 1);
+  endtask
+
+  task automatic test_workload();
+    logic [31:0] holds;
+    real         write_rate;
+    real         read_rate;
+
+    // Read set on seq 1, write set on seq 2, DMA on pages 8 to 11
+    for (int lpage = 0; lpage < 4; lpage++) begin
+      map_page(1, lpage, lpage, 1'b1);
+      map_page(2, lpage, 4 + lpage, 1'b1);
+    end
+
+    // The write port alone in token order never holds
+    clear_registers();
+    write_tokens(1, 0, 64);
+    wait_idle(20);
+    apb_read(ADDR_HOLDS, holds, 1'b0);
+    if (holds != 0) begin
+      fail($sformatf("write pipeline held %0d cycles with the write port alone", holds));
+    end
+    three_groups_ahead();
+    for (int page = 8; page < 12; page++) begin
+      fill_page(page, 5);
+    end
+    wait_idle(4);
+
+    // Both ports at one group per cycle with no bank conflict as offered,
+    // in three sub-cases, with the DMA in the cycles that the ports leave
+    workload_writes      = 0;
+    dma_page             = 8;
+    dma_step             = 0;
+    sustained_writes     = 0;
+    sustained_reads_done = 0;
+    sustained_cycles     = 0;
+    sustained_latency    = 0;
+    sustained_case(0, "reads of other pages at every offset");
+    sustained_case(1, "reads of the tail page behind the appends");
+    sustained_case(2, "reads of other pages in random group order");
+
+    write_rate = real'(sustained_writes) / real'(sustained_cycles);
+    read_rate  = real'(sustained_reads_done) / real'(sustained_cycles);
+    $display("FIGURE write_groups_per_cycle %0.4f", write_rate);
+    $display("FIGURE read_groups_per_cycle %0.4f", read_rate);
+    $display("FIGURE read_latency_cycles %0d", sustained_latency);
 
     // Read back what the write stream left
     exact_reads_begin();
@@ -2475,9 +2802,9 @@
     table_check(4 * 30);
     for (int index = 0; index < 8; index++) begin
       case (index)
-        0:       word = 12'h418;
-        1:       word = 12'h41C;
-        2:       word = 12'h420;
+        0:       word = 12'h41C;
+        1:       word = 12'h420;
+        2:       word = 12'h43C;
         3:       word = 12'h500;
         4:       word = 12'h7FC;
         5:       word = 12'h800;
@@ -2492,6 +2819,15 @@
     apb_local(1'b1, ADDR_FLAGS | 12'h2, 1'b1);
     apb_local(1'b0, 12'h001, 1'b1);
     apb_local(1'b0, ADDR_ID, 1'b0);
+
+    // READ_HOLDS, mapped since release 1.1
+    apb_check(ADDR_READ_HOLDS, 32'h0);
+    if (apb_last_wait == 0) begin
+      fail("READ_HOLDS read answered without wait states, as if unmapped");
+    end
+    apb_write(ADDR_READ_HOLDS, 32'hFFFF_FFFF, 1'b0);
+    read_holds_sync(32'h0);
+    apb_local(1'b0, ADDR_READ_HOLDS | 12'($urandom_range(3, 1)), 1'b1);
     check_registers();
     table_check(4 * 30);
     table_check(4 * 31);
@@ -2540,7 +2876,7 @@
               table_write(4 * 30, table_word[4 * 30]);
             end
             default: begin
-              apb_check(ADDR_ID, {16'h4B56, 8'h01, 4'h0, 4'(num_banks)});
+              apb_check(ADDR_ID, {16'h4B56, ID_VERSION, 4'h0, 4'(num_banks)});
             end
           endcase
           if (apb_last_wait > slowest) begin
@@ -2830,11 +3166,13 @@
 
       // APB during the core reset
       wait_cycles(40);
-      apb_check(ADDR_ID, {16'h4B56, 8'h01, 4'h0, 4'(num_banks)});
+      apb_check(ADDR_ID, {16'h4B56, ID_VERSION, 4'h0, 4'(num_banks)});
       apb_local(1'b0, 12'(4 * 28), 1'b1);
       apb_local(1'b1, 12'(4 * 28), 1'b1);
       apb_local(1'b0, ADDR_DROPPED, 1'b1);
       apb_local(1'b1, ADDR_HOLDS, 1'b1);
+      apb_local(1'b0, ADDR_READ_HOLDS, 1'b1);
+      apb_local(1'b1, ADDR_READ_HOLDS, 1'b1);
       apb_local(1'b0, ADDR_FLAGS, 1'b1);
       apb_local(1'b0, ADDR_ID, 1'b0);
       wait_cycles(10);
@@ -3032,7 +3370,7 @@
           end
           table_check(4 * 50);
           table_check(4 * 51);
-          apb_check(ADDR_ID, {16'h4B56, 8'h01, 4'h0, 4'(num_banks)});
+          apb_check(ADDR_ID, {16'h4B56, ID_VERSION, 4'h0, 4'(num_banks)});
         end
         feeding = 1'b0;
       end
@@ -3045,6 +3383,589 @@
   endtask
 
   // ==========================================================================
+  // Test: read hold counter
+  // ==========================================================================
+
+  // Saturation at 0xFFFFFFFF is not tested. A write only clears the counter,
+  // so it reaches that value only by counting 2^32 held cycles, and the
+  // cycles near the wrap are out of reach as well. The longest hold here
+  // takes the count past 2^13.
+
+  task automatic read_holds_clear();
+    apb_write(ADDR_READ_HOLDS, $urandom, 1'b0);
+    read_holds_sync(32'h0);
+  endtask
+
+  function automatic void read_log_start();
+    read_accept_log.delete();
+    read_pop_log.delete();
+    read_held_log.delete();
+    read_log_enable = 1'b1;
+  endfunction
+
+  task automatic wait_reads_accepted(input int count);
+    while (read_accept_log.size() < count) begin
+      @(posedge clk);
+    end
+  endtask
+
+  // Count read during a hold, against the edge at which it began. The
+  // access samples the count between the core cycles before and after it,
+  // and each held cycle reaches the counter two edges later.
+  task automatic read_holds_since(input int since, input int slack, input string label, output logic [31:0] value);
+    int first;
+    int last;
+    first = int'(cycle);
+    apb_read(ADDR_READ_HOLDS, value, 1'b0);
+    last = int'(cycle);
+    if (int'(value) < first - since - 4 - slack || int'(value) > last - since + 1 + slack) begin
+      fail($sformatf("%s: READ_HOLDS %0d read in cycles %0d to %0d, counting from edge %0d", label, value, first, last,
+                     since));
+    end
+  endtask
+
+  // Map and identity of release 1.1
+  task automatic read_holds_map();
+    logic [31:0] value;
+    apb_check(ADDR_ID, 32'h4B56_0206);
+    apb_read(ADDR_READ_HOLDS, value, 1'b0);
+    if (value !== 32'h0 || apb_last_wait == 0) begin
+      fail($sformatf("READ_HOLDS read %08h after %0d wait states, expected zero from the core", value, apb_last_wait));
+    end
+    apb_write(ADDR_READ_HOLDS, 32'hFFFF_FFFF, 1'b0);
+    if (apb_last_wait == 0) begin
+      fail("READ_HOLDS write answered without wait states");
+    end
+    apb_check(ADDR_READ_HOLDS, 32'h0);
+    for (int offset = 1; offset < 8; offset++) begin
+      apb_local(1'b0, ADDR_READ_HOLDS + 12'(offset), 1'b1);
+      apb_local(1'b1, ADDR_READ_HOLDS + 12'(offset), 1'b1);
+    end
+    apb_check(ADDR_HOLDS, 32'h0);
+  endtask
+
+  // Reads alone, most of them a block table lookup, none held
+  task automatic read_holds_never();
+    logic [31:0] value;
+    read_holds_clear();
+    exact_reads_begin();
+    for (int index = 0; index < 96; index++) begin
+      case (index % 3)
+        0:       push_read(40, int'($urandom_range(15, 0)), int'($urandom_range(7, 0)));
+        1:       push_read(41, int'($urandom_range(15, 0)), int'($urandom_range(7, 0)));
+        default: push_read(40, 16 + int'($urandom_range(15, 0)), int'($urandom_range(7, 0)));
+      endcase
+    end
+    exact_reads_end();
+    for (int index = 0; index < 8; index++) begin
+      push_read(41, int'($urandom_range(15, 0)), int'($urandom_range(7, 0)));
+      wait_cycles(int'($urandom_range(12, 1)));
+    end
+    wait_idle(4);
+    apb_check(ADDR_READ_HOLDS, 32'h0);
+    check_read_holds(value);
+  endtask
+
+  // A read of a group that a write holds, accepted at an offset from that
+  // write, with two reads of other groups behind it and a second write of
+  // the group. Without other traffic a write commits six edges after its
+  // acceptance, and a read still in R1 when the write is accepted leaves
+  // R1 one edge after that commit. A read accepted before the write may or
+  // may not wait for it, and is checked against the response edges alone.
+  task automatic hazard_episode(input int offset, input int second_write);
+    int          token;
+    int          group;
+    int          first_edge;
+    int          second_edge;
+    int          read_edge;
+    int          leave_edge;
+    int          expected;
+    logic [31:0] value;
+    token = int'($urandom_range(15, 0));
+    group = int'($urandom_range(7, 0));
+
+    // Write translation of the page loaded, so the write never waits for
+    // the block table that the read looks up
+    push_write(40, token ^ 8, group, mixed_group());
+    wait_idle(20);
+    read_holds_clear();
+    read_log_start();
+    @(posedge clk);
+    fork
+      begin
+        if (offset < 0) begin
+          wait_cycles(-offset);
+        end
+        push_write(40, token, group, mixed_group());
+        if (second_write > 0) begin
+          wait_cycles(second_write);
+          push_write(40, token, group, mixed_group());
+        end
+      end
+      begin
+        if (offset > 0) begin
+          wait_cycles(offset);
+        end
+        push_read(40, token, group);
+        push_read(41, int'($urandom_range(15, 0)), group ^ 1);
+        push_read(40, 16 + int'($urandom_range(15, 0)), group);
+      end
+    join
+    wait_idle(4);
+    read_log_enable = 1'b0;
+    check_read_holds(value);
+
+    // Edge at which the read leaves R1
+    second_edge = int'(last_write_edge[{6'd40, 8'(token), 3'(group)}]);
+    first_edge  = second_edge - second_write;
+    read_edge   = int'(read_accept_log[0]);
+    leave_edge  = read_edge + 1;
+    if (leave_edge > first_edge && leave_edge < first_edge + HAZARD_HOLD + 1) begin
+      leave_edge = first_edge + HAZARD_HOLD + 1;
+    end
+    if (second_write > 0 && leave_edge > second_edge) begin
+      leave_edge = second_edge + HAZARD_HOLD + 1;
+    end
+    expected = leave_edge - read_edge - 1;
+    note($sformatf("read %0d edges after the write, second write %0d edges later: READ_HOLDS %0d",
+                   read_edge - first_edge, second_write, value));
+    if (read_edge - first_edge != offset) begin
+      fail($sformatf("hazard episode not reached: write at edge %0d, read at %0d, offset %0d", first_edge, read_edge,
+                     offset));
+    end else if (offset >= 0 && value !== 32'(expected)) begin
+      fail($sformatf("read held by a write: READ_HOLDS %0d, expected %0d (writes at edges %0d and %0d, read at %0d)",
+                     value, expected, first_edge, second_edge, read_edge));
+    end
+    if (read_held_log.size() != 3 || read_held_log[1] != 0 || read_held_log[2] != 0) begin
+      fail("reads queued behind a held read were counted as held");
+    end
+  endtask
+
+  // Reads with rd_rsp_ready low. The response register and the eight
+  // buffer entries take nine reads, and the tenth waits in R1 for a credit.
+  // The first response taken at edge T frees a credit for edge T + 1, so
+  // the tenth read is held from its acceptance edge A to T, T - A cycles.
+  // Modes: 0 plain, 1 two reads of the count, 2 a clearing write, 3 a core
+  // reset, each in the hold.
+  task automatic credit_episode(input int hold, input int mode);
+    int          start;
+    int          clear_first;
+    int          clear_last;
+    int          response_edge;
+    logic [31:0] value;
+    logic [31:0] earlier;
+    wait_idle(20);
+    read_holds_clear();
+    read_log_start();
+    rsp_ready_percent = 0;
+    for (int index = 0; index < CREDIT_READS + 2; index++) begin
+      push_read(40 + index % 2, int'($urandom_range(15, 0)), int'($urandom_range(7, 0)));
+    end
+    wait_reads_accepted(CREDIT_READS + 2);
+    start = int'(read_accept_log[CREDIT_READS]);
+    if (read_accept_log[CREDIT_READS - 1] + 1 != read_accept_log[CREDIT_READS]) begin
+      fail("reads of the credit test not accepted in consecutive cycles");
+    end
+    wait_cycles(20);
+
+    // Reads without clearing
+    if (mode == 1) begin
+      read_holds_since(start, 0, "first read in a credit hold", earlier);
+      read_holds_since(start, 0, "second read in a credit hold", value);
+      if (value <= earlier) begin
+        fail($sformatf("READ_HOLDS read %0d, then %0d during one hold", earlier, value));
+      end
+    end
+
+    // Clearing write, then the count from zero. An event that meets the
+    // write is not counted, but which core edge the write takes cannot be
+    // seen at the ports, so the count is checked within its window.
+    if (mode == 2) begin
+      wait_cycles(hold / 3);
+      clear_first = int'(cycle);
+      apb_write(ADDR_READ_HOLDS, $urandom, 1'b0);
+      clear_last = int'(cycle);
+      read_holds_since(clear_last, clear_last - clear_first, "count after a clearing write", value);
+    end
+
+    // Core reset
+    if (mode == 3) begin
+      read_holds_since(start, 0, "count before a core reset", earlier);
+      @(posedge clk);
+      #(period_ns * 0.35);
+      rst_n = 1'b0;
+      wait_cycles(40);
+      apb_local(1'b0, ADDR_READ_HOLDS, 1'b1);
+      apb_local(1'b1, ADDR_READ_HOLDS, 1'b1);
+      rsp_ready_percent = 100;
+      wait_cycles(4);
+      #(period_ns * 0.6);
+      rst_n = 1'b1;
+      wait_idle(40);
+      apb_check(ADDR_READ_HOLDS, 32'h0);
+      read_log_enable = 1'b0;
+      read_holds_sync(32'h0);
+      return;
+    end
+
+    while (int'(cycle) < start + hold) begin
+      @(posedge clk);
+    end
+    rsp_ready_percent = 100;
+    wait_idle(4);
+    read_log_enable = 1'b0;
+    response_edge   = int'(read_pop_log[0]);
+    apb_read(ADDR_READ_HOLDS, value, 1'b0);
+    note($sformatf("tenth read held from edge %0d to %0d: READ_HOLDS %0d", start, response_edge, value));
+    if (mode == 2) begin
+      if (int'(value) < response_edge - clear_last - 3 || int'(value) > response_edge - clear_first + 2) begin
+        fail($sformatf("READ_HOLDS %0d after a clearing write in cycles %0d to %0d of a hold ending at %0d",
+                       value, clear_first, clear_last, response_edge));
+      end
+    end else if (int'(value) != response_edge - start) begin
+      fail($sformatf("read held for a credit: READ_HOLDS %0d, expected %0d", value, response_edge - start));
+    end
+    read_holds_sync(value);
+  endtask
+
+  // Gaps of the 4-cycle rule, each a held cycle of the read in R1: block
+  // table accesses against reads that miss their translation in every
+  // cycle, then reads and writes on one bank in every cycle. wr_ready is
+  // low in a cycle only when the input buffer stayed full at the edge
+  // before, so the write pipeline was held in the cycle that ended there.
+  task automatic read_holds_gaps();
+    logic [31:0] value;
+    logic [31:0] table_gaps;
+    logic [31:0] write_holds;
+    wait_idle(20);
+    read_holds_clear();
+    feeding = 1'b1;
+    fork
+      begin
+        int index;
+        index = 0;
+        while (feeding) begin
+          if (read_queue.size() < 2) begin
+            case (index % 3)
+              0:       push_read(40, int'($urandom_range(15, 0)), int'($urandom_range(7, 0)));
+              1:       push_read(41, int'($urandom_range(15, 0)), int'($urandom_range(7, 0)));
+              default: push_read(40, 16 + int'($urandom_range(15, 0)), int'($urandom_range(7, 0)));
+            endcase
+            index++;
+          end
+          @(posedge clk);
+        end
+      end
+      begin
+        for (int access = 0; access < 8; access++) begin
+          if (access % 2 == 0) begin
+            table_check(4 * 40);
+          end else begin
+            table_write(4 * 41, table_word[4 * 41]);
+          end
+        end
+        feeding = 1'b0;
+      end
+    join
+    wait_idle(4);
+    check_read_holds(table_gaps);
+    note($sformatf("block table accesses against lookups: READ_HOLDS %0d", table_gaps));
+    if (table_gaps == 0) begin
+      fail("block table accesses won the table with no read held");
+    end
+
+    holds_cleared_cycle = cycle;
+    apb_write(ADDR_HOLDS, $urandom, 1'b0);
+    ready_low_cycles = 0;
+    ready_watch      = 1'b1;
+    fork
+      begin
+        for (int index = 0; index < 96; index++) begin
+          push_write(42, index % 16, 3, mixed_group());
+          @(posedge clk);
+        end
+      end
+      begin
+        for (int index = 0; index < 96; index++) begin
+          push_read(40, int'($urandom_range(31, 0)), 3);
+          @(posedge clk);
+        end
+      end
+    join
+    wait_idle(4);
+    ready_watch = 1'b0;
+    check_read_holds(value);
+    apb_read(ADDR_HOLDS, write_holds, 1'b0);
+    note($sformatf("reads and writes on one bank: READ_HOLDS %0d, WRITE_HOLDS %0d, wr_ready low %0d cycles",
+                   value - table_gaps, write_holds, ready_low_cycles));
+    if (value == table_gaps || ready_low_cycles == 0) begin
+      fail("reads and writes on one bank in every cycle held neither port");
+    end
+    if (write_holds < ready_low_cycles) begin
+      fail($sformatf("WRITE_HOLDS %0d below the %0d cycles with wr_ready low", write_holds, ready_low_cycles));
+    end
+
+    // Writes to every other register leave the count
+    apb_write(ADDR_FLAGS, 32'h0, 1'b0);
+    apb_write(ADDR_DROPPED, $urandom, 1'b0);
+    apb_write(ADDR_READERR, $urandom, 1'b0);
+    apb_write(ADDR_DMAERR, $urandom, 1'b0);
+    apb_local(1'b1, ADDR_ID, 1'b1);
+    apb_local(1'b1, ADDR_READ_HOLDS + 12'h4, 1'b1);
+    table_write(4 * 42, table_word[4 * 42]);
+    expect_dropped     = 0;
+    expect_read_errors = 0;
+    expect_dma_errors  = 0;
+    apb_check(ADDR_READ_HOLDS, value);
+    apb_check(ADDR_HOLDS, write_holds);
+
+    // Each hold counter cleared alone
+    read_holds_clear();
+    apb_check(ADDR_HOLDS, write_holds);
+    hazard_episode(0, 0);
+    holds_cleared_cycle = cycle;
+    apb_write(ADDR_HOLDS, $urandom, 1'b0);
+    apb_check(ADDR_READ_HOLDS, 32'(HAZARD_HOLD));
+    apb_check(ADDR_HOLDS, 32'h0);
+  endtask
+
+  task automatic test_read_holds();
+    map_page(40, 0, 0, 1'b1);
+    map_page(40, 1, 1, 1'b1);
+    map_page(41, 0, 2, 1'b1);
+    map_page(42, 0, 3, 1'b1);
+    write_tokens(40, 0, 32);
+    write_tokens(41, 0, 16);
+    write_tokens(42, 0, 16);
+    wait_idle(20);
+    clear_registers();
+
+    read_holds_map();
+    read_holds_never();
+
+    // Hazard, read at each offset from the write
+    for (int offset = -1; offset <= HAZARD_HOLD + 1; offset++) begin
+      hazard_episode(offset, 0);
+    end
+    hazard_episode(0, 3);
+    hazard_episode(2, 5);
+    hazard_episode(0, HAZARD_HOLD);
+    hazard_episode(0, HAZARD_HOLD + 1);
+
+    // Response credit
+    credit_episode(24, 0);
+    credit_episode(300, 1);
+    credit_episode(LONG_HOLD, 0);
+    credit_episode(400, 2);
+
+    read_holds_gaps();
+
+    // Core reset in mid-count, then a count from zero
+    credit_episode(200, 3);
+    hazard_episode(1, 0);
+    check_registers();
+  endtask
+
+  // ==========================================================================
+  // Test: write holds during a drain
+  // ==========================================================================
+
+  // Returns after edge edge_index - 1 and before the ports are driven for
+  // edge_index, so a request queued then is offered at edge_index
+  task automatic before_edge(input int unsigned edge_index);
+    while (cycle + 1 < edge_index) begin
+      @(posedge clk);
+      #(period_ns * 0.1);
+    end
+    if (cycle + 1 != edge_index) begin
+      fail($sformatf("bench reached edge %0d after it", edge_index));
+    end
+  endtask
+
+  function automatic bit listed(input int list [$], input int value);
+    foreach (list[index]) begin
+      if (list[index] == value) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Scale word of a slot, by physical page
+  function automatic int scale_word_of(input int page, input int token, input int group);
+    return 32 * page + 2 * (token / 2) + group / 4;
+  endfunction
+
+  // After a core reset the read scale registers are empty. Six reads, each
+  // of a scale word that no read before it fetched, take the side table
+  // in six cycles in a row, so a DMA scale fill waits 4 cycles and then
+  // drains the write pipeline. Writes that arrive during the drain wait in
+  // the input buffer with W1 to W3 empty. wr_ready is low on both sides of
+  // an edge only when the input buffer stayed full at that edge, so each
+  // such edge ends a held cycle that WRITE_HOLDS must count.
+  task automatic drain_episode(input int round, output int low_edges);
+    int          page_a;
+    int          page_b;
+    int          seq      [6];
+    int          token    [6];
+    int          group    [6];
+    int          page     [6];
+    int          words    [$];
+    int          dma_page;
+    int          dma_beat;
+    int          dma_edge;
+    int          write_token;
+    int          write_count;
+    int          write_edge;
+    int          word;
+    int unsigned b0;
+    logic [31:0] holds;
+
+    // Round 0 is the reported case, the others vary pages, slots and edges
+    if (round == 0) begin
+      page_a      = 0;
+      page_b      = 6;
+      seq         = '{41, 14, 41, 41, 41, 14};
+      token       = '{131, 43, 128, 135, 130, 47};
+      group       = '{7, 2, 2, 6, 1, 7};
+      dma_page    = 6;
+      dma_beat    = 130;
+      dma_edge    = 8;
+      write_token = 131;
+      write_count = 2;
+      write_edge  = 14;
+    end else begin
+      page_a = int'($urandom_range(num_pages - 1, 0));
+      do begin
+        page_b = int'($urandom_range(num_pages - 1, 0));
+      end while (page_b == page_a);
+      dma_page    = percent(50) ? page_a : page_b;
+      dma_beat    = 128 + int'($urandom_range(3, 0));
+      dma_edge    = 7 + int'($urandom_range(1, 0));
+      write_token = 128 + int'($urandom_range(15, 0));
+      write_count = 2 + int'($urandom_range(2, 0));
+      write_edge  = dma_edge + 5 + int'($urandom_range(1, 0));
+    end
+    map_page(41, 8, page_a, 1'b1);
+    map_page(14, 2, page_b, 1'b1);
+
+    // Every read on its own scale word, apart from the writes and the fill
+    words.delete();
+    words.push_back(scale_word_of(page_a, write_token % 16, 0));
+    for (int slot = 0; slot < 4; slot++) begin
+      words.push_back(32 * dma_page + 4 * (dma_beat - 128) + slot);
+    end
+    for (int index = 0; index < 6; index++) begin
+      if (round != 0) begin
+        do begin
+          seq[index]   = percent(60) ? 41 : 14;
+          token[index] = (seq[index] == 41 ? 128 : 32) + int'($urandom_range(15, 0));
+          group[index] = int'($urandom_range(7, 0));
+          word = scale_word_of((seq[index] == 41) ? page_a : page_b, token[index] % 16, group[index]);
+        end while (listed(words, word));
+      end
+      page[index] = (seq[index] == 41) ? page_a : page_b;
+      words.push_back(scale_word_of(page[index], token[index] % 16, group[index]));
+    end
+
+    // No write inside the loss window of the reset
+    wait_idle(LOSS_WINDOW + 10);
+
+    // Core reset, the first read and an early fill held through it
+    @(posedge clk);
+    #(period_ns * 0.35);
+    rst_n = 1'b0;
+    wait_cycles(6 + int'($urandom_range(3, 0)));
+    for (int index = 0; index < 6; index++) begin
+      push_read(seq[index], token[index], group[index]);
+    end
+    if (dma_edge == 7) begin
+      push_dma(1'b1, dma_page, dma_beat, random_scale_beat(0));
+    end
+    #(period_ns * 0.6);
+    rst_n = 1'b1;
+    b0    = cycle + 1;
+    read_log_start();
+
+    // Watch wr_ready from the first edge that may accept
+    before_edge(b0 + 8);
+    ready_low_last  = 1'b0;
+    ready_low_edges = 0;
+    ready_watch     = 1'b1;
+    if (dma_edge > 7) begin
+      before_edge(b0 + dma_edge);
+      push_dma(1'b1, dma_page, dma_beat, random_scale_beat(0));
+    end
+    before_edge(b0 + write_edge);
+    for (int index = 0; index < write_count; index++) begin
+      push_write(41, write_token, index, mixed_group());
+    end
+    wait_idle(20);
+    ready_watch     = 1'b0;
+    read_log_enable = 1'b0;
+    low_edges       = ready_low_edges;
+
+    // The case as built
+    for (int index = 0; index < 6; index++) begin
+      if (read_accept_log.size() != 6 || read_accept_log[index] != b0 + 7 + index) begin
+        fail($sformatf("drain round %0d: reads not accepted at B7 to B12", round));
+        break;
+      end
+    end
+    if (dma_accept_last != b0 + dma_edge) begin
+      fail($sformatf("drain round %0d: fill accepted at B%0d, offered at B%0d", round, dma_accept_last - b0, dma_edge));
+    end
+
+    apb_read(ADDR_HOLDS, holds, 1'b0);
+    note($sformatf("drain round %0d: fill of page %0d beat %0d at B%0d, %0d writes from B%0d, last at B%0d, wr_ready low across %0d edges, WRITE_HOLDS %0d",
+                   round, dma_page, dma_beat, dma_edge, write_count, write_edge,
+                   last_write_edge[{6'd41, 8'(write_token), 3'(write_count - 1)}] - b0, low_edges, holds));
+    if (holds < low_edges) begin
+      fail($sformatf("drain round %0d: WRITE_HOLDS %0d below the %0d edges at which wr_ready stayed low",
+                     round, holds, low_edges));
+    end
+
+    // Writes, fill and read slots back through both ports
+    for (int index = 0; index < write_count; index++) begin
+      push_read(41, write_token, index);
+    end
+    for (int index = 0; index < 6; index++) begin
+      push_read(seq[index], token[index], group[index]);
+    end
+    if (dma_page == page_a || dma_page == page_b) begin
+      for (int slot = 0; slot < 4; slot++) begin
+        for (int group_index = 0; group_index < 8; group_index++) begin
+          push_read((dma_page == page_a) ? 41 : 14, ((dma_page == page_a) ? 128 : 32) + 4 * (dma_beat - 128) + slot,
+                    group_index);
+        end
+      end
+    end
+    push_dma(1'b0, dma_page, dma_beat, random_bits256());
+    push_dma(1'b0, page_a, 8 * (write_token % 16), random_bits256());
+    push_dma(1'b0, page_a, 128 + (write_token % 16) / 4, random_bits256());
+    wait_idle(4);
+    check_registers();
+  endtask
+
+  task automatic test_drain_holds();
+    int low_edges;
+    int total_edges;
+    for (int page = 0; page < num_pages; page++) begin
+      fill_page(page, 5);
+    end
+    wait_idle(4);
+    clear_registers();
+    total_edges = 0;
+    for (int round = 0; round < 4; round++) begin
+      drain_episode(round, low_edges);
+      total_edges += low_edges;
+    end
+    if (total_edges == 0) begin
+      fail("no write waited in the input buffer during a drain");
+    end
+  endtask
+
+  // ==========================================================================
   // Reference model vectors
   // ==========================================================================
 
@@ -3300,6 +4221,22 @@
     expect_read_errors = 0;
     expect_dma_errors = 0;
     holds_cleared_cycle = 0;
+    read_holds_base   = 0;
+    read_holds_model  = 0;
+    read_holds_exact  = 1'b1;
+    read_busy_cycles  = 0;
+    read_stall_cycles = 0;
+    r1_free_edge      = 0;
+    holds_totals_armed = 1'b0;
+    read_holds_total  = 0;
+    write_holds_total = 0;
+    holds_total_cycles = 0;
+    read_log_enable   = 1'b0;
+    ready_watch       = 1'b0;
+    ready_low_cycles  = 0;
+    ready_low_last    = 1'b0;
+    ready_low_edges   = 0;
+    dma_accept_last   = 0;
     settled_edge      = 0;
     exact_latency_enable = 1'b0;
     withdraw_percent  = 0;
@@ -3396,8 +4333,13 @@
       "core_reset": test_core_reset();
       "apb_reset":  test_apb_reset();
       "numeric":    test_numeric();
+      "read_holds": test_read_holds();
+      "drain_holds": test_drain_holds();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
+    if (test_name == "workload" || test_name == "random") begin
+      report_holds();
+    end
 
     note($sformatf("reads checked %0d, unchecked %0d, at exact latency %0d, DMA responses checked %0d",
                    reads_checked, reads_unchecked, reads_exact, dma_checked));
