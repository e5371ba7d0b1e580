--- a/tb/sch_shard_scoreboard.sv
+++ b/tb/sch_shard_scoreboard.sv
@@ -28,10 +28,23 @@
     longint issue[3];
   } held_release_t;
 
+  // Quantum write waiting for the D slot that shows whether it issued
+  typedef struct {
+    int class_number;
+    int value;
+    longint accepted;
+    longint issue;
+  } quantum_write_t;
+
   function automatic bit one_class(int mask);
     return mask != 0 && (mask & (mask - 1)) == 0;
   endfunction
 
+  // A write below the largest cost sets the quantum to that cost
+  function automatic int raised_quantum(int value);
+    return (value < int'(QUANTUM_MIN)) ? int'(QUANTUM_MIN) : value;
+  endfunction
+
   function automatic int class_index(int mask);
     for (int c = 0; c < NUM_CLASSES; c++) begin
       if (mask[c]) begin
@@ -76,7 +89,11 @@
     int quantum[NUM_CLASSES];
     longint deficit[NUM_CLASSES];
     int pointer;
-    longint quantum_settle;
+
+    // Quantum writes not yet seen by a D slot, and the A slot of each write that the bench placed,
+    // by the cycle it is taken at add_*
+    quantum_write_t quantum_pending[$];
+    longint quantum_slot[longint];
 
     // Statistics
     longint service[NUM_CLASSES];
@@ -128,7 +145,8 @@
         deficit[c] = 0;
       end
       pointer = 0;
-      quantum_settle = -1;
+      quantum_pending.delete();
+      quantum_slot.delete();
       for (int p = 0; p < 3; p++) begin
         release_issue[p] = -1;
       end
@@ -378,9 +396,16 @@
           end
         end
         int'(ADD_QUANTUM): begin
-          if (int'(data[3:0]) < NUM_CLASSES && data[20:4] >= QUANTUM_MIN) begin
-            quantum[data[3:0]] = int'(data[20:4]);
-            quantum_settle = now + ENTRY_LAG;
+          if (int'(data[3:0]) < NUM_CLASSES) begin
+            quantum_write_t write;
+            write.class_number = int'(data[3:0]);
+            write.value = raised_quantum(int'(data[20:4]));
+            write.accepted = now;
+            write.issue = quantum_slot.exists(now) ? quantum_slot[now] : -1;
+            quantum_pending.push_back(write);
+          end
+          if (quantum_slot.exists(now)) begin
+            quantum_slot.delete(now);
           end
         end
         default: begin
@@ -399,6 +424,53 @@
       return "";
     endfunction
 
+    // Apply the quantum writes that issued before a D slot in [low, high], and return the classes
+    // whose write may have issued on either side of it. Writes issue in the order they are taken.
+    function int settle_quanta(longint low, longint high);
+      int unsure;
+      unsure = 0;
+      while (quantum_pending.size() > 0) begin
+        longint last;
+        bit waiting;
+
+        // Move the bound past each spell of link-store pressure, since the write waits behind
+        // adds that wait for a free entry
+        last = quantum_pending[0].issue;
+        waiting = 0;
+        if (last < 0) begin
+          last = quantum_pending[0].accepted + ENTRY_LAG;
+          for (int i = 0; i < pressure_start.size(); i++) begin
+            if (pressure_start[i] <= last && pressure_end[i] >= quantum_pending[0].accepted) begin
+              waiting |= pressure_open && i == pressure_start.size() - 1;
+              last = (pressure_end[i] + ENTRY_LAG > last) ? pressure_end[i] + ENTRY_LAG : last;
+            end
+          end
+        end
+        if (waiting || last >= low) begin
+          break;
+        end
+        quantum[quantum_pending[0].class_number] = quantum_pending[0].value;
+        void'(quantum_pending.pop_front());
+      end
+      for (int i = 0; i < quantum_pending.size(); i++) begin
+        longint first;
+        first = (quantum_pending[i].issue >= 0) ? quantum_pending[i].issue : quantum_pending[i].accepted + 1;
+        if (first <= high) begin
+          unsure |= 1 << quantum_pending[i].class_number;
+        end
+      end
+      return unsure;
+    endfunction
+
+    function bit drr_positive(int eligible);
+      for (int c = 0; c < NUM_CLASSES; c++) begin
+        if (eligible[c] && deficit[c] > 0) begin
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
     // Pick a class as the deficit round robin must
     function int drr_pick(int eligible);
       for (int i = 0; i < NUM_CLASSES; i++) begin
@@ -442,12 +514,14 @@
       return -1;
     endfunction
 
-    // Grant or miss taken at gnt_*
+    // Grant or miss taken at gnt_*, whose D slot ran in [decided, dequeue]
     function string on_grant(bit miss, int core, int slot, logic [DESC_BITS-1:0] desc,
-                             longint now, longint decided, int sure, int maybe, string miss_error);
+                             longint now, longint decided, longint dequeue, int sure, int maybe,
+                             string miss_error);
       int set;
       int classes;
       int picked;
+      int unsure;
       event_t head;
 
       if (!request_open[core]) begin
@@ -491,13 +565,14 @@
       end
 
       // Follow the deficit round robin while its inputs are known
+      unsure = settle_quanta(decided, dequeue);
       if (drr_exact) begin
         if (sure != maybe) begin
           drr_exact = 0;
           drr_lost = $sformatf("cycle %0d, eligible classes unknown (sure %h, maybe %h)", now, sure, maybe);
-        end else if (quantum_settle >= decided) begin
+        end else if ((unsure & sure) != 0 && !drr_positive(sure)) begin
           drr_exact = 0;
-          drr_lost = $sformatf("cycle %0d, quantum write in flight", now);
+          drr_lost = $sformatf("cycle %0d, refill with a quantum write in flight (classes %h)", now, unsure & sure);
         end else begin
           picked = drr_pick(sure);
           if (picked < 0 || !classes[picked]) begin
--- a/tb/sch_shard_tb.sv
+++ b/tb/sch_shard_tb.sv
@@ -240,9 +240,12 @@
   int share_since_tight = 0;
   longint share_worst = 0;
 
+  // Case under way, named in a failure
+  string case_name = "";
+
   // Stop at the first error
   task automatic fail(string message);
-    $display("BENCH FAIL cycle %0d: %s", cycle, message);
+    $display("BENCH FAIL cycle %0d: %s%s", cycle, (case_name == "") ? "" : {case_name, ": "}, message);
     $fatal(1, "%s", message);
   endtask
 
@@ -570,7 +573,8 @@
         eligible_classes(board, board.request_set[core], decided, sure, maybe);
       end
     end
-    error = board.on_grant(miss, core, slot, desc, cycle, decided, sure, maybe, why);
+    error = board.on_grant(miss, core, slot, desc, cycle, (dequeue_low > decided) ? dequeue_low : decided,
+                           dequeue_high, sure, maybe, why);
     if (error != "") begin
       fail(error);
     end
@@ -1556,8 +1560,8 @@
     board.clear_statistics();
     share_phase(1, 2, 2400, 16384 + 16383, 16384);
 
-    // Quanta 4 to 1 with ignored writes
-    $display("cycle %0d: quanta 65536 and 16384, ignored writes", cycle);
+    // Quanta 4 to 1, class 2 raised to 16,383 and classes 13 and 15 ignored
+    $display("cycle %0d: quanta 65536 and 16383, raised and ignored writes", cycle);
     for (int i = 0; i < 32; i++) begin
       flow_cost[100 + i] = -1;
       flow_cost[200 + i] = -1;
@@ -1573,12 +1577,17 @@
     board.clear_statistics();
     share_phase(1, 2, 2000, 3 * 16384, 3 * 16384);
 
-    // Quantum 16,383 is taken, 16,382 is not
-    $display("cycle %0d: quanta 65536 and 16383", cycle);
+    // Quantum 16,383 is kept and 16,382 is raised to it
+    $display("cycle %0d: quanta 16383 and 16383", cycle);
     send_quantum(2, 16383);
     send_quantum(1, 16382);
     wait_drivers_idle(200);
     wait_cycles(ENTRY_LAG + 8);
+
+    // Let class 1 spend the deficit of up to 65,535 that it carries from its old quantum, which
+    // puts it up to four new quanta ahead before class 2 is served
+    board.clear_statistics();
+    share_phase(1, 2, 200, 8 * 16384, 8 * 16384);
     board.clear_statistics();
     share_phase(1, 2, 1500, 3 * 16384, 3 * 16384);
 
@@ -1607,6 +1616,8 @@
     for (int c = 0; c < NUM_CLASSES; c++) begin
       send_quantum(c, 16384 + 2048 * c);
     end
+
+    // Raise the last class to 16,383
     send_quantum(NUM_CLASSES - 1, 16382);
     wait_drivers_idle(2000);
     cost_step = 1024;
@@ -2568,6 +2579,302 @@
     drain("deficit edges");
   endtask
 
+  // Serve a class alone until its deficit is exactly 0
+  task automatic empty_deficit(int class_number);
+    longint deficit;
+    if (board.deficit[class_number] < 0) begin
+      serve_class(1, class_number, 1);
+    end
+    while (board.deficit[class_number] > 0) begin
+      deficit = board.deficit[class_number];
+      serve_class(1, class_number, (deficit > 16383) ? 16383 : int'(deficit));
+    end
+  endtask
+
+  // Show that the shard holds the scoreboard's deficit for a class. The class is served alone
+  // down to 1, then asked for beside a partner whose deficit is at or below 0 and whose quantum is
+  // 16,383: it must win from its deficit of 1 and then lose to the refill, which the partner wins
+  // with an event of 16,383. The class is left at its quantum less 1.
+  task automatic pin_deficit(int class_number, int partner);
+    longint deficit;
+    int set;
+    set = (1 << class_number) | (1 << partner);
+    if (board.deficit[partner] > 0) begin
+      empty_deficit(partner);
+    end
+    if (board.deficit[class_number] < 1 || board.quantum[partner] != 16383
+        || board.events[200 + class_number].size() > 0 || board.events[200 + partner].size() > 0) begin
+      fail($sformatf("bench: class %0d at deficit %0d cannot be pinned beside class %0d at deficit %0d, quantum %0d",
+                     class_number, board.deficit[class_number], partner, board.deficit[partner],
+                     board.quantum[partner]));
+    end
+    while (board.deficit[class_number] > 1) begin
+      deficit = board.deficit[class_number] - 1;
+      serve_class(1, class_number, (deficit > 16383) ? 16383 : int'(deficit));
+    end
+
+    // Win from a deficit of 1
+    add_pending.push_back(make_event(200 + class_number, 1));
+    add_pending.push_back(make_event(200 + class_number, 1));
+    add_pending.push_back(make_event(200 + partner, 16383));
+    frame_settle();
+    eligible_known.push_back(set);
+    expect_grant(2, 200 + class_number, queued_desc(200 + class_number, 0));
+    send_request(2, set);
+    frame_settle();
+    release_settled(2, 200 + class_number);
+
+    // Lose to the refill from a deficit of 0
+    eligible_known.push_back(set);
+    expect_grant(3, 200 + partner, queued_desc(200 + partner, 0));
+    send_request(3, set);
+    frame_settle();
+    release_settled(3, 200 + partner);
+    grant_settled(4, 200 + class_number, 1 << class_number);
+    release_settled(4, 200 + class_number);
+    if (!board.drr_exact) begin
+      fail($sformatf("deficit round robin reference lost: %s", board.drr_lost));
+    end
+  endtask
+
+  // Check a class's quantum as the refill that follows a pinned deficit of 0 adds it
+  task automatic check_quantum(int class_number, int partner, int expected);
+    while (board.deficit[class_number] < 1) begin
+      serve_class(1, class_number, 1);
+    end
+    pin_deficit(class_number, partner);
+    if (board.quantum[class_number] != expected) begin
+      fail($sformatf("scoreboard holds quantum %0d for class %0d, expected %0d", board.quantum[class_number],
+                     class_number, expected));
+    end
+    pin_deficit(class_number, partner);
+    $display("cycle %0d: %s: class %0d refilled by %0d", cycle, case_name, class_number, expected);
+  endtask
+
+  // Place a quantum write so that it issues in a given A slot, and tell the scoreboard
+  task automatic place_quantum(int class_number, int value, longint slot);
+    place_add(make_quantum_write(class_number, value), slot - 1);
+    board.quantum_slot[slot - 1] = slot;
+  endtask
+
+  // Give flows 200 to 211 their classes and both partners a quantum of 16,383
+  task automatic quantum_setup();
+    for (int c = 0; c < NUM_CLASSES; c++) begin
+      send_class(200 + c, c);
+    end
+    send_quantum(NUM_CLASSES - 2, 16383);
+    send_quantum(NUM_CLASSES - 1, 16383);
+    wait_drivers_idle(200);
+    wait_cycles(ENTRY_LAG + 8);
+  endtask
+
+  function automatic int partner_of(int class_number);
+    return (class_number == NUM_CLASSES - 1) ? NUM_CLASSES - 2 : NUM_CLASSES - 1;
+  endfunction
+
+  // Check that the write held at the add port was taken in the first cycle add_ready was 1
+  task automatic check_first_add(string what);
+    wait_drivers_idle(100);
+    if (first_taken[PORT_ADD] != first_ready[PORT_ADD]) begin
+      fail($sformatf("%s taken in cycle %0d, add_ready first 1 in cycle %0d", what, first_taken[PORT_ADD],
+                     first_ready[PORT_ADD]));
+    end
+    $display("cycle %0d: %s taken in cycle %0d, the first with add_ready 1", cycle, what, first_taken[PORT_ADD]);
+  endtask
+
+  // Quantum writes below 16,383, to absent classes, on exact slots and across a reset
+  task automatic test_quantum_clamp();
+    int earlier[NUM_CLASSES] = '{-1, -1, -1, 40000, -1, 131071, 30000, -1, -1, -1, -1, -1};
+    int written[NUM_CLASSES] = '{0, 16382, 16383, 16384, 131071, 0, 1, 40000, 40000, 50000, 16383, 16383};
+    int expected[NUM_CLASSES];
+    longint at;
+    add_item_t item;
+    grant_ready_pct = 100;
+    expect_strict = 1;
+    quantum_setup();
+
+    // Find the D slot from one grant
+    case_name = "frame phase";
+    item = make_event(5, 100);
+    add_settled(item);
+    grant_settled(1, 5, 1 << 0);
+    dequeue_residue = int'((last_output_first_valid - 3) % 3);
+    $display("cycle %0d: D slots on cycles %0d mod 3", cycle, dequeue_residue);
+    release_settled(1, 5);
+
+    // Write the table's quanta, some over another value
+    $display("cycle %0d: quantum writes below, at and above 16383", cycle);
+    for (int c = 0; c < NUM_CLASSES; c++) begin
+      if (earlier[c] >= 0) begin
+        send_quantum(c, earlier[c]);
+      end
+      send_quantum(c, written[c]);
+      expected[c] = raised_quantum(written[c]);
+    end
+    wait_drivers_idle(200);
+    wait_cycles(ENTRY_LAG + 8);
+    for (int c = 0; c < NUM_CLASSES; c++) begin
+      case_name = $sformatf("quantum %0d written to class %0d", written[c], c);
+      check_quantum(c, partner_of(c), expected[c]);
+    end
+
+    // Writes to classes 12 to 15 change no class. The first takes an A slot of its own, so the
+    // event behind it issues a frame later and the request of the frame between is missed.
+    case_name = "quantum writes to classes 12 to 15";
+    $display("cycle %0d: %s", cycle, case_name);
+    settle_edge();
+    at = slot_after(cycle + 4, OFFSET_A);
+    item = make_event(203, 100);
+    place_add(make_quantum_write(NUM_CLASSES, 0), at - 2);
+    place_add(item, at - 1);
+    place_request(7, 1 << 3, at);
+    expect_miss_at(7, at + 4);
+    frame_settle();
+    grant_settled(8, 203, 1 << 3);
+    release_settled(8, 203);
+    send_quantum(NUM_CLASSES, 70000);
+    send_quantum(NUM_CLASSES + 1, 131071);
+    send_quantum(NUM_CLASSES + 2, 65536);
+    send_quantum(NUM_CLASSES + 3, 20000);
+    send_quantum(NUM_CLASSES + 3, 16382);
+    wait_drivers_idle(200);
+    wait_cycles(ENTRY_LAG + 8);
+    for (int c = 0; c < NUM_CLASSES; c++) begin
+      check_quantum(c, partner_of(c), expected[c]);
+    end
+
+    // Write in the A slot of the frame whose D slot refills the class: the refill adds the new quantum
+    for (int round = 0; round < 2; round++) begin
+      int value;
+      value = (round == 0) ? 0 : 16384;
+      case_name = $sformatf("quantum %0d written to class 7 in the frame of its refill", value);
+      $display("cycle %0d: %s", cycle, case_name);
+      empty_deficit(7);
+      add_settled(make_event(207, 100));
+      settle_edge();
+      at = slot_after(cycle + 4, OFFSET_A);
+      place_quantum(7, value, at);
+      place_request(4, 1 << 7, at);
+      eligible_known.push_back(1 << 7);
+      expect_grant_at(4, 207, queued_desc(207, 0), at + 4);
+      frame_settle();
+      release_settled(4, 207);
+      if (board.deficit[7] != raised_quantum(value) - 100) begin
+        fail($sformatf("scoreboard holds deficit %0d for class 7, expected %0d", board.deficit[7],
+                       raised_quantum(value) - 100));
+      end
+      check_quantum(7, partner_of(7), raised_quantum(value));
+    end
+
+    // Write in the A slot that charges a grant the refill of the frame before served: the refill
+    // added the old quantum, the charge stands, and the next refill adds the new quantum
+    case_name = "quantum 16382 written to class 8 in the cycle of its charge";
+    $display("cycle %0d: %s", cycle, case_name);
+    empty_deficit(8);
+    add_settled(make_event(208, 5000));
+    settle_edge();
+    at = slot_after(cycle + 4, OFFSET_D);
+    place_request(5, 1 << 8, at - 1);
+    place_quantum(8, 16382, at + 2);
+    eligible_known.push_back(1 << 8);
+    expect_grant_at(5, 208, queued_desc(208, 0), at + 3);
+    frame_settle();
+    release_settled(5, 208);
+    if (board.deficit[8] != expected[8] - 5000) begin
+      fail($sformatf("scoreboard holds deficit %0d for class 8, expected %0d", board.deficit[8], expected[8] - 5000));
+    end
+    check_quantum(8, partner_of(8), 16383);
+
+    // Write while the pointer is at the class and the D slot of the same frame picks it from its
+    // deficit: neither the deficit nor the pick changes
+    case_name = "quantum 1 written to class 9 while it is picked";
+    $display("cycle %0d: %s", cycle, case_name);
+    empty_deficit(9);
+    serve_class(1, 9, 100);
+    add_settled(make_event(209, 700));
+    settle_edge();
+    at = slot_after(cycle + 4, OFFSET_A);
+    place_quantum(9, 1, at);
+    place_request(6, 1 << 9, at);
+    eligible_known.push_back(1 << 9);
+    expect_grant_at(6, 209, queued_desc(209, 0), at + 4);
+    frame_settle();
+    release_settled(6, 209);
+    if (board.deficit[9] != expected[9] - 800) begin
+      fail($sformatf("scoreboard holds deficit %0d for class 9, expected %0d", board.deficit[9], expected[9] - 800));
+    end
+    check_quantum(9, partner_of(9), 16383);
+
+    // Two writes across a reset. The first is taken at the first edge with rst_n low, where
+    // add_ready still reads 1, and is lost with the add queue. The second is held at the port
+    // through the reset and taken in the first ready cycle, after every quantum is back at 16,384,
+    // including the 131071 written to class 3 just before.
+    case_name = "quantum writes at the first reset edge and held through the reset";
+    $display("cycle %0d: %s", cycle, case_name);
+    send_quantum(3, 131071);
+    wait_drivers_idle(100);
+    wait_cycles(ENTRY_LAG);
+    expect_strict = 0;
+    @(posedge sched_clk);
+    #(drive_delay);
+    rst_n = 1'b0;
+    flush_drivers();
+    #(drive_delay / 2.0);
+    if (add_ready !== 1'b1) begin
+      fail("add_ready not 1 in the first cycle with rst_n low");
+    end
+    item = make_quantum_write(3, 0);
+    add_valid = 1'b1;
+    add_op = 2'(item.op);
+    add_slot = SLOT_BITS'(item.slot);
+    add_data = item.data;
+    @(posedge sched_clk);
+    #(drive_delay * 1.5);
+    add_valid = 1'b0;
+    add_pending.push_back(make_quantum_write(0, 0));
+    wait_cycles(4);
+    #(drive_delay);
+    rst_n = 1'b1;
+    wait_ports_open();
+    check_first_add("quantum write held through the reset");
+    expect_strict = 1;
+    quantum_setup();
+    check_quantum(0, partner_of(0), 16383);
+    check_quantum(3, partner_of(3), int'(QUANTUM_RESET));
+
+    // Write first offered in the cycle after the reset is released
+    case_name = "quantum 16382 to class 1 offered as the reset ends";
+    $display("cycle %0d: %s", cycle, case_name);
+    expect_strict = 0;
+    @(posedge sched_clk);
+    #(drive_delay);
+    rst_n = 1'b0;
+    flush_drivers();
+    wait_cycles(3);
+    #(drive_delay);
+    rst_n = 1'b1;
+    item = make_quantum_write(1, 16382);
+    add_pending.push_back(item);
+    add_valid = 1'b1;
+    add_op = 2'(item.op);
+    add_slot = SLOT_BITS'(item.slot);
+    add_data = item.data;
+    wait_ports_open();
+    check_first_add("quantum write offered as the reset ended");
+    expect_strict = 1;
+    quantum_setup();
+    check_quantum(1, partner_of(1), 16383);
+    check_quantum(0, partner_of(0), int'(QUANTUM_RESET));
+
+    case_name = "";
+    if (eligible_known.size() > 0) begin
+      fail($sformatf("%0d known eligible sets left unused", eligible_known.size()));
+    end
+    $display("cycle %0d: %0d deficit round robin picks checked", cycle, board.drr_checked);
+    expect_strict = 0;
+    drain("quantum clamp");
+  endtask
+
   // Replay case files
   task automatic test_cases();
     string list;
@@ -2768,18 +3075,37 @@
     rst_n = 1'b1;
     wait_ports_open();
 
-    case (test_name)
-      "workload": test_workload();
-      "latency": test_latency();
-      "random": test_random();
-      "reset": test_reset();
-      "config": test_config();
-      "hold": test_hold();
-      "full": test_full();
-      "cases": test_cases();
-      "frame": test_frame();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // Run each test of a comma-separated list, the later ones from a reset of their own
+    begin
+      string names[$];
+      int start;
+      start = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          names.push_back(test_name.substr(start, i - 1));
+          start = i + 1;
+        end
+      end
+      foreach (names[i]) begin
+        if (i > 0) begin
+          $display("cycle %0d: test %s", cycle, names[i]);
+          reset_shard(4);
+        end
+        case (names[i])
+          "workload": test_workload();
+          "latency": test_latency();
+          "random": test_random();
+          "reset": test_reset();
+          "config": test_config();
+          "hold": test_hold();
+          "full": test_full();
+          "cases": test_cases();
+          "frame": test_frame();
+          "quantum_clamp": test_quantum_clamp();
+          default: fail($sformatf("unknown test %s", names[i]));
+        endcase
+      end
+    end
 
     $display("cycle %0d: %0d grants, %0d misses in the last part", cycle, board.grant_count, board.miss_count);
     $display("BENCH PASS");
--- a/tb/auriga_sch_tb.sv
+++ b/tb/auriga_sch_tb.sv
@@ -221,6 +221,7 @@
   // Deficit round robin model, per shard
   localparam int DRR_MARGIN = 4;
   localparam int DRR_SETTLE = 16;
+  localparam int QUANTUM_ORDER_CYCLES = 400;
   bit          drr_on [4];
   int          drr_checked [4];
   int          drr_refills [4];
@@ -228,6 +229,9 @@
   int          drr_pointer [4];
   longint      drr_service [4][16];
   int          drr_quantum [16];
+  bit          drr_quantum_known [16];
+  int          quantum_write_cycle [2][16];
+  int          quantum_taken_cycle [2];
   int          drr_flow_class [FLOWS];
   int          drr_flows [4][16][$];
   int          flow_release_cycle [FLOWS];
@@ -347,7 +351,14 @@
         drr_flows[s][c].delete();
       end
     end
-    for (int c = 0; c < 16; c++) drr_quantum[c] = QUANTUM_RESET;
+    for (int c = 0; c < 16; c++) begin
+      drr_quantum[c] = QUANTUM_RESET;
+      drr_quantum_known[c] = 1;
+      quantum_write_cycle[0][c] = -100000;
+      quantum_write_cycle[1][c] = -100000;
+    end
+    quantum_taken_cycle[0] = -1;
+    quantum_taken_cycle[1] = -1;
     for (int f = 0; f < FLOWS; f++) begin
       drr_flow_class[f] = -1;
       flow_release_cycle[f] = -1000;
@@ -514,7 +525,19 @@
         end
       end
       OP_QUANTUM: begin
-        if (int'(word[3:0]) < NUM_CLASSES && int'(word[20:4]) >= 16383) drr_quantum[word[3:0]] = int'(word[20:4]);
+        quantum_taken_cycle[link] = cycle;
+        cls = int'(word[3:0]);
+        if (cls < NUM_CLASSES) begin
+          int quantum;
+          quantum = (int'(word[20:4]) < int'(QUANTUM_MIN)) ? int'(QUANTUM_MIN) : int'(word[20:4]);
+
+          // Writes to one class from both links this close together can reach a shard in either
+          // order, so the class's quantum is unknown until a later write settles it
+          drr_quantum_known[cls] = cycle - quantum_write_cycle[1 - link][cls] > QUANTUM_ORDER_CYCLES
+                                   || (drr_quantum_known[cls] && quantum == drr_quantum[cls]);
+          drr_quantum[cls] = quantum;
+          quantum_write_cycle[link][cls] = cycle;
+        end
       end
       OP_CLASS_SET: begin
         set = word[17:6] & ALL_CLASSES;
@@ -603,6 +626,14 @@
       if (eligible[c] && drr_deficit[shard][c] > 0) expected = c;
     end
     refill = expected < 0;
+    for (int c = 0; c < NUM_CLASSES && refill; c++) begin
+      if (eligible[c] && !drr_quantum_known[c]) begin
+        $display("drr: shard %0d class %0d quantum unknown after writes from both links, model stopped after %0d grants",
+                 shard, c, drr_checked[shard]);
+        drr_on[shard] = 0;
+        return;
+      end
+    end
     if (refill) begin
       for (int c = 0; c < NUM_CLASSES; c++) begin
         if (eligible[c]) drr_deficit[shard][c] += drr_quantum[c];
@@ -1213,6 +1244,7 @@
       "hold":         test_hold();
       "link_order":   test_link_order();
       "hold_order":   test_hold_order();
+      "quantum_clamp": test_quantum_clamp();
       default:        fail($sformatf("unknown test %s", name));
     endcase
   endtask
--- a/tb/auriga_sch_tests.sv
+++ b/tb/auriga_sch_tests.sv
@@ -232,10 +232,15 @@
     drain(10000);
   endtask
 
-  // Measure grants per class in each shard with both classes backlogged
-  task automatic measure_quanta(int class0_events, int class1_events, int count, real low, real high, string what);
+  real shard_ratio [4];
+
+  // Measure grants per class in each shard with both classes backlogged, from the grant after
+  // the first 'warm' grants of each shard
+  task automatic measure_quanta(int class0_events, int class1_events, int warm, int count, real low, real high,
+                                string what);
     int base [4][2];
     int taken [4][2];
+    bit warmed [4];
     bit done [4];
     int start;
     real ratio;
@@ -252,6 +257,7 @@
     for (int s = 0; s < 4; s++) begin
       base[s][0] = grants_shard_class[s][0];
       base[s][1] = grants_shard_class[s][1];
+      warmed[s] = warm == 0;
       done[s] = 0;
     end
     hold_min = 0;
@@ -261,7 +267,12 @@
     while (!(done[0] && done[1] && done[2] && done[3])) begin
       @(cycle_done);
       for (int s = 0; s < 4; s++) begin
-        if (!done[s] && grants_shard_class[s][0] + grants_shard_class[s][1] - base[s][0] - base[s][1] >= count) begin
+        if (!warmed[s] && grants_shard_class[s][0] + grants_shard_class[s][1] - base[s][0] - base[s][1] >= warm) begin
+          base[s][0] = grants_shard_class[s][0];
+          base[s][1] = grants_shard_class[s][1];
+          warmed[s] = 1;
+        end else if (warmed[s] && !done[s]
+                     && grants_shard_class[s][0] + grants_shard_class[s][1] - base[s][0] - base[s][1] >= count) begin
           taken[s][0] = grants_shard_class[s][0] - base[s][0];
           taken[s][1] = grants_shard_class[s][1] - base[s][1];
           done[s] = 1;
@@ -271,6 +282,7 @@
     end
     for (int s = 0; s < 4; s++) begin
       ratio = real'(taken[s][0]) / real'(taken[s][1] > 0 ? taken[s][1] : 1);
+      shard_ratio[s] = ratio;
       $display("%s: shard %0d granted %0d class 0 and %0d class 1, ratio %0.2f", what, s, taken[s][0], taken[s][1], ratio);
       if (ratio < low || ratio > high) fail($sformatf("%s: shard %0d class ratio %0.2f outside %0.1f to %0.1f", what, s, ratio, low, high));
     end
@@ -401,13 +413,14 @@
     settle_cores();
     send_quantum(0, 0, 131068);
     send_quantum(0, 1, 16383);
-    measure_quanta(240, 48, 200, 5.0, 13.0, "quantum 131068 to 16383");
+    measure_quanta(240, 48, 0, 200, 5.0, 13.0, "quantum 131068 to 16383");
+
+    // Both writes to class 0 are raised to 16,383, so their order between the links does not
+    // matter. Class 0 first spends the deficit that it carries from its quantum of 131,068.
     send_quantum(0, 0, 1000);
     send_quantum(1, 0, 16382);
     send_quantum(0, 15, 16384);
-    measure_quanta(240, 48, 200, 5.0, 13.0, "ignored quantum writes");
-    send_quantum(0, 0, 16383);
-    measure_quanta(120, 120, 100, 0.6, 1.7, "equal quanta");
+    measure_quanta(160, 120, 48, 100, 0.6, 1.7, "raised and ignored quantum writes");
     drain(10000);
   endtask
 
@@ -1371,3 +1384,189 @@
       hold_order_round(shard, 0, 1, 2, 1);
     end
   endtask
+
+  // Follow every grant of the cores of link 0 with the deficit round robin model, from a reset.
+  // Every event costs 16,383, so a class refilled with 16,384 keeps a deficit of 1 and is picked
+  // again, where 16,383 leaves it at 0.
+  task automatic probe_quanta(int classes[$], string what);
+    int flows [$];
+    int start;
+    bit running;
+
+    // Eight flows of each class at every shard, and twenty of a class picked several times a
+    // round, so that four of them stay ready while the others are bound or just released
+    for (int s = 0; s < 4; s++) begin
+      foreach (classes[i]) begin
+        int count;
+        count = (drr_quantum[classes[i]] > 2 * 16383) ? 20 : 8;
+        pick_flows(s, count, flows);
+        for (int k = flows.size() - count; k < flows.size(); k++) begin
+          drr_flow_class[flows[k]] = classes[i];
+          drr_flows[s][classes[i]].push_back(flows[k]);
+          send_flow_class(k % 2, flows[k], classes[i]);
+        end
+      end
+    end
+    wait_sent(2000, what);
+    wait_cycles(50);
+
+    // Load the flows within the link store
+    for (int s = 0; s < 4; s++) begin
+      foreach (classes[i]) begin
+        int per_flow;
+        per_flow = (drr_quantum[classes[i]] > 2 * 16383) ? 4 : 2 + (drr_quantum[classes[i]] + 16382) / 16383;
+        foreach (drr_flows[s][classes[i]][j]) begin
+          for (int k = 0; k < per_flow; k++) send_event((j + k) % 2, drr_flows[s][classes[i]][j], 16383);
+        end
+      end
+    end
+    wait_sent(4000, what);
+    wait_cycles(200);
+    for (int s = 0; s < 4; s++) drr_on[s] = 1;
+
+    // Cores of one link take every grant, so each shard's grants reach the bench in the order
+    // the shard made them
+    for (int c = 0; c < CORES; c++) core_active[c] = c < 8;
+    hold_min = 0;
+    hold_max = 2;
+    start = cycle;
+    running = 1;
+    while (running) begin
+      wait_cycles(100);
+      running = 0;
+      for (int s = 0; s < 4; s++) if (drr_on[s]) running = 1;
+      if (cycle - start > 8000) running = 0;
+    end
+    for (int s = 0; s < 4; s++) begin
+      $display("%s: shard %0d, %0d grants predicted, %0d refills", what, s, drr_checked[s], drr_refills[s]);
+      if (drr_refills[s] < 4) fail($sformatf("%s: only %0d refills of shard %0d were predicted", what, drr_refills[s], s));
+      drr_on[s] = 0;
+    end
+    drain(10000);
+  endtask
+
+  // Sixteen flows of class 0 and sixteen of class 1 at every shard, for measure_quanta
+  task automatic pair_flows();
+    int flows [$];
+    for (int s = 0; s < 4; s++) begin
+      pick_flows(s, 32, flows);
+      generate_shard_flows[s].delete();
+      for (int i = flows.size() - 32; i < flows.size(); i++) begin
+        generate_shard_flows[s].push_back(flows[i]);
+        if (i >= flows.size() - 16) begin
+          send_flow_class(0, flows[i], 1);
+          send_event(0, flows[i], 1);
+        end else begin
+          class_flow_list[0].push_back(flows[i]);
+        end
+      end
+    end
+    set_all_active(1);
+    wait_served(3000, "pair setup");
+    settle_cores();
+  endtask
+
+  // Quantum writes below 16,383, to absent classes, from both links and across a reset
+  task automatic test_quantum_clamp();
+    int table_classes [$];
+    int flows [$];
+    int kept [4];
+    max_cycles = 60000;
+
+    // The table's quanta on both links, a class at a time, some over another value. Writes to
+    // classes 12 to 15 must reach none of classes 4 to 7 either.
+    $display("quantum_clamp: quantum writes below, at and above 16383");
+    send_quantum(0, 0, 0);
+    send_quantum(1, 1, 16382);
+    send_quantum(0, 2, 16383);
+    send_quantum(1, 3, 16384);
+    send_quantum(0, 4, 131071);
+    send_quantum(1, 5, 131071);
+    send_quantum(1, 5, 0);
+    send_quantum(0, 6, 40000);
+    send_quantum(0, 6, 1);
+    send_quantum(1, NUM_CLASSES, 40000);
+    send_quantum(0, NUM_CLASSES + 1, 131071);
+    send_quantum(1, NUM_CLASSES + 2, 65536);
+    send_quantum(0, NUM_CLASSES + 3, 0);
+    wait_sent(500, "quantum writes");
+    wait_cycles(50);
+    for (int c = 0; c < NUM_CLASSES; c++) begin
+      if (!drr_quantum_known[c]) fail($sformatf("bench: quantum of class %0d unknown", c));
+      table_classes.push_back(c);
+    end
+    probe_quanta(table_classes, "quantum table");
+
+    // Both links write class 0 in one cycle, after link 1 alone has sent an event to shard 1.
+    // Each shard takes the two words by its own round robin and keeps one of the two quanta.
+    $display("quantum_clamp: quantum writes to class 0 from both links in one cycle");
+    start_run();
+    pair_flows();
+    send_quantum(0, 1, 16383);
+    wait_sent(500, "both links");
+    wait_cycles(50);
+    pick_flows(1, 1, flows);
+    send_event(1, flows[0], 100);
+    wait_sent(500, "both links");
+    wait_cycles(50);
+    send_quantum(0, 0, 0);
+    send_quantum(1, 0, 65532);
+    wait_sent(500, "both links");
+    if (quantum_taken_cycle[0] != quantum_taken_cycle[1]) begin
+      fail($sformatf("bench: quantum writes taken in cycles %0d and %0d", quantum_taken_cycle[0], quantum_taken_cycle[1]));
+    end
+    if (drr_quantum_known[0]) fail("bench: model kept class 0's quantum after writes from both links");
+    set_all_active(1);
+    wait_served(2000, "both links");
+    measure_quanta(200, 120, 0, 200, 0.6, 6.0, "writes from both links");
+    for (int s = 0; s < 4; s++) begin
+      if (shard_ratio[s] <= 1.7) begin
+        kept[s] = 16383;
+      end else if (shard_ratio[s] >= 2.5) begin
+        kept[s] = 65532;
+      end else begin
+        fail($sformatf("shard %0d class ratio %0.2f fits neither quantum 16383 nor 65532", s, shard_ratio[s]));
+      end
+    end
+    $display("quantum_clamp: shards keep quanta %0d %0d %0d %0d", kept[0], kept[1], kept[2], kept[3]);
+
+    // The same two writes on one link are applied in order at every shard
+    $display("quantum_clamp: quantum writes to class 0 on one link");
+    send_quantum(1, 0, 65532);
+    send_quantum(1, 0, 0);
+    measure_quanta(160, 120, 48, 100, 0.6, 1.7, "writes on one link");
+    drain(10000);
+
+    // Reset with a write just taken on link 0 and the next one held behind it, since a quantum
+    // write keeps its link busy while it enters the four queues. The held write and one offered
+    // on link 1 once the pin rises are taken in the first ready cycle and raised. The write
+    // taken before the reset is lost with the rest of the quanta.
+    $display("quantum_clamp: quantum writes across a reset");
+    start_run();
+    send_quantum(0, 1, 50000);
+    send_quantum(0, 2, 100);
+    while (!nic_taken[0]) @(cycle_done);
+    if (nic_valid[0] !== 1'b1 || nic_ready[0] !== 1'b0) fail("bench: second quantum write not held behind the first");
+    #(period_ns * 0.3);
+    sched_rst_n = 0;
+    judge = 0;
+    clear_model();
+    repeat (8) @(cycle_done);
+    if (!reset_acted) fail("bench: reset not seen");
+    repeat (4) @(cycle_done);
+    #(period_ns * 0.3);
+    sched_rst_n = 1;
+    reset_release_cycle = cycle;
+    send_quantum(1, 6, 16382);
+    wait_ready();
+    for (int l = 0; l < 2; l++) begin
+      if (port_taken_cycle[16 + l] != port_ready_cycle[16 + l]) begin
+        fail($sformatf("quantum write on link %0d taken in cycle %0d, not in its first ready cycle %0d", l,
+                       port_taken_cycle[16 + l], port_ready_cycle[16 + l]));
+      end
+    end
+    wait_sent(500, "quantum writes after the reset");
+    $display("quantum_clamp: writes taken in cycles %0d and %0d, the first ready cycles of both links",
+             quantum_taken_cycle[0], quantum_taken_cycle[1]);
+    probe_quanta('{0, 1, 2, 6}, "quanta after the reset");
+  endtask
