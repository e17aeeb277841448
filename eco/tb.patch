--- a/tb/edt_tb.sv
+++ b/tb/edt_tb.sv
@@ -21,6 +21,8 @@
   localparam int COMMIT_MARGIN = 32;
 
   localparam int SETTLE_TIMEOUT = 150000;
+  // at about seven cycles per sweep step, a pass is then past tile 650 and far from its end
+  localparam int HIDDEN_CLEAR_DELAY = 10000;
   localparam int AXI_TIMEOUT = 64;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
@@ -55,6 +57,11 @@
   localparam int STATUS_MAP_DONE = 6;
 
   localparam int IRQ_OVERFLOW = 0;
+  localparam int IRQ_DRAINED = 3;
+
+  // the drain must be in IRQ_STATUS for a read whose address is taken this many cycles after the STATUS
+  // read that first shows STATUS bit 3 clear
+  localparam int DRAIN_EVENT_LIMIT = 16;
 
   // ports
 
@@ -303,7 +310,7 @@
     case (word_offset(address))
       ADDR_CTRL: return 32'h0000001F;
       ADDR_MARKS: return 32'h0FFF0FFF;
-      ADDR_IRQ_ENABLE: return 32'h00000007;
+      ADDR_IRQ_ENABLE: return 32'h0000000F;
       ADDR_CURVE_B1, ADDR_CURVE_B2, ADDR_CURVE_B3: return 32'h00007FFF;
       ADDR_MAP_ADDR: return 32'h00000FFF;
       default: return 32'h0000FFFF;
@@ -511,8 +518,52 @@
     end
   endtask
 
