// Shard testbench

module sch_shard_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sch_pkg::*;
  import sch_shard_scoreboard_pkg::*;

  localparam int ALL_SET = (1 << NUM_CLASSES) - 1;
  localparam int SWEEP_CYCLES = 128;
  localparam int SWEEP_SLACK = 16;
  localparam int HOLD_CYCLES = 64;
  localparam int LATENCY_LIMIT = 9;
  localparam int ADD_QUEUE_DEPTH = 4;
  localparam int LISTED_ROUNDS = 48;
  localparam int HELD_ROUNDS = 24;
  localparam int BENCH_CORES = 60;
  localparam int JUNK_CORE = 60;
  localparam longint WATCHDOG_CYCLES = 200000;
  localparam real REQUIRED_MEVENTS = 297.5;

  localparam int CORE_FREE = 0;
  localparam int CORE_ASKING = 1;
  localparam int CORE_BOUND = 2;
  localparam int CORE_RELEASING = 3;

  localparam int PORT_REQUEST = 0;
  localparam int PORT_RELEASE = 1;
  localparam int PORT_ADD = 2;

  localparam int OFFSET_D = 0;
  localparam int OFFSET_R = 1;
  localparam int OFFSET_A = 2;

  typedef struct {
    int core;
    int set;
  } request_item_t;

  typedef struct {
    int core;
    int slot;
  } release_item_t;

  typedef struct {
    int op;
    int slot;
    logic [EVENT_BITS-1:0] data;
  } add_item_t;

  typedef struct {
    bit miss;
    int core;
    int slot;
    logic [DESC_BITS-1:0] desc;
    longint at;
  } expect_item_t;

  typedef struct {
    longint at;
    int port;
    request_item_t request_entry;
    release_item_t release_entry;
    add_item_t add_entry;
  } timed_item_t;

  // Ports
  logic sched_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [SHARD_SCAN_CHAINS-1:0] scan_in = '0;
  logic [SHARD_SCAN_CHAINS-1:0] scan_out;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [CORE_BITS-1:0] req_core = '0;
  logic [NUM_CLASSES-1:0] req_set = '0;
  logic gnt_valid;
  logic gnt_ready = 1'b0;
  logic gnt_miss;
  logic [CORE_BITS-1:0] gnt_core;
  logic [SLOT_BITS-1:0] gnt_slot;
  logic [DESC_BITS-1:0] gnt_desc;
  logic rel_valid = 1'b0;
  logic rel_ready;
  logic [CORE_BITS-1:0] rel_core = '0;
  logic [SLOT_BITS-1:0] rel_slot = '0;
  logic add_valid = 1'b0;
  logic add_ready;
  logic [1:0] add_op = '0;
  logic [SLOT_BITS-1:0] add_slot = '0;
  logic [EVENT_BITS-1:0] add_data = '0;
  logic [NUM_CLASSES-1:0] cls_ready;
  logic [NUM_CLASSES-1:0] cls_parked;

  sch_shard dut (
    .sched_clk (sched_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_core  (req_core),
    .req_set   (req_set),
    .gnt_valid (gnt_valid),
    .gnt_ready (gnt_ready),
    .gnt_miss  (gnt_miss),
    .gnt_core  (gnt_core),
    .gnt_slot  (gnt_slot),
    .gnt_desc  (gnt_desc),
    .rel_valid (rel_valid),
    .rel_ready (rel_ready),
    .rel_core  (rel_core),
    .rel_slot  (rel_slot),
    .add_valid (add_valid),
    .add_ready (add_ready),
    .add_op    (add_op),
    .add_slot  (add_slot),
    .add_data  (add_data),
    .cls_ready (cls_ready),
    .cls_parked(cls_parked)
  );

  sch_shard_scoreboard board;

  // Run settings
  real period_ns = 1.1198;
  real drive_delay = 0.2;
  string test_name = "random";
  int seed = 1;

  // Own generator, so every simulator draws the same stimulus
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    if (limit <= 0) begin
      return 0;
    end
    return int'(random_state % longint'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // Driver queues and knobs
  request_item_t request_pending[$];
  release_item_t release_pending[$];
  add_item_t add_pending[$];
  int request_gap = 0;
  int release_gap = 0;
  int add_gap = 0;
  int grant_ready_pct = 100;

  // Traffic engine knobs
  bit engine_requests = 0;
  bit engine_releases = 0;
  bit engine_adds = 0;
  int core_first = 0;
  int core_count = 16;
  int hold_min = 0;
  int hold_max = 0;
  int pause_min = 0;
  int pause_max = 0;
  int set_mode = 0;
  int set_fixed = ALL_SET;
  int add_rate = 100;
  int store_target = NUM_SLOTS + 64;
  int add_mode = 0;
  int add_flows[$];
  int flow_cost[NUM_SLOTS];
  int cost_max = 16383;
  int cost_step = 1;
  int class_write_pct = 0;
  int quantum_write_pct = 0;
  int reserved_pct = 0;
  int junk_release_pct = 0;
  int zero_set_pct = 0;
  longint descriptor_serial = 0;

  // Core bookkeeping
  int core_state[NUM_CORES];
  int core_slot[NUM_CORES];
  longint core_due[NUM_CORES];

  // Monitor state
  longint cycle = 0;
  bit reset_acted = 0;
  bit reset_prev = 0;
  bit sweeping = 0;
  longint sweep_start = 0;
  bit ports_open = 0;
  longint first_ready[3];
  longint first_taken[3];
  bit hold_prev = 0;
  bit hold_miss;
  logic [CORE_BITS-1:0] hold_core;
  logic [SLOT_BITS-1:0] hold_slot;
  logic [DESC_BITS-1:0] hold_desc;
  longint ready_low_last = 0;
  longint valid_first = -1;

  // Observations for the tests
  longint last_release_cycle = -1;
  longint last_request_cycle = -1;
  longint last_output_cycle = -1;
  longint last_output_first_valid = -1;
  bit last_output_miss;
  int last_output_slot;
  longint add_taken_count = 0;
  longint window_grants = 0;
  longint window_misses = 0;
  bit window_open = 0;

  // Expected outputs in order
  expect_item_t expected[$];
  bit expect_strict = 0;

  // Classes each coming grant is picked from, where the test knows them exactly
  int eligible_known[$];

  // Ops placed on exact cycles, and the cycles they must be taken in
  timed_item_t timed[$];
  longint placed_at[3][$];
  int dequeue_residue = -1;

  // Share check between two classes
  bit share_on = 0;
  int share_first;
  int share_second;
  longint share_base_first;
  longint share_base_second;
  longint share_limit;
  longint share_tight;
  int share_since_tight = 0;
  longint share_worst = 0;

  // Case under way, named in a failure
  string case_name = "";

  // Stop at the first error
  task automatic fail(string message);
    $display("BENCH FAIL cycle %0d: %s%s", cycle, (case_name == "") ? "" : {case_name, ": "}, message);
    $fatal(1, "%s", message);
  endtask

  // Clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.4f ns", period_ns);
    end
    drive_delay = period_ns * 0.2;
    forever begin
      #(period_ns / 2.0);
      sched_clk = ~sched_clk;
    end
  end

  // Drive requests
  always @(posedge sched_clk) begin : drive_request
    bit taken;
    taken = req_valid && req_ready && rst_n;
    if (taken && request_pending.size() > 0) begin
      void'(request_pending.pop_front());
    end
    #(drive_delay);
    if (!(req_valid && !taken)) begin
      if (request_pending.size() > 0 && random_below(100) >= request_gap) begin
        req_valid = 1'b1;
        req_core = CORE_BITS'(request_pending[0].core);
        req_set = NUM_CLASSES'(request_pending[0].set);
      end else begin
        req_valid = 1'b0;
      end
    end
  end

  // Drive releases
  always @(posedge sched_clk) begin : drive_release
    bit taken;
    taken = rel_valid && rel_ready && rst_n;
    if (taken && release_pending.size() > 0) begin
      void'(release_pending.pop_front());
    end
    #(drive_delay);
    if (!(rel_valid && !taken)) begin
      if (release_pending.size() > 0 && random_below(100) >= release_gap) begin
        rel_valid = 1'b1;
        rel_core = CORE_BITS'(release_pending[0].core);
        rel_slot = SLOT_BITS'(release_pending[0].slot);
      end else begin
        rel_valid = 1'b0;
      end
    end
  end

  // Drive adds
  always @(posedge sched_clk) begin : drive_add
    bit taken;
    taken = add_valid && add_ready && rst_n;
    if (taken && add_pending.size() > 0) begin
      void'(add_pending.pop_front());
    end
    #(drive_delay);
    if (!(add_valid && !taken)) begin
      if (add_pending.size() > 0 && random_below(100) >= add_gap) begin
        add_valid = 1'b1;
        add_op = 2'(add_pending[0].op);
        add_slot = SLOT_BITS'(add_pending[0].slot);
        add_data = add_pending[0].data;
      end else begin
        add_valid = 1'b0;
      end
    end
  end

  // Drive grant back-pressure
  always @(posedge sched_clk) begin : drive_grant_ready
    #(drive_delay);
    gnt_ready = (random_below(100) < grant_ready_pct);
  end

  // Drop every queued item and valid
  task automatic flush_drivers();
    request_pending.delete();
    release_pending.delete();
    add_pending.delete();
    req_valid = 1'b0;
    rel_valid = 1'b0;
    add_valid = 1'b0;
  endtask

  function automatic bit any_unknown();
    return $isunknown({req_ready, rel_ready, add_ready, gnt_valid, cls_ready, cls_parked});
  endfunction

  function automatic bit any_active();
    return req_ready || rel_ready || add_ready || gnt_valid || (cls_ready != '0) || (cls_parked != '0);
  endfunction

  function automatic int pick_set();
    int set;
    if (set_mode == 0) begin
      return ALL_SET;
    end
    if (set_mode == 2) begin
      return set_fixed;
    end
    if (random_below(100) < zero_set_pct) begin
      return 0;
    end
    set = 0;
    while (set == 0) begin
      set = random_below(ALL_SET + 1);
    end
    return set;
  endfunction

  function automatic add_item_t make_event(int slot, int cost);
    add_item_t item;
    item.op = int'(ADD_EVENT);
    item.slot = slot;
    descriptor_serial++;
    item.data = {COST_BITS'(cost), 9'(random_below(512)), 31'(descriptor_serial)};
    return item;
  endfunction

  function automatic add_item_t make_class_write(int slot, int value);
    add_item_t item;
    item.op = int'(ADD_FLOW_CLASS);
    item.slot = slot;
    item.data = '0;
    item.data[3:0] = 4'(value);
    return item;
  endfunction

  function automatic add_item_t make_quantum_write(int class_number, int value);
    add_item_t item;
    item.op = int'(ADD_QUANTUM);
    item.slot = random_below(NUM_SLOTS);
    item.data = '0;
    item.data[3:0] = 4'(class_number);
    item.data[20:4] = 17'(value);
    return item;
  endfunction

  // Generate one add for the engine
  function automatic add_item_t generate_add();
    int roll;
    int slot;
    int cost;
    add_item_t item;
    roll = random_below(100);
    if (roll < class_write_pct) begin
      if (random_below(10) == 0) begin
        return make_class_write(random_below(NUM_SLOTS), random_range(NUM_CLASSES, 15));
      end
      return make_class_write(add_flows[random_below(add_flows.size())], random_below(NUM_CLASSES));
    end
    roll -= class_write_pct;
    if (roll < quantum_write_pct) begin
      case (random_below(4))
        0: return make_quantum_write(random_below(NUM_CLASSES), int'(QUANTUM_MIN));
        1: return make_quantum_write(random_below(NUM_CLASSES), random_below(int'(QUANTUM_MIN)));
        2: return make_quantum_write(random_range(NUM_CLASSES, 15), random_range(16383, 131071));
        default: return make_quantum_write(random_below(NUM_CLASSES), random_range(16383, 131071));
      endcase
    end
    roll -= quantum_write_pct;
    if (roll < reserved_pct) begin
      item.op = 3;
      item.slot = add_flows[random_below(add_flows.size())];
      item.data = {COST_BITS'(random_below(16384)), 8'hEE, 32'(random_below(1 << 30))};
      return item;
    end
    if (add_mode == 1) begin
      slot = add_flows[0];
      for (int i = 1; i < add_flows.size(); i++) begin
        if (board.events[add_flows[i]].size() < board.events[slot].size()) begin
          slot = add_flows[i];
        end
      end
    end else begin
      slot = add_flows[random_below(add_flows.size())];
    end
    if (flow_cost[slot] >= 0) begin
      cost = flow_cost[slot];
    end else if (cost_step > 1) begin
      cost = random_range(1, cost_max / cost_step) * cost_step;
    end else begin
      cost = random_below(cost_max + 1);
    end
    return make_event(slot, cost);
  endfunction

  // Push work for a core
  task automatic send_request(int core, int set);
    request_item_t item;
    item.core = core;
    item.set = set;
    request_pending.push_back(item);
    core_state[core] = CORE_ASKING;
  endtask

  task automatic send_release(int core, int slot);
    release_item_t item;
    item.core = core;
    item.slot = slot;
    release_pending.push_back(item);
    if (core_state[core] == CORE_BOUND && core_slot[core] == slot) begin
      core_state[core] = CORE_RELEASING;
    end
  endtask

  task automatic send_event(int slot, int cost);
    add_pending.push_back(make_event(slot, cost));
  endtask

  task automatic send_class(int slot, int value);
    add_pending.push_back(make_class_write(slot, value));
  endtask

  task automatic send_quantum(int class_number, int value);
    add_pending.push_back(make_quantum_write(class_number, value));
  endtask

  // Place ops so that each is taken at its port in a given cycle
  task automatic place_request(int core, int set, longint at);
    timed_item_t item;
    item.at = at;
    item.port = PORT_REQUEST;
    item.request_entry.core = core;
    item.request_entry.set = set;
    timed.push_back(item);
    core_state[core] = CORE_ASKING;
  endtask

  task automatic place_release(int core, int slot, longint at);
    timed_item_t item;
    item.at = at;
    item.port = PORT_RELEASE;
    item.release_entry.core = core;
    item.release_entry.slot = slot;
    timed.push_back(item);
    if (core_state[core] == CORE_BOUND && core_slot[core] == slot) begin
      core_state[core] = CORE_RELEASING;
    end
  endtask

  task automatic place_add(add_item_t add, longint at);
    timed_item_t item;
    item.at = at;
    item.port = PORT_ADD;
    item.add_entry = add;
    timed.push_back(item);
  endtask

  function automatic logic [DESC_BITS-1:0] queued_desc(int slot, int position);
    return board.events[slot][position].desc;
  endfunction

  task automatic expect_grant(int core, int slot, logic [DESC_BITS-1:0] desc);
    expect_item_t item;
    item.miss = 0;
    item.core = core;
    item.slot = slot;
    item.desc = desc;
    item.at = -1;
    expected.push_back(item);
  endtask

  // Expect a grant whose gnt_valid rises in a given cycle
  task automatic expect_grant_at(int core, int slot, logic [DESC_BITS-1:0] desc, longint at);
    expect_grant(core, slot, desc);
    expected[expected.size() - 1].at = at;
  endtask

  task automatic expect_miss_at(int core, longint at);
    expect_miss(core);
    expected[expected.size() - 1].at = at;
  endtask

  task automatic expect_miss(int core);
    expect_item_t item;
    item.miss = 1;
    item.core = core;
    item.slot = 0;
    item.desc = '0;
    item.at = -1;
    expected.push_back(item);
  endtask

  // Check one output taken at gnt_*
  task automatic take_output(bit miss, int core, int slot, logic [DESC_BITS-1:0] desc);
    string error;
    string why;
    longint decided;
    longint dequeue_low;
    longint dequeue_high;
    int sure;
    int maybe;
    decided = (cycle - ready_low_last > 2 * GRANT_LAG) ? cycle - GRANT_LAG : 0;

    // Bound the cycle of the D slot behind this output. With gnt_ready high throughout, the
    // output register takes the result straight away, three cycles after the D slot.
    dequeue_high = valid_first - 3;
    dequeue_low = board.request_time[core] + 1;
    if (valid_first - ready_low_last > 2 * GRANT_LAG && board.request_open[core]) begin
      dequeue_low = dequeue_high;
      if (!miss) begin
        error = board.learn_phase(dequeue_high);
        if (error != "") begin
          fail(error);
        end
      end
    end
    why = "";
    sure = 0;
    maybe = 0;
    if (board.request_open[core]) begin
      decided = decided_after(board, core, decided);
      if (miss) begin
        why = miss_error(board, core);
      end else if (eligible_known.size() > 0) begin
        sure = eligible_known.pop_front();
        maybe = sure;
      end else if (board.drr_exact) begin
        eligible_classes(board, board.request_set[core], decided, sure, maybe);
      end
    end
    error = board.on_grant(miss, core, slot, desc, cycle, (dequeue_low > decided) ? dequeue_low : decided,
                           dequeue_high, sure, maybe, why);
    if (error != "") begin
      fail(error);
    end
    error = settle_releases(board, core, dequeue_low, dequeue_high);
    if (error != "") begin
      fail(error);
    end

    // Match the expected sequence
    if (expected.size() > 0) begin
      expect_item_t item;
      item = expected.pop_front();
      if (item.miss != miss || item.core != core
          || (!miss && (item.slot != slot || item.desc != desc))) begin
        fail($sformatf("output %0s core %0d slot %0d descriptor %h, expected %0s core %0d slot %0d descriptor %h",
                       miss ? "miss" : "grant", core, slot, desc,
                       item.miss ? "miss" : "grant", item.core, item.slot, item.desc));
      end
      if (item.at >= 0 && valid_first != item.at) begin
        fail($sformatf("%0s for core %0d: gnt_valid rose in cycle %0d, expected in cycle %0d",
                       miss ? "miss" : "grant", core, valid_first, item.at));
      end
    end else if (expect_strict) begin
      fail($sformatf("unexpected %0s for core %0d slot %0d", miss ? "miss" : "grant", core, slot));
    end

    // Update the core, which a held release may have freed already
    if (miss || board.core_flow[core] != slot) begin
      core_state[core] = CORE_FREE;
      core_due[core] = cycle + random_range(pause_min, pause_max);
    end else begin
      core_state[core] = CORE_BOUND;
      core_slot[core] = slot;
      core_due[core] = cycle + random_range(hold_min, hold_max);
    end

    last_output_cycle = cycle;
    last_output_first_valid = valid_first;
    last_output_miss = miss;
    last_output_slot = slot;
    if (window_open) begin
      if (miss) begin
        window_misses++;
      end else begin
        window_grants++;
      end
    end
    if (share_on && !miss) begin
      check_share();
    end
  endtask

  // Keep the two classes' service within the round robin bounds
  task automatic check_share();
    longint first;
    longint second;
    longint gap;
    first = (board.service[share_first] - share_base_first) * longint'(board.quantum[share_second]);
    second = (board.service[share_second] - share_base_second) * longint'(board.quantum[share_first]);
    gap = first - second;
    if (gap < 0) begin
      gap = -gap;
    end
    gap = gap * 16384 / (longint'(board.quantum[share_first]) * longint'(board.quantum[share_second]));
    if (gap > share_worst) begin
      share_worst = gap;
    end
    if (gap > share_limit) begin
      fail($sformatf("service of class %0d is %0d and of class %0d is %0d, apart by more than %0d in units of 16384 per quantum",
                     share_first, board.service[share_first] - share_base_first,
                     share_second, board.service[share_second] - share_base_second, share_limit));
    end
    if (gap <= share_tight) begin
      share_since_tight = 0;
    end else begin
      share_since_tight++;
      if (share_since_tight > 64) begin
        fail($sformatf("service of classes %0d and %0d stayed more than %0d apart for 64 grants",
                       share_first, share_second, share_tight));
      end
    end
  endtask

  // Engine step once a cycle
  task automatic engine_step();
    for (int c = core_first; c < core_first + core_count; c++) begin
      if (core_state[c] == CORE_FREE && engine_requests && cycle >= core_due[c]) begin
        send_request(c, pick_set());
      end else if (core_state[c] == CORE_BOUND && engine_releases && cycle >= core_due[c]) begin
        send_release(c, core_slot[c]);
      end
    end
    if (engine_adds && add_pending.size() < 2 && board.stored < store_target && random_below(100) < add_rate) begin
      add_pending.push_back(generate_add());
    end
    if (junk_release_pct > 0 && release_pending.size() < 2 && random_below(1000) < junk_release_pct) begin
      release_item_t item;
      item.core = JUNK_CORE + random_below(NUM_CORES - JUNK_CORE);
      item.slot = (add_flows.size() > 0) ? add_flows[random_below(add_flows.size())] : random_below(NUM_SLOTS);
      release_pending.push_back(item);
    end
  endtask

  task automatic engine_reset();
    for (int c = 0; c < NUM_CORES; c++) begin
      core_state[c] = CORE_FREE;
      core_slot[c] = -1;
      core_due[c] = 0;
    end
  endtask

  // Hand each placed op to its driver one cycle ahead of its transfer
  task automatic present_timed();
    timed_item_t later[$];
    foreach (timed[i]) begin
      if (timed[i].at <= cycle) begin
        fail($sformatf("op placed for cycle %0d not presented in time", timed[i].at));
      end
      if (timed[i].at == cycle + 1) begin
        placed_at[timed[i].port].push_back(timed[i].at);
        case (timed[i].port)
          PORT_REQUEST: request_pending.push_back(timed[i].request_entry);
          PORT_RELEASE: release_pending.push_back(timed[i].release_entry);
          default: add_pending.push_back(timed[i].add_entry);
        endcase
      end else begin
        later.push_back(timed[i]);
      end
    end
    timed = later;
  endtask

  // Check that a placed op was taken in its own cycle. The head is compared in place before
  // the pop, because Verilator dropped the value of a pop assigned to a local here.
  task automatic check_placed(int port, string what);
    if (placed_at[port].size() > 0) begin
      if (placed_at[port][0] != cycle) begin
        fail($sformatf("%s placed for cycle %0d taken in cycle %0d", what, placed_at[port][0], cycle));
      end
      void'(placed_at[port].pop_front());
    end
  endtask

  // Monitor every edge
  always @(posedge sched_clk) begin : monitor
    bit s_rst;
    bit s_req_valid;
    bit s_req_ready;
    bit s_rel_valid;
    bit s_rel_ready;
    bit s_add_valid;
    bit s_add_ready;
    bit s_gnt_valid;
    bit s_gnt_ready;
    bit s_miss;
    int s_gnt_core;
    int s_gnt_slot;
    logic [DESC_BITS-1:0] s_gnt_desc;
    int s_req_core;
    int s_req_set;
    int s_rel_core;
    int s_rel_slot;
    int s_add_op;
    int s_add_slot;
    logic [EVENT_BITS-1:0] s_add_data;

    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: run did not finish");
    end

    // Sample at the edge
    s_rst = rst_n;
    s_req_valid = req_valid;
    s_req_ready = req_ready;
    s_rel_valid = rel_valid;
    s_rel_ready = rel_ready;
    s_add_valid = add_valid;
    s_add_ready = add_ready;
    s_gnt_valid = gnt_valid;
    s_gnt_ready = gnt_ready;
    s_miss = gnt_miss;
    s_gnt_core = int'(gnt_core);
    s_gnt_slot = int'(gnt_slot);
    s_gnt_desc = gnt_desc;
    s_req_core = int'(req_core);
    s_req_set = int'(req_set);
    s_rel_core = int'(rel_core);
    s_rel_slot = int'(rel_slot);
    s_add_op = int'(add_op);
    s_add_slot = int'(add_slot);
    s_add_data = add_data;

    if (!s_rst) begin
      // Reset edge: only the first one may still deliver a grant
      if (reset_prev) begin
        if (any_unknown() || any_active()) begin
          fail("ready, valid or class status output not 0 during reset");
        end
      end else if (reset_acted && s_gnt_valid && s_gnt_ready && ports_open) begin
        take_output(s_miss, s_gnt_core, s_gnt_slot, s_gnt_desc);
      end
      reset_prev = 1;
      reset_acted = 1;
      sweeping = 0;
      ports_open = 0;
      hold_prev = 0;
      valid_first = -1;
      board.clear();
      engine_reset();
      for (int p = 0; p < 3; p++) begin
        first_ready[p] = -1;
        first_taken[p] = -1;
      end
    end else if (reset_acted) begin
      if (reset_prev) begin
        sweeping = 1;
        sweep_start = cycle;
        $display("cycle %0d: reset released, sweep running", cycle);
      end
      reset_prev = 0;

      // Outputs known and quiet through the sweep
      if (any_unknown()) begin
        fail("ready, valid or class status output unknown after reset");
      end
      if (sweeping && cycle < sweep_start + SWEEP_CYCLES && any_active()) begin
        fail($sformatf("output active %0d cycles after reset, before the %0d-cycle sweep can have ended",
                       cycle - sweep_start, SWEEP_CYCLES));
      end
      if (!ports_open) begin
        if (s_gnt_valid || cls_ready != '0 || cls_parked != '0) begin
          fail("grant valid or class status set before every port was ready");
        end
        if (s_req_ready && first_ready[0] < 0) begin
          first_ready[0] = cycle;
        end
        if (s_rel_ready && first_ready[1] < 0) begin
          first_ready[1] = cycle;
        end
        if (s_add_ready && first_ready[2] < 0) begin
          first_ready[2] = cycle;
        end
        if (first_ready[0] >= 0 && first_ready[1] >= 0 && first_ready[2] >= 0) begin
          ports_open = 1;
          sweeping = 0;
          $display("cycle %0d: sweep ended after %0d cycles, ports ready", cycle, cycle - sweep_start);
        end else if (cycle > sweep_start + SWEEP_CYCLES + SWEEP_SLACK) begin
          fail($sformatf("ports not ready %0d cycles after reset", cycle - sweep_start));
        end
      end

      // Grant held while stalled
      if (hold_prev) begin
        if (!s_gnt_valid || s_miss != hold_miss || gnt_core != hold_core
            || gnt_slot != hold_slot || gnt_desc != hold_desc) begin
          fail("grant output changed or dropped while gnt_ready was 0");
        end
      end
      if (s_gnt_valid && $isunknown({gnt_miss, gnt_core, gnt_slot, gnt_desc})) begin
        fail("grant payload unknown while gnt_valid is 1");
      end
      if (s_gnt_valid && valid_first < 0) begin
        valid_first = cycle;
      end
      if (!s_gnt_ready) begin
        ready_low_last = cycle;
      end

      // Transfers, output first
      if (s_gnt_valid && s_gnt_ready) begin
        take_output(s_miss, s_gnt_core, s_gnt_slot, s_gnt_desc);
        valid_first = -1;
      end
      hold_prev = s_gnt_valid && !s_gnt_ready;
      hold_miss = s_miss;
      hold_core = gnt_core;
      hold_slot = gnt_slot;
      hold_desc = gnt_desc;

      if (s_rel_valid && s_rel_ready) begin
        if (first_taken[1] < 0) begin
          first_taken[1] = cycle;
        end
        board.on_release(s_rel_core, s_rel_slot, cycle);
        last_release_cycle = cycle;
        check_placed(PORT_RELEASE, "release");
        if ((core_state[s_rel_core] == CORE_RELEASING || core_state[s_rel_core] == CORE_BOUND)
            && core_slot[s_rel_core] == s_rel_slot) begin
          core_state[s_rel_core] = CORE_FREE;
          core_due[s_rel_core] = cycle + random_range(pause_min, pause_max);
        end
      end
      if (s_add_valid && s_add_ready) begin
        if (first_taken[2] < 0) begin
          first_taken[2] = cycle;
        end
        board.on_add(s_add_op, s_add_slot, s_add_data, cycle);
        add_taken_count++;
        check_placed(PORT_ADD, "add");
      end
      if (s_req_valid && s_req_ready) begin
        string error;
        if (first_taken[0] < 0) begin
          first_taken[0] = cycle;
        end
        error = board.on_request(s_req_core, s_req_set, cycle);
        if (error != "") begin
          fail(error);
        end
        last_request_cycle = cycle;
        check_placed(PORT_REQUEST, "request");
      end
      board.tick(cycle);
      if (ports_open) begin
        engine_step();
        present_timed();
      end
    end
  end

  // Wait helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge sched_clk);
  endtask

  task automatic wait_ports_open();
    int guard;
    guard = 0;
    while (!ports_open) begin
      @(posedge sched_clk);
      guard++;
      if (guard > 1000) begin
        fail("ports never became ready after reset");
      end
    end
  endtask

  task automatic wait_drivers_idle(int limit);
    int guard;
    guard = 0;
    while (request_pending.size() > 0 || release_pending.size() > 0 || add_pending.size() > 0
           || req_valid || rel_valid || add_valid) begin
      @(posedge sched_clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("inputs not taken within %0d cycles (requests %0d, releases %0d, adds %0d)",
                       limit, request_pending.size(), release_pending.size(), add_pending.size()));
      end
    end
  endtask

  task automatic wait_expected(int limit);
    int guard;
    guard = 0;
    while (expected.size() > 0) begin
      @(posedge sched_clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("expected %0s for core %0d not seen within %0d cycles",
                       expected[0].miss ? "miss" : "grant", expected[0].core, limit));
      end
    end
  endtask

  task automatic wait_answers(int limit);
    int guard;
    guard = 0;
    while (board.open_requests() > 0 || request_pending.size() > 0 || req_valid) begin
      @(posedge sched_clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("%0d requests unanswered after %0d cycles", board.open_requests(), limit));
      end
    end
  endtask

  // Compare the class status with the scoreboard once ops have settled
  task automatic check_status(string where);
    int ready_known;
    int ready_value;
    int parked_known;
    int parked_value;
    @(posedge sched_clk);
    expected_status(board, cycle, ready_known, ready_value, parked_known, parked_value);
    if ((int'(cls_ready) & ready_known) != (ready_value & ready_known)) begin
      fail($sformatf("%s: cls_ready %h, expected %h on bits %h", where, cls_ready, ready_value, ready_known));
    end
    if ((int'(cls_parked) & parked_known) != (parked_value & parked_known)) begin
      fail($sformatf("%s: cls_parked %h, expected %h on bits %h", where, cls_parked, parked_value, parked_known));
    end
  endtask

  // Stop the engine and let every op settle
  task automatic quiesce(string where);
    bit requests;
    bit releases;
    bit adds;
    int junk;
    int guard;
    requests = engine_requests;
    releases = engine_releases;
    adds = engine_adds;
    junk = junk_release_pct;
    engine_adds = 0;
    junk_release_pct = 0;

    // Keep cores taking events until the last add is in, since a full link store holds it back
    guard = 0;
    while (add_pending.size() > 0 || add_valid) begin
      @(posedge sched_clk);
      guard++;
      if (guard > 4000) begin
        fail($sformatf("%s: adds not taken within 4000 cycles", where));
      end
    end
    engine_requests = 0;
    engine_releases = 0;
    wait_drivers_idle(4000);
    wait_answers(4000);
    wait_cycles(ENTRY_LAG + 8);
    check_status(where);
    engine_requests = requests;
    engine_releases = releases;
    engine_adds = adds;
    junk_release_pct = junk;
  endtask

  // Reset the shard and wait for the sweep
  task automatic reset_shard(int low_cycles);
    @(posedge sched_clk);
    #(drive_delay);
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    #(drive_delay);
    rst_n = 1'b1;
    wait_ports_open();
  endtask

  // Serve every queued event, then check that nothing is left
  task automatic drain(string where);
    int guard;
    longint last_stored;
    $display("cycle %0d: %s: draining %0d events", cycle, where, board.stored);
    engine_adds = 0;
    junk_release_pct = 0;
    expect_strict = 0;
    share_on = 0;
    guard = 0;
    while (add_pending.size() > 0 || add_valid) begin
      @(posedge sched_clk);
      guard++;
      if (guard > 6000) begin
        fail($sformatf("%s: adds not taken within 6000 cycles", where));
      end
    end
    core_first = 0;
    core_count = BENCH_CORES;
    set_mode = 0;
    hold_min = 0;
    hold_max = 3;
    pause_min = 0;
    pause_max = 3;
    engine_requests = 1;
    engine_releases = 1;
    guard = 0;
    last_stored = board.stored;
    while (board.stored > 0) begin
      @(posedge sched_clk);
      guard++;
      if (board.stored != last_stored) begin
        guard = 0;
        last_stored = board.stored;
      end
      if (guard > 2000) begin
        fail($sformatf("%s: %0d events never granted", where, board.stored));
      end
    end
    engine_requests = 0;
    wait_answers(4000);
    guard = 0;
    while (board.bound_flows() > 0 || release_pending.size() > 0 || rel_valid) begin
      @(posedge sched_clk);
      guard++;
      if (guard > 2000) begin
        fail($sformatf("%s: %0d flows still bound", where, board.bound_flows()));
      end
    end
    engine_releases = 0;
    wait_cycles(ENTRY_LAG + 8);
    @(posedge sched_clk);
    if (cls_ready != '0 || cls_parked != '0) begin
      fail($sformatf("%s: class status %h/%h after every event was granted", where, cls_ready, cls_parked));
    end
    $display("cycle %0d: %s: drained, %0d grants, %0d misses, %0d releases dropped",
             cycle, where, board.grant_count, board.miss_count, board.dropped_releases);
  endtask

  // Engine settings for mixed traffic
  task automatic set_random_traffic();
    int flows;
    flows = random_range(12, 64);
    add_flows.delete();
    for (int i = 0; i < flows; i++) begin
      add_flows.push_back(random_below(NUM_SLOTS));
    end
    for (int f = 0; f < NUM_SLOTS; f++) begin
      flow_cost[f] = -1;
    end
    core_first = 0;
    core_count = random_range(6, 24);
    hold_min = 0;
    hold_max = random_range(2, 40);
    pause_min = 0;
    pause_max = random_range(0, 20);
    set_mode = 1;
    zero_set_pct = 2;
    add_mode = 0;
    add_rate = random_range(30, 100);
    cost_max = 16383;
    class_write_pct = 4;
    quantum_write_pct = 2;
    reserved_pct = 1;
    junk_release_pct = 20;
    request_gap = random_range(0, 30);
    release_gap = random_range(0, 30);
    add_gap = random_range(0, 30);
    grant_ready_pct = random_range(40, 100);
    $display("traffic: %0d flows, %0d cores, hold up to %0d, add rate %0d%%, gaps %0d/%0d/%0d%%, gnt_ready %0d%%",
             flows, core_count, hold_max, add_rate, request_gap, release_gap, add_gap, grant_ready_pct);
  endtask

  task automatic run_traffic(int cycles);
    engine_requests = 1;
    engine_releases = 1;
    engine_adds = 1;
    wait_cycles(cycles);
  endtask

  // Workload: every queue kept full
  task automatic test_workload();
    longint window_start;
    real rate;
    int window_cycles;
    window_cycles = 30000;
    for (int f = 0; f < NUM_SLOTS; f++) begin
      flow_cost[f] = -1;
      add_flows.push_back(f);
    end
    grant_ready_pct = 100;

    // Spread the flows over every class
    $display("cycle %0d: writing flow classes", cycle);
    for (int f = 0; f < NUM_SLOTS; f++) begin
      send_class(f, f % NUM_CLASSES);
    end
    wait_drivers_idle(4000);

    // Fill the link store
    $display("cycle %0d: filling the link store", cycle);
    add_mode = 0;
    add_rate = 100;
    engine_adds = 1;
    while (board.stored < NUM_SLOTS - 16) begin
      @(posedge sched_clk);
    end

    // Cores release at once and ask again
    core_first = 0;
    core_count = BENCH_CORES;
    set_mode = 0;
    hold_min = 0;
    hold_max = 0;
    pause_min = 0;
    pause_max = 0;
    engine_requests = 1;
    engine_releases = 1;
    wait_cycles(600);

    $display("cycle %0d: measuring %0d cycles", cycle, window_cycles);
    window_grants = 0;
    window_misses = 0;
    window_open = 1;
    window_start = cycle;
    for (int part = 1; part <= 6; part++) begin
      wait_cycles(window_cycles / 6);
      $display("cycle %0d: %0d grants, %0d misses so far", cycle, window_grants, window_misses);
    end
    window_open = 0;
    rate = real'(window_grants) * 1000.0 / (real'(cycle - window_start) * period_ns);
    $display("window of %0d cycles: %0d grants, %0d misses", cycle - window_start, window_grants, window_misses);
    $display("FIGURE mevents_per_s %0.2f", rate);
    if (rate < REQUIRED_MEVENTS) begin
      fail($sformatf("throughput %0.2f M events/s below %0.1f (%0d grants in %0d cycles)",
                     rate, REQUIRED_MEVENTS, window_grants, cycle - window_start));
    end
    drain("workload");
  endtask

  // Release to grant without contention
  task automatic test_latency();
    int flow;
    int class_number;
    int owner;
    int next;
    int worst;
    int offsets[5] = '{-20, -2, -1, 0, 1};
    worst = 0;
    flow = 37;
    class_number = 3;
    grant_ready_pct = 100;
    send_class(flow, class_number);
    for (int i = 0; i < 40; i++) begin
      send_event(flow, random_below(16384));
    end
    wait_drivers_idle(2000);
    wait_cycles(ENTRY_LAG);

    // Bind the flow first
    owner = 1;
    expect_grant(owner, flow, queued_desc(flow, 0));
    send_request(owner, 1 << class_number);
    wait_expected(200);
    next = 2;

    for (int n = 0; n < 30; n++) begin
      int offset;
      int latency;
      offset = offsets[n % 5];
      wait_cycles(30 + n % 3);
      expect_grant(next, flow, queued_desc(flow, 0));
      if (offset < 0) begin
        send_request(next, (1 << class_number) | (n[0] ? 1 << ((class_number + 2) % NUM_CLASSES) : 0));
        wait_cycles(-offset);
        send_release(owner, flow);
      end else if (offset == 0) begin
        send_request(next, 1 << class_number);
        send_release(owner, flow);
      end else begin
        send_release(owner, flow);
        wait_cycles(offset);
        send_request(next, 1 << class_number);
      end
      wait_expected(200);
      latency = int'(last_output_first_valid - last_release_cycle);
      $display("case %0d: request %0d cycles from the release, release to grant %0d cycles",
               n, int'(last_request_cycle - last_release_cycle), latency);
      if (latency > worst) begin
        worst = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        $display("FIGURE release_to_grant_cycles %0d", latency);
        fail($sformatf("release to grant %0d cycles, limit %0d", latency, LATENCY_LIMIT));
      end
      owner = next;
      next = (next % 40) + 1;
    end
    $display("FIGURE release_to_grant_cycles %0d", worst);
    send_release(owner, flow);
    drain("latency");
  endtask

  // Mixed random traffic
  task automatic test_random();
    set_random_traffic();
    for (int phase = 0; phase < 8; phase++) begin
      case (phase % 3)
        0: add_rate = 100;
        1: add_rate = 15;
        default: add_rate = 50;
      endcase
      if (phase == 3) begin
        grant_ready_pct = 100;
        request_gap = 0;
      end
      if (phase == 4) begin
        set_random_traffic();
      end
      $display("cycle %0d: phase %0d, add rate %0d%%", cycle, phase, add_rate);
      run_traffic(2000);
      quiesce($sformatf("phase %0d", phase));
      $display("cycle %0d: status matches, %0d grants, %0d misses, %0d events queued, %0d deficit round robin picks checked%s",
               cycle, board.grant_count, board.miss_count, board.stored, board.drr_checked,
               board.drr_exact ? "" : $sformatf(" (stopped at %s)", board.drr_lost));
    end
    drain("random");
  endtask

  // Reset in mid-traffic
  task automatic test_reset();
    set_random_traffic();
    grant_ready_pct = 60;
    for (int round = 0; round < 3; round++) begin
      int old_flow;
      int old_owner;
      int fresh_flow;
      int asker;
      int low_cycles;
      add_item_t fresh_item;
      run_traffic(1500);

      // Pick a bound flow and a flow with events
      old_flow = -1;
      old_owner = -1;
      fresh_flow = add_flows[0];
      for (int f = 0; f < NUM_SLOTS; f++) begin
        if (board.bound[f] && old_flow < 0) begin
          old_flow = f;
          old_owner = board.owner[f];
        end
        if (board.events[f].size() > 0 && !board.bound[f]) begin
          fresh_flow = f;
        end
      end
      if (old_flow < 0 || old_owner < 0) begin
        old_flow = (fresh_flow + 1) % NUM_SLOTS;
        old_owner = 5;
      end
      low_cycles = (round == 0) ? 1 : (round == 1 ? 3 : 9);
      $display("cycle %0d: reset for %0d cycles with %0d events queued, %0d flows bound",
               cycle, low_cycles, board.stored, board.bound_flows());

      // Assert reset in mid-traffic
      engine_requests = 0;
      engine_releases = 0;
      engine_adds = 0;
      junk_release_pct = 0;
      @(posedge sched_clk);
      #(drive_delay);
      rst_n = 1'b0;
      flush_drivers();
      request_gap = 0;
      release_gap = 0;
      add_gap = 0;

      // Offer the first accesses while ready is 0
      asker = 7;
      begin
        release_item_t release_item;
        request_item_t request_item;
        release_item.core = old_owner;
        release_item.slot = old_flow;
        release_pending.push_back(release_item);
        fresh_item = make_event(fresh_flow, 100);
        add_pending.push_back(fresh_item);
        request_item.core = asker;
        request_item.set = ALL_SET;
        request_pending.push_back(request_item);
      end
      wait_cycles(low_cycles);
      #(drive_delay);
      rst_n = 1'b1;
      wait_ports_open();
      core_state[asker] = CORE_ASKING;
      expect_strict = 0;
      wait_drivers_idle(100);
      for (int p = 0; p < 3; p++) begin
        if (first_taken[p] != first_ready[p]) begin
          fail($sformatf("port %0d ready first in cycle %0d but the waiting transfer was taken in cycle %0d",
                         p, first_ready[p], first_taken[p]));
        end
      end

      // The request may meet the flow before or after the add joins it
      begin
        int guard;
        guard = 0;
        while (board.request_open[asker]) begin
          @(posedge sched_clk);
          guard++;
          if (guard > 100) begin
            fail("first request after reset not answered");
          end
        end
      end
      expect_strict = 1;
      if (last_output_miss) begin
        $display("cycle %0d: first request after reset missed, asking again", cycle);
        wait_cycles(ENTRY_LAG);
        expect_grant(asker, fresh_flow, fresh_item.data[DESC_BITS-1:0]);
        send_request(asker, ALL_SET);
        wait_expected(100);
      end else if (last_output_slot != fresh_flow) begin
        fail($sformatf("first request after reset granted flow %0d", last_output_slot));
      end
      $display("cycle %0d: first accesses after reset served", cycle);

      // Old events gone, old flow idle
      wait_cycles(ENTRY_LAG);
      check_status("after reset");
      expect_miss(8);
      send_request(8, ALL_SET);
      wait_expected(200);
      send_event(old_flow, 200);
      wait_drivers_idle(50);
      wait_cycles(ENTRY_LAG);
      expect_grant(9, old_flow, queued_desc(old_flow, 0));
      send_request(9, ALL_SET);
      wait_expected(200);
      send_release(9, old_flow);
      send_release(asker, fresh_flow);
      wait_drivers_idle(100);
      expect_strict = 0;
      wait_cycles(ENTRY_LAG);
      check_status("after the first accesses");
      set_random_traffic();
      grant_ready_pct = 60;
    end
    run_traffic(1500);
    drain("reset");
  endtask

  // Run a share phase between two classes
  task automatic share_phase(int first, int second, int grants, longint limit, longint tight);
    longint start_grants;
    share_first = first;
    share_second = second;
    share_base_first = board.service[first];
    share_base_second = board.service[second];
    share_limit = limit;
    share_tight = tight;
    share_since_tight = 0;
    share_worst = 0;
    share_on = 1;
    start_grants = board.grant_count;
    engine_requests = 1;
    engine_releases = 1;
    engine_adds = 1;
    while (board.grant_count - start_grants < grants) begin
      @(posedge sched_clk);
    end
    share_on = 0;
    engine_requests = 0;
    wait_answers(2000);
    engine_releases = 0;
    engine_adds = 0;
    wait_drivers_idle(2000);
    if (board.miss_count != 0) begin
      fail($sformatf("%0d misses while both classes were ready", board.miss_count));
    end
    $display("cycle %0d: classes %0d and %0d (quanta %0d, %0d): service %0d and %0d, %0d and %0d grants, worst gap %0d",
             cycle, first, second, board.quantum[first], board.quantum[second],
             board.service[first] - share_base_first, board.service[second] - share_base_second,
             board.class_grants[first], board.class_grants[second], share_worst);
    if (!board.drr_exact) begin
      fail($sformatf("deficit round robin reference lost: %s", board.drr_lost));
    end
  endtask

  // Grant one event of a settled flow and release it again
  task automatic serve_settled(int core, int flow, int set);
    wait_cycles(ENTRY_LAG);
    expect_grant(core, flow, queued_desc(flow, 0));
    send_request(core, set);
    wait_expected(100);
    send_release(core, flow);
    wait_drivers_idle(100);
  endtask

  // Configuration writes
  task automatic test_config();
    int flow;
    grant_ready_pct = 100;
    expect_strict = 1;
    flow = 10;

    // New class applies when the flow next joins a list
    $display("cycle %0d: flow class writes against queued events", cycle);
    send_class(flow, 3);
    for (int i = 0; i < 8; i++) begin
      send_event(flow, 500 + i);
    end
    wait_drivers_idle(200);
    wait_cycles(ENTRY_LAG);
    check_status("flow in class 3");
    expect_grant(1, flow, queued_desc(flow, 0));
    send_request(1, 1 << 3);
    wait_expected(100);
    send_class(flow, 4);
    wait_drivers_idle(100);
    wait_cycles(ENTRY_LAG);
    check_status("bound flow rewritten to class 4");
    expect_miss(2);
    send_request(2, 1 << 4);
    wait_expected(100);
    send_release(1, flow);
    wait_drivers_idle(100);
    wait_cycles(ENTRY_LAG);
    check_status("flow rejoined in class 4");
    expect_miss(2);
    send_request(2, 1 << 3);
    wait_expected(100);
    wait_cycles(ENTRY_LAG);
    expect_grant(2, flow, queued_desc(flow, 0));
    send_request(2, 1 << 4);
    wait_expected(100);

    // A write while the flow waits in its list changes nothing yet
    send_release(2, flow);
    wait_drivers_idle(100);
    wait_cycles(ENTRY_LAG);
    send_class(flow, 5);
    wait_drivers_idle(100);
    wait_cycles(ENTRY_LAG);
    check_status("listed flow rewritten to class 5");
    expect_miss(3);
    send_request(3, 1 << 5);
    wait_expected(100);
    wait_cycles(ENTRY_LAG);
    expect_grant(3, flow, queued_desc(flow, 0));
    send_request(3, 1 << 4);
    wait_expected(100);

    // Class values out of range and the reserved op are ignored
    add_pending.push_back(make_class_write(flow, NUM_CLASSES));
    add_pending.push_back(make_class_write(flow, 15));
    begin
      add_item_t item;
      item = make_event(flow, 77);
      item.op = 3;
      add_pending.push_back(item);
    end
    wait_drivers_idle(100);
    wait_cycles(ENTRY_LAG);
    send_release(3, flow);
    wait_drivers_idle(100);
    wait_cycles(ENTRY_LAG);
    check_status("flow rejoined in class 5");
    expect_miss(4);
    send_request(4, ALL_SET & ~(1 << 5));
    wait_expected(100);
    wait_cycles(ENTRY_LAG);
    expect_grant(4, flow, queued_desc(flow, 0));
    send_request(4, 1 << 5);
    wait_expected(100);
    send_release(4, flow);
    wait_drivers_idle(100);

    // Serve the rest without losing the round robin reference
    while (board.events[flow].size() > 0) begin
      serve_settled(5, flow, 1 << 5);
    end
    expect_strict = 0;
    wait_cycles(ENTRY_LAG);
    check_status("class writes done");
    if (!board.drr_exact) begin
      fail($sformatf("deficit round robin reference lost: %s", board.drr_lost));
    end

    // Two always-ready classes, equal quanta, costs 16,383 and 1,024
    $display("cycle %0d: equal quanta, costs 16383 and 1024", cycle);
    for (int f = 0; f < NUM_SLOTS; f++) begin
      flow_cost[f] = -1;
    end
    add_flows.delete();
    for (int i = 0; i < 32; i++) begin
      send_class(100 + i, 1);
      send_class(200 + i, 2);
      flow_cost[100 + i] = 16383;
      flow_cost[200 + i] = 1024;
      add_flows.push_back(100 + i);
      add_flows.push_back(200 + i);
    end
    wait_drivers_idle(1000);
    add_mode = 1;
    add_rate = 100;
    store_target = 400;
    engine_adds = 1;
    while (board.stored < store_target) begin
      @(posedge sched_clk);
    end
    engine_adds = 0;
    wait_drivers_idle(200);
    wait_cycles(ENTRY_LAG + 8);
    core_first = 0;
    core_count = 8;
    set_mode = 2;
    set_fixed = (1 << 1) | (1 << 2);
    hold_min = 0;
    hold_max = 4;
    pause_min = 0;
    pause_max = 2;
    board.clear_statistics();
    share_phase(1, 2, 2400, 16384 + 16383, 16384);

    // Quanta 4 to 1, class 2 raised to 16,383 and classes 13 and 15 ignored
    $display("cycle %0d: quanta 65536 and 16383, raised and ignored writes", cycle);
    for (int i = 0; i < 32; i++) begin
      flow_cost[100 + i] = -1;
      flow_cost[200 + i] = -1;
    end
    cost_max = 4095;
    send_quantum(1, 65536);
    send_quantum(2, 16382);
    send_quantum(2, 0);
    send_quantum(NUM_CLASSES + 1, 131071);
    send_quantum(15, 20000);
    wait_drivers_idle(200);
    wait_cycles(ENTRY_LAG + 8);
    board.clear_statistics();
    share_phase(1, 2, 2000, 3 * 16384, 3 * 16384);

    // Quantum 16,383 is kept and 16,382 is raised to it
    $display("cycle %0d: quanta 16383 and 16383", cycle);
    send_quantum(2, 16383);
    send_quantum(1, 16382);
    wait_drivers_idle(200);
    wait_cycles(ENTRY_LAG + 8);

    // Let class 1 spend the deficit of up to 65,535 that it carries from its old quantum, which
    // puts it up to four new quanta ahead before class 2 is served
    board.clear_statistics();
    share_phase(1, 2, 200, 8 * 16384, 8 * 16384);
    board.clear_statistics();
    share_phase(1, 2, 1500, 3 * 16384, 3 * 16384);

    // Largest quantum
    $display("cycle %0d: quanta 131071 and 16383", cycle);
    send_quantum(1, 131071);
    wait_drivers_idle(200);
    wait_cycles(ENTRY_LAG + 8);
    board.clear_statistics();
    share_phase(1, 2, 2000, 3 * 16384, 3 * 16384);
    $display("%0d deficit round robin picks checked", board.drr_checked);
    cost_max = 16383;
    drain("quanta");

    // Every class with its own quantum, costs in steps of 1,024 so that deficits reach 0 exactly.
    // Reset first, because the drain leaves the deficits unknown to the reference.
    $display("cycle %0d: every class with its own quantum", cycle);
    reset_shard(4);
    add_flows.delete();
    for (int c = 0; c < NUM_CLASSES; c++) begin
      for (int i = 0; i < 16; i++) begin
        send_class(256 + 16 * c + i, c);
        add_flows.push_back(256 + 16 * c + i);
      end
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      send_quantum(c, 16384 + 2048 * c);
    end

    // Raise the last class to 16,383
    send_quantum(NUM_CLASSES - 1, 16382);
    wait_drivers_idle(2000);
    cost_step = 1024;
    add_mode = 1;
    add_rate = 100;
    store_target = 400;
    engine_adds = 1;
    while (board.stored < store_target) begin
      @(posedge sched_clk);
    end
    engine_adds = 0;
    wait_drivers_idle(200);
    wait_cycles(ENTRY_LAG + 8);
    core_first = 0;
    core_count = 8;
    set_mode = 2;
    set_fixed = ALL_SET;
    hold_min = 0;
    hold_max = 4;
    pause_min = 0;
    pause_max = 2;
    board.clear_statistics();
    share_phase(2, 3, 3000, 4 * 16384, 4 * 16384);
    check_class_shares(4 * 16384);
    $display("%0d deficit round robin picks checked", board.drr_checked);
    cost_step = 1;
    drain("every class");
  endtask

  // Keep every class's service within the round robin bounds of every other class
  task automatic check_class_shares(longint limit);
    longint normalized[NUM_CLASSES];
    longint low;
    longint high;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      normalized[c] = board.service[c] * 16384 / longint'(board.quantum[c]);
    end
    low = normalized[0];
    high = normalized[0];
    for (int c = 1; c < NUM_CLASSES; c++) begin
      low = (normalized[c] < low) ? normalized[c] : low;
      high = (normalized[c] > high) ? normalized[c] : high;
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      $display("class %0d: quantum %0d, service %0d, %0d grants", c, board.quantum[c], board.service[c], board.class_grants[c]);
    end
    if (high - low > limit) begin
      fail($sformatf("service per quantum spread over %0d units of 16384 between classes, limit %0d", high - low, limit));
    end
  endtask

  // Hold register
  task automatic test_hold();
    int parked_flow;
    int ready_flows[3];
    longint asked;
    grant_ready_pct = 100;
    expect_strict = 1;
    parked_flow = 40;
    ready_flows = '{44, 49, 54};
    send_class(parked_flow, 2);
    for (int i = 0; i < 8; i++) begin
      send_event(parked_flow, 1000 + i);
    end
    foreach (ready_flows[i]) begin
      send_class(ready_flows[i], 4);
      send_event(ready_flows[i], 300);
      send_event(ready_flows[i], 301);
    end
    wait_drivers_idle(200);
    wait_cycles(ENTRY_LAG);
    expect_grant(1, parked_flow, queued_desc(parked_flow, 0));
    send_request(1, 1 << 2);
    wait_expected(100);
    wait_cycles(ENTRY_LAG);
    check_status("class 2 parked");

    // Held request times out after 64 cycles
    $display("cycle %0d: held request times out", cycle);
    expect_miss(3);
    send_request(3, 1 << 2);
    wait_expected(HOLD_CYCLES + 60);
    $display("held request missed %0d cycles after it was taken", last_output_cycle - last_request_cycle);
    if (last_output_cycle - last_request_cycle < HOLD_CYCLES) begin
      fail($sformatf("held request missed after %0d cycles, before its %0d-cycle wait",
                     last_output_cycle - last_request_cycle, HOLD_CYCLES));
    end
    if (last_output_cycle - last_request_cycle > HOLD_CYCLES + 20) begin
      fail($sformatf("held request missed only after %0d cycles", last_output_cycle - last_request_cycle));
    end

    // Hold register in use
    $display("cycle %0d: hold register in use", cycle);
    send_request(3, 1 << 2);
    wait_drivers_idle(20);
    wait_cycles(10);
    expect_miss(4);
    send_request(4, 1 << 2);
    wait_expected(20);
    expect_grant(5, ready_flows[0], queued_desc(ready_flows[0], 0));
    send_request(5, 1 << 4);
    wait_expected(20);
    expect_grant(3, parked_flow, queued_desc(parked_flow, 0));
    send_release(1, parked_flow);
    wait_expected(20);
    if (last_output_first_valid - last_release_cycle > LATENCY_LIMIT) begin
      fail($sformatf("held request granted %0d cycles after the release", last_output_first_valid - last_release_cycle));
    end

    // Ready request ahead of a parked-only queue head
    $display("cycle %0d: ready request passes a parked-only queue head", cycle);
    send_request(6, 1 << 2);
    wait_drivers_idle(20);
    wait_cycles(10);
    grant_ready_pct = 0;
    wait_cycles(2);
    expect_grant(7, ready_flows[1], queued_desc(ready_flows[1], 0));
    send_request(7, 1 << 4);
    wait_drivers_idle(20);
    wait_cycles(15);
    expect_grant(9, ready_flows[2], queued_desc(ready_flows[2], 0));
    expect_miss(8);
    send_request(8, 1 << 2);
    send_request(9, 1 << 4);
    wait_drivers_idle(20);
    wait_cycles(6);
    grant_ready_pct = 100;
    wait_expected(40);
    expect_grant(6, parked_flow, queued_desc(parked_flow, 0));
    send_release(3, parked_flow);
    wait_expected(20);

    // Held request missed once its class is no longer parked
    $display("cycle %0d: class stops being parked", cycle);
    send_class(parked_flow, 5);
    wait_drivers_idle(20);
    wait_cycles(ENTRY_LAG);
    send_request(11, 1 << 2);
    wait_drivers_idle(20);
    asked = last_request_cycle;
    wait_cycles(10);
    expect_miss(11);
    send_release(6, parked_flow);
    wait_expected(30);
    if (last_output_cycle - asked >= HOLD_CYCLES) begin
      fail("held request waited for its timeout after its class stopped being parked");
    end
    wait_cycles(ENTRY_LAG);
    check_status("flow moved to class 5");
    expect_grant(12, parked_flow, queued_desc(parked_flow, 0));
    send_request(12, 1 << 5);
    wait_expected(30);

    // Request meeting neither vector missed at once
    expect_miss(13);
    send_request(13, 1 << 0);
    wait_expected(20);
    expect_strict = 0;
    for (int i = 0; i < 3; i++) begin
      send_release(5 + 2 * i, ready_flows[i]);
    end
    send_release(12, parked_flow);
    drain("hold");
  endtask

  // Full link store
  task automatic test_full();
    int quiet;
    longint taken;
    add_flows.delete();
    for (int f = 0; f < 64; f++) begin
      add_flows.push_back(f * 8 + random_below(8));
      flow_cost[add_flows[f]] = -1;
    end
    add_mode = 0;
    add_rate = 100;
    add_gap = 10;
    class_write_pct = 0;
    quantum_write_pct = 0;
    reserved_pct = 0;
    engine_adds = 1;

    // Fill until the add port stays closed
    $display("cycle %0d: filling the link store", cycle);
    taken = add_taken_count;
    quiet = 0;
    while (quiet < 100) begin
      longint previous;
      previous = add_taken_count;
      @(posedge sched_clk);
      quiet = (add_taken_count == previous) ? quiet + 1 : 0;
    end
    taken = add_taken_count - taken;
    $display("cycle %0d: add port closed after %0d events", cycle, taken);
    if (taken != NUM_SLOTS + ADD_QUEUE_DEPTH) begin
      fail($sformatf("link store of %0d entries and add queue of %0d took %0d events before add_ready stayed 0",
                     NUM_SLOTS, ADD_QUEUE_DEPTH, taken));
    end
    if (add_ready) begin
      fail("add_ready 1 with the link store full and the queue stalled");
    end
    check_status("link store full");

    // Free entries one at a time: each grant must let exactly one waiting add in
    $display("cycle %0d: freeing entries one at a time", cycle);
    grant_ready_pct = 100;
    for (int n = 0; n < NUM_SLOTS + 64; n++) begin
      int flow;
      send_request(1, ALL_SET);
      wait_answers(100);
      flow = board.core_flow[1];
      if (flow < 0) begin
        fail("request missed with the link store full");
      end
      send_release(1, flow);
      wait_cycles(16);
      if (board.core_flow[1] >= 0) begin
        fail("release not taken with the link store full");
      end
      if (board.stored != NUM_SLOTS + ADD_QUEUE_DEPTH || add_ready) begin
        fail($sformatf("%0d events taken with adds waiting after grant %0d, %0d fit in the link store and add queue",
                       board.stored, n, NUM_SLOTS + ADD_QUEUE_DEPTH));
      end
    end

    // Releases and dequeues go on
    core_first = 0;
    core_count = 12;
    set_mode = 1;
    hold_min = 0;
    hold_max = 10;
    pause_min = 0;
    pause_max = 6;
    request_gap = 10;
    release_gap = 10;
    grant_ready_pct = 70;
    engine_requests = 1;
    engine_releases = 1;
    taken = board.grant_count;
    for (int part = 0; part < 4; part++) begin
      wait_cycles(1000);

      // Pause the cores: every freed entry must have taken a waiting add
      engine_requests = 0;
      wait_answers(2000);
      wait_cycles(40);
      if (board.stored != NUM_SLOTS + ADD_QUEUE_DEPTH || add_ready) begin
        fail($sformatf("%0d events taken with adds waiting, %0d fit in the link store and add queue",
                       board.stored, NUM_SLOTS + ADD_QUEUE_DEPTH));
      end
      engine_requests = 1;
    end
    $display("cycle %0d: %0d grants with the store full, %0d events queued", cycle, board.grant_count - taken, board.stored);
    if (board.grant_count - taken < 500) begin
      fail("dequeues stalled with the link store full");
    end
    drain("full");
  endtask

  // Wait for an edge and for the monitor to count it
  task automatic settle_edge();
    @(posedge sched_clk);
    #(drive_delay / 2.0);
  endtask

  // First cycle after 'after' in which a slot issues, given by its offset from the D slot
  function automatic longint slot_after(longint after, int offset);
    longint at;
    at = after + 1;
    while (at % 3 != longint'((dequeue_residue + offset) % 3)) begin
      at++;
    end
    return at;
  endfunction

  // Let every op of a case settle
  task automatic frame_settle();
    wait_expected(100);
    wait_drivers_idle(100);
    if (timed.size() > 0) begin
      fail($sformatf("%0d placed ops still waiting", timed.size()));
    end
    wait_cycles(ENTRY_LAG);
  endtask

  // Grant a settled flow's oldest event to a core
  task automatic grant_settled(int core, int flow, int set);
    eligible_known.push_back(set);
    expect_grant(core, flow, queued_desc(flow, 0));
    send_request(core, set);
    frame_settle();
  endtask

  task automatic release_settled(int core, int flow);
    send_release(core, flow);
    frame_settle();
  endtask

  task automatic add_settled(add_item_t item);
    add_pending.push_back(item);
    frame_settle();
  endtask

  // Three different classes of the first six, in the order that the round number selects
  task automatic draw_three(int round, output int order[3]);
    int low;
    int middle;
    int high;
    int sorted[3];
    int orders[6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
    low = random_below(4);
    middle = low + 1 + random_below(4 - low);
    high = middle + 1 + random_below(5 - middle);
    sorted = '{low, middle, high};
    for (int k = 0; k < 3; k++) begin
      order[k] = sorted[orders[round % 6][k]];
    end
  endtask

  // Grant one event of a given cost from a class's own helper flow, and release it
  task automatic serve_helper(int class_number, int cost);
    add_settled(make_event(220 + class_number, cost));
    grant_settled(24, 220 + class_number, 1 << class_number);
    release_settled(24, 220 + class_number);
  endtask

  // Take a class's deficit above 0, or to 0 or below
  task automatic shape_deficit(int class_number, bit above);
    longint deficit;
    if (above && board.deficit[class_number] <= 0) begin
      serve_helper(class_number, 100);
    end
    while (!above && board.deficit[class_number] > 0) begin
      deficit = board.deficit[class_number];
      serve_helper(class_number, (deficit > 16383) ? 16383 : int'(deficit));
    end
  endtask

  // Slot order inside one frame, on exact cycles
  task automatic test_frame();
    int flow_zero;
    int flow_one;
    int flow_two;
    int flow_late;
    int flow_three;
    int flow_four;
    int flow_four_next;
    int flow_five;
    int flow_five_next;
    int picked;
    int late_class[LISTED_ROUNDS];
    int listed_class[LISTED_ROUNDS];
    int listed_pointer[LISTED_ROUNDS];
    int parked_class[HELD_ROUNDS];
    int pushed_class[HELD_ROUNDS];
    int parked_pointer[HELD_ROUNDS];
    longint at;
    add_item_t item;
    add_item_t next_item;
    grant_ready_pct = 100;
    expect_strict = 1;
    flow_zero = 5;
    flow_one = 9;
    flow_two = 14;
    flow_late = 19;
    flow_three = 42;
    flow_four = 27;
    flow_four_next = 30;
    flow_five = 33;
    flow_five_next = 38;

    // Draw the pointer class, the listed or parked class and the pushed class of each round,
    // taking every order of the three in turn
    for (int round = 0; round < LISTED_ROUNDS; round++) begin
      int order[3];
      draw_three(round / 2, order);
      listed_pointer[round] = order[0];
      listed_class[round] = order[1];
      late_class[round] = order[2];
    end
    for (int round = 0; round < HELD_ROUNDS; round++) begin
      int order[3];
      draw_three(round, order);
      parked_pointer[round] = order[0];
      parked_class[round] = order[1];
      pushed_class[round] = order[2];
    end

    // Configure the flows and give every class its own quantum
    $display("cycle %0d: flow classes and quanta", cycle);
    send_class(flow_one, 1);
    send_class(flow_two, 2);
    send_class(flow_late, 2);
    send_class(flow_three, 3);
    send_class(flow_four, 4);
    send_class(flow_four_next, 4);
    send_class(flow_five, 5);
    send_class(flow_five_next, 5);
    for (int round = 0; round < LISTED_ROUNDS; round++) begin
      send_class(256 + 2 * round, late_class[round]);
      send_class(257 + 2 * round, listed_class[round]);
    end
    for (int round = 0; round < HELD_ROUNDS; round++) begin
      send_class(360 + 2 * round, parked_class[round]);
      send_class(361 + 2 * round, pushed_class[round]);
    end
    for (int c = 0; c < 6; c++) begin
      send_class(180 + c, c);
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      send_class(220 + c, c);
    end
    send_class(60, 3);
    send_class(61, 4);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      send_quantum(c, (c == 1 || c == 2) ? 16383 : 16384 + 1024 * c);
    end
    wait_drivers_idle(1000);
    wait_cycles(ENTRY_LAG + 8);

    // Find the D slot from one grant, which is valid 3 cycles after its D slot
    item = make_event(flow_zero, 100);
    add_settled(item);
    grant_settled(1, flow_zero, 1 << 0);
    if (last_output_first_valid - last_request_cycle < 4 || last_output_first_valid - last_request_cycle > 6) begin
      fail($sformatf("request taken in cycle %0d granted in cycle %0d, not within one frame and 3 cycles",
                     last_request_cycle, last_output_first_valid));
    end
    dequeue_residue = int'((last_output_first_valid - 3) % 3);
    $display("cycle %0d: D slots on cycles %0d mod 3", cycle, dequeue_residue);
    release_settled(1, flow_zero);

    // Request a frame ahead of the event that makes its flow ready: missed
    $display("cycle %0d: event and request in one frame", cycle);
    settle_edge();
    at = slot_after(cycle + 4, OFFSET_A);
    item = make_event(flow_one, 100);
    place_request(2, 1 << 1, at - 3);
    place_add(item, at - 1);
    expect_miss_at(2, at + 1);
    frame_settle();
    grant_settled(3, flow_one, 1 << 1);
    release_settled(3, flow_one);

    // Event in the A slot, request in the D slot of the same frame: served
    settle_edge();
    at = slot_after(cycle + 4, OFFSET_A);
    item = make_event(flow_one, 16383);
    place_add(item, at - 1);
    place_request(4, 1 << 1, at);
    eligible_known.push_back(1 << 1);
    expect_grant_at(4, flow_one, item.data[DESC_BITS-1:0], at + 4);
    frame_settle();

    // Bind a flow with no events left; its deficit falls to 0
    $display("cycle %0d: event that parks a class and request in one frame", cycle);
    item = make_event(flow_two, 16383);
    add_settled(item);
    grant_settled(5, flow_two, 1 << 2);

    // Request a frame ahead of the event that parks its class: missed
    settle_edge();
    at = slot_after(cycle + 4, OFFSET_A);
    item = make_event(flow_two, 16383);
    place_request(6, 1 << 2, at - 3);
    place_add(item, at - 1);
    expect_miss_at(6, at + 1);
    frame_settle();
    check_status("class 2 parked");
    release_settled(5, flow_two);
    grant_settled(7, flow_two, 1 << 2);

    // Event parks the class in the A slot, request in the D slot: held
    settle_edge();
    at = slot_after(cycle + 4, OFFSET_A);
    item = make_event(flow_two, 16383);
    place_add(item, at - 1);
    place_request(8, 1 << 2, at);
    wait_cycles(30);
    if (timed.size() > 0 || !board.request_open[8]) begin
      fail("request meeting a class parked in its own frame not held");
    end
    check_status("class 2 parked, request held");

    // Held request served with a refill once the flow rejoins its list
    eligible_known.push_back(1 << 2);
    expect_grant(8, flow_two, item.data[DESC_BITS-1:0]);
    send_release(7, flow_two);
    frame_settle();
    if (last_output_first_valid - last_release_cycle > LATENCY_LIMIT) begin
      fail($sformatf("held request granted %0d cycles after the release", last_output_first_valid - last_release_cycle));
    end

    // Request outside the class parked in its frame: missed at once
    settle_edge();
    at = slot_after(cycle + 4, OFFSET_A);
    item = make_event(flow_two, 100);
    place_add(item, at - 1);
    place_request(9, 1 << 3, at);
    expect_miss_at(9, at + 4);
    frame_settle();

    // Flow class writes in the A slot neither park nor push for the D slot of the frame
    settle_edge();
    at = slot_after(cycle + 4, OFFSET_A);
    place_add(make_class_write(flow_one, 1), at - 1);
    place_request(9, 1 << 1, at);
    expect_miss_at(9, at + 4);
    frame_settle();
    settle_edge();
    at = slot_after(cycle + 4, OFFSET_A);
    place_add(make_class_write(flow_three, 3), at - 1);
    place_request(9, 1 << 3, at);
    expect_miss_at(9, at + 4);
    frame_settle();

    // Held request served by a flow that joins its list in the same frame
    $display("cycle %0d: held request and event in one frame", cycle);
    send_request(10, 1 << 2);
    wait_drivers_idle(20);
    wait_cycles(10);
    settle_edge();
    at = slot_after(cycle + 4, OFFSET_A);
    item = make_event(flow_late, 5000);
    place_add(item, at - 1);
    eligible_known.push_back(1 << 2);
    expect_grant_at(10, flow_late, item.data[DESC_BITS-1:0], at + 4);
    frame_settle();

    // Second queued request served past a head that meets no class, with a refill
    $display("cycle %0d: second queued request", cycle);
    release_settled(4, flow_one);
    send_event(flow_one, 1000);
    send_event(flow_four, 1000);
    send_event(flow_four_next, 1000);
    frame_settle();
    settle_edge();
    at = slot_after(cycle + 4, OFFSET_D);
    place_request(11, 0, at - 2);
    place_request(12, (1 << 1) | (1 << 4), at - 1);
    eligible_known.push_back((1 << 1) | (1 << 4));
    expect_grant_at(12, flow_four, queued_desc(flow_four, 0), at + 3);
    expect_miss_at(11, at + 6);
    frame_settle();

    // Same without a refill, from the pointer
    settle_edge();
    at = slot_after(cycle + 4, OFFSET_D);
    place_request(13, 0, at - 2);
    place_request(14, (1 << 1) | (1 << 4), at - 1);
    eligible_known.push_back((1 << 1) | (1 << 4));
    expect_grant_at(14, flow_four_next, queued_desc(flow_four_next, 0), at + 3);
    expect_miss_at(13, at + 6);
    frame_settle();

    // Push and pop on a list of one flow in one frame: the pushed flow becomes the head
    $display("cycle %0d: push and pop on one list", cycle);
    item = make_event(flow_five, 200);
    add_settled(item);
    settle_edge();
    at = slot_after(cycle + 4, OFFSET_A);
    next_item = make_event(flow_five_next, 300);
    place_add(next_item, at - 1);
    place_request(15, 1 << 5, at);
    eligible_known.push_back(1 << 5);
    expect_grant_at(15, flow_five, item.data[DESC_BITS-1:0], at + 4);
    frame_settle();
    grant_settled(16, flow_five_next, 1 << 5);

    // Release, event and request of one flow in one frame
    $display("cycle %0d: release, event and request in one frame", cycle);
    settle_edge();
    at = slot_after(cycle + 4, OFFSET_R);
    item = make_event(flow_five, 400);
    place_release(15, flow_five, at - 1);
    place_add(item, at);
    place_request(17, 1 << 5, at + 1);
    eligible_known.push_back(1 << 5);
    expect_grant_at(17, flow_five, item.data[DESC_BITS-1:0], at + 5);
    frame_settle();

    // Release of a flow with events and a request in one frame
    item = make_event(flow_five_next, 500);
    add_settled(item);
    settle_edge();
    at = slot_after(cycle + 4, OFFSET_R);
    place_release(16, flow_five_next, at - 1);
    place_request(18, 1 << 5, at + 1);
    eligible_known.push_back(1 << 5);
    expect_grant_at(18, flow_five_next, item.data[DESC_BITS-1:0], at + 5);
    frame_settle();

    // Follow the held requests' refills of class 2 with a pick that its deficit decides
    release_settled(8, flow_two);
    release_settled(12, flow_four);
    add_settled(make_event(flow_four, 100));
    picked = board.drr_peek((1 << 2) | (1 << 4));
    eligible_known.push_back((1 << 2) | (1 << 4));
    expect_grant(28, (picked == 2) ? flow_two : flow_four, queued_desc((picked == 2) ? flow_two : flow_four, 0));
    send_request(28, (1 << 2) | (1 << 4));
    frame_settle();
    $display("cycle %0d: classes 2 and 4 after the refills: class %0d picked", cycle, picked);
    grant_settled(29, (picked == 2) ? flow_four : flow_two, (picked == 2) ? 1 << 4 : 1 << 2);
    release_settled(28, (picked == 2) ? flow_two : flow_four);
    release_settled(29, (picked == 2) ? flow_four : flow_two);

    // Event pushed in the frame of a request that a listed class also meets
    $display("cycle %0d: pushed class against a listed class", cycle);
    grant_settled(19, flow_one, 1 << 1);
    release_settled(19, flow_one);
    for (int round = 0; round < LISTED_ROUNDS; round++) begin
      int late_flow;
      int listed_flow;
      int set;
      int other;
      late_flow = 256 + 2 * round;
      listed_flow = 257 + 2 * round;
      set = (1 << late_class[round]) | (1 << listed_class[round]);

      // Set each deficit above 0 or at or below 0, then the pointer
      shape_deficit(listed_class[round], (round / 12) % 2);
      shape_deficit(late_class[round], (round / 24) % 2);
      serve_helper(listed_pointer[round], 100);
      item = make_event(listed_flow, 1300 * (round % 12) + 500);
      add_settled(item);
      settle_edge();
      at = slot_after(cycle + 4, OFFSET_A);
      item = make_event(late_flow, 16383 - 1300 * (round % 12));
      place_add(item, at - 1);

      // Odd rounds ask from the second queue entry behind a head that meets no class
      if (round[0]) begin
        place_request(30 + round % 12, 0, at - 1);
      end
      place_request(20 + round % 12, set, at);
      picked = board.drr_peek(set);
      eligible_known.push_back(set);
      if (picked == late_class[round]) begin
        expect_grant_at(20 + round % 12, late_flow, item.data[DESC_BITS-1:0], at + 4);
        other = listed_flow;
      end else begin
        expect_grant_at(20 + round % 12, listed_flow, queued_desc(listed_flow, 0), at + 4);
        other = late_flow;
      end
      if (round[0]) begin
        expect_miss_at(30 + round % 12, at + 7);
      end
      frame_settle();
      $display("cycle %0d: pointer %0d, pushed class %0d, listed class %0d: class %0d picked",
               cycle, listed_pointer[round], late_class[round], listed_class[round], picked);

      // Serve the other flow and release both
      grant_settled(40 + round % 12, other, 1 << (other == late_flow ? late_class[round] : listed_class[round]));
      release_settled(20 + round % 12, other == late_flow ? listed_flow : late_flow);
      release_settled(40 + round % 12, other);
    end

    // Held request served in a frame whose release and event make two of its classes ready
    $display("cycle %0d: held request, release and event in one frame", cycle);
    for (int round = 0; round < HELD_ROUNDS; round++) begin
      int parked_flow;
      int pushed_flow;
      int set;
      int other;
      parked_flow = 360 + 2 * round;
      pushed_flow = 361 + 2 * round;
      set = (1 << parked_class[round]) | (1 << pushed_class[round]);
      add_settled(make_event(parked_flow, 16383 - 1300 * (round % 12)));
      add_settled(make_event(parked_flow, 1300 * (round % 12) + 1000));
      grant_settled(25, parked_flow, 1 << parked_class[round]);

      // Set both deficits, hold the request, then place the pointer
      shape_deficit(parked_class[round], (round / 6) % 2);
      shape_deficit(pushed_class[round], (round / 12) % 2);
      add_settled(make_event(220 + parked_pointer[round], 100));
      send_request(26, set);
      wait_drivers_idle(20);
      wait_cycles(6);
      if (!board.request_open[26]) begin
        fail("request meeting only a parked class not held");
      end
      eligible_known.push_back(1 << parked_pointer[round]);
      expect_grant(24, 220 + parked_pointer[round], queued_desc(220 + parked_pointer[round], 0));
      send_request(24, 1 << parked_pointer[round]);
      wait_expected(30);

      settle_edge();
      at = slot_after(cycle + 4, OFFSET_R);
      item = make_event(pushed_flow, 1000 + 1300 * (round % 12));
      place_release(25, parked_flow, at - 1);
      place_add(item, at);
      picked = board.drr_peek(set);
      eligible_known.push_back(set);
      if (picked == pushed_class[round]) begin
        expect_grant_at(26, pushed_flow, item.data[DESC_BITS-1:0], at + 5);
        other = parked_flow;
      end else begin
        expect_grant_at(26, parked_flow, queued_desc(parked_flow, 0), at + 5);
        other = pushed_flow;
      end
      frame_settle();
      $display("cycle %0d: pointer %0d, parked class %0d, pushed class %0d: class %0d picked",
               cycle, parked_pointer[round], parked_class[round], pushed_class[round], picked);
      release_settled(24, 220 + parked_pointer[round]);
      grant_settled(27, other, 1 << (other == pushed_flow ? pushed_class[round] : parked_class[round]));
      release_settled(26, other == pushed_flow ? parked_flow : pushed_flow);
      release_settled(27, other);
    end

    // Mixed class sets, one request at a time, from the head or the second queue entry, so that
    // any deficit that has drifted from the reference shows in a pick
    $display("cycle %0d: mixed class sets over six listed classes", cycle);
    for (int n = 0; n < 60; n++) begin
      int set;
      for (int c = 0; c < 6; c++) begin
        if (board.events[180 + c].size() < 2) begin
          for (int i = 0; i < 6; i++) begin
            send_event(180 + c, random_range(1, 15) * 1024 + (random_below(4) == 0 ? 1023 : 0));
          end
        end
      end
      frame_settle();
      set = 1 + random_below(63);
      picked = board.drr_peek(set);
      eligible_known.push_back(set);
      if (n % 2 == 1) begin
        settle_edge();
        at = slot_after(cycle + 4, OFFSET_D);
        place_request(51, 0, at - 2);
        place_request(50, set, at - 1);
        expect_grant_at(50, 180 + picked, queued_desc(180 + picked, 0), at + 3);
        expect_miss_at(51, at + 6);
      end else begin
        expect_grant(50, 180 + picked, queued_desc(180 + picked, 0));
        send_request(50, set);
      end
      frame_settle();
      send_release(50, 180 + picked);
    end
    frame_settle();

    // Serve what the mixed sets left
    for (int c = 0; c < 6; c++) begin
      while (board.events[180 + c].size() > 0) begin
        grant_settled(50, 180 + c, 1 << c);
        release_settled(50, 180 + c);
      end
    end

    // Held request whose class becomes ready while the grant output is full waits for room
    $display("cycle %0d: held request against a full grant output", cycle);
    add_settled(make_event(60, 700));
    add_settled(make_event(60, 800));
    grant_settled(52, 60, 1 << 3);
    send_request(55, 1 << 3);
    wait_drivers_idle(20);
    wait_cycles(6);
    grant_ready_pct = 0;
    wait_cycles(2);
    expect_miss(53);
    expect_miss(54);
    send_request(53, 0);
    send_request(54, 0);
    wait_drivers_idle(20);
    wait_cycles(10);
    send_release(52, 60);
    wait_drivers_idle(20);
    wait_cycles(12);
    eligible_known.push_back(1 << 3);
    expect_grant(55, 60, queued_desc(60, 0));
    grant_ready_pct = 100;
    frame_settle();
    release_settled(55, 60);

    // Class ready in the D slot where the held request's wait ends: served, never missed
    $display("cycle %0d: held request against its time-out", cycle);
    expect_strict = 0;
    for (int round = 0; round < 8; round++) begin
      longint asked;
      longint joined;
      add_settled(make_event(61, 900));
      add_settled(make_event(61, 1000));
      grant_settled(56, 61, 1 << 4);
      settle_edge();
      asked = slot_after(cycle + 4, OFFSET_D);
      place_request(57, 1 << 4, asked - 1);
      joined = asked + 3 * (19 + round);
      place_release(56, 61, joined - 3);
      eligible_known.push_back(1 << 4);
      while (timed.size() > 0) begin
        @(posedge sched_clk);
      end
      wait_answers(300);
      if (last_output_miss) begin
        void'(eligible_known.pop_back());
        $display("cycle %0d: flow joined %0d cycles after the request was held, request missed in the D slot %0d cycles after",
                 cycle, joined - asked, last_output_first_valid - 3 - asked);
        if (last_output_first_valid - 3 >= joined) begin
          fail($sformatf("held request missed in the D slot of cycle %0d, although its class was ready from the D slot of cycle %0d",
                         last_output_first_valid - 3, joined));
        end
        frame_settle();
        grant_settled(57, 61, 1 << 4);
      end else begin
        $display("cycle %0d: flow joined %0d cycles after the request was held, request served", cycle, joined - asked);
        if (last_output_first_valid != joined + 3) begin
          fail($sformatf("held request granted in cycle %0d, not 3 cycles after the D slot of cycle %0d that first saw its class ready",
                         last_output_first_valid, joined));
        end
        frame_settle();
      end
      release_settled(57, 61);
      if (board.events[61].size() > 0) begin
        grant_settled(57, 61, 1 << 4);
        release_settled(57, 61);
      end
    end
    expect_strict = 1;

    if (eligible_known.size() > 0) begin
      fail($sformatf("%0d known eligible sets left unused", eligible_known.size()));
    end
    if (!board.drr_exact) begin
      fail($sformatf("deficit round robin reference lost: %s", board.drr_lost));
    end
    $display("cycle %0d: %0d deficit round robin picks checked", cycle, board.drr_checked);
    expect_strict = 0;
    drain("frame");
    test_deficit_edges();
  endtask

  // Grant one event of a given cost from the only flow of a class, and release it
  task automatic serve_class(int core, int class_number, int cost);
    add_settled(make_event(200 + class_number, cost));
    grant_settled(core, 200 + class_number, 1 << class_number);
    release_settled(core, 200 + class_number);
    if (!board.drr_exact) begin
      fail($sformatf("deficit round robin reference lost: %s", board.drr_lost));
    end
  endtask

  // Bring every class to its lowest deficit, refill it while a partner class is picked, and
  // check that the refilled deficit of 1 counts as above 0
  task automatic test_deficit_edges();
    $display("cycle %0d: deficit edges of every class", cycle);
    reset_shard(4);
    grant_ready_pct = 100;
    expect_strict = 1;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      send_class(200 + c, c);
      send_quantum(c, int'(QUANTUM_MIN));
    end
    wait_drivers_idle(200);
    wait_cycles(ENTRY_LAG + 8);

    // Every core bound to a flow of one class with an event left: the class stays parked
    $display("cycle %0d: every core bound", cycle);
    for (int c = 0; c < NUM_CORES; c++) begin
      send_class(416 + c, 1);
      send_event(416 + c, 100);
      send_event(416 + c, 200);
    end
    wait_drivers_idle(1000);
    frame_settle();
    for (int c = 0; c < NUM_CORES; c++) begin
      eligible_known.push_back(1 << 1);
      expect_grant(c, 416 + c, queued_desc(416 + c, 0));
      send_request(c, 1 << 1);
    end
    wait_expected(1000);
    frame_settle();
    check_status("every core bound to a flow of class 1 with an event left");
    for (int c = 0; c < NUM_CORES; c++) begin
      send_release(c, 416 + c);
    end
    wait_drivers_idle(1000);
    frame_settle();
    check_status("every core released");
    for (int c = 0; c < NUM_CORES; c++) begin
      eligible_known.push_back(1 << 1);
      expect_grant(c, 416 + c, queued_desc(416 + c, 0));
      send_request(c, 1 << 1);
    end
    wait_expected(1000);
    frame_settle();
    for (int c = 0; c < NUM_CORES; c++) begin
      send_release(c, 416 + c);
    end
    wait_drivers_idle(1000);
    frame_settle();

    for (int c = 0; c < NUM_CLASSES; c++) begin
      int partner;
      int set;
      int picked;
      longint deficit;
      partner = (c + 1) % NUM_CLASSES;
      set = (1 << c) | (1 << partner);

      // Take the partner to a deficit at or below 0
      while (board.deficit[partner] > 0) begin
        deficit = board.deficit[partner];
        serve_class(1, partner, (deficit > 16383) ? 16383 : int'(deficit));
      end

      // Take the class to 1, then to -16,382
      while (board.deficit[c] != -16382) begin
        deficit = board.deficit[c];
        if (deficit <= 0) begin
          deficit = deficit + int'(QUANTUM_MIN);
        end
        if (deficit == 1) begin
          serve_class(1, c, 16383);
        end else begin
          serve_class(1, c, (deficit - 1 > 16383) ? 16383 : int'(deficit - 1));
        end
      end

      // Refill both; the partner comes first after the pointer and is picked
      add_settled(make_event(200 + c, 1));
      add_settled(make_event(200 + partner, 1000));
      picked = board.drr_peek(set);
      eligible_known.push_back(set);
      expect_grant(2, 200 + picked, queued_desc(200 + picked, 0));
      send_request(2, set);
      frame_settle();
      release_settled(2, 200 + picked);

      // Serve the class from its deficit of 1, down to 0, then ask for both again
      if (board.events[200 + c].size() > 0) begin
        grant_settled(3, 200 + c, 1 << c);
        release_settled(3, 200 + c);
      end
      add_settled(make_event(200 + c, 500));
      if (board.events[200 + partner].size() == 0) begin
        add_settled(make_event(200 + partner, 1000));
      end
      picked = board.drr_peek(set);
      eligible_known.push_back(set);
      expect_grant(4, 200 + picked, queued_desc(200 + picked, 0));
      send_request(4, set);
      frame_settle();
      $display("cycle %0d: class %0d refilled to 1 beside class %0d, then class %0d picked", cycle, c, partner, picked);
      release_settled(4, 200 + picked);
      if (board.events[200 + c].size() > 0) begin
        grant_settled(5, 200 + c, 1 << c);
        release_settled(5, 200 + c);
      end
      if (board.events[200 + partner].size() > 0) begin
        grant_settled(5, 200 + partner, 1 << partner);
        release_settled(5, 200 + partner);
      end
    end
    if (!board.drr_exact) begin
      fail($sformatf("deficit round robin reference lost: %s", board.drr_lost));
    end
    $display("cycle %0d: %0d deficit round robin picks checked", cycle, board.drr_checked);
    expect_strict = 0;
    drain("deficit edges");
  endtask

  // Serve a class alone until its deficit is exactly 0
  task automatic empty_deficit(int class_number);
    longint deficit;
    if (board.deficit[class_number] < 0) begin
      serve_class(1, class_number, 1);
    end
    while (board.deficit[class_number] > 0) begin
      deficit = board.deficit[class_number];
      serve_class(1, class_number, (deficit > 16383) ? 16383 : int'(deficit));
    end
  endtask

  // Show that the shard holds the scoreboard's deficit for a class. The class is served alone
  // down to 1, then asked for beside a partner whose deficit is at or below 0 and whose quantum is
  // 16,383: it must win from its deficit of 1 and then lose to the refill, which the partner wins
  // with an event of 16,383. The class is left at its quantum less 1.
  task automatic pin_deficit(int class_number, int partner);
    longint deficit;
    int set;
    set = (1 << class_number) | (1 << partner);
    if (board.deficit[partner] > 0) begin
      empty_deficit(partner);
    end
    if (board.deficit[class_number] < 1 || board.quantum[partner] != 16383
        || board.events[200 + class_number].size() > 0 || board.events[200 + partner].size() > 0) begin
      fail($sformatf("bench: class %0d at deficit %0d cannot be pinned beside class %0d at deficit %0d, quantum %0d",
                     class_number, board.deficit[class_number], partner, board.deficit[partner],
                     board.quantum[partner]));
    end
    while (board.deficit[class_number] > 1) begin
      deficit = board.deficit[class_number] - 1;
      serve_class(1, class_number, (deficit > 16383) ? 16383 : int'(deficit));
    end

    // Win from a deficit of 1
    add_pending.push_back(make_event(200 + class_number, 1));
    add_pending.push_back(make_event(200 + class_number, 1));
    add_pending.push_back(make_event(200 + partner, 16383));
    frame_settle();
    eligible_known.push_back(set);
    expect_grant(2, 200 + class_number, queued_desc(200 + class_number, 0));
    send_request(2, set);
    frame_settle();
    release_settled(2, 200 + class_number);

    // Lose to the refill from a deficit of 0
    eligible_known.push_back(set);
    expect_grant(3, 200 + partner, queued_desc(200 + partner, 0));
    send_request(3, set);
    frame_settle();
    release_settled(3, 200 + partner);
    grant_settled(4, 200 + class_number, 1 << class_number);
    release_settled(4, 200 + class_number);
    if (!board.drr_exact) begin
      fail($sformatf("deficit round robin reference lost: %s", board.drr_lost));
    end
  endtask

  // Check a class's quantum as the refill that follows a pinned deficit of 0 adds it
  task automatic check_quantum(int class_number, int partner, int expected);
    while (board.deficit[class_number] < 1) begin
      serve_class(1, class_number, 1);
    end
    pin_deficit(class_number, partner);
    if (board.quantum[class_number] != expected) begin
      fail($sformatf("scoreboard holds quantum %0d for class %0d, expected %0d", board.quantum[class_number],
                     class_number, expected));
    end
    pin_deficit(class_number, partner);
    $display("cycle %0d: %s: class %0d refilled by %0d", cycle, case_name, class_number, expected);
  endtask

  // Place a quantum write so that it issues in a given A slot, and tell the scoreboard
  task automatic place_quantum(int class_number, int value, longint slot);
    place_add(make_quantum_write(class_number, value), slot - 1);
    board.quantum_slot[slot - 1] = slot;
  endtask

  // Give flows 200 to 211 their classes and both partners a quantum of 16,383
  task automatic quantum_setup();
    for (int c = 0; c < NUM_CLASSES; c++) begin
      send_class(200 + c, c);
    end
    send_quantum(NUM_CLASSES - 2, 16383);
    send_quantum(NUM_CLASSES - 1, 16383);
    wait_drivers_idle(200);
    wait_cycles(ENTRY_LAG + 8);
  endtask

  function automatic int partner_of(int class_number);
    return (class_number == NUM_CLASSES - 1) ? NUM_CLASSES - 2 : NUM_CLASSES - 1;
  endfunction

  // Check that the write held at the add port was taken in the first cycle add_ready was 1
  task automatic check_first_add(string what);
    wait_drivers_idle(100);
    if (first_taken[PORT_ADD] != first_ready[PORT_ADD]) begin
      fail($sformatf("%s taken in cycle %0d, add_ready first 1 in cycle %0d", what, first_taken[PORT_ADD],
                     first_ready[PORT_ADD]));
    end
    $display("cycle %0d: %s taken in cycle %0d, the first with add_ready 1", cycle, what, first_taken[PORT_ADD]);
  endtask

  // Quantum writes below 16,383, to absent classes, on exact slots and across a reset
  task automatic test_quantum_clamp();
    int earlier[NUM_CLASSES] = '{-1, -1, -1, 40000, -1, 131071, 30000, -1, -1, -1, -1, -1};
    int written[NUM_CLASSES] = '{0, 16382, 16383, 16384, 131071, 0, 1, 40000, 40000, 50000, 16383, 16383};
    int expected[NUM_CLASSES];
    longint at;
    add_item_t item;
    grant_ready_pct = 100;
    expect_strict = 1;
    quantum_setup();

    // Find the D slot from one grant
    case_name = "frame phase";
    item = make_event(5, 100);
    add_settled(item);
    grant_settled(1, 5, 1 << 0);
    dequeue_residue = int'((last_output_first_valid - 3) % 3);
    $display("cycle %0d: D slots on cycles %0d mod 3", cycle, dequeue_residue);
    release_settled(1, 5);

    // Write the table's quanta, some over another value
    $display("cycle %0d: quantum writes below, at and above 16383", cycle);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (earlier[c] >= 0) begin
        send_quantum(c, earlier[c]);
      end
      send_quantum(c, written[c]);
      expected[c] = raised_quantum(written[c]);
    end
    wait_drivers_idle(200);
    wait_cycles(ENTRY_LAG + 8);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      case_name = $sformatf("quantum %0d written to class %0d", written[c], c);
      check_quantum(c, partner_of(c), expected[c]);
    end

    // Writes to classes 12 to 15 change no class. The first takes an A slot of its own, so the
    // event behind it issues a frame later and the request of the frame between is missed.
    case_name = "quantum writes to classes 12 to 15";
    $display("cycle %0d: %s", cycle, case_name);
    settle_edge();
    at = slot_after(cycle + 4, OFFSET_A);
    item = make_event(203, 100);
    place_add(make_quantum_write(NUM_CLASSES, 0), at - 2);
    place_add(item, at - 1);
    place_request(7, 1 << 3, at);
    expect_miss_at(7, at + 4);
    frame_settle();
    grant_settled(8, 203, 1 << 3);
    release_settled(8, 203);
    send_quantum(NUM_CLASSES, 70000);
    send_quantum(NUM_CLASSES + 1, 131071);
    send_quantum(NUM_CLASSES + 2, 65536);
    send_quantum(NUM_CLASSES + 3, 20000);
    send_quantum(NUM_CLASSES + 3, 16382);
    wait_drivers_idle(200);
    wait_cycles(ENTRY_LAG + 8);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      check_quantum(c, partner_of(c), expected[c]);
    end

    // Write in the A slot of the frame whose D slot refills the class: the refill adds the new quantum
    for (int round = 0; round < 2; round++) begin
      int value;
      value = (round == 0) ? 0 : 16384;
      case_name = $sformatf("quantum %0d written to class 7 in the frame of its refill", value);
      $display("cycle %0d: %s", cycle, case_name);
      empty_deficit(7);
      add_settled(make_event(207, 100));
      settle_edge();
      at = slot_after(cycle + 4, OFFSET_A);
      place_quantum(7, value, at);
      place_request(4, 1 << 7, at);
      eligible_known.push_back(1 << 7);
      expect_grant_at(4, 207, queued_desc(207, 0), at + 4);
      frame_settle();
      release_settled(4, 207);
      if (board.deficit[7] != raised_quantum(value) - 100) begin
        fail($sformatf("scoreboard holds deficit %0d for class 7, expected %0d", board.deficit[7],
                       raised_quantum(value) - 100));
      end
      check_quantum(7, partner_of(7), raised_quantum(value));
    end

    // Write in the A slot that charges a grant the refill of the frame before served: the refill
    // added the old quantum, the charge stands, and the next refill adds the new quantum
    case_name = "quantum 16382 written to class 8 in the cycle of its charge";
    $display("cycle %0d: %s", cycle, case_name);
    empty_deficit(8);
    add_settled(make_event(208, 5000));
    settle_edge();
    at = slot_after(cycle + 4, OFFSET_D);
    place_request(5, 1 << 8, at - 1);
    place_quantum(8, 16382, at + 2);
    eligible_known.push_back(1 << 8);
    expect_grant_at(5, 208, queued_desc(208, 0), at + 3);
    frame_settle();
    release_settled(5, 208);
    if (board.deficit[8] != expected[8] - 5000) begin
      fail($sformatf("scoreboard holds deficit %0d for class 8, expected %0d", board.deficit[8], expected[8] - 5000));
    end
    check_quantum(8, partner_of(8), 16383);

    // Write while the pointer is at the class and the D slot of the same frame picks it from its
    // deficit: neither the deficit nor the pick changes
    case_name = "quantum 1 written to class 9 while it is picked";
    $display("cycle %0d: %s", cycle, case_name);
    empty_deficit(9);
    serve_class(1, 9, 100);
    add_settled(make_event(209, 700));
    settle_edge();
    at = slot_after(cycle + 4, OFFSET_A);
    place_quantum(9, 1, at);
    place_request(6, 1 << 9, at);
    eligible_known.push_back(1 << 9);
    expect_grant_at(6, 209, queued_desc(209, 0), at + 4);
    frame_settle();
    release_settled(6, 209);
    if (board.deficit[9] != expected[9] - 800) begin
      fail($sformatf("scoreboard holds deficit %0d for class 9, expected %0d", board.deficit[9], expected[9] - 800));
    end
    check_quantum(9, partner_of(9), 16383);

    // Two writes across a reset. The first is taken at the first edge with rst_n low, where
    // add_ready still reads 1, and is lost with the add queue. The second is held at the port
    // through the reset and taken in the first ready cycle, after every quantum is back at 16,384,
    // including the 131071 written to class 3 just before.
    case_name = "quantum writes at the first reset edge and held through the reset";
    $display("cycle %0d: %s", cycle, case_name);
    send_quantum(3, 131071);
    wait_drivers_idle(100);
    wait_cycles(ENTRY_LAG);
    expect_strict = 0;
    @(posedge sched_clk);
    #(drive_delay);
    rst_n = 1'b0;
    flush_drivers();
    #(drive_delay / 2.0);
    if (add_ready !== 1'b1) begin
      fail("add_ready not 1 in the first cycle with rst_n low");
    end
    item = make_quantum_write(3, 0);
    add_valid = 1'b1;
    add_op = 2'(item.op);
    add_slot = SLOT_BITS'(item.slot);
    add_data = item.data;
    @(posedge sched_clk);
    #(drive_delay * 1.5);
    add_valid = 1'b0;
    add_pending.push_back(make_quantum_write(0, 0));
    wait_cycles(4);
    #(drive_delay);
    rst_n = 1'b1;
    wait_ports_open();
    check_first_add("quantum write held through the reset");
    expect_strict = 1;
    quantum_setup();
    check_quantum(0, partner_of(0), 16383);
    check_quantum(3, partner_of(3), int'(QUANTUM_RESET));

    // Write first offered in the cycle after the reset is released
    case_name = "quantum 16382 to class 1 offered as the reset ends";
    $display("cycle %0d: %s", cycle, case_name);
    expect_strict = 0;
    @(posedge sched_clk);
    #(drive_delay);
    rst_n = 1'b0;
    flush_drivers();
    wait_cycles(3);
    #(drive_delay);
    rst_n = 1'b1;
    item = make_quantum_write(1, 16382);
    add_pending.push_back(item);
    add_valid = 1'b1;
    add_op = 2'(item.op);
    add_slot = SLOT_BITS'(item.slot);
    add_data = item.data;
    wait_ports_open();
    check_first_add("quantum write offered as the reset ended");
    expect_strict = 1;
    quantum_setup();
    check_quantum(1, partner_of(1), 16383);
    check_quantum(0, partner_of(0), int'(QUANTUM_RESET));

    case_name = "";
    if (eligible_known.size() > 0) begin
      fail($sformatf("%0d known eligible sets left unused", eligible_known.size()));
    end
    $display("cycle %0d: %0d deficit round robin picks checked", cycle, board.drr_checked);
    expect_strict = 0;
    drain("quantum clamp");
  endtask

  // Replay case files
  task automatic test_cases();
    string list;
    string names[$];
    string name;
    if (!$value$plusargs("cases=%s", list)) begin
      fail("+cases=NAME,... missing");
    end
    name = "";
    for (int i = 0; i < list.len(); i++) begin
      if (list[i] == ",") begin
        if (name != "") begin
          names.push_back(name);
        end
        name = "";
      end else begin
        name = {name, list.substr(i, i)};
      end
    end
    if (name != "") begin
      names.push_back(name);
    end
    foreach (names[i]) begin
      if (i > 0) begin
        reset_shard(4);
      end
      replay_case(names[i]);
    end
  endtask

  task automatic replay_case(string name);
    string path;
    string line;
    string word;
    int file;
    int cycles[$];
    string kinds[$];
    int first_values[$];
    int second_values[$];
    logic [63:0] third_values[$];
    int fourth_values[$];
    int next;
    longint start;
    int line_number;
    path = name;
    if (path.len() < 5 || path.substr(path.len() - 5, path.len() - 1) != ".case") begin
      path = {path, ".case"};
    end
    begin
      bit has_folder;
      has_folder = 0;
      for (int i = 0; i < name.len(); i++) begin
        if (name[i] == "/") begin
          has_folder = 1;
        end
      end
      if (!has_folder) begin
        path = {"tests/cases/", path};
      end
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    $display("cycle %0d: replaying %s", cycle, path);

    // Read every line
    line_number = 0;
    while (!$feof(file)) begin
      int count;
      int at;
      int a;
      logic [63:0] b;
      int c;
      string kind;
      line = "";
      void'($fgets(line, file));
      line_number++;
      if (line.len() == 0) begin
        continue;
      end
      count = $sscanf(line, "%s", word);
      if (count <= 0) begin
        continue;
      end
      if (word == "#") begin
        string what;
        count = $sscanf(line, "# expect %s", what);
        if (count == 1 && what == "gnt") begin
          int core;
          int slot;
          logic [63:0] desc;
          if ($sscanf(line, "# expect gnt %d %d %h", core, slot, desc) != 3) begin
            fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, line));
          end
          expect_grant(core, slot, desc[DESC_BITS-1:0]);
        end else if (count == 1 && what == "miss") begin
          int core;
          if ($sscanf(line, "# expect miss %d", core) != 1) begin
            fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, line));
          end
          expect_miss(core);
        end
        continue;
      end
      if (word[0] == "#") begin
        continue;
      end
      count = $sscanf(line, "%d %s", at, kind);
      if (count != 2) begin
        fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, line));
      end
      a = 0;
      b = 0;
      c = 0;
      if (kind == "rel" || kind == "cfg_class" || kind == "cfg_quantum") begin
        count = $sscanf(line, "%d %s %d %d", at, kind, a, c);
        b = 64'(c);
        if (count != 4) begin
          fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, line));
        end
      end else if (kind == "req") begin
        count = $sscanf(line, "%d %s %d %h", at, kind, a, b);
        if (count != 4) begin
          fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, line));
        end
      end else if (kind == "add") begin
        count = $sscanf(line, "%d %s %d %h %d", at, kind, a, b, c);
        if (count != 5) begin
          fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, line));
        end
      end else begin
        fail($sformatf("%s line %0d: unknown operation '%s'", path, line_number, kind));
      end
      cycles.push_back(at);
      kinds.push_back(kind);
      first_values.push_back(a);
      third_values.push_back(b);
      fourth_values.push_back(c);
    end
    $fclose(file);
    if (cycles.size() == 0) begin
      fail($sformatf("%s holds no operation", path));
    end
    $display("%s: %0d operations, %0d expected outputs", path, cycles.size(), expected.size());

    // Present each operation in its cycle
    expect_strict = 1;
    grant_ready_pct = 100;
    start = cycle;
    next = 0;
    while (next < cycles.size()) begin
      while (next < cycles.size() && cycles[next] <= cycle - start) begin
        if (kinds[next] == "rel") begin
          send_release(first_values[next], int'(third_values[next]));
        end else if (kinds[next] == "req") begin
          send_request(first_values[next], int'(third_values[next]));
        end else if (kinds[next] == "cfg_class") begin
          add_pending.push_back(make_class_write(first_values[next], int'(third_values[next])));
        end else if (kinds[next] == "cfg_quantum") begin
          send_quantum(first_values[next], int'(third_values[next]));
        end else begin
          add_item_t item;
          item.op = int'(ADD_EVENT);
          item.slot = first_values[next];
          item.data = {COST_BITS'(fourth_values[next]), third_values[next][DESC_BITS-1:0]};
          add_pending.push_back(item);
        end
        next++;
      end
      @(posedge sched_clk);
    end
    wait_drivers_idle(2000);
    wait_expected(2000);
    wait_cycles(200);
    $display("cycle %0d: %s: every expected output seen in order", cycle, path);
    expect_strict = 0;
    drain(name);
  endtask

  // Run the selected test
  initial begin
    board = new();
    board.clear_statistics();
    for (int f = 0; f < NUM_SLOTS; f++) begin
      flow_cost[f] = -1;
    end
    engine_reset();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (longint'(seed) * 64'hD1B54A32D192ED03);
    void'(random_below(2));
    $display("test %s, seed %0d", test_name, seed);

    rst_n = 1'b0;
    wait_cycles(5);
    #(drive_delay);
    rst_n = 1'b1;
    wait_ports_open();

    // Run each test of a comma-separated list, the later ones from a reset of their own
    begin
      string names[$];
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
      foreach (names[i]) begin
        if (i > 0) begin
          $display("cycle %0d: test %s", cycle, names[i]);
          reset_shard(4);
        end
        case (names[i])
          "workload": test_workload();
          "latency": test_latency();
          "random": test_random();
          "reset": test_reset();
          "config": test_config();
          "hold": test_hold();
          "full": test_full();
          "cases": test_cases();
          "frame": test_frame();
          "quantum_clamp": test_quantum_clamp();
          default: fail($sformatf("unknown test %s", names[i]));
        endcase
      end
    end

    $display("cycle %0d: %0d grants, %0d misses in the last part", cycle, board.grant_count, board.miss_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
