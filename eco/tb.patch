diff -ru a/tb/kvc_tb.sv b/tb/kvc_tb.sv
--- a/tb/kvc_tb.sv
+++ b/tb/kvc_tb.sv
@@ -29,15 +29,20 @@
   localparam int  IDLE_TIMEOUT      = 6000;
   localparam int  WORKLOAD_WINDOW   = 2560;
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
@@ -202,6 +207,31 @@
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
@@ -518,6 +548,9 @@
         tainted = 1'b1;
       end
     end
+    if (read_log_enable) begin
+      read_accept_log.push_back(at_edge);
+    end
     first_after_reset  = core_reset_seen && core_high_edges == PORT_RELEASE_EDGE + 2;
     item.exact_latency = (exact_latency_enable || first_after_reset) && !tainted;
     read_expect.push_back(item);
@@ -634,6 +667,12 @@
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
@@ -653,6 +692,8 @@
     read_expect_t head;
     int unsigned  earliest;
     int unsigned  latency;
+    int unsigned  leave_edge;
+    int unsigned  entry_edge;
     bit           agrees;
 
     // Held response must stay
@@ -697,9 +738,21 @@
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
@@ -710,6 +763,9 @@
     void'(read_expect.pop_front());
     read_rsp_first_seen = 1'b0;
     read_last_pop       = at_edge;
+    if (read_log_enable) begin
+      read_pop_log.push_back(at_edge);
+    end
     if (rd_rsp_error !== head.error) begin
       fail($sformatf("read of seq %0d token %0d group %0d: rd_rsp_error %0b, expected %0b",
                      head.seq, head.token, head.group, rd_rsp_error, head.error));
@@ -890,6 +946,19 @@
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
+    end
     if (stats_armed && stats_first == 0 && write_fired) begin
       stats_first = at_edge;
     end
@@ -1191,7 +1260,7 @@
     if (apb_last_wait != 0) begin
       fail($sformatf("ID read took %0d wait states", apb_last_wait));
     end
-    if (value[31:8] !== 24'h4B5601 || value[7:4] !== 4'h0) begin
+    if (value[31:8] !== {16'h4B56, ID_VERSION} || value[7:4] !== 4'h0) begin
       fail($sformatf("ID register %08h", value));
     end
     if (value[3:0] < 4'd6 || value[3:0] > 4'd8) begin
@@ -1201,9 +1270,34 @@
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
@@ -1212,15 +1306,33 @@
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
@@ -1229,6 +1341,15 @@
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
@@ -2475,9 +2596,9 @@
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
@@ -2492,6 +2613,15 @@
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
@@ -2540,7 +2670,7 @@
               table_write(4 * 30, table_word[4 * 30]);
             end
             default: begin
-              apb_check(ADDR_ID, {16'h4B56, 8'h01, 4'h0, 4'(num_banks)});
+              apb_check(ADDR_ID, {16'h4B56, ID_VERSION, 4'h0, 4'(num_banks)});
             end
           endcase
           if (apb_last_wait > slowest) begin
@@ -2830,11 +2960,13 @@
 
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
@@ -3032,7 +3164,7 @@
           end
           table_check(4 * 50);
           table_check(4 * 51);
-          apb_check(ADDR_ID, {16'h4B56, 8'h01, 4'h0, 4'(num_banks)});
+          apb_check(ADDR_ID, {16'h4B56, ID_VERSION, 4'h0, 4'(num_banks)});
         end
         feeding = 1'b0;
       end
@@ -3045,6 +3177,390 @@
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
   // Reference model vectors
   // ==========================================================================
 
@@ -3300,6 +3816,19 @@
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
     settled_edge      = 0;
     exact_latency_enable = 1'b0;
     withdraw_percent  = 0;
@@ -3396,8 +3925,12 @@
       "core_reset": test_core_reset();
       "apb_reset":  test_apb_reset();
       "numeric":    test_numeric();
+      "read_holds": test_read_holds();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
+    if (test_name == "workload" || test_name == "random") begin
+      report_holds();
+    end
 
     note($sformatf("reads checked %0d, unchecked %0d, at exact latency %0d, DMA responses checked %0d",
                    reads_checked, reads_unchecked, reads_exact, dma_checked));