+  // one word written again and again, with a new handshake at every second ctrl_clk edge at most
+  task automatic bus_write_repeat(input int address, input logic [31:0] data, input int count);
+    int addresses;
+    int words;
+    int responses;
+    int waited;
+    ctrl_align();
+    addresses = 0;
+    words = 0;
+    responses = 0;
+    waited = 0;
+    s_axi_awaddr = 12'(address);
+    s_axi_wdata = data;
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_bready = 1'b1;
+    while (responses < count && !axi_abort) begin
+      ctrl_sample();
+      if (s_axi_bvalid === 1'b1) begin
+        if (s_axi_bresp !== RESP_OKAY) fail($sformatf("repeated write to %h: response %b", address, s_axi_bresp));
+        responses++;
+      end
+      if (s_axi_awvalid && s_axi_awready === 1'b1) addresses++;
+      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
+        words++;
+        last_write_edge = cycle + 1;
+      end
+      @(posedge clk);
+      #(drive_ns);
+      s_axi_awvalid = (addresses < count);
+      s_axi_wvalid = (words < count);
+      if (++waited > 2 * (4 * count + AXI_TIMEOUT)) fail($sformatf("repeated write to %h: no response", address));
+    end
+    if (cycle % 2 != 0) begin
+      @(posedge clk);
+      #(drive_ns);
+    end
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_bready = 1'b0;
+  endtask
+
   // one process owns the bus, so that the access tasks are expanded once
   bit axi_request;
+  int axi_request_count;
   bit axi_request_write;
   int axi_request_address;
   logic [31:0] axi_request_data;
@@ -523,9 +574,14 @@
 
   initial begin
     axi_request = 1'b0;
+    axi_request_count = 0;
     forever begin
       wait (axi_request);
-      if (axi_request_write)
+      if (axi_request_count > 0) begin
+        bus_write_repeat(axi_request_address, axi_request_data, axi_request_count);
+        axi_result_done = 1'b1;
+        axi_request_count = 0;
+      end else if (axi_request_write)
         bus_write(axi_request_address, axi_request_data, axi_request_strobe, axi_result_response, axi_result_done);
       else bus_read(axi_request_address, axi_result_data, axi_result_response, axi_result_done);
       axi_request = 1'b0;
@@ -541,6 +597,11 @@
     wait (!axi_request);
   endtask
 
+  task automatic axi_write_repeat(int address, logic [31:0] data, int count);
+    axi_request_count = count;
+    axi_access(1'b1, address, data, 4'hF);
+  endtask
+
   task automatic axi_write(input int address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit done);
     axi_access(1'b1, address, data, strobe);
@@ -580,7 +641,7 @@
     logic [31:0] data;
     logic [31:0] expected;
     reg_read_now(address, data);
-    if (word_offset(address) == ADDR_ID) expected = 32'hED7B0100 + 32'(lanes);
+    if (word_offset(address) == ADDR_ID) expected = 32'hED7B0200 + 32'(lanes);
     else expected = reg_file[word_offset(address)];
     if (data !== expected) fail($sformatf("register %h reads %h, expected %h", address, data, expected));
   endtask
@@ -910,7 +971,7 @@
   task automatic read_lanes();
     logic [31:0] id;
     reg_read(ADDR_ID, id);
-    if (id[31:8] !== 24'hED7B01) fail($sformatf("ID reads %h", id));
+    if (id[31:8] !== 24'hED7B02) fail($sformatf("ID reads %h", id));
     lanes = int'(id[7:0]);
     if (lanes < 2 || lanes > 5) fail($sformatf("ID gives %0d lanes", lanes));
   endtask
@@ -1352,6 +1413,7 @@
     planner_drain();
     $display("FIGURE lane_throughput %0.4f", lowest);
     if (lowest < THROUGHPUT_TARGET) fail($sformatf("lane throughput %0.4f below %0.1f", lowest, THROUGHPUT_TARGET));
+    check_drain_record("workload");
     if (planner_max_latency > PLANNER_LATENCY_LIMIT)
       fail($sformatf("planner latency %0d above %0d", planner_max_latency, PLANNER_LATENCY_LIMIT));
     check_map("workload", 48);
@@ -1394,21 +1456,79 @@
     planner_check = CHECK_LIVE;
   endtask
 
+  task automatic insert_grid();
+    for (int y = 10; y <= 118; y += 18)
+      for (int x = 10; x <= 118; x += 18) insert(x, y);
+  endtask
+
   task automatic run_o3_scene();
     snapshot_t counters;
+    longint held_start;
+    bit held_done;
     logic [31:0] flags;
+    logic [31:0] status;
+    int rises;
     start_up();
-    reg_write(ADDR_IRQ_ENABLE, 32'h1);
-    for (int y = 10; y <= 118; y += 18)
-      for (int x = 10; x <= 118; x += 18) insert(x, y);
+
+    // a core reset in the middle of an overflow records no drain
+    reg_write(ADDR_IRQ_STATUS, 32'hF);
+    reg_write(ADDR_IRQ_ENABLE, 32'h8);
+    insert_grid();
+    wait_overflow_pending("o3_scene, core reset");
+    rises = irq_rises;
+    core_reset_pulse();
+    wait_core_ready();
+    clk_cycles(16);
+    read_status(status);
+    reg_read(ADDR_IRQ_STATUS, flags);
+    if (status[STATUS_OVERFLOW] || flags[IRQ_DRAINED] || irq_rises != rises)
+      fail($sformatf("core reset during an overflow: STATUS %h, IRQ_STATUS %h, %0d irq rises", status, flags,
+                     irq_rises - rises));
+
+    // the overflow scene, with every drain checked
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    reg_write(ADDR_IRQ_STATUS, 32'hF);
+    feeding = 1'b1;
+    fork
+      begin
+        insert_grid();
+        feeding = 1'b0;
+      end
+    join_none
+    drain_watch("o3_scene", 0, 1'b1);
     model.match_exact = 1'b1;
     check_map("o3_scene", 64);
     model.match_exact = 1'b0;
     take_snapshot(counters);
     reg_read(ADDR_IRQ_STATUS, flags);
     note($sformatf("o3_scene: %0d overflow events, IRQ_STATUS %h", counters.overflow, flags));
-    if ((counters.overflow != 0) != flags[IRQ_OVERFLOW])
+    if ((counters.overflow != 0) != flags[IRQ_OVERFLOW] || flags[IRQ_DRAINED])
       fail($sformatf("%0d overflow events but IRQ_STATUS %h", counters.overflow, flags));
+
+    // clears made during a pass keep their entries through the whole next pass of 4096 tiles, so once the
+    // table is full, the clear after the one that waited for the first pass must be held. Only 1024 cycles
+    // are watched, to save run time
+    clear(10, 10);
+    clk_cycles(200);
+    for (int k = 1; k < 10; k++) clear(10 + 18 * (k % 7), 10 + 18 * (k / 7));
+    held_start = cycle;
+    held_done = 1'b0;
+    fork
+      begin
+        clear(10 + 18 * 3, 28);
+        held_done = 1'b1;
+      end
+    join_none
+    while (!held_done && cycle < held_start + 1024) clk_drive();
+    if (held_done)
+      fail($sformatf("clear table: a clear taken %0d cycles after the first pass ended, so entries made during that pass retired with it",
+                     cycle - held_start));
+    note($sformatf("clear table: stream held from %0d to %0d with the table full", held_start, cycle));
+
+    // the core reset ends the remaining passes
+    core_reset_pulse();
+    wait_core_ready();
+    wait (held_done);
   endtask
 
   task automatic run_bank_hog();
@@ -1527,6 +1647,7 @@
     planner_random = 1'b0;
     planner_drain();
     check_map("random", 48);
+    check_drain_record("random");
   endtask
 
   // interrupt and stream watch for the overflow hold
@@ -1549,6 +1670,146 @@
     end
   end
 
+  // irq level in the ctrl_clk cycle that ends at each edge, and its rising and falling edges
+  logic irq_level[256];
+  int irq_rises;
+  longint irq_last_rise;
+  longint irq_last_fall;
+
+  initial begin
+    logic previous;
+    irq_rises = 0;
+    irq_last_rise = -1;
+    irq_last_fall = -1;
+    previous = 1'b0;
+    foreach (irq_level[k]) irq_level[k] = 1'b0;
+    forever begin
+      @(negedge clk);
+      if (cycle % 2 == 1) begin
+        irq_level[((cycle + 1) / 2) % 256] = (irq === 1'b1);
+        if (irq === 1'b1 && !previous) begin
+          irq_rises++;
+          irq_last_rise = cycle + 1;
+        end
+        if (irq !== 1'b1 && previous) irq_last_fall = cycle + 1;
+        previous = (irq === 1'b1);
+      end
+    end
+  end
+
+  function automatic logic irq_in_cycle_to(longint edge_at);
+    return irq_level[(edge_at / 2) % 256];
+  endfunction
+
+  // irq is a register of IRQ_STATUS and IRQ_ENABLE, so a write that changes it leaves irq as it was in
+  // the ctrl_clk cycle after the handshake and has it changed two cycles after it
+  task automatic check_irq_follows(logic level_before, logic level_after, string tag);
+    longint write_edge;
+    write_edge = last_write_edge;
+    ctrl_cycles(4);
+    if (irq_in_cycle_to(write_edge + 2) !== level_before || irq_in_cycle_to(write_edge + 6) !== level_after ||
+        irq_in_cycle_to(write_edge + 8) !== level_after)
+      fail($sformatf("%s: irq %b, %b, %b in the ctrl_clk cycles 1, 3 and 4 after the write at %0d, expected %b then %b",
+                     tag, irq_in_cycle_to(write_edge + 2), irq_in_cycle_to(write_edge + 6), irq_in_cycle_to(write_edge + 8),
+                     write_edge, level_before, level_after));
+  endtask
+
+  // STATUS and IRQ_STATUS read in turn: bit 3 is set only after STATUS bit 3 was seen set, is never seen
+  // before a STATUS read that still shows the overflow pending, and is seen within DRAIN_EVENT_LIMIT of
+  // the read that shows the fall; it is then cleared, the first time by the writes of drain_first_checks
+  task automatic drain_watch(string tag, int stop_after_falls, bit first_checks);
+    logic [31:0] status;
+    logic [31:0] flags;
+    bit armed;
+    bit fallen;
+    int falls;
+    int polls;
+    longint fall_read;
+    longint start;
+    armed = 1'b0;
+    fallen = 1'b0;
+    falls = 0;
+    start = cycle;
+    forever begin
+      read_status(status);
+      if (status[STATUS_OVERFLOW]) begin
+        if (fallen) fail($sformatf("%s: IRQ_STATUS bit 3 was set before STATUS bit 3 fell", tag));
+        armed = 1'b1;
+      end else if (armed) begin
+        fall_read = last_read_edge;
+        polls = 0;
+        do begin
+          reg_read(ADDR_IRQ_STATUS, flags);
+          polls++;
+          if (!flags[IRQ_DRAINED] && last_read_edge > fall_read + DRAIN_EVENT_LIMIT)
+            fail($sformatf("%s: IRQ_STATUS %h %0d cycles after STATUS showed the overflow drained", tag, flags,
+                           last_read_edge - fall_read));
+        end while (!flags[IRQ_DRAINED]);
+        falls++;
+        note($sformatf("%s: drain %0d seen at %0d, in IRQ_STATUS at the %0d. read after it", tag, falls, fall_read, polls));
+        if (first_checks && falls == 1) drain_first_checks(tag, flags);
+        else reg_write(ADDR_IRQ_STATUS, 32'h8);
+        armed = 1'b0;
+        fallen = 1'b0;
+        if (falls == stop_after_falls) break;
+      end
+      if (!feeding && status[STATUS_IDLE]) break;
+      reg_read(ADDR_IRQ_STATUS, flags);
+      if (flags[IRQ_DRAINED]) begin
+        if (!armed) fail($sformatf("%s: IRQ_STATUS %h with no overflow pending since bit 3 was last cleared", tag, flags));
+        fallen = 1'b1;
+      end
+      if (cycle - start > SETTLE_TIMEOUT) fail($sformatf("%s: no end of the drain watch in %0d cycles", tag, SETTLE_TIMEOUT));
+    end
+    if (falls == 0) fail($sformatf("%s: STATUS never showed an overflow drain", tag));
+  endtask
+
+  // bit 3 with bits 0 and 1 set and bit 2 clear: masking, irq timing and the write-1-to-clear rules
+  task automatic drain_first_checks(string tag, logic [31:0] flags);
+    logic [31:0] data;
+    if (flags !== 32'hB) fail($sformatf("%s: IRQ_STATUS %h after an overflow drained, expected 0000000b", tag, flags));
+    check_irq(1'b0, "drain, no enable");
+    reg_write(ADDR_IRQ_ENABLE, 32'h4);
+    check_irq(1'b0, "drain, enable 3 clear");
+    reg_write(ADDR_IRQ_ENABLE, 32'hC);
+    check_irq_follows(1'b0, 1'b1, "drain enabled");
+    reg_check(ADDR_IRQ_ENABLE);
+
+    reg_write(ADDR_IRQ_STATUS, 32'h0);
+    reg_write(ADDR_IRQ_STATUS, 32'h8, 4'hE);
+    reg_write(ADDR_IRQ_STATUS, 32'hFFFFFFF4, 4'hF);
+    reg_read(ADDR_IRQ_STATUS, data);
+    if (data !== 32'hB) fail($sformatf("%s: IRQ_STATUS %h after writes that clear no set bit", tag, data));
+    check_irq(1'b1, "drain kept");
+    reg_write(ADDR_IRQ_STATUS, 32'h8);
+    check_irq_follows(1'b1, 1'b0, "drain cleared");
+    reg_read(ADDR_IRQ_STATUS, data);
+    if (data !== 32'h3) fail($sformatf("%s: IRQ_STATUS %h after clearing bit 3 alone", tag, data));
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // on a settled map without resets since start-up, bits 0 and 3 are set exactly when a push overflowed
+  task automatic check_drain_record(string tag);
+    snapshot_t counters;
+    logic [31:0] flags;
+    wait_idle(tag);
+    take_snapshot(counters);
+    reg_read(ADDR_IRQ_STATUS, flags);
+    note($sformatf("%s: %0d overflow events, IRQ_STATUS %h", tag, counters.overflow, flags));
+    if (flags[IRQ_OVERFLOW] != (counters.overflow != 0) || flags[IRQ_DRAINED] != (counters.overflow != 0))
+      fail($sformatf("%s: %0d overflow events but IRQ_STATUS %h", tag, counters.overflow, flags));
+  endtask
+
+  task automatic wait_overflow_pending(string tag);
+    logic [31:0] status;
+    longint start;
+    start = cycle;
+    do begin
+      read_status(status);
+      if (cycle - start > SETTLE_TIMEOUT) fail($sformatf("%s: no overflow in %0d cycles", tag, SETTLE_TIMEOUT));
+    end while (!status[STATUS_OVERFLOW]);
+  endtask
+
   task automatic check_irq(logic expected, string tag);
     ctrl_cycles(3);
     ctrl_sample();
@@ -1658,7 +1919,7 @@
     check_all_registers();
     read_status(status);
     if (status !== 32'h00000022) fail($sformatf("STATUS %h on an idle empty map", status));
-    reg_write(ADDR_IRQ_STATUS, 32'h7);
+    reg_write(ADDR_IRQ_STATUS, 32'hF);
     reg_read(ADDR_IRQ_STATUS, data);
     if (data !== 32'h0) fail($sformatf("IRQ_STATUS %h after clearing every bit", data));
     read_only = '{ADDR_MAP_DATA_LO, ADDR_MAP_DATA_HI, ADDR_OVERFLOW_COUNT, ADDR_CYCLES_LO, ADDR_CYCLES_HI, ADDR_POPS,
@@ -1745,7 +2006,7 @@
     insert(90, 40);
     wait_idle("irq scene");
     reg_read(ADDR_IRQ_STATUS, data);
-    if (data[2:0] !== 3'b110) fail($sformatf("IRQ_STATUS %h after the queue passed the high-water mark and settled", data));
+    if (data[3:0] !== 4'b0110) fail($sformatf("IRQ_STATUS %h after the queue passed the high-water mark and settled", data));
     check_irq(1'b1, "high-water enabled");
     reg_write(ADDR_IRQ_STATUS, 32'h0);
     reg_write(ADDR_IRQ_STATUS, 32'h6, 4'hE);
@@ -1859,13 +2120,15 @@
   task automatic run_reset_ctrl();
     cost_curve_t steep;
     logic [31:0] data;
+    logic [31:0] status;
     logic [1:0] response;
     bit done;
+    int rises;
     start_up();
     steep = make_curve(3, 25, 81, 251, 210, 170, 100, 4, 20, 28, 2);
     write_curve(steep);
     reg_write(ADDR_MARKS, 32'h02000400);
-    reg_write(ADDR_IRQ_ENABLE, 32'h7);
+    reg_write(ADDR_IRQ_ENABLE, 32'hF);
     reg_write(ADDR_CTRL, 32'h1B);
     commit();
     insert_random(24);
@@ -1877,6 +2140,11 @@
     join_none
     clk_cycles(1500 + random_below(500));
 
+    // the reset comes in the middle of an overflow
+    wait_overflow_pending("before control reset");
+    clk_cycles(100);
+    read_status(status);
+    if (!status[STATUS_OVERFLOW]) fail($sformatf("STATUS %h: no overflow pending before the control reset", status));
     pulse_started = 1'b0;
     pulse_done = 1'b0;
     fork
@@ -1898,8 +2166,19 @@
     reg_check(ADDR_CURVE_B1);
     check_all_registers();
     check_irq(1'b0, "after control reset");
-    clk_cycles(500);
+
+    // the overflow runs on, and its drain after the reset window is recorded
+    reg_read(ADDR_IRQ_STATUS, data);
+    read_status(status);
+    if (!status[STATUS_OVERFLOW]) fail($sformatf("STATUS %h: overflow drained during the control reset", status));
+    if (data[IRQ_DRAINED]) fail($sformatf("IRQ_STATUS %h after a control reset during an overflow", data));
+    reg_write(ADDR_IRQ_ENABLE, 32'h8);
+    rises = irq_rises;
     churn_on = 1'b0;
+    feeding = 1'b1;
+    drain_watch("after control reset", 1, 1'b0);
+    feeding = 1'b0;
+    if (irq_rises != rises + 1) fail($sformatf("irq rose %0d times for one drain with enable 3 set", irq_rises - rises));
     wait (churn_done);
     planner_random = 1'b0;
     planner_drain();
@@ -2173,10 +2452,18 @@
     int watched[$];
     int order[$];
     logic [31:0] burst[$];
+    int rises;
+    int plus_x[$];
+    int plus_y[$];
     start_up();
 
+    // (100,20) is surrounded by four obstacles, so that its clear starts a pass and raises no other cell
+    plus_x = '{100, 99, 101, 100, 100};
+    plus_y = '{20, 20, 20, 19, 21};
+
     // a cleared obstacle hidden behind two others, with cell (20,20) naming C and its neighbours A or B
     insert(32, 25);
+    foreach (plus_x[k]) insert(plus_x[k], plus_y[k]);
     wait_idle("hidden clear, C");
     insert(33, 21);
     insert(31, 27);
@@ -2192,6 +2479,10 @@
         else hidden = record == make_record(STATE_VALID, 33, 21) || record == make_record(STATE_VALID, 31, 27);
         if (!hidden) fail($sformatf("hidden clear: cell (%0d,%0d) holds %h before C is cleared", x, y, record));
       end
+
+    // C is cleared in the middle of a pass, after the pass has visited the tile of (20,20)
+    clear(100, 20);
+    clk_cycles(HIDDEN_CLEAR_DELAY);
     clear(32, 25);
 
     // the clear table keeps an entry for at least one pass of 4096 tiles
@@ -2257,7 +2548,7 @@
 
     // overflow while the stream keeps offering commands
     reg_write(ADDR_CTRL, 32'h1);
-    reg_write(ADDR_IRQ_STATUS, 32'h7);
+    reg_write(ADDR_IRQ_STATUS, 32'hF);
     reg_write(ADDR_IRQ_ENABLE, 32'h1);
     commit();
     irq_rise_edge = -1;
@@ -2282,11 +2573,23 @@
     if (upd_ready === 1'b1) fail("overflow hold: upd_ready high when the overflow was signalled");
     reg_write(ADDR_CTRL, 32'h1F);
     commit();
+
+    // bit 3 is cleared at every second ctrl_clk edge between STATUS reads, so that the drain can meet a
+    // clearing write, and irq must then rise exactly once
+    reg_write(ADDR_IRQ_ENABLE, 32'h8);
+    rises = irq_rises;
     forever begin
       read_status(status);
       if (!status[STATUS_OVERFLOW]) break;
       pending_reads.push_back(last_read_edge);
+      axi_write_repeat(ADDR_IRQ_STATUS, 32'h8, 16);
     end
+    clk_cycles(DRAIN_EVENT_LIMIT);
+    reg_read(ADDR_IRQ_STATUS, flags);
+    if (irq_rises != rises + 1)
+      fail($sformatf("overflow hold: irq rose %0d times for one drain, IRQ_STATUS %h", irq_rises - rises, flags));
+    note($sformatf("overflow hold: irq high for %0d ctrl_clk cycles from %0d for the drain", (irq_last_fall - irq_last_rise) / 2,
+                   irq_last_rise));
     feeding = 1'b0;
     foreach (pending_reads[k])
       if (ready_after_irq >= 0 && ready_after_irq < pending_reads[k] - 8)
