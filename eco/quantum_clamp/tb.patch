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
@@ -74,9 +87,14 @@
     bit drr_exact;
     string drr_lost;
     int quantum[NUM_CLASSES];
+    int quantum_written[NUM_CLASSES];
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
@@ -125,10 +143,12 @@
       drr_lost = "";
       for (int c = 0; c < NUM_CLASSES; c++) begin
         quantum[c] = int'(QUANTUM_RESET);
+        quantum_written[c] = int'(QUANTUM_RESET);
         deficit[c] = 0;
       end
       pointer = 0;
-      quantum_settle = -1;
+      quantum_pending.delete();
+      quantum_slot.delete();
       for (int p = 0; p < 3; p++) begin
         release_issue[p] = -1;
       end
@@ -378,9 +398,17 @@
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
+            quantum_written[write.class_number] = write.value;
+          end
+          if (quantum_slot.exists(now)) begin
+            quantum_slot.delete(now);
           end
         end
         default: begin
@@ -399,6 +427,39 @@
       return "";
     endfunction
 
+    // Apply the quantum writes that issued before a D slot in [low, high], and return the classes
+    // whose write may have issued on either side of it. Writes issue in the order they are taken.
+    function int settle_quanta(longint low, longint high);
+      int unsure;
+      unsure = 0;
+      while (quantum_pending.size() > 0) begin
+        longint last;
+        last = (quantum_pending[0].issue >= 0) ? quantum_pending[0].issue : quantum_pending[0].accepted + ENTRY_LAG;
+        if (last >= low) begin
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
@@ -442,12 +503,14 @@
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
@@ -491,13 +554,14 @@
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
@@ -1573,8 +1577,8 @@
     board.clear_statistics();
     share_phase(1, 2, 2000, 3 * 16384, 3 * 16384);
 
-    // Quantum 16,383 is taken, 16,382 is not
-    $display("cycle %0d: quanta 65536 and 16383", cycle);
+    // Quantum 16,383 is kept and 16,382 is raised to it
+    $display("cycle %0d: quanta 16383 and 16383", cycle);
     send_quantum(2, 16383);
     send_quantum(1, 16382);
     wait_drivers_idle(200);
@@ -1607,6 +1611,8 @@
     for (int c = 0; c < NUM_CLASSES; c++) begin
       send_quantum(c, 16384 + 2048 * c);
     end
+
+    // Raise the last class to 16,383
     send_quantum(NUM_CLASSES - 1, 16382);
     wait_drivers_idle(2000);
     cost_step = 1024;
@@ -2568,6 +2574,288 @@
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
+    // Write held at the add port through a reset: taken in the first ready cycle, after the
+    // reset has restored every quantum, including the 131071 written to class 3 just before
+    case_name = "quantum 0 to class 0 held through a reset";
+    $display("cycle %0d: %s", cycle, case_name);
+    send_quantum(3, 131071);
+    wait_drivers_idle(100);
+    wait_cycles(ENTRY_LAG);
+    expect_strict = 0;
+    @(posedge sched_clk);
+    #(drive_delay);
+    rst_n = 1'b0;
+    flush_drivers();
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
@@ -2768,18 +3056,37 @@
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
