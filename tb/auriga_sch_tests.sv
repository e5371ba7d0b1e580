// Scheduler top test programs

  int class_flow_list [16][$];

  // Copy a flow list into the generator's list of one shard
  task automatic set_shard_flows(int shard, int flows[$]);
    generate_shard_flows[shard].delete();
    foreach (flows[i]) generate_shard_flows[shard].push_back(flows[i]);
  endtask

  task automatic wait_sent(int limit, string what);
    int start;
    start = cycle;
    while ((generate_on && generate_left != 0) || !queues_empty()) begin
      @(cycle_done);
      if ((cycle - start) % 5000 == 0) begin
        $display("%s: cycle %0d, %0d words left to send, %0d events outstanding, %0d grants", what, cycle,
                 generate_left, outstanding, grants_total);
      end
      if (cycle - start > limit) fail($sformatf("%s: ingress did not take the traffic within %0d cycles", what, limit));
    end
  endtask

  task automatic wait_unbound(int limit);
    int start;
    start = cycle;
    while (bound_count() > 0) begin
      @(cycle_done);
      if (cycle - start > limit) fail("cores stayed bound");
    end
  endtask

  task automatic wait_bound(int core, int limit, string what);
    int start;
    start = cycle;
    while (core_state[core] != BOUND) begin
      @(cycle_done);
      if (cycle - start > limit) fail($sformatf("%s: core %0d got no grant within %0d cycles", what, core, limit));
    end
  endtask

  // Serve every waiting core once so that all cores end idle
  task automatic settle_cores();
    int asked [$];
    int start;
    int cls;
    int flow;
    set_all_active(0);

    // Find class-0 flows with no class write outstanding
    while (class_flow_list[0].size() < 8) begin
      flow = rand_range(0, FLOWS - 1);
      if (flow_class[flow] == 0 && class_writes[flow].size() == 0 && flow_owner[flow] < 0) class_flow_list[0].push_back(flow);
    end
    for (int round = 0; round < 8; round++) begin
      asked.delete();
      for (int c = 0; c < CORES; c++) if (core_state[c] == ASKED) asked.push_back(c);
      if (asked.size() == 0) break;
      foreach (asked[i]) begin
        cls = -1;
        for (int k = 0; k < NUM_CLASSES; k++) begin
          if (cls < 0 && core_set[asked[i]][k] && class_flow_list[k].size() > 0) cls = k;
        end
        if (cls < 0) fail($sformatf("bench: no flow of a class in core %0d's set", asked[i]));
        send_event(0, class_flow_list[cls][i % class_flow_list[cls].size()], rand_range(1, 16383));
      end
      start = cycle;
      while (outstanding > 0 || !queues_empty() || bound_count() > 0) begin
        @(cycle_done);
        if (cycle - start > 2000) break;
      end
    end
    wait_served(3000, "settle");
    wait_unbound(500);
    for (int c = 0; c < CORES; c++) begin
      if (core_state[c] != IDLE) fail($sformatf("bench: core %0d did not settle", c));
    end
  endtask

  // Workload: every shard saturated
  task automatic test_workload();
    int flows [$];
    int window;
    real rate;
    window = 30000;
    max_cycles = 45000;
    for (int s = 0; s < 4; s++) begin
      flows.delete();
      pick_flows(s, 128, flows);
      set_shard_flows(s, flows);
    end
    generate_shard_order = '{0, 1, 2, 3};
    generate_pattern = 1;
    generate_on = 1;
    set_all_active(1);
    hold_min = 0;
    hold_max = 0;
    request_mode = 2;
    $display("workload: warm-up");
    wait_cycles(3000);
    $display("workload: window of %0d cycles from cycle %0d, %0d events outstanding", window, cycle, outstanding);
    window_grants = 0;
    for (int s = 0; s < 4; s++) window_shard_grants[s] = 0;
    window_on = 1;
    for (int part = 0; part < 6; part++) begin
      wait_cycles(window / 6);
      $display("workload: %0d grants after %0d cycles", window_grants, (part + 1) * window / 6);
    end
    window_on = 0;
    rate = real'(window_grants) * 1000.0 / (real'(window) * period_ns);
    $display("workload: shard grants %0d %0d %0d %0d of %0d slots each", window_shard_grants[0], window_shard_grants[1],
             window_shard_grants[2], window_shard_grants[3], window / 3);
    $display("FIGURE mevents_per_s %0.1f", rate);
    if (rate < 1190.0) fail($sformatf("throughput %0.1f M events/s is below 1190", rate));
    drain(20000);
  endtask

  // Random traffic with back-pressure and gaps
  task automatic test_random();
    max_cycles = 40000;
    pick_flows(-1, 48, generate_flows);
    generate_config_percent = 4;
    generate_left = 5000;
    generate_on = 1;
    set_all_active(1);
    hold_min = 0;
    hold_max = 40;
    request_delay_min = 0;
    request_delay_max = 20;
    request_mode = 3;
    valid_gap_percent = 30;
    nic_gap_percent = 30;
    for (int l = 0; l < LINKS; l++) gnt_ready_percent[l] = 75;
    $display("random: 5000 words on %0d flows", generate_flows.size());
    wait_sent(30000, "random");
    $display("random: sent at cycle %0d, %0d grants", cycle, grants_total);
    drain(20000);
  endtask

  // Scheduler reset at line rate
  task automatic test_reset();
    int accepted_before;
    int stale_core;
    int stale_flow;
    int holder;
    int field;
    int start;
    max_cycles = 30000;
    pick_flows(-1, 64, generate_flows);

    // Restrict sets and classes before the reset
    for (int c = 0; c < 32; c++) send_class_set(0, c, 12'h001);
    for (int c = 32; c < CORES; c++) send_class_set(1, c, ALL_CLASSES & ~12'h001);
    for (int i = 0; i < 32; i++) send_flow_class(0, generate_flows[i], 1);
    send_quantum(0, 1, 40000);
    wait_sent(500, "reset setup");
    wait_cycles(50);
    if (class_sets_applied != CORES) fail($sformatf("bench: %0d class sets applied", class_sets_applied));

    // Line rate, one class-0 flow held by its core
    stale_flow = generate_flows[40];
    flow_manual[stale_flow] = 1;
    generate_on = 1;
    set_all_active(1);
    hold_min = 0;
    hold_max = 30;
    request_mode = 3;
    $display("reset: traffic before the reset");
    wait_cycles(1500);
    if (flow_owner[stale_flow] < 0) fail("bench: held flow was never granted before the reset");
    stale_core = flow_owner[stale_flow];
    $display("reset: flow %0d bound to core %0d, %0d cores bound, %0d events outstanding", stale_flow, stale_core,
             bound_count(), outstanding);

    // Assert the reset between edges
    @(cycle_done);
    #(period_ns * real'(rand_range(5, 75)) / 100.0);
    sched_rst_n = 0;
    judge = 0;
    generate_on = 0;
    clear_model();

    // Offer an access on every link from the second edge of the reset until the first ready cycle
    @(cycle_done);
    accepted_before = releases_accepted;
    field = (stale_core % 8 + 1) % 8;
    for (int l = 0; l < LINKS; l++) begin
      req_queue[l].push_back(field);
      if (l == stale_core / 8) rel_queue[l].push_back({3'(stale_core % 8), 11'(stale_flow)});
      else rel_queue[l].push_back({3'(rand32()), 11'(rand32())});
    end
    send_event(0, generate_flows[3], 100);
    send_event(1, generate_flows[50], 200);
    repeat (7) @(cycle_done);
    if (!reset_acted) fail("bench: reset not seen");
    repeat (4) @(cycle_done);
    #(period_ns * real'(rand_range(5, 75)) / 100.0);
    sched_rst_n = 1;
    reset_release_cycle = cycle;
    $display("reset: released at cycle %0d, request valid %b release valid %b ingress valid %b", cycle, core_req_valid,
             core_rel_valid, nic_valid);
    wait_ready();
    $display("reset: ready at cycle %0d, %0d cycles after release", cycle, cycle - reset_release_cycle);
    for (int p = 0; p < 18; p++) begin
      if (port_taken_cycle[p] != port_ready_cycle[p]) begin
        fail($sformatf("port %0d: offered access taken in cycle %0d, not in its first ready cycle %0d", p,
                       port_taken_cycle[p], port_ready_cycle[p]));
      end
    end
    if (releases_accepted != accepted_before) fail("bench: a release from before the reset was taken as good");

    // Only cores that lacked class 0 before the reset ask now
    for (int c = 0; c < CORES; c++) core_active[c] = c >= 32;
    flow_manual[stale_flow] = 1;
    generate_on = 1;
    start = cycle;
    while (flow_owner[stale_flow] < 0) begin
      @(cycle_done);
      if (cycle - start > 2000) fail("flow held before the reset was not granted after it");
    end
    holder = flow_owner[stale_flow];
    $display("reset: flow %0d now bound to core %0d, stale release from core %0d", stale_flow, holder, stale_core);
    if (holder == stale_core) fail("bench: stale core got the flow again");
    rel_queue[stale_core / 8].push_back({3'(stale_core % 8), 11'(stale_flow)});
    wait_cycles(300);
    if (flow_owner[stale_flow] != holder) fail("bench: held flow changed owner");
    generate_on = 0;
    flow_manual[stale_flow] = 0;
    release_core(holder);
    wait_served(4000, "after reset");
    if (pbus_checked_in_reset == 0) fail("no pass-through word was checked during the reset");
    drain(10000);
  endtask

  real shard_ratio [4];

  // Measure grants per class in each shard with both classes backlogged, from the grant after
  // the first 'warm' grants of each shard
  task automatic measure_quanta(int class0_events, int class1_events, int warm, int count, real low, real high,
                                string what);
    int base [4][2];
    int taken [4][2];
    bit warmed [4];
    bit done [4];
    int start;
    real ratio;
    settle_cores();
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < class0_events + class1_events; i++) begin
        int list;
        list = (i % (class0_events + class1_events) < class0_events) ? 0 : 1;
        send_event(i % 2, generate_shard_flows[s][(list * 16) + (i % 16)], 4096);
      end
    end
    wait_sent(6000, what);
    wait_cycles(100);
    for (int s = 0; s < 4; s++) begin
      base[s][0] = grants_shard_class[s][0];
      base[s][1] = grants_shard_class[s][1];
      warmed[s] = warm == 0;
      done[s] = 0;
    end
    hold_min = 0;
    hold_max = 0;
    set_all_active(1);
    start = cycle;
    while (!(done[0] && done[1] && done[2] && done[3])) begin
      @(cycle_done);
      for (int s = 0; s < 4; s++) begin
        if (!warmed[s] && grants_shard_class[s][0] + grants_shard_class[s][1] - base[s][0] - base[s][1] >= warm) begin
          base[s][0] = grants_shard_class[s][0];
          base[s][1] = grants_shard_class[s][1];
          warmed[s] = 1;
        end else if (warmed[s] && !done[s]
                     && grants_shard_class[s][0] + grants_shard_class[s][1] - base[s][0] - base[s][1] >= count) begin
          taken[s][0] = grants_shard_class[s][0] - base[s][0];
          taken[s][1] = grants_shard_class[s][1] - base[s][1];
          done[s] = 1;
        end
      end
      if (cycle - start > 5000) fail($sformatf("%s: shards did not reach %0d grants", what, count));
    end
    for (int s = 0; s < 4; s++) begin
      ratio = real'(taken[s][0]) / real'(taken[s][1] > 0 ? taken[s][1] : 1);
      shard_ratio[s] = ratio;
      $display("%s: shard %0d granted %0d class 0 and %0d class 1, ratio %0.2f", what, s, taken[s][0], taken[s][1], ratio);
      if (ratio < low || ratio > high) fail($sformatf("%s: shard %0d class ratio %0.2f outside %0.1f to %0.1f", what, s, ratio, low, high));
    end
    wait_served(4000, what);
  endtask

  // Configuration writes
  task automatic test_config();
    int flows [$];
    int grants_before;
    int dropped_before;
    int moved;
    int kept;
    int start;
    max_cycles = 40000;
    hold_min = 0;
    hold_max = 4;
    request_delay_max = 4;

    // Give four flows to every class, one event each to settle the class
    pick_flows(-1, 4 * NUM_CLASSES, flows);
    for (int i = 0; i < flows.size(); i++) begin
      class_flow_list[i / 4].push_back(flows[i]);
      send_flow_class(0, flows[i], i / 4);
      send_event(0, flows[i], rand_range(1, 16383));
    end
    set_all_active(1);
    wait_served(3000, "class setup");
    for (int i = 0; i < flows.size(); i++) begin
      if (class_writes[flows[i]].size() != 0 || flow_class[flows[i]] != i / 4) fail("bench: flow class did not settle");
    end
    settle_cores();

    // One class for each core, with ignored bits above the classes
    $display("config: one class for each core");
    for (int c = 0; c < CORES; c++) begin
      send_class_set(c % 2, c, (12'(1) << (c % NUM_CLASSES)) | (12'(rand32()) & ~ALL_CLASSES));
    end
    wait_sent(500, "class sets");
    wait_cycles(50);
    if (class_sets_applied != CORES || class_sets_dropped != 0) fail("bench: class sets not all applied");
    for (int i = 0; i < flows.size(); i++) begin
      for (int k = 0; k < 10; k++) send_event(k % 2, flows[i], rand_range(1, 16383));
    end
    set_all_active(1);
    wait_served(6000, "one class a core");
    for (int k = 0; k < NUM_CLASSES; k++) begin
      if (grants_shard_class[0][k] + grants_shard_class[1][k] + grants_shard_class[2][k] + grants_shard_class[3][k] == 0) begin
        fail($sformatf("bench: class %0d got no grant", k));
      end
    end
    settle_cores();

    // A write that would leave class 0 in no set is dropped
    $display("config: class-set writes that would uncover class 0");
    for (int c = NUM_CLASSES; c < CORES; c += NUM_CLASSES) send_class_set(0, c, 12'h002);
    wait_sent(500, "class sets");
    dropped_before = class_sets_dropped;
    send_class_set(1, 0, 12'h002);
    send_class_set(1, 0, 12'h000);
    wait_sent(500, "class sets");
    wait_cycles(50);
    if (class_sets_dropped != dropped_before + 2) fail("bench: model kept a write that uncovers class 0");
    grants_before = core_grants[0];
    for (int i = 0; i < class_flow_list[0].size(); i++) begin
      for (int k = 0; k < 6; k++) send_event(k % 2, class_flow_list[0][i], rand_range(1, 16383));
    end
    set_all_active(1);
    wait_served(6000, "class 0 left to core 0");
    if (core_grants[0] - grants_before != 6 * class_flow_list[0].size()) begin
      fail($sformatf("core 0 took %0d of %0d class-0 events", core_grants[0] - grants_before, 6 * class_flow_list[0].size()));
    end
    settle_cores();

    // Flow class writes, one behind queued events and one out of range
    $display("config: flow class writes");
    moved = class_flow_list[0][0];
    kept = class_flow_list[1][0];
    flow_manual[moved] = 1;
    for (int c = 0; c < CORES; c++) core_active[c] = (c % NUM_CLASSES) == 0;
    send_event(0, moved, 5);
    start = cycle;
    while (flow_owner[moved] < 0) begin
      @(cycle_done);
      if (cycle - start > 500) fail("bench: flow to move was not granted");
    end
    for (int k = 0; k < 5; k++) send_event(0, moved, 5);
    send_flow_class(0, moved, 2);
    for (int k = 0; k < 5; k++) send_event(0, moved, 5);
    send_flow_class(1, kept, 15);
    for (int k = 0; k < 8; k++) send_event(k % 2, kept, 5);
    wait_sent(500, "flow class");
    wait_cycles(30);
    flow_manual[moved] = 0;
    release_core(flow_owner[moved]);
    void'(class_flow_list[0].pop_front());
    class_flow_list[2].push_back(moved);
    set_all_active(1);
    wait_served(4000, "flow class");
    if (flow_class[moved] != 2 || class_writes[moved].size() != 0) fail("bench: moved flow did not settle on class 2");
    if (flow_class[kept] != 1) fail("bench: out-of-range class was kept");
    settle_cores();

    // Quanta: every core takes every class again
    $display("config: quantum writes");
    for (int c = 0; c < CORES; c++) send_class_set(c % 2, c, ALL_CLASSES);
    wait_sent(500, "class sets");
    wait_cycles(50);
    flows.delete();
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < class_flow_list[i].size(); j++) flows.push_back(class_flow_list[i][j]);
    end
    for (int s = 0; s < 4; s++) begin
      int class0 [$];
      int class1 [$];
      pick_flows(s, 16, flows);
      for (int i = flows.size() - 16; i < flows.size(); i++) class0.push_back(flows[i]);
      pick_flows(s, 16, flows);
      for (int i = flows.size() - 16; i < flows.size(); i++) class1.push_back(flows[i]);
      foreach (class1[i]) send_flow_class(0, class1[i], 1);
      foreach (class1[i]) send_event(0, class1[i], 1);
      generate_shard_flows[s].delete();
      foreach (class0[i]) generate_shard_flows[s].push_back(class0[i]);
      foreach (class1[i]) generate_shard_flows[s].push_back(class1[i]);
    end
    set_all_active(1);
    wait_served(3000, "quantum setup");
    settle_cores();
    send_quantum(0, 0, 131068);
    send_quantum(0, 1, 16383);
    measure_quanta(240, 48, 0, 200, 5.0, 13.0, "quantum 131068 to 16383");

    // Both writes to class 0 are raised to 16,383, so their order between the links does not
    // matter. Class 0 first spends the deficit that it carries from its quantum of 131,068.
    send_quantum(0, 0, 1000);
    send_quantum(1, 0, 16382);
    send_quantum(0, 15, 16384);
    measure_quanta(160, 120, 48, 100, 0.6, 1.7, "raised and ignored quantum writes");
    drain(10000);
  endtask

  // Requests and releases that must be dropped
  task automatic test_misbehave();
    int askers [$];
    int waiters [$];
    int held [$];
    int flows [$];
    int idle_flow;
    int dropped;
    max_cycles = 20000;
    askers = '{0, 9, 18, 27, 36, 45, 54, 63};
    waiters = '{1, 10, 19, 28};
    for (int s = 0; s < 4; s++) pick_flows(s, 2, held);
    pick_flows(-1, 1, flows);
    idle_flow = flows[0];

    // Duplicate requests while nothing can be served
    $display("misbehave: duplicate requests from waiting cores");
    foreach (askers[i]) queue_request(askers[i]);
    wait_cycles(150);
    dropped = requests_dropped;
    foreach (askers[i]) begin
      req_queue[askers[i] / 8].push_back(askers[i] % 8);
      req_queue[askers[i] / 8].push_back(askers[i] % 8);
    end
    wait_cycles(150);
    if (requests_dropped != dropped + 16) fail("bench: duplicate requests not all seen");

    // One event a flow: each asking core gets exactly one grant
    foreach (held[i]) begin
      flow_manual[held[i]] = 1;
      send_event(i % 2, held[i], rand_range(1, 16383));
    end
    foreach (askers[i]) wait_bound(askers[i], 600, "misbehave");
    foreach (held[i]) begin
      send_event(0, held[i], rand_range(1, 16383));
      send_event(1, held[i], rand_range(1, 16383));
    end
    wait_sent(500, "misbehave");
    wait_cycles(100);
    foreach (waiters[i]) queue_request(waiters[i]);
    wait_cycles(200);
    if (grants_total != 8) fail($sformatf("%0d grants for 8 requests", grants_total));

    // Wrong releases
    $display("misbehave: releases of other cores' flows, of idle flows and without a grant");
    rel_queue[0].push_back({3'(0), 11'(core_flow[9])});
    rel_queue[2].push_back({3'(2), 11'(idle_flow)});
    rel_queue[2].push_back({3'(2), 11'(core_flow[36])});
    rel_queue[0].push_back({3'(3), 11'(core_flow[45])});
    rel_queue[0].push_back({3'(1), 11'(core_flow[54])});
    rel_queue[1].push_back({3'(1), 11'(core_flow[18])});
    rel_queue[7].push_back({3'(7), 11'(idle_flow)});
    wait_cycles(300);
    if (releases_accepted != 0) fail("bench: a wrong release was taken as good");
    if (grants_total != 8) fail($sformatf("wrong releases led to %0d grants", grants_total - 8));

    // A request while bound is kept once
    $display("misbehave: requests from a bound core");
    queue_request(0);
    wait_cycles(20);
    if (!core_pending[0]) fail("bench: request of a bound core not seen");
    dropped = requests_dropped;
    req_queue[0].push_back(0);
    wait_cycles(20);
    if (requests_dropped != dropped + 1) fail("bench: second request of a bound core not seen");
    release_core(0);
    foreach (waiters[i]) core_active[waiters[i]] = 1;
    wait_cycles(300);
    if (grants_total < 9) fail("no grant after a good release with cores waiting");

    // Released flows stay ready: no core that did not ask may take them
    foreach (waiters[i]) core_active[waiters[i]] = 0;
    release_manual_holds();
    wait_cycles(400);
    if (outstanding == 0) fail("bench: no events left to tempt cores that did not ask");
    for (int c = 0; c < CORES; c++) begin
      if (core_state[c] == ASKED) fail($sformatf("core %0d kept waiting while released flows had events", c));
    end
    foreach (askers[i]) core_active[askers[i]] = 1;
    wait_served(3000, "misbehave");
    drain(5000);
  endtask

  // A single waiting core and several ready shards
  task automatic test_one_core();
    int flows [$];
    int cores [$];
    int grants_before;
    int flow;
    max_cycles = 30000;
    cores = '{0, 9, 17, 26, 35, 44, 52, 63, 5, 40};
    for (int s = 0; s < 4; s++) pick_flows(s, 4, flows);
    foreach (flows[i]) begin
      for (int k = 0; k < 8; k++) send_event(k % 2, flows[i], rand_range(1, 16383));
    end
    wait_sent(2000, "one_core");
    wait_cycles(100);
    foreach (cores[i]) begin
      int c;
      c = cores[i];
      grants_before = core_grants[c];
      core_manual[c] = 1;
      queue_request(c);
      wait_bound(c, 300, "one_core");
      flow = core_flow[c];
      wait_cycles(100);
      queue_request(c);
      wait_cycles(50);
      if (core_grants[c] != grants_before + 1 || core_flow[c] != flow) fail($sformatf("core %0d bound twice", c));
      release_core(c);
      while (core_state[c] == BOUND) @(cycle_done);
      core_manual[c] = 1;
      wait_bound(c, 300, "one_core pending request");
      wait_cycles(100);
      release_core(c);
      wait_cycles(60);
      if (core_grants[c] != grants_before + 2) fail($sformatf("core %0d got %0d grants for 2 requests", c, core_grants[c] - grants_before));
      $display("one_core: core %0d done at cycle %0d", c, cycle);
    end
    drain(5000);
  endtask

  // One full shard must not stop the others
  task automatic test_skew();
    int flows [$];
    int others_before;
    int stall_start;
    max_cycles = 30000;
    pick_flows(0, 8, flows);
    set_shard_flows(0, flows);
    for (int s = 1; s < 4; s++) begin
      flows.delete();
      pick_flows(s, 16, flows);
      set_shard_flows(s, flows);
    end
    shard_manual[0] = 1;
    set_all_active(1);
    hold_min = 0;
    hold_max = 4;
    request_delay_max = 4;

    // Every event to shard 0
    $display("skew: 480 events to shard 0");
    generate_shard_order = '{0};
    generate_pattern = 1;
    generate_left = 480;
    generate_on = 1;
    wait_sent(6000, "skew");
    $display("skew: shard 0 holds %0d events at cycle %0d", shard_outstanding[0], cycle);

    // Mixed, three words to shard 0 for each to another shard
    generate_shard_order = '{0, 0, 0, 1, 0, 0, 0, 2, 0, 0, 0, 3};
    generate_left = -1;
    others_before = grants_shard[1] + grants_shard[2] + grants_shard[3];
    stall_start = cycle;
    while (nic_stall_cycles[0] < 200 || nic_stall_cycles[1] < 200) begin
      @(cycle_done);
      if (cycle - stall_start > 6000) fail("bench: shard 0 never filled");
    end
    $display("skew: both links waiting on shard 0 at cycle %0d", cycle);
    wait_cycles(300);
    if (nic_stall_cycles[0] < 500 || nic_stall_cycles[1] < 500) fail("bench: links moved while shard 0 was held");
    if (grants_shard[1] + grants_shard[2] + grants_shard[3] == others_before) fail("bench: no traffic to other shards");
    if (shard_outstanding[1] + shard_outstanding[2] + shard_outstanding[3] != 0) begin
      fail($sformatf("%0d events for shards 1 to 3 stuck behind full shard 0",
                     shard_outstanding[1] + shard_outstanding[2] + shard_outstanding[3]));
    end
    $display("skew: %0d events to shards 1 to 3 served while shard 0 was full",
             grants_shard[1] + grants_shard[2] + grants_shard[3] - others_before);
    drain(12000);
  endtask

  // Release and next request together, with the request first
  task automatic test_rel_req();
    int flows [$];
    int chosen [LINKS];
    int grants_before [LINKS];
    int mode;
    int start;
    bit all_done;
    max_cycles = 30000;
    pick_flows(2, 40, flows);
    foreach (flows[i]) begin
      for (int k = 0; k < 10; k++) send_event(k % 2, flows[i], rand_range(1, 16383));
    end
    shard_manual[2] = 1;
    for (int c = 0; c < CORES; c++) core_active[c] = (c % 8) < 3;
    start = cycle;
    while (bound_count() < 24) begin
      @(cycle_done);
      if (cycle - start > 3000) fail("rel_req: 24 cores not bound");
    end
    set_all_active(0);
    for (int round = 0; round < 24; round++) begin
      mode = round % 3;
      for (int l = 0; l < LINKS; l++) begin
        chosen[l] = l * 8 + ((round + l) % 3);
        if (core_state[chosen[l]] != BOUND) fail("bench: chosen core not bound");
        grants_before[l] = core_grants[chosen[l]];
      end

      // Offer every core's release and request
      for (int l = 0; l < LINKS; l++) begin
        if (mode != 2) req_queue[l].push_back(chosen[l] % 8);
        if (mode != 1) queue_release(chosen[l], core_flow[chosen[l]]);
      end
      wait_cycles(mode == 0 ? 0 : (mode == 1 ? 2 : 1));
      for (int l = 0; l < LINKS; l++) begin
        if (mode == 1) queue_release(chosen[l], core_flow[chosen[l]]);
        if (mode == 2) req_queue[l].push_back(chosen[l] % 8);
      end

      // Every core must be granted again
      start = cycle;
      do begin
        @(cycle_done);
        all_done = 1;
        for (int l = 0; l < LINKS; l++) if (core_grants[chosen[l]] == grants_before[l]) all_done = 0;
        if (cycle - start > 300) begin
          for (int l = 0; l < LINKS; l++) begin
            if (core_grants[chosen[l]] == grants_before[l]) begin
              fail($sformatf("rel_req: core %0d got no grant after its release and request (order %0d)", chosen[l], mode));
            end
          end
        end
      end while (!all_done);
    end
    $display("rel_req: 24 rounds of 8 cores done at cycle %0d", cycle);
    drain(8000);
  endtask

  // A parked class must not slow the others, and its held request is served first
  task automatic test_parked();
    int flows [$];
    int parked_flow [4];
    int start;
    int lag;
    max_cycles = 30000;
    for (int s = 0; s < 4; s++) begin
      pick_flows(s, 1, flows);
      parked_flow[s] = flows[flows.size() - 1];
      class_flow_list[0].push_back(parked_flow[s]);
    end
    for (int s = 0; s < 4; s++) begin
      int shard_flows [$];
      pick_flows(s, 16, flows);
      for (int i = flows.size() - 16; i < flows.size(); i++) shard_flows.push_back(flows[i]);
      set_shard_flows(s, shard_flows);
      foreach (shard_flows[i]) begin
        class_flow_list[1].push_back(shard_flows[i]);
        send_flow_class(0, shard_flows[i], 1);
        send_event(0, shard_flows[i], 10);
      end
    end
    set_all_active(1);
    hold_max = 2;
    wait_served(3000, "parked setup");
    settle_cores();

    // Cores 0 to 31 take class 0 only, the others every class but 0
    for (int c = 0; c < CORES; c++) send_class_set(c / 32, c, c < 32 ? 12'h001 : ALL_CLASSES & ~12'h001);
    wait_sent(500, "class sets");
    wait_cycles(50);
    if (class_sets_applied != CORES) fail("bench: class sets not applied");

    // Bind a class-0 flow at every shard with events queued behind it
    for (int s = 0; s < 4; s++) begin
      flow_manual[parked_flow[s]] = 1;
      core_active[s] = 1;
      send_event(0, parked_flow[s], 10);
    end
    start = cycle;
    while (flow_owner[parked_flow[0]] < 0 || flow_owner[parked_flow[1]] < 0 || flow_owner[parked_flow[2]] < 0 ||
           flow_owner[parked_flow[3]] < 0) begin
      @(cycle_done);
      if (cycle - start > 500) fail("bench: class-0 flows not bound");
    end
    for (int s = 0; s < 4; s++) begin
      core_active[s] = 0;
      for (int k = 0; k < 25; k++) send_event(k % 2, parked_flow[s], 10);
    end
    for (int c = 4; c < CORES; c++) core_active[c] = 1;
    hold_min = 0;
    hold_max = 0;
    request_mode = 2;

    // Class-1 traffic at line rate
    generate_shard_order = '{0, 1, 2, 3};
    generate_pattern = 1;
    generate_on = 1;
    wait_cycles(500);
    for (int s = 0; s < 4; s++) window_shard_grants[s] = 0;
    window_on = 1;
    wait_cycles(3000);
    window_on = 0;
    $display("parked: class-1 grants in 3000 cycles by shard %0d %0d %0d %0d", window_shard_grants[0],
             window_shard_grants[1], window_shard_grants[2], window_shard_grants[3]);
    for (int s = 0; s < 4; s++) begin
      if (window_shard_grants[s] < 900) begin
        fail($sformatf("shard %0d with a parked class served %0d class-1 grants in 3000 cycles, under 90%% of its slots", s,
                       window_shard_grants[s]));
      end
    end
    generate_on = 0;
    wait_cycles(300);

    // Each release of a parked flow goes at once to the class-0 core held at its shard. The bound is
    // the shard's nine cycles and the top's three register stages on each of the release and grant paths.
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 4; s++) begin
        int holder;
        holder = flow_owner[parked_flow[s]];
        release_core(holder);
        while (flow_owner[parked_flow[s]] == holder) @(cycle_done);
        start = cycle;
        while (flow_owner[parked_flow[s]] < 0) begin
          @(cycle_done);
          if (cycle - start > 200) fail("parked flow not taken by a waiting class-0 core after its release");
        end
        lag = cycle - start;
        $display("parked: flow %0d went from core %0d to core %0d in %0d cycles", parked_flow[s], holder,
                 flow_owner[parked_flow[s]], lag);
        if (lag > 15) fail($sformatf("parked flow %0d of shard %0d took %0d cycles to reach a waiting class-0 core", parked_flow[s], s, lag));
        wait_cycles(150);
      end
    end
    drain(10000);
  endtask

  // Long grant stalls and ingress gaps
  task automatic test_backpressure();
    max_cycles = 50000;
    pick_flows(-1, 128, generate_flows);
    generate_left = 2000;
    generate_on = 1;
    set_all_active(1);
    hold_min = 0;
    hold_max = 20;
    request_delay_max = 10;
    request_mode = 3;
    valid_gap_percent = 20;
    nic_gap_percent = 40;
    nic_stretch = 1;
    for (int l = 0; l < 2; l++) gnt_stretch[l] = 1;
    for (int l = 2; l < LINKS; l++) gnt_ready_percent[l] = 85;
    $display("backpressure: 2000 events on 128 flows");
    wait_sent(40000, "backpressure");
    $display("backpressure: sent at cycle %0d, %0d grants", cycle, grants_total);
    drain(20000);
  endtask

  // Write a set and check whether the table kept it
  task automatic expect_class_set(int link, int core, logic [11:0] set, bit kept, string what);
    int applied_before;
    int dropped_before;
    applied_before = class_sets_applied;
    dropped_before = class_sets_dropped;
    send_class_set(link, core, set);
    wait_sent(200, what);
    if (kept && class_sets_applied != applied_before + 1) fail($sformatf("bench: %s not applied in the model", what));
    if (!kept && class_sets_dropped != dropped_before + 1) fail($sformatf("bench: %s not dropped in the model", what));
  endtask

  // Class-set writes that would leave a class in no core's set
  task automatic test_class_sets();
    int flows [$];
    int holder [16];
    int grants_before [16];
    int offset;
    max_cycles = 40000;
    pick_flows(-1, 2 * NUM_CLASSES, flows);
    for (int i = 0; i < flows.size(); i++) begin
      class_flow_list[i % NUM_CLASSES].push_back(flows[i]);
      send_flow_class(i % 2, flows[i], i % NUM_CLASSES);
    end
    wait_sent(500, "class_sets setup");
    for (int round = 0; round < 4; round++) begin

      // Give each class a single holder and take every class from the other cores
      offset = rand_range(0, CORES - 1);
      for (int c = 0; c < NUM_CLASSES; c++) holder[c] = (offset + 5 * c) % CORES;
      $display("class_sets: round %0d, class 0 held by core %0d only, class %0d by core %0d only", round, holder[0],
               NUM_CLASSES - 1, holder[NUM_CLASSES - 1]);
      for (int k = 0; k < CORES; k++) send_class_set(k % 2, k, ALL_CLASSES);
      wait_sent(500, "class sets");
      for (int c = 0; c < NUM_CLASSES; c++) send_class_set(c % 2, holder[c], 12'(1) << c);
      wait_sent(500, "class sets");
      for (int k = 0; k < CORES; k++) begin
        bit is_holder;
        is_holder = 0;
        for (int c = 0; c < NUM_CLASSES; c++) if (holder[c] == k) is_holder = 1;
        if (!is_holder) send_class_set(k % 2, k, 12'(rand32()) & ~ALL_CLASSES);
      end
      wait_sent(500, "class sets");
      wait_cycles(30);
      for (int k = 0; k < CORES; k++) begin
        bit is_holder;
        is_holder = 0;
        for (int c = 0; c < NUM_CLASSES; c++) if (holder[c] == k) is_holder = 1;
        if (!is_holder && core_set[k] != '0) fail("bench: class sets did not settle");
      end

      // Give each holder a second class and take it back, then try to take the holder's own class
      for (int c = 0; c < NUM_CLASSES; c++) begin
        int other;
        other = (c + 1 + rand_range(0, NUM_CLASSES - 2)) % NUM_CLASSES;
        expect_class_set(rand_range(0, 1), holder[c], (12'(1) << c) | (12'(1) << other), 1, "second class for a holder");
        expect_class_set(rand_range(0, 1), holder[c], 12'(1) << c, 1, "holder back to one class");
        expect_class_set(rand_range(0, 1), holder[c], ALL_CLASSES & ~(12'(1) << c), 0, "write that uncovers a class");
        expect_class_set(rand_range(0, 1), holder[c], '0, 0, "empty set of a single holder");
        expect_class_set(rand_range(0, 1), holder[c], 12'(1) << other, 0, "holder moved to another class");
      end
      wait_cycles(30);

      // Each class can only go to its holder
      for (int c = 0; c < NUM_CLASSES; c++) begin
        grants_before[c] = core_grants[holder[c]];
        foreach (class_flow_list[c][i]) begin
          for (int k = 0; k < 2; k++) send_event(k, class_flow_list[c][i], rand_range(1, 16383));
        end
        core_active[holder[c]] = 1;
      end
      wait_served(3000, "class_sets");
      set_all_active(0);
      wait_unbound(500);
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (core_grants[holder[c]] != grants_before[c] + 2 * class_flow_list[c].size()) begin
          fail($sformatf("core %0d, single holder of class %0d, took %0d of %0d events", holder[c], c,
                         core_grants[holder[c]] - grants_before[c], 2 * class_flow_list[c].size()));
        end
      end
    end
    $display("class_sets: %0d writes applied, %0d dropped", class_sets_applied, class_sets_dropped);
    for (int k = 0; k < CORES; k++) send_class_set(k % 2, k, ALL_CLASSES);
    wait_sent(500, "class sets");
    wait_cycles(30);
    drain(5000);
  endtask

  // Wait until a link has stopped taking words for a while
  task automatic wait_ingress_full(int link, int limit, string what);
    int start;
    start = cycle;
    while (nic_stall_cycles[link] < 200) begin
      @(cycle_done);
      if (cycle - start > limit) fail($sformatf("%s: link %0d never filled", what, link));
    end
  endtask

  // Fill two shards' link stores, then check that every grant lets exactly one more event in
  task automatic store_pass(int shards[2]);
    int flows [2][$];
    int cores [2];
    int capacity [2];
    int words;
    int start;
    cores[0] = rand_range(0, 31);
    cores[1] = rand_range(32, 63);
    words = 1200;
    $display("store: %0d events to shard %0d on link 0 and to shard %0d on link 1, no requests", words, shards[0], shards[1]);
    for (int l = 0; l < 2; l++) begin
      int picked [$];
      pick_flows(shards[l], 37, picked);
      foreach (picked[i]) flows[l].push_back(picked[i]);
    end

    // Give each shard's flows and core a class of their own
    for (int l = 0; l < 2; l++) begin
      foreach (flows[l][i]) send_flow_class(l, flows[l][i], l + 1);
      send_class_set(l, cores[l], 12'(1) << (l + 1));
    end
    wait_sent(500, "store setup");
    wait_cycles(30);
    for (int l = 0; l < 2; l++) begin
      nic_words[l] = 0;
      for (int i = 0; i < words; i++) send_event(l, flows[l][i % 37], rand_range(1, 16383));
    end
    for (int l = 0; l < 2; l++) wait_ingress_full(l, 8000, "store");

    // Both links now hold the link store and their queues full
    for (int l = 0; l < 2; l++) begin
      capacity[l] = nic_words[l];
      $display("store: link %0d took %0d words before it stopped", l, capacity[l]);
      if (capacity[l] < 512 + 32) fail($sformatf("link %0d took %0d words for shard %0d, fewer than its 512-entry store and 32-entry queue",
                                                 l, capacity[l], shards[l]));
    end

    // Serve one event a shard at a time
    for (int step = 1; step <= 520; step++) begin
      for (int l = 0; l < 2; l++) begin
        core_manual[cores[l]] = 1;
        queue_request(cores[l]);
      end
      for (int l = 0; l < 2; l++) wait_bound(cores[l], 200, "store");
      for (int l = 0; l < 2; l++) release_core(cores[l]);
      start = cycle;
      while (nic_words[0] < capacity[0] + step || nic_words[1] < capacity[1] + step) begin
        @(cycle_done);
        if (cycle - start > 100) begin
          fail($sformatf("store: after %0d grants links took %0d and %0d more words, a freed entry of shard %0d or %0d was lost",
                         step, nic_words[0] - capacity[0], nic_words[1] - capacity[1], shards[0], shards[1]));
        end
      end
      wait_cycles(12);
      for (int l = 0; l < 2; l++) begin
        if (nic_words[l] != capacity[l] + step) begin
          fail($sformatf("store: after %0d grants link %0d took %0d more words", step, l, nic_words[l] - capacity[l]));
        end
      end
      if (step % 128 == 0) $display("store: %0d grants a shard, each let one word in", step);
    end

    // Drain, then fill again from empty
    for (int l = 0; l < 2; l++) send_class_set(l, cores[l], ALL_CLASSES);
    drain(40000);
    for (int l = 0; l < 2; l++) begin
      nic_words[l] = 0;
      for (int i = 0; i < 700; i++) send_event(l, flows[l][i % 37], rand_range(1, 16383));
    end
    for (int l = 0; l < 2; l++) wait_ingress_full(l, 8000, "store refill");
    for (int l = 0; l < 2; l++) begin
      $display("store: link %0d took %0d words after the drain", l, nic_words[l]);
      if (nic_words[l] != capacity[l]) fail($sformatf("link %0d took %0d words after the drain, %0d before", l, nic_words[l], capacity[l]));
    end
    drain(20000);
  endtask

  // Every shard's link store, two at a time
  task automatic test_store();
    int order [$];
    int shards [2];
    max_cycles = 120000;
    order = '{0, 1, 2, 3};
    order.shuffle();
    for (int pass = 0; pass < 2; pass++) begin
      shards[0] = order[2 * pass];
      shards[1] = order[2 * pass + 1];
      store_pass(shards);
    end
  endtask

  // A held request whose class is neither ready nor parked any more is missed at once
  task automatic test_hold();
    int flows [$];
    int lag;
    int worst;
    max_cycles = 30000;
    worst = 0;
    for (int round = 0; round < 8; round++) begin
      int shard;
      int other_shard;
      int cls;
      int new_class;
      int holder;
      int asker;
      int parked_flow;
      int ready_flow;
      int start;
      int released;
      shard = round % 4;
      other_shard = (shard + 1 + rand_range(0, 2)) % 4;
      cls = rand_range(0, NUM_CLASSES - 1);
      new_class = (cls + 1 + rand_range(0, NUM_CLASSES - 2)) % NUM_CLASSES;
      holder = rand_range(0, 31);
      asker = rand_range(32, 63);
      flows.delete();
      pick_flows(shard, 1, flows);
      pick_flows(other_shard, 1, flows);
      parked_flow = flows[0];
      ready_flow = flows[1];

      // Park a flow of the class on the holder, and move its configured class away
      send_class_set(0, asker, 12'(1) << cls);
      send_flow_class(0, parked_flow, cls);
      send_flow_class(1, ready_flow, cls);
      wait_sent(500, "hold setup");
      wait_cycles(30);
      core_manual[holder] = 1;
      queue_request(holder);
      send_event(0, parked_flow, rand_range(1, 16383));
      wait_bound(holder, 300, "hold setup");
      if (core_flow[holder] != parked_flow) fail("bench: holder took another flow");
      for (int k = 0; k < 3; k++) send_event(0, parked_flow, rand_range(1, 16383));
      send_flow_class(0, parked_flow, new_class);
      wait_sent(500, "hold setup");
      wait_cycles(40);

      // The asker goes to the hold register, then a flow of its class becomes ready elsewhere
      core_manual[asker] = 1;
      queue_request(asker);
      while (core_state[asker] != ASKED) @(cycle_done);
      send_event(1, ready_flow, rand_range(1, 16383));
      wait_cycles(20);
      if (core_state[asker] != ASKED) fail("bench: asker was served before the release");
      release_core(holder);
      start = cycle;
      while (core_state[holder] == BOUND) begin
        @(cycle_done);
        if (cycle - start > 50) fail("bench: holder release not taken");
      end
      released = cycle;
      while (core_state[asker] != BOUND) begin
        @(cycle_done);
        if (cycle - released > 200) fail($sformatf("hold: core %0d never granted after the parked flow left class %0d", asker, cls));
      end
      lag = cycle - released;
      if (lag > worst) worst = lag;
      $display("hold: shard %0d class %0d, core %0d granted flow %0d %0d cycles after the parked flow was released",
               shard, cls, asker, core_flow[asker], lag);
      if (core_flow[asker] != ready_flow) fail($sformatf("core %0d took flow %0d, not the ready flow %0d", asker, core_flow[asker], ready_flow));
      if (lag > 32) begin
        fail($sformatf("core %0d held at shard %0d was granted %0d cycles after its class stopped being parked, not missed at once",
                       asker, shard, lag));
      end
      release_core(asker);
      send_class_set(0, asker, ALL_CLASSES);
      set_all_active(1);
      wait_served(3000, "hold");
      settle_cores();
    end
    $display("hold: worst lag %0d cycles", worst);
    drain(5000);
  endtask

  // Deficit round robin at every shard, predicted grant by grant
  task automatic test_drr();
    int parked_class [4];
    int parked_flow [4];
    int holder [4];
    int asker [4];
    int backlog [$];
    int quantum_list [$];
    int quantum [16];
    int flows [$];
    longint quantum_sum;
    int start;
    bit running;
    max_cycles = 60000;

    // Park one class at each shard, absent from the others, and keep the rest backlogged
    for (int s = 0; s < 4; s++) begin
      parked_class[s] = 4 * (seed % 2 + 1) + (s + seed) % 4;
      holder[s] = 56 + s;
      asker[s] = 60 + s;
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      bit parked;
      parked = 0;
      for (int s = 0; s < 4; s++) if (parked_class[s] == c) parked = 1;
      if (!parked) backlog.push_back(c);
    end
    backlog.shuffle();

    // Give the backlogged classes distinct quanta
    quantum_list = '{16383, 16384, 20000, 24576, 32768, 40000, 49152, 65536};
    quantum_list.shuffle();
    quantum_sum = 0;
    foreach (backlog[i]) begin
      quantum[backlog[i]] = quantum_list[i % quantum_list.size()];
      quantum_sum += quantum[backlog[i]];
      send_quantum(i % 2, backlog[i], quantum[backlog[i]]);
    end
    $display("drr: parked classes %0d %0d %0d %0d at shards 0 to 3", parked_class[0], parked_class[1], parked_class[2],
             parked_class[3]);
    foreach (backlog[i]) $display("drr: class %0d quantum %0d", backlog[i], quantum[backlog[i]]);

    // Give each core a mixed class set
    for (int c = 0; c < 56; c++) begin
      logic [11:0] set;
      set = '0;
      if (c < backlog.size()) set[backlog[c]] = 1;
      foreach (backlog[i]) if (chance(40)) set[backlog[i]] = 1;
      if (set == '0) set[backlog[rand_range(0, backlog.size() - 1)]] = 1;
      if (chance(25)) set[parked_class[rand_range(0, 3)]] = 1;
      send_class_set(c % 2, c, set);
    end
    for (int s = 0; s < 4; s++) begin
      send_class_set(0, holder[s], 12'(1) << parked_class[s]);
      send_class_set(1, asker[s], 12'(1) << parked_class[s]);
    end

    // Flows of each backlogged class, more for a larger quantum, and one parked flow at each shard
    for (int s = 0; s < 4; s++) begin
      pick_flows(s, 1, flows);
      parked_flow[s] = flows[flows.size() - 1];
      drr_flow_class[parked_flow[s]] = parked_class[s];
      drr_flows[s][parked_class[s]].push_back(parked_flow[s]);
      send_flow_class(s % 2, parked_flow[s], parked_class[s]);
    end
    for (int s = 0; s < 4; s++) begin
      foreach (backlog[i]) begin
        int count;
        count = 8 + int'(longint'(16) * quantum[backlog[i]] / 65536);
        pick_flows(s, count, flows);
        for (int k = flows.size() - count; k < flows.size(); k++) begin
          drr_flow_class[flows[k]] = backlog[i];
          drr_flows[s][backlog[i]].push_back(flows[k]);
          send_flow_class(k % 2, flows[k], backlog[i]);
        end
      end
    end
    wait_sent(2000, "drr setup");
    wait_cycles(50);
    if (class_sets_applied != CORES) fail($sformatf("bench: %0d of %0d class sets applied", class_sets_applied, CORES));
    for (int s = 0; s < 4; s++) drr_on[s] = 1;

    // Bind each parked flow and queue events behind it
    for (int s = 0; s < 4; s++) begin
      core_manual[holder[s]] = 1;
      queue_request(holder[s]);
      send_event(s % 2, parked_flow[s], rand_range(1, 16383));
    end
    for (int s = 0; s < 4; s++) wait_bound(holder[s], 500, "drr parking");
    for (int s = 0; s < 4; s++) begin
      if (core_flow[holder[s]] != parked_flow[s]) fail("bench: holder took another flow");
      for (int k = 0; k < 6; k++) send_event(k % 2, parked_flow[s], rand_range(1, 16383));
    end

    // Load events on each class in proportion to its quantum, the shards in turn
    foreach (backlog[i]) begin
      int per_flow;
      per_flow = int'(longint'(400) * quantum[backlog[i]] / quantum_sum / drr_flows[0][backlog[i]].size()) + 1;
      for (int k = 0; k < per_flow; k++) begin
        foreach (drr_flows[0][backlog[i]][j]) begin
          for (int s = 0; s < 4; s++) begin
            send_event((j + s) % 2, drr_flows[s][backlog[i]][j], chance(20) ? 16383 : rand_range(1, 16383));
          end
        end
      end
    end
    wait_sent(4000, "drr load");
    wait_cycles(400);
    $display("drr: %0d events loaded at cycle %0d", outstanding, cycle);

    // Every core but the holders asks again and again
    for (int c = 0; c < CORES; c++) core_active[c] = c < 56 || c >= 60;
    hold_min = 0;
    hold_max = 6;
    request_delay_min = 0;
    request_delay_max = 4;
    request_mode = 3;
    start = cycle;
    running = 1;
    while (running) begin
      wait_cycles(100);

      // Wait while a followed shard has backlogged events left
      running = 0;
      for (int s = 0; s < 4; s++) begin
        if (!drr_on[s]) continue;
        foreach (backlog[i]) begin
          foreach (drr_flows[s][backlog[i]][j]) begin
            int flow;
            flow = drr_flows[s][backlog[i]][j];
            if (pending_events[0][flow].size() + pending_events[1][flow].size() > 0) running = 1;
          end
        end
      end
      if (cycle - start > 6000) running = 0;
    end
    for (int s = 0; s < 4; s++) begin
      string shares;
      shares = "";
      foreach (backlog[i]) begin
        shares = {shares, $sformatf(" %0d:%0.2f", backlog[i], real'(drr_service[s][backlog[i]]) / real'(quantum[backlog[i]]))};
      end
      $display("drr: shard %0d, %0d grants predicted, %0d refills, service over quantum%s", s, drr_checked[s],
               drr_refills[s], shares);
      $display("drr: shard %0d, %0d grants followed without a unique prediction, at most %0d candidate states", s,
               drr_unsure[s], drr_states_max[s]);
      if (drr_checked[s] < 120) fail($sformatf("bench: only %0d grants of shard %0d were predicted", drr_checked[s], s));
      drr_on[s] = 0;
    end

    // Release the parked flows to the askers
    for (int s = 0; s < 4; s++) release_core(holder[s]);
    for (int c = 0; c < CORES; c++) send_class_set(c % 2, c, ALL_CLASSES);
    drain(20000);
  endtask


  // Round robin of each cluster link over the four shards' grants
  task automatic test_link_order();
    int flows [$];
    max_cycles = 20000;

    // Core field f takes class f mod 4, whose flows live at shard f mod 4 alone. Classes 4 to 11
    // stay in every set so that no class-set write is dropped.
    for (int c = 0; c < CORES; c++) send_class_set(c % 2, c, (12'(1) << (c % 4)) | 12'hff0);
    for (int s = 0; s < 4; s++) pick_flows(s, 2 * LINKS, flows);
    foreach (flows[i]) send_flow_class(i % 2, flows[i], i / (2 * LINKS));
    wait_sent(2000, "link order setup");
    wait_cycles(50);
    if (class_sets_applied != CORES) fail($sformatf("bench: %0d of %0d class sets applied", class_sets_applied, CORES));

    for (int link = 0; link < LINKS; link++) begin
      int remaining [4];
      int start;
      string order;

      // Stall the link while each shard queues two grants for it
      gnt_ready_percent[link] = 0;
      for (int s = 0; s < 4; s++) begin
        send_event(s % 2, flows[2 * LINKS * s + 2 * link], 1);
        send_event(s % 2, flows[2 * LINKS * s + 2 * link + 1], 1);
      end
      wait_sent(500, "link order events");
      for (int field = 0; field < 8; field++) begin
        core_manual[8 * link + field] = 1;
        queue_request(8 * link + field);
      end
      start = cycle;
      for (int field = 0; field < 8; field++) begin
        while (core_state[8 * link + field] != ASKED) begin
          @(cycle_done);
          if (cycle - start > 200) fail($sformatf("bench: requests on link %0d not taken", link));
        end
      end
      wait_cycles(150);

      // Open the link and record the shards in the order their grants leave
      order_shards.delete();
      order_link = link;
      gnt_ready_percent[link] = 100;
      for (int field = 0; field < 8; field++) wait_bound(8 * link + field, 300, "link order");
      order_link = -1;
      order = "";
      foreach (order_shards[i]) order = {order, $sformatf(" %0d", order_shards[i])};
      $display("link order: link %0d took shards%s", link, order);

      // Two grants fill the output stage before the stall, and all the rest wait at the queue
      // heads, so each later grant must come from the first waiting shard after the previous one.
      for (int s = 0; s < 4; s++) remaining[s] = 2;
      foreach (order_shards[i]) remaining[order_shards[i]]--;
      for (int s = 0; s < 4; s++) begin
        if (remaining[s] != 0) fail($sformatf("link %0d took %0d grants from shard %0d, not 2", link, 2 - remaining[s], s));
      end
      for (int s = 0; s < 4; s++) remaining[s] = 2;
      foreach (order_shards[i]) begin
        if (i >= 2) begin
          int expected;
          expected = -1;
          for (int step = 1; step <= 4 && expected < 0; step++) begin
            if (remaining[(order_shards[i - 1] + step) % 4] > 0) expected = (order_shards[i - 1] + step) % 4;
          end
          if (order_shards[i] != expected) begin
            fail($sformatf("link %0d took a grant from shard %0d after shard %0d, but shard %0d was the next one waiting",
                           link, order_shards[i], order_shards[i - 1], expected));
          end
        end
        remaining[order_shards[i]]--;
      end

      // Let the cores go
      for (int field = 0; field < 8; field++) release_core(8 * link + field);
      wait_unbound(300);
    end

    // Restore the class sets before the drain
    for (int c = 0; c < CORES; c++) send_class_set(c % 2, c, ALL_CLASSES);
    wait_sent(1000, "link order");
    wait_cycles(40);
    drain(3000);
  endtask

  // Class pick for a request in the hold register, with two of its classes ready when it is
  // served. Each round starts from reset, so those classes have deficits of 0 and the pick is a
  // refill, and the stall grants leave the pointer at their class.
  task automatic hold_order_round(int shard, int stall_class, int first_class, int second_class, int expected);
    int link;
    int holder;
    int asker;
    int flows [$];
    int parked_flow;
    int first_flow;
    int start;
    int granted_class;
    logic [11:0] asker_set;
    link = 2 * shard;
    holder = 8 * (link + 1);
    asker = holder + 1;
    pick_flows(shard, 34, flows);
    parked_flow = flows[0];
    first_flow = flows[9];
    asker_set = (12'(1) << first_class) | (12'(1) << second_class) | 12'h080;

    // Stall cores take the stall class, the holder parks class 7
    for (int field = 0; field < 8; field++) send_class_set(0, 8 * link + field, 12'(1) << stall_class);
    send_class_set(0, holder, 12'h080);
    send_class_set(0, asker, asker_set);
    send_flow_class(1, parked_flow, 7);
    for (int i = 1; i < 9; i++) send_flow_class(1, flows[i], stall_class);
    send_flow_class(1, first_flow, first_class);
    for (int i = 10; i < 34; i++) send_flow_class(i % 2, flows[i], second_class);
    wait_sent(1000, "hold order setup");
    wait_cycles(40);
    if (class_sets_applied != 10) fail($sformatf("bench: %0d of 10 class sets applied", class_sets_applied));

    // Park class 7 at the shard
    core_manual[holder] = 1;
    queue_request(holder);
    send_event(0, parked_flow, 1);
    wait_bound(holder, 300, "hold order parking");
    if (core_flow[holder] != parked_flow) fail("bench: holder took another flow");
    send_event(0, parked_flow, 1);
    send_event(0, parked_flow, 1);
    wait_sent(300, "hold order parking");
    wait_cycles(30);

    // Stall the link and start filling the shard's grant path towards it
    gnt_ready_percent[link] = 0;
    for (int i = 1; i < 9; i++) send_event(0, flows[i], 1);
    wait_sent(300, "hold order stall");
    wait_cycles(20);
    for (int field = 0; field < 4; field++) begin
      core_manual[8 * link + field] = 1;
      queue_request(8 * link + field);
    end
    wait_cycles(80);

    // The asker meets only the parked class and goes to the hold register. The next grants fill
    // the path, so the shard's dequeue slot stops before the hold register times out.
    core_manual[asker] = 1;
    queue_request(asker);
    start = cycle;
    while (core_state[asker] != ASKED) begin
      @(cycle_done);
      if (cycle - start > 50) fail("bench: asker's request not taken");
    end
    wait_cycles(15);
    for (int field = 4; field < 8; field++) begin
      core_manual[8 * link + field] = 1;
      queue_request(8 * link + field);
    end
    wait_cycles(100);
    if (core_state[asker] != ASKED) fail("bench: asker served before its classes were ready");

    // Both classes join while the slot waits. Flows of the second class keep joining in every
    // add slot, so one joins in the frame that serves the hold register.
    send_event(1, first_flow, 1);
    for (int i = 10; i < 34; i++) send_event(1, flows[i], 1);
    wait_cycles(30);
    gnt_ready_percent[link] = 100;
    wait_bound(asker, 300, "hold order");
    granted_class = (core_flow[asker] == first_flow) ? first_class : second_class;
    $display("hold order: shard %0d, pointer at class %0d, classes %0d and %0d ready, held core %0d granted flow %0d of class %0d",
             shard, stall_class, first_class, second_class, asker, core_flow[asker], granted_class);
    if (granted_class != expected) begin
      fail($sformatf("shard %0d served its held request from class %0d; with the pointer at class %0d the refill picks class %0d",
                     shard, granted_class, stall_class, expected));
    end

    // Restore the class sets before the drain
    for (int field = 0; field < 8; field++) send_class_set(0, 8 * link + field, ALL_CLASSES);
    send_class_set(0, holder, ALL_CLASSES);
    send_class_set(0, asker, ALL_CLASSES);
    wait_sent(500, "hold order");
    wait_cycles(40);
    drain(5000);
  endtask

  task automatic test_hold_order();
    max_cycles = 20000;
    for (int shard = 0; shard < 4; shard++) begin
      // Search from class 2 past class 3 to class 5, ahead of class 1 after the wrap
      if (shard > 0) start_run();
      hold_order_round(shard, 2, 1, 5, 5);

      // Class 2 joins in the serving frame but comes after class 1
      start_run();
      hold_order_round(shard, 0, 1, 2, 1);
    end
  endtask

  // Follow every grant of the cores of link 0 with the deficit round robin model, from a reset.
  // Every event costs 16,383, so a class refilled with 16,384 keeps a deficit of 1 and is picked
  // again, where 16,383 leaves it at 0.
  task automatic probe_quanta(int classes[$], string what);
    int flows [$];
    int start;
    bit running;

    // Eight flows of each class at every shard, and twenty of a class picked several times a
    // round, so that four of them stay ready while the others are bound or just released
    for (int s = 0; s < 4; s++) begin
      foreach (classes[i]) begin
        int count;
        count = (drr_quantum[classes[i]] > 2 * 16383) ? 20 : 8;
        pick_flows(s, count, flows);
        for (int k = flows.size() - count; k < flows.size(); k++) begin
          drr_flow_class[flows[k]] = classes[i];
          drr_flows[s][classes[i]].push_back(flows[k]);
          send_flow_class(k % 2, flows[k], classes[i]);
        end
      end
    end
    wait_sent(2000, what);
    wait_cycles(50);

    // Load the flows within the link store
    for (int s = 0; s < 4; s++) begin
      foreach (classes[i]) begin
        int per_flow;
        per_flow = (drr_quantum[classes[i]] > 2 * 16383) ? 4 : 2 + (drr_quantum[classes[i]] + 16382) / 16383;
        foreach (drr_flows[s][classes[i]][j]) begin
          for (int k = 0; k < per_flow; k++) send_event((j + k) % 2, drr_flows[s][classes[i]][j], 16383);
        end
      end
    end
    wait_sent(4000, what);
    wait_cycles(200);
    for (int s = 0; s < 4; s++) drr_on[s] = 1;

    // Cores of one link take every grant, so each shard's grants reach the bench in the order
    // the shard made them
    for (int c = 0; c < CORES; c++) core_active[c] = c < 8;
    hold_min = 0;
    hold_max = 2;
    start = cycle;
    running = 1;
    while (running) begin
      wait_cycles(100);

      // Wait while a followed shard has events left on the probed classes
      running = 0;
      for (int s = 0; s < 4; s++) begin
        if (!drr_on[s]) continue;
        foreach (classes[i]) begin
          foreach (drr_flows[s][classes[i]][j]) begin
            int flow;
            flow = drr_flows[s][classes[i]][j];
            if (pending_events[0][flow].size() + pending_events[1][flow].size() > 0) running = 1;
          end
        end
      end
      if (cycle - start > 8000) running = 0;
    end
    for (int s = 0; s < 4; s++) begin
      $display("%s: shard %0d, %0d grants predicted, %0d refills", what, s, drr_checked[s], drr_refills[s]);
      if (drr_refills[s] < 4) fail($sformatf("%s: only %0d refills of shard %0d were predicted", what, drr_refills[s], s));
      drr_on[s] = 0;
    end
    drain(10000);
  endtask

  // Sixteen flows of class 0 and sixteen of class 1 at every shard, for measure_quanta
  task automatic pair_flows();
    int flows [$];
    for (int s = 0; s < 4; s++) begin
      pick_flows(s, 32, flows);
      generate_shard_flows[s].delete();
      for (int i = flows.size() - 32; i < flows.size(); i++) begin
        generate_shard_flows[s].push_back(flows[i]);
        if (i >= flows.size() - 16) begin
          send_flow_class(0, flows[i], 1);
          send_event(0, flows[i], 1);
        end else begin
          class_flow_list[0].push_back(flows[i]);
        end
      end
    end
    set_all_active(1);
    wait_served(3000, "pair setup");
    settle_cores();
  endtask

  // Quantum writes below 16,383, to absent classes, from both links and across a reset
  task automatic test_quantum_clamp();
    int table_classes [$];
    int flows [$];
    int kept [4];
    max_cycles = 60000;

    // The table's quanta on both links, a class at a time, some over another value. Writes to
    // classes 12 to 15 must reach none of classes 4 to 7 either.
    $display("quantum_clamp: quantum writes below, at and above 16383");
    send_quantum(0, 0, 0);
    send_quantum(1, 1, 16382);
    send_quantum(0, 2, 16383);
    send_quantum(1, 3, 16384);
    send_quantum(0, 4, 131071);
    send_quantum(1, 5, 131071);
    send_quantum(1, 5, 0);
    send_quantum(0, 6, 40000);
    send_quantum(0, 6, 1);
    send_quantum(1, NUM_CLASSES, 40000);
    send_quantum(0, NUM_CLASSES + 1, 131071);
    send_quantum(1, NUM_CLASSES + 2, 65536);
    send_quantum(0, NUM_CLASSES + 3, 0);
    wait_sent(500, "quantum writes");
    wait_cycles(50);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (!drr_quantum_known[c]) fail($sformatf("bench: quantum of class %0d unknown", c));
      table_classes.push_back(c);
    end
    probe_quanta(table_classes, "quantum table");

    // Both links write class 0 in one cycle, after link 1 alone has sent an event to shard 1.
    // Each shard takes the two words by its own round robin and keeps one of the two quanta.
    $display("quantum_clamp: quantum writes to class 0 from both links in one cycle");
    start_run();
    pair_flows();
    send_quantum(0, 1, 16383);
    wait_sent(500, "both links");
    wait_cycles(50);
    pick_flows(1, 1, flows);
    send_event(1, flows[0], 100);
    wait_sent(500, "both links");
    wait_cycles(50);
    send_quantum(0, 0, 0);
    send_quantum(1, 0, 65532);
    wait_sent(500, "both links");
    if (quantum_taken_cycle[0] != quantum_taken_cycle[1]) begin
      fail($sformatf("bench: quantum writes taken in cycles %0d and %0d", quantum_taken_cycle[0], quantum_taken_cycle[1]));
    end
    if (drr_quantum_known[0]) fail("bench: model kept class 0's quantum after writes from both links");
    set_all_active(1);
    wait_served(2000, "both links");
    measure_quanta(200, 120, 0, 200, 0.6, 6.0, "writes from both links");
    for (int s = 0; s < 4; s++) begin
      if (shard_ratio[s] <= 1.7) begin
        kept[s] = 16383;
      end else if (shard_ratio[s] >= 2.5) begin
        kept[s] = 65532;
      end else begin
        fail($sformatf("shard %0d class ratio %0.2f fits neither quantum 16383 nor 65532", s, shard_ratio[s]));
      end
    end
    $display("quantum_clamp: shards keep quanta %0d %0d %0d %0d", kept[0], kept[1], kept[2], kept[3]);

    // The same two writes on one link are applied in order at every shard
    $display("quantum_clamp: quantum writes to class 0 on one link");
    send_quantum(1, 0, 65532);
    send_quantum(1, 0, 0);
    measure_quanta(160, 120, 48, 100, 0.6, 1.7, "writes on one link");
    drain(10000);

    // Reset with a write just taken on link 0 and the next one held behind it, since a quantum
    // write keeps its link busy while it enters the four queues. The held write and one offered
    // on link 1 once the pin rises are taken in the first ready cycle and raised. The write
    // taken before the reset is lost with the rest of the quanta.
    $display("quantum_clamp: quantum writes across a reset");
    start_run();
    send_quantum(0, 1, 50000);
    send_quantum(0, 2, 100);
    while (!nic_taken[0]) @(cycle_done);
    if (nic_valid[0] !== 1'b1 || nic_ready[0] !== 1'b0) fail("bench: second quantum write not held behind the first");
    #(period_ns * 0.3);
    sched_rst_n = 0;
    judge = 0;
    clear_model();
    repeat (8) @(cycle_done);
    if (!reset_acted) fail("bench: reset not seen");
    repeat (4) @(cycle_done);
    #(period_ns * 0.3);
    sched_rst_n = 1;
    reset_release_cycle = cycle;
    send_quantum(1, 6, 16382);
    wait_ready();
    for (int l = 0; l < 2; l++) begin
      if (port_taken_cycle[16 + l] != port_ready_cycle[16 + l]) begin
        fail($sformatf("quantum write on link %0d taken in cycle %0d, not in its first ready cycle %0d", l,
                       port_taken_cycle[16 + l], port_ready_cycle[16 + l]));
      end
    end
    wait_sent(500, "quantum writes after the reset");
    $display("quantum_clamp: writes taken in cycles %0d and %0d, the first ready cycles of both links",
             quantum_taken_cycle[0], quantum_taken_cycle[1]);
    probe_quanta('{0, 1, 2, 6}, "quanta after the reset");
  endtask

  // The ports give no request-to-grant figure. The bound takes the shard's nine cycles from
  // release to grant, adds the rotation's three cycles and three top register stages on each of
  // the request and grant paths (18 cycles), and leaves margin well short of the 64-cycle hold.
  localparam int PARKED_READY_BOUND = 24;
  localparam int PARKED_READY_WATCH = 200;

  // Serve a core whose class is parked at one shard and ready at another
  task automatic parked_ready_round(int cls, int ready_shard, int parked_shard, int asker, int holder, int offset,
                                    output int lag);
    int flows [$];
    int parked_flow;
    int ready_flow;
    int origin;
    int asked;
    origin = cycle;
    pick_flows(parked_shard, 1, flows);
    pick_flows(ready_shard, 1, flows);
    parked_flow = flows[0];
    ready_flow = flows[1];

    // Bind the parked flow with two events queued behind the granted one
    send_flow_class(0, parked_flow, cls);
    for (int k = 0; k < 3; k++) send_event(0, parked_flow, rand_range(1, 16383));
    core_manual[holder] = 1;
    queue_request(holder);
    wait_bound(holder, 300, "parked_ready parking");
    if (core_flow[holder] != parked_flow) fail("bench: holder took another flow");

    // Give the asker the class alone and make a flow of it ready at the other shard
    send_class_set(1, asker, 12'(1) << cls);
    send_flow_class(1, ready_flow, cls);
    send_event(1, ready_flow, rand_range(1, 16383));
    wait_sent(300, "parked_ready setup");
    if (cycle > origin + 100) fail($sformatf("bench: setup ended %0d cycles after reset", cycle - origin));

    // Ask at a fixed distance from reset, so that the offset alone moves the rotation phase
    while (cycle < origin + 250 + offset) @(cycle_done);
    if (class_sets_applied != 1 || core_set[asker] != 12'(1) << cls) fail("bench: asker's class set not applied");
    if (flow_owner[parked_flow] != holder || pending_events[0][parked_flow].size() != 2) begin
      fail("bench: parked flow not bound with two events queued");
    end
    if (flow_owner[ready_flow] >= 0 || pending_events[1][ready_flow].size() != 1) fail("bench: ready flow not waiting");
    core_manual[asker] = 1;
    queue_request(asker);
    while (core_state[asker] != ASKED) @(cycle_done);
    asked = cycle;

    // Watch the grant, with the parked flow kept by its holder throughout
    while (core_state[asker] == ASKED && cycle - asked < PARKED_READY_WATCH) begin
      @(cycle_done);
      if (flow_owner[parked_flow] != holder) fail($sformatf("parked flow %0d left core %0d", parked_flow, holder));
    end
    if (core_state[asker] == BOUND) begin
      lag = cycle - asked;
      if (core_flow[asker] != ready_flow) begin
        fail($sformatf("core %0d took flow %0d, not the ready flow %0d", asker, core_flow[asker], ready_flow));
      end
      $display("parked_ready: class %0d ready at shard %0d, parked at shard %0d, offset %0d, core %0d granted flow %0d in %0d cycles",
               cls, ready_shard, parked_shard, offset, asker, ready_flow, lag);
    end else begin
      lag = -1;
      $display("parked_ready: class %0d ready at shard %0d, parked at shard %0d, offset %0d, core %0d not granted in %0d cycles",
               cls, ready_shard, parked_shard, offset, asker, PARKED_READY_WATCH);
      release_core(holder);
      wait_bound(asker, 300, "parked_ready after the parked flow's release");
    end

    // Let both cores go and restore the asker's set
    release_core(holder);
    release_core(asker);
    send_class_set(1, asker, ALL_CLASSES);
    wait_sent(300, "parked_ready");
    wait_cycles(40);
    drain(3000);
  endtask

  task automatic test_parked_ready();
    int classes [$];
    int ready_shards [$];
    int parked_shards [$];
    int askers [$];
    int holders [$];
    int lag;
    int late;
    max_cycles = 6000;
    late = 0;

    // Cover every shard on both sides and ready shards 1, 2 and 3 steps after the parked one
    classes = '{3, 11, 6, 0};
    ready_shards = '{1, 0, 2, 3};
    parked_shards = '{0, 2, 3, 1};
    askers = '{5, 37, 58, 20};
    holders = '{40, 18, 9, 63};
    foreach (classes[i]) begin
      for (int offset = 0; offset < 4; offset++) begin
        if (i > 0 || offset > 0) start_run();
        parked_ready_round(classes[i], ready_shards[i], parked_shards[i], askers[i], holders[i], offset, lag);
        if (lag < 0 || lag > PARKED_READY_BOUND) late++;
      end
    end
    $display("parked_ready: %0d of %0d requests granted later than %0d cycles", late, 4 * classes.size(),
             PARKED_READY_BOUND);
    if (late > 0) begin
      fail($sformatf("%0d requests with their class ready at one shard waited past %0d cycles while it was parked at another",
                     late, PARKED_READY_BOUND));
    end
  endtask

  // The release bound is the 14 cycles from the release's transfer to core_gnt_valid, which the
  // bench samples one edge later. The event bound adds the ingress path to the shard's add slot
  // (five register stages and a three-cycle frame) to the 24-cycle request bound of parked_ready,
  // and stays well short of the 64-cycle hold that a stale parked class costs. The asker waits
  // long enough to reach the hold register, plus up to 11 cycles to move the rotation and frame
  // phases.
  localparam int PARKED_RELEASE_BOUND = 15;
  localparam int PARKED_EVENT_BOUND = 32;
  localparam int PARKED_ASK_WAIT = 24;

  task automatic wait_asked(int core, string what);
    int start;
    start = cycle;
    while (core_state[core] != ASKED) begin
      @(cycle_done);
      if (cycle - start > 50) fail($sformatf("bench: %s: request of core %0d not taken", what, core));
    end
  endtask

  // Hold a core for a class parked at one shard, then ask again once the class is parked nowhere
  task automatic parked_class_round(int shard, int cls, int other_shard, int asker, int holder,
                                    output int release_lag, output int event_lag);
    int flows [$];
    int parked_flow;
    int other_flow;
    int events_before;
    int start;
    pick_flows(shard, 1, flows);
    pick_flows(other_shard, 1, flows);
    parked_flow = flows[0];
    other_flow = flows[1];

    // Bind the parked flow with one event queued behind the granted one
    send_flow_class(0, parked_flow, cls);
    send_flow_class(1, other_flow, cls);
    send_class_set(1, asker, 12'(1) << cls);
    core_manual[holder] = 1;
    queue_request(holder);
    send_event(0, parked_flow, rand_range(1, 16383));
    wait_bound(holder, 300, "parked_classes parking");
    if (core_flow[holder] != parked_flow) fail("bench: holder took another flow");
    send_event(0, parked_flow, rand_range(1, 16383));
    wait_sent(300, "parked_classes parking");
    wait_cycles(SET_MARGIN);
    if (core_set[asker] != 12'(1) << cls) fail("bench: asker's class set not applied");
    if (flow_owner[parked_flow] != holder || pending_events[0][parked_flow].size() != 1) begin
      fail("bench: parked flow not bound with one event queued");
    end

    // Ask while the class is parked at the shard and ready nowhere
    core_manual[asker] = 1;
    queue_request(asker);
    wait_asked(asker, "parked_classes hold");
    wait_cycles(PARKED_ASK_WAIT + rand_range(0, 11));
    if (core_state[asker] != ASKED) fail($sformatf("core %0d granted while class %0d was ready nowhere", asker, cls));

    // Release the parked flow to the held core
    release_core(holder);
    start = cycle;
    while (flow_owner[parked_flow] == holder) begin
      @(cycle_done);
      if (cycle - start > 50) fail("bench: holder's release not taken");
    end
    start = cycle;
    while (flow_owner[parked_flow] < 0) begin
      @(cycle_done);
      if (cycle - start > 200) fail($sformatf("parked flow %0d not taken within 200 cycles of its release", parked_flow));
    end
    release_lag = cycle - start;
    if (flow_owner[parked_flow] != asker) begin
      fail($sformatf("parked flow %0d went to core %0d, not to the waiting core %0d", parked_flow,
                     flow_owner[parked_flow], asker));
    end

    // Free the flow and ask again with the class neither parked nor ready
    release_core(asker);
    start = cycle;
    while (core_state[asker] != IDLE) begin
      @(cycle_done);
      if (cycle - start > 50) fail("bench: asker's release not taken");
    end
    core_manual[asker] = 1;
    queue_request(asker);
    wait_asked(asker, "parked_classes clear");
    wait_cycles(PARKED_ASK_WAIT + rand_range(0, 11));
    if (core_state[asker] != ASKED) fail($sformatf("core %0d granted while class %0d was ready nowhere", asker, cls));

    // Send one event of the class to another shard
    events_before = events_total;
    send_event(1, other_flow, rand_range(1, 16383));
    start = cycle;
    while (events_total == events_before) begin
      @(cycle_done);
      if (cycle - start > 50) fail("bench: event not taken at ingress");
    end
    start = cycle;
    while (core_state[asker] != BOUND) begin
      @(cycle_done);
      if (cycle - start > 200) fail($sformatf("core %0d not granted within 200 cycles of an event of class %0d", asker, cls));
    end
    event_lag = cycle - start;
    if (core_flow[asker] != other_flow) begin
      fail($sformatf("core %0d took flow %0d, not flow %0d of shard %0d", asker, core_flow[asker], other_flow, other_shard));
    end

    // Let the asker go and restore its set
    release_core(asker);
    send_class_set(1, asker, ALL_CLASSES);
    wait_sent(300, "parked_classes");
    start = cycle;
    while (core_state[asker] != IDLE) begin
      @(cycle_done);
      if (cycle - start > 50) fail("bench: asker's release not taken");
    end
    wait_cycles(SET_MARGIN);
  endtask

  task automatic test_parked_classes();
    int release_lag;
    int event_lag;
    int worst_release;
    int worst_event;
    int late;
    max_cycles = 20000;
    worst_release = 0;
    worst_event = 0;
    late = 0;

    // Cover every class at every shard, moving the asker's group and the other shard round
    for (int shard = 0; shard < 4; shard++) begin
      for (int cls = 0; cls < NUM_CLASSES; cls++) begin
        int other_shard;
        int asker;
        int holder;
        other_shard = (shard + 1 + cls % 3) % 4;
        asker = 16 * ((shard + cls) % 4) + (5 * cls + 3 * shard) % 16;
        holder = (asker + 32 + cls) % CORES;
        parked_class_round(shard, cls, other_shard, asker, holder, release_lag, event_lag);
        $display("parked_classes: shard %0d class %0d, core %0d granted %0d cycles after the parked flow's release and %0d cycles after an event at shard %0d",
                 shard, cls, asker, release_lag, event_lag, other_shard);
        if (release_lag > worst_release) worst_release = release_lag;
        if (event_lag > worst_event) worst_event = event_lag;
        if (release_lag > PARKED_RELEASE_BOUND || event_lag > PARKED_EVENT_BOUND) late++;
      end
    end
    $display("parked_classes: worst %0d cycles from a release, %0d from an event, %0d of %0d rounds late", worst_release,
             worst_event, late, 4 * NUM_CLASSES);
    if (late > 0) begin
      fail($sformatf("%0d of %0d rounds granted past %0d cycles from the release or %0d from the event", late,
                     4 * NUM_CLASSES, PARKED_RELEASE_BOUND, PARKED_EVENT_BOUND));
    end
    drain(3000);
  endtask
