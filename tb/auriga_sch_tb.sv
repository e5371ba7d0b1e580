// Scheduler top testbench

module auriga_sch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sch_pkg::*;

  localparam int FLOWS = 2048;
  localparam int CORES = NUM_CORES;
  localparam int LINKS = NUM_LINKS;
  localparam int IDLE = 0;
  localparam int ASKED = 1;
  localparam int BOUND = 2;
  localparam logic [11:0] ALL_CLASSES = 12'((1 << NUM_CLASSES) - 1);
  localparam int SET_MARGIN = 16;
  localparam int SWEEP_CYCLES = 128;

  typedef struct packed {
    logic [39:0] desc;
    logic [31:0] serial;
  } event_t;

  typedef struct packed {
    logic        link;
    logic [31:0] serial;
    logic [3:0]  cls;
  } class_write_t;

  // Ports
  logic                         sched_clk;
  logic                         bus_clk;
  logic                         sched_rst_n;
  logic                         scan_en;
  logic [TOP_SCAN_CHAINS-1:0]   scan_in;
  wire  [TOP_SCAN_CHAINS-1:0]   scan_out;
  logic [7:0]                   core_req_valid;
  wire  [7:0]                   core_req_ready;
  logic [23:0]                  core_req_core;
  wire  [7:0]                   core_gnt_valid;
  logic [7:0]                   core_gnt_ready;
  wire  [23:0]                  core_gnt_core;
  wire  [87:0]                  core_gnt_flow;
  wire  [319:0]                 core_gnt_desc;
  logic [7:0]                   core_rel_valid;
  wire  [7:0]                   core_rel_ready;
  logic [23:0]                  core_rel_core;
  logic [87:0]                  core_rel_flow;
  logic [1:0]                   nic_valid;
  wire  [1:0]                   nic_ready;
  logic [255:0]                 nic_data;
  logic [PBUS_BITS-1:0]         pbus_in;
  wire  [PBUS_BITS-1:0]         pbus_out;

  auriga_sch dut (
    .sched_clk      (sched_clk),
    .bus_clk        (bus_clk),
    .sched_rst_n    (sched_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .core_req_valid (core_req_valid),
    .core_req_ready (core_req_ready),
    .core_req_core  (core_req_core),
    .core_gnt_valid (core_gnt_valid),
    .core_gnt_ready (core_gnt_ready),
    .core_gnt_core  (core_gnt_core),
    .core_gnt_flow  (core_gnt_flow),
    .core_gnt_desc  (core_gnt_desc),
    .core_rel_valid (core_rel_valid),
    .core_rel_ready (core_rel_ready),
    .core_rel_core  (core_rel_core),
    .core_rel_flow  (core_rel_flow),
    .nic_valid      (nic_valid),
    .nic_ready      (nic_ready),
    .nic_data       (nic_data),
    .pbus_in        (pbus_in),
    .pbus_out       (pbus_out)
  );

  // Run settings
  string test_name;
  int    seed;
  real   period_ns;
  int    max_cycles;

  // Random numbers
  logic [63:0] rng_state;
  logic [63:0] pbus_rng_state;

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low) return low;
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 32'd100) < percent;
  endfunction

  function automatic logic [31:0] pbus_rand32();
    pbus_rng_state = pbus_rng_state ^ (pbus_rng_state << 13);
    pbus_rng_state = pbus_rng_state ^ (pbus_rng_state >> 7);
    pbus_rng_state = pbus_rng_state ^ (pbus_rng_state << 17);
    return pbus_rng_state[63:32];
  endfunction

  // Time and phase
  int cycle;
  bit judge;
  bit reset_acted;
  int reset_low_cycles;
  int reset_fall_cycle;
  int reset_release_cycle;
  bit awaiting_ready;
  bit port_seen_ready [18];
  int port_ready_cycle [18];
  int port_taken_cycle [18];
  int ports_seen;
  event cycle_done;

  // Scoreboard
  event_t        pending_events [2][FLOWS][$];
  class_write_t  class_writes [FLOWS][$];
  int            desc_flow [logic [39:0]];
  int            flow_class [FLOWS];
  int            flow_owner [FLOWS];
  int            outstanding;
  int            shard_outstanding [4];
  logic [31:0]   arrival_serial;
  logic [31:0]   desc_serial;

  // Cores
  int          core_state [CORES];
  bit          core_pending [CORES];
  int          core_flow [CORES];
  logic [11:0] core_set [CORES];
  logic [11:0] core_set_prev [CORES];
  int          core_set_cycle [CORES];
  int          core_asked_cycle [CORES];
  int          core_release_at [CORES];
  int          core_request_at [CORES];
  int          core_plan [CORES];
  bit          core_req_queued [CORES];
  bit          core_rel_queued [CORES];
  bit          core_active [CORES];
  bit          core_manual [CORES];
  int          core_grants [CORES];
  bit          flow_manual [FLOWS];
  bit          shard_manual [4];

  // Core behaviour
  int hold_min;
  int hold_max;
  int request_delay_min;
  int request_delay_max;
  int request_mode;
  int valid_gap_percent;
  int nic_gap_percent;
  int gnt_ready_percent [LINKS];
  bit gnt_stretch [LINKS];
  int gnt_stretch_left [LINKS];
  bit gnt_stretch_level [LINKS];
  bit nic_stretch;
  int nic_stretch_left;
  bit nic_stretch_level;

  // Traffic generator
  bit   generate_on;
  bit   generate_pattern;
  int   generate_left;
  int   generate_flows [$];
  int   generate_shard_flows [4][$];
  int   generate_shard_order [$];
  int   generate_position [2];
  int   generate_cost_min;
  int   generate_cost_max;
  int   generate_config_percent;

  // Port drivers
  int           req_queue [LINKS][$];
  logic [13:0]  rel_queue [LINKS][$];
  logic [127:0] nic_queue [2][$];
  bit           req_taken [LINKS];
  bit           rel_taken [LINKS];
  bit           nic_taken [2];
  bit           gnt_taken [LINKS];
  bit           gnt_held [LINKS];
  logic [53:0]  gnt_held_fields [LINKS];
  int           nic_stall_cycles [2];

  // Counters
  int grants_total;
  int events_total;
  int events_lost;
  int releases_accepted;
  int releases_dropped;
  int requests_dropped;
  int class_sets_applied;
  int class_sets_dropped;
  int grants_shard [4];
  int grants_shard_class [4][16];
  bit window_on;
  int window_grants;
  int window_shard_grants [4];
  int pbus_checked;
  int pbus_checked_in_reset;
  int nic_words [2];

  // Shards of the grants taken on one watched link, in port order
  int order_link;
  int order_shards [$];

  // Deficit round robin model, per shard
  localparam int DRR_MARGIN = 4;
  localparam int DRR_SETTLE = 16;
  localparam int QUANTUM_ORDER_CYCLES = 400;
  localparam int DRR_STATES = 64;
  bit          drr_on [4];
  int          drr_checked [4];
  int          drr_refills [4];
  int          drr_unsure [4];
  int          drr_states [4];
  int          drr_states_max [4];
  longint      drr_deficit [4][DRR_STATES][16];
  int          drr_pointer [4][DRR_STATES];
  longint      drr_service [4][16];
  int          drr_quantum [16];
  bit          drr_quantum_known [16];
  int          quantum_write_cycle [2][16];
  int          quantum_taken_cycle [2];
  int          drr_flow_class [FLOWS];
  int          drr_flows [4][16][$];
  int          flow_release_cycle [FLOWS];
  int          desc_cost [logic [39:0]];

  // Report failure
  task automatic fail(string message);
    $display("BENCH FAIL test=%s cycle %0d: %s", test_name, cycle, message);
    $fatal(1, "bench check failed");
  endtask

  function automatic int shard_of(int flow);
    return flow & 3;
  endfunction

  function automatic logic [10:0] fold(logic [31:0] tag);
    return tag[10:0] ^ tag[21:11] ^ {1'b0, tag[31:22]};
  endfunction

  function automatic int lowest_class(logic [15:0] mask);
    for (int c = 0; c < 16; c++) begin
      if (mask[c]) return c;
    end
    return 0;
  endfunction

  // Build ingress words
  function automatic logic [127:0] noise_word();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  function automatic logic [31:0] tag_for(int flow);
    logic [31:0] tag;
    tag = rand32();
    tag[10:0] = 11'(flow) ^ tag[21:11] ^ {1'b0, tag[31:22]};
    return tag;
  endfunction

  function automatic logic [127:0] event_word(int flow, int cost);
    logic [127:0] word;
    word = noise_word();
    word[127:126] = OP_EVENT;
    word[31:0] = tag_for(flow);
    word[71:32] = {8'(rand32()), desc_serial};
    word[85:72] = 14'(cost);
    desc_serial = desc_serial + 1;
    return word;
  endfunction

  function automatic logic [127:0] flow_class_word(int flow, int cls);
    logic [127:0] word;
    word = noise_word();
    word[127:126] = OP_FLOW_CLASS;
    word[31:0] = tag_for(flow);
    word[35:32] = 4'(cls);
    return word;
  endfunction

  function automatic logic [127:0] quantum_word(int cls, int quantum);
    logic [127:0] word;
    word = noise_word();
    word[127:126] = OP_QUANTUM;
    word[3:0] = 4'(cls);
    word[20:4] = 17'(quantum);
    return word;
  endfunction

  function automatic logic [127:0] class_set_word(int core, logic [11:0] set);
    logic [127:0] word;
    word = noise_word();
    word[127:126] = OP_CLASS_SET;
    word[5:0] = 6'(core);
    word[17:6] = set;
    return word;
  endfunction

  task automatic send_event(int link, int flow, int cost);
    nic_queue[link].push_back(event_word(flow, cost));
  endtask

  task automatic send_flow_class(int link, int flow, int cls);
    nic_queue[link].push_back(flow_class_word(flow, cls));
  endtask

  task automatic send_quantum(int link, int cls, int quantum);
    nic_queue[link].push_back(quantum_word(cls, quantum));
  endtask

  task automatic send_class_set(int link, int core, logic [11:0] set);
    nic_queue[link].push_back(class_set_word(core, set));
  endtask

  // Clear the model as a scheduler reset does
  task automatic clear_model();
    events_lost += outstanding;
    for (int f = 0; f < FLOWS; f++) begin
      pending_events[0][f].delete();
      pending_events[1][f].delete();
      class_writes[f].delete();
      flow_class[f] = 0;
      flow_owner[f] = -1;
      flow_manual[f] = 0;
    end
    desc_flow.delete();
    desc_cost.delete();
    outstanding = 0;
    for (int s = 0; s < 4; s++) begin
      shard_outstanding[s] = 0;
      shard_manual[s] = 0;
      drr_on[s] = 0;
      drr_checked[s] = 0;
      drr_refills[s] = 0;
      drr_unsure[s] = 0;
      drr_states[s] = 1;
      drr_states_max[s] = 1;
      drr_pointer[s][0] = 0;
      for (int c = 0; c < 16; c++) begin
        drr_deficit[s][0][c] = 0;
        drr_service[s][c] = 0;
        drr_flows[s][c].delete();
      end
    end
    for (int c = 0; c < 16; c++) begin
      drr_quantum[c] = QUANTUM_RESET;
      drr_quantum_known[c] = 1;
      quantum_write_cycle[0][c] = -100000;
      quantum_write_cycle[1][c] = -100000;
    end
    quantum_taken_cycle[0] = -1;
    quantum_taken_cycle[1] = -1;
    for (int f = 0; f < FLOWS; f++) begin
      drr_flow_class[f] = -1;
      flow_release_cycle[f] = -1000;
    end
    for (int c = 0; c < CORES; c++) begin
      core_state[c] = IDLE;
      core_pending[c] = 0;
      core_flow[c] = -1;
      core_set[c] = ALL_CLASSES;
      core_set_prev[c] = ALL_CLASSES;
      core_set_cycle[c] = -1000;
      core_asked_cycle[c] = 0;
      core_release_at[c] = -1;
      core_request_at[c] = -1;
      core_plan[c] = 0;
      core_req_queued[c] = 0;
      core_rel_queued[c] = 0;
      core_manual[c] = 0;
    end
    for (int l = 0; l < LINKS; l++) begin
      req_queue[l].delete();
      rel_queue[l].delete();
      gnt_held[l] = 0;
    end
    nic_queue[0].delete();
    nic_queue[1].delete();
  endtask

  // Set every variable before time moves
  task automatic init_bench();
    cycle = 0;
    judge = 0;
    reset_acted = 0;
    reset_low_cycles = 0;
    reset_fall_cycle = 0;
    reset_release_cycle = 0;
    awaiting_ready = 0;
    ports_seen = 0;
    for (int p = 0; p < 18; p++) begin
      port_seen_ready[p] = 0;
      port_ready_cycle[p] = -1;
      port_taken_cycle[p] = -1;
    end
    arrival_serial = 0;
    desc_serial = 0;
    outstanding = 0;
    events_lost = 0;
    clear_model();
    for (int c = 0; c < CORES; c++) begin
      core_active[c] = 0;
      core_grants[c] = 0;
    end
    hold_min = 0;
    hold_max = 0;
    request_delay_min = 0;
    request_delay_max = 0;
    request_mode = 0;
    valid_gap_percent = 0;
    nic_gap_percent = 0;
    nic_stretch = 0;
    nic_stretch_left = 0;
    nic_stretch_level = 1;
    for (int l = 0; l < LINKS; l++) begin
      gnt_ready_percent[l] = 100;
      gnt_stretch[l] = 0;
      gnt_stretch_left[l] = 0;
      gnt_stretch_level[l] = 1;
      req_taken[l] = 0;
      rel_taken[l] = 0;
      gnt_taken[l] = 0;
      gnt_held_fields[l] = '0;
    end
    generate_on = 0;
    generate_pattern = 0;
    generate_left = -1;
    generate_flows.delete();
    for (int s = 0; s < 4; s++) generate_shard_flows[s].delete();
    generate_shard_order.delete();
    generate_position[0] = 0;
    generate_position[1] = 0;
    generate_cost_min = 1;
    generate_cost_max = 16383;
    generate_config_percent = 0;
    nic_taken[0] = 0;
    nic_taken[1] = 0;
    nic_stall_cycles[0] = 0;
    nic_stall_cycles[1] = 0;
    nic_words[0] = 0;
    nic_words[1] = 0;
    grants_total = 0;
    events_total = 0;
    releases_accepted = 0;
    releases_dropped = 0;
    requests_dropped = 0;
    class_sets_applied = 0;
    class_sets_dropped = 0;
    for (int s = 0; s < 4; s++) begin
      grants_shard[s] = 0;
      window_shard_grants[s] = 0;
      for (int c = 0; c < 16; c++) grants_shard_class[s][c] = 0;
    end
    window_on = 0;
    window_grants = 0;
    order_link = -1;
    order_shards.delete();
    pbus_checked = 0;
    pbus_checked_in_reset = 0;
    scan_en = 0;
    scan_in = '0;
    core_req_valid = '0;
    core_req_core = '0;
    core_gnt_ready = '0;
    core_rel_valid = '0;
    core_rel_core = '0;
    core_rel_flow = '0;
    nic_valid = '0;
    nic_data = '0;
  endtask

  // Possible classes of a flow and of a core's set
  function automatic logic [15:0] flow_class_mask(int flow);
    logic [15:0] mask;
    mask = 16'(1) << flow_class[flow];
    for (int i = 0; i < class_writes[flow].size(); i++) mask = mask | (16'(1) << class_writes[flow][i].cls);
    return mask;
  endfunction

  function automatic logic [11:0] core_set_mask(int core);
    if (core_asked_cycle[core] > core_set_cycle[core] + SET_MARGIN) return core_set[core];
    return core_set[core] | core_set_prev[core];
  endfunction

  // Take an ingress word
  task automatic accept_word(int link, logic [127:0] word);
    int flow;
    int cls;
    logic [11:0] set;
    logic [11:0] covered;
    event_t entry;
    class_write_t write;

    arrival_serial = arrival_serial + 1;
    case (word[127:126])
      OP_EVENT: begin
        flow = int'(fold(word[31:0]));
        entry.desc = word[71:32];
        entry.serial = arrival_serial;
        if (desc_flow.exists(entry.desc)) fail($sformatf("bench reused descriptor %h", entry.desc));
        desc_flow[entry.desc] = flow;
        desc_cost[entry.desc] = int'(word[85:72]);
        pending_events[link][flow].push_back(entry);
        outstanding++;
        shard_outstanding[shard_of(flow)]++;
        events_total++;
      end
      OP_FLOW_CLASS: begin
        flow = int'(fold(word[31:0]));
        cls = int'(word[35:32]);
        if (cls < NUM_CLASSES) begin
          write.link = link[0];
          write.serial = arrival_serial;
          write.cls = 4'(cls);
          class_writes[flow].push_back(write);
        end
      end
      OP_QUANTUM: begin
        quantum_taken_cycle[link] = cycle;
        cls = int'(word[3:0]);
        if (cls < NUM_CLASSES) begin
          int quantum;
          quantum = (int'(word[20:4]) < int'(QUANTUM_MIN)) ? int'(QUANTUM_MIN) : int'(word[20:4]);

          // Writes to one class from both links this close together can reach a shard in either
          // order, so the class's quantum is unknown until a later write settles it
          drr_quantum_known[cls] = cycle - quantum_write_cycle[1 - link][cls] > QUANTUM_ORDER_CYCLES
                                   || (drr_quantum_known[cls] && quantum == drr_quantum[cls]);
          drr_quantum[cls] = quantum;
          quantum_write_cycle[link][cls] = cycle;
        end
      end
      OP_CLASS_SET: begin
        set = word[17:6] & ALL_CLASSES;
        covered = '0;
        for (int c = 0; c < CORES; c++) begin
          covered = covered | ((c == int'(word[5:0])) ? set : core_set[c]);
        end
        if (covered == ALL_CLASSES) begin
          cls = int'(word[5:0]);
          if (cycle - core_set_cycle[cls] > SET_MARGIN) core_set_prev[cls] = core_set[cls];
          else core_set_prev[cls] = core_set_prev[cls] | core_set[cls];
          core_set[cls] = set;
          core_set_cycle[cls] = cycle;
          class_sets_applied++;
        end else begin
          class_sets_dropped++;
        end
      end
    endcase
  endtask

  // Readiness of a class at a shard as far as the ports tell: 1 ready, 0 not ready, -1 unknown.
  // A flow counts as ready only if the bench saw it unbound for a while, and DRR_MARGIN such
  // flows cover the grants still in flight from the shard.
  function automatic int drr_ready(int shard, int cls);
    int free_flows;
    bit unsure;
    free_flows = 0;
    unsure = 0;
    foreach (drr_flows[shard][cls][i]) begin
      int flow;
      flow = drr_flows[shard][cls][i];
      if (pending_events[0][flow].size() + pending_events[1][flow].size() == 0) continue;
      if (flow_owner[flow] >= 0) continue;
      if (cycle - flow_release_cycle[flow] <= DRR_SETTLE) unsure = 1;
      else free_flows++;
    end
    if (free_flows >= DRR_MARGIN) return 1;
    if (free_flows == 0 && !unsure) return 0;
    return -1;
  endfunction

  // Follow a shard's grant with every candidate state of the model. Each class of unknown
  // readiness is tried both eligible and not, and only the states that give the granted class
  // are kept. A grant counts as predicted only when every try gave the same class.
  task automatic drr_step(int shard, int core, int flow, logic [39:0] desc);
    int cls;
    int cost;
    int states;
    int unknown [$];
    int next_states;
    longint next_deficit [DRR_STATES][16];
    logic [11:0] set;
    logic [11:0] known;
    logic [15:0] predicted;
    bit all_refill;
    string first_state;
    string classes;

    cls = drr_flow_class[flow];
    if (cls < 0) begin
      $display("drr: shard %0d granted flow %0d outside the model, model stopped after %0d grants", shard, flow,
               drr_checked[shard]);
      drr_on[shard] = 0;
      return;
    end

    // Sort the core's classes by readiness at the shard
    set = core_set_mask(core);
    known = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (!set[c]) continue;
      if (c == cls) begin
        known[c] = 1;
      end else begin
        case (drr_ready(shard, c))
          1: known[c] = 1;
          0: known[c] = 0;
          default: unknown.push_back(c);
        endcase
      end
    end

    // Try every candidate with every eligible set
    cost = desc_cost[desc];
    states = drr_states[shard];
    next_states = 0;
    predicted = '0;
    all_refill = 1;
    for (int i = 0; i < states; i++) begin
      for (int choice = 0; choice < (1 << unknown.size()); choice++) begin
        logic [11:0] eligible;
        longint deficit [16];
        int pointer;
        int expected;
        bit refill;
        bit fresh;

        eligible = known;
        foreach (unknown[u]) if (choice[u]) eligible[unknown[u]] = 1;
        for (int c = 0; c < 16; c++) deficit[c] = drr_deficit[shard][i][c];
        pointer = drr_pointer[shard][i];

        // Pick from the pointer among positive deficits, else refill and pick after the pointer
        expected = -1;
        for (int k = 0; k < NUM_CLASSES && expected < 0; k++) begin
          int c;
          c = (pointer + k) % NUM_CLASSES;
          if (eligible[c] && deficit[c] > 0) expected = c;
        end
        refill = expected < 0;
        for (int k = 1; k <= NUM_CLASSES && expected < 0; k++) begin
          int c;
          c = (pointer + k) % NUM_CLASSES;
          if (eligible[c]) expected = c;
        end
        if (refill) begin
          for (int c = 0; c < NUM_CLASSES; c++) if (eligible[c]) deficit[c] += drr_quantum[c];
        end
        predicted[expected] = 1;
        all_refill &= refill;
        if (i == 0 && choice == 0) begin
          first_state = refill ? " after a refill" : "";
          first_state = $sformatf("pointer %0d, eligible %h, deficits%s", pointer, eligible, first_state);
          for (int c = 0; c < NUM_CLASSES; c++) first_state = {first_state, $sformatf(" %0d", deficit[c])};
        end
        if (expected != cls) continue;

        // Stop where a kept state would take a quantum the model does not know
        for (int c = 0; c < NUM_CLASSES && refill; c++) begin
          if (eligible[c] && !drr_quantum_known[c]) begin
            $display("drr: shard %0d class %0d quantum unknown after writes from both links, model stopped after %0d grants",
                     shard, c, drr_checked[shard]);
            drr_on[shard] = 0;
            return;
          end
        end

        // Charge the grant and keep the state unless it is already kept
        deficit[cls] -= cost;
        fresh = 1;
        for (int j = 0; j < next_states && fresh; j++) begin
          bit same;
          same = 1;
          for (int c = 0; c < NUM_CLASSES; c++) if (next_deficit[j][c] != deficit[c]) same = 0;
          if (same) fresh = 0;
        end
        if (!fresh) continue;
        if (next_states == DRR_STATES) begin
          $display("drr: shard %0d has more than %0d candidate states, model stopped after %0d grants", shard,
                   DRR_STATES, drr_checked[shard]);
          drr_on[shard] = 0;
          return;
        end
        for (int c = 0; c < 16; c++) next_deficit[next_states][c] = deficit[c];
        next_states++;
      end
    end

    // Fail when no candidate gives the granted class
    if (next_states == 0) begin
      classes = "";
      for (int c = 0; c < NUM_CLASSES; c++) if (predicted[c]) classes = {classes, $sformatf(" %0d", c)};
      if (unknown.size() > 0) first_state = {first_state, ", unknown readiness of class"};
      foreach (unknown[u]) first_state = {first_state, $sformatf(" %0d", unknown[u])};
      fail($sformatf("shard %0d granted class %0d to core %0d, deficit round robin gives class%s from %0d candidate states (first state %s)",
                     shard, cls, core, classes, states, first_state));
    end

    // Count the grant and its refill only when the prediction was unique
    if (predicted == 16'(1) << cls) begin
      drr_checked[shard]++;
      if (all_refill) drr_refills[shard]++;
    end else begin
      drr_unsure[shard]++;
    end
    drr_service[shard][cls] += cost;

    // Keep the surviving states
    for (int j = 0; j < next_states; j++) begin
      drr_pointer[shard][j] = cls;
      for (int c = 0; c < 16; c++) drr_deficit[shard][j][c] = next_deficit[j][c];
    end
    drr_states[shard] = next_states;
    if (next_states > drr_states_max[shard]) drr_states_max[shard] = next_states;
  endtask

  // Check one grant against the model
  task automatic take_grant(int link, int field, int flow, logic [39:0] desc);
    int core;
    int from;
    int hold;
    logic [15:0] flow_mask;
    logic [11:0] set_mask;
    event_t entry;

    core = link * 8 + field;
    if (link == order_link) order_shards.push_back(shard_of(flow));
    if (core_state[core] != ASKED) begin
      fail($sformatf("grant to core %0d (flow %0d, descriptor %h) which had not asked (state %0d, pending %0d)",
                     core, flow, desc, core_state[core], core_pending[core]));
    end
    if (flow_owner[flow] >= 0) begin
      fail($sformatf("flow %0d granted to core %0d while bound to core %0d", flow, core, flow_owner[flow]));
    end

    // Find the descriptor at the head of one link's list
    from = -1;
    if (pending_events[0][flow].size() > 0 && pending_events[0][flow][0].desc == desc) from = 0;
    if (pending_events[1][flow].size() > 0 && pending_events[1][flow][0].desc == desc) from = 1;
    if (from < 0) begin
      if (!desc_flow.exists(desc)) begin
        fail($sformatf("core %0d granted descriptor %h on flow %0d that is not outstanding (duplicate or corrupt)",
                       core, desc, flow));
      end else if (desc_flow[desc] != flow) begin
        fail($sformatf("core %0d granted descriptor %h with flow field %0d, but the event belongs to flow %0d",
                       core, desc, flow, desc_flow[desc]));
      end else begin
        fail($sformatf("core %0d granted descriptor %h of flow %0d ahead of an older event of its link", core, desc, flow));
      end
    end

    // Check the class against the core's set
    flow_mask = flow_class_mask(flow);
    set_mask = core_set_mask(core);
    if ((flow_mask[11:0] & set_mask) == '0) begin
      fail($sformatf("core %0d with class set %h granted flow %0d of class mask %h", core, set_mask, flow, flow_mask));
    end

    if (drr_on[shard_of(flow)]) drr_step(shard_of(flow), core, flow, desc);

    // Consume the event
    entry = pending_events[from][flow].pop_front();
    desc_flow.delete(desc);
    desc_cost.delete(desc);
    outstanding--;
    shard_outstanding[shard_of(flow)]--;

    // Settle class writes that this event followed
    begin
      bit one_link;
      one_link = 1;
      for (int i = 0; i < class_writes[flow].size(); i++) begin
        if (class_writes[flow][i].link != from[0]) one_link = 0;
      end
      if (one_link) begin
        while (class_writes[flow].size() > 0 && class_writes[flow][0].serial < entry.serial) begin
          flow_class[flow] = int'(class_writes[flow][0].cls);
          void'(class_writes[flow].pop_front());
        end
      end
    end

    // Bind
    core_state[core] = BOUND;
    core_pending[core] = 0;
    core_flow[core] = flow;
    flow_owner[flow] = core;
    core_grants[core]++;
    grants_total++;
    grants_shard[shard_of(flow)]++;
    grants_shard_class[shard_of(flow)][lowest_class(flow_mask & 16'(set_mask))]++;
    if (window_on) begin
      window_grants++;
      window_shard_grants[shard_of(flow)]++;
    end

    // Plan the release and the next request
    if (core_manual[core] || flow_manual[flow] || shard_manual[shard_of(flow)]) begin
      core_manual[core] = 1;
      core_release_at[core] = -1;
    end else begin
      hold = rand_range(hold_min, hold_max);
      core_release_at[core] = cycle + 1 + hold;
    end
    core_plan[core] = (request_mode == 3) ? rand_range(0, 2) : request_mode;
    if (core_active[core] && core_plan[core] == 2) queue_request(core);
  endtask

  task automatic queue_request(int core);
    if (core_req_queued[core]) return;
    req_queue[core / 8].push_back(core % 8);
    core_req_queued[core] = 1;
  endtask

  task automatic queue_release(int core, int flow);
    rel_queue[core / 8].push_back({3'(core % 8), 11'(flow)});
    core_rel_queued[core] = 1;
  endtask

  // Apply a release or a request seen at a port
  task automatic take_release(int core, int flow);
    core_rel_queued[core] = 0;
    if (core_state[core] == BOUND && core_flow[core] == flow) begin
      flow_owner[flow] = -1;
      flow_release_cycle[flow] = cycle;
      core_flow[core] = -1;
      core_manual[core] = 0;
      core_release_at[core] = -1;
      releases_accepted++;
      if (core_pending[core]) begin
        core_state[core] = ASKED;
        core_pending[core] = 0;
        core_asked_cycle[core] = cycle;
      end else begin
        core_state[core] = IDLE;
        core_request_at[core] = -1;
      end
    end else begin
      releases_dropped++;
    end
  endtask

  task automatic take_request(int core);
    core_req_queued[core] = 0;
    if (core_state[core] == IDLE) begin
      core_state[core] = ASKED;
      core_asked_cycle[core] = cycle;
      core_request_at[core] = -1;
    end else if (core_state[core] == BOUND && !core_pending[core]) begin
      core_pending[core] = 1;
    end else begin
      requests_dropped++;
    end
  endtask

  // Name a watched ready
  function automatic string port_name(int port);
    if (port < 8) return $sformatf("core_req_ready[%0d]", port);
    if (port < 16) return $sformatf("core_rel_ready[%0d]", port - 8);
    return $sformatf("nic_ready[%0d]", port - 16);
  endfunction

  // Watch outputs through reset until each port is ready
  task automatic watch_reset();
    logic [17:0] readies;
    logic [17:0] taken;
    logic [7:0]  grants_taken;
    readies = {nic_ready, core_rel_ready, core_req_ready};
    taken = readies & {nic_valid, core_rel_valid, core_req_valid};
    grants_taken = core_gnt_valid & core_gnt_ready;
    if (sched_rst_n !== 1'b1) begin
      reset_low_cycles++;
      if (reset_low_cycles == 1) reset_fall_cycle = cycle - 1;

      // Ports close at the second edge after the pin falls. Values are sampled just before each
      // edge, so the sample at the third edge is the first that must show them closed.
      if (reset_low_cycles >= 3 && !reset_acted) begin
        reset_acted = 1;
        awaiting_ready = 1;
        ports_seen = 0;
        for (int p = 0; p < 18; p++) begin
          port_seen_ready[p] = 0;
          port_ready_cycle[p] = -1;
          port_taken_cycle[p] = -1;
        end
      end
    end else begin
      reset_low_cycles = 0;
    end
    if (!awaiting_ready) return;

    // Every ready stays 0 and takes nothing until the sweep has ended
    for (int p = 0; p < 18; p++) begin
      if (!port_seen_ready[p]) begin
        if (readies[p] === 1'b1 && sched_rst_n === 1'b1 && cycle - reset_release_cycle >= SWEEP_CYCLES) begin
          port_seen_ready[p] = 1;
          port_ready_cycle[p] = cycle;
          ports_seen++;
          judge = 1;
        end else if (taken[p] === 1'b1) begin
          fail($sformatf("%s took a transfer at edge %0d after sched_rst_n fell (%s), before the sweep ended",
                         port_name(p), cycle - reset_fall_cycle,
                         sched_rst_n === 1'b1 ? $sformatf("%0d cycles after release", cycle - reset_release_cycle)
                                              : "pin still low"));
        end else if (readies[p] === 1'b1 && sched_rst_n === 1'b1) begin
          fail($sformatf("%s rose %0d cycles after reset release, before the %0d-cycle sweep",
                         port_name(p), cycle - reset_release_cycle, SWEEP_CYCLES));
        end else if (readies[p] !== 1'b0) begin
          fail($sformatf("%s is %b at edge %0d after sched_rst_n fell", port_name(p), readies[p],
                         cycle - reset_fall_cycle));
        end
      end
    end
    if (ports_seen == 0 && grants_taken !== 8'h00) begin
      fail($sformatf("grants taken on links %b at edge %0d after sched_rst_n fell, before the sweep ended",
                     grants_taken, cycle - reset_fall_cycle));
    end
    if (ports_seen == 0 && core_gnt_valid !== 8'h00) begin
      fail($sformatf("core_gnt_valid %b at edge %0d after sched_rst_n fell", core_gnt_valid,
                     cycle - reset_fall_cycle));
    end
    if (ports_seen == 18) begin
      awaiting_ready = 0;
      reset_acted = 0;
    end else if (sched_rst_n === 1'b1 && cycle - reset_release_cycle > SWEEP_CYCLES + 200) begin
      fail("a ready output never rose after reset");
    end
  endtask

  // Sample every handshake at the edge
  task automatic take_handshakes();
    for (int l = 0; l < 2; l++) begin
      nic_taken[l] = nic_valid[l] && nic_ready[l] === 1'b1;
      if (nic_valid[l] && nic_ready[l] !== 1'b1) nic_stall_cycles[l]++;
      else nic_stall_cycles[l] = 0;
    end
    for (int l = 0; l < LINKS; l++) begin
      req_taken[l] = core_req_valid[l] && core_req_ready[l] === 1'b1;
      rel_taken[l] = core_rel_valid[l] && core_rel_ready[l] === 1'b1;
      gnt_taken[l] = core_gnt_valid[l] === 1'b1 && core_gnt_ready[l];
      if (req_taken[l] && port_taken_cycle[l] < 0) port_taken_cycle[l] = cycle;
      if (rel_taken[l] && port_taken_cycle[8 + l] < 0) port_taken_cycle[8 + l] = cycle;
    end
    for (int l = 0; l < 2; l++) begin
      if (nic_taken[l] && port_taken_cycle[16 + l] < 0) port_taken_cycle[16 + l] = cycle;
    end
    if (!judge) return;

    // Check output levels out of reset
    if (!awaiting_ready) begin
      if ($isunknown({core_req_ready, core_gnt_valid, core_rel_ready, nic_ready})) begin
        fail("unknown ready or valid output");
      end
      if (core_req_ready !== 8'hff) fail($sformatf("core_req_ready %b out of reset", core_req_ready));
    end

    // Ingress, link 0 first
    for (int l = 0; l < 2; l++) begin
      if (nic_taken[l]) begin
        nic_words[l]++;
        accept_word(l, nic_data[128*l +: 128]);
      end
    end

    // Grants, with held grants kept steady
    for (int l = 0; l < LINKS; l++) begin
      logic [53:0] fields;
      fields = {core_gnt_core[3*l +: 3], core_gnt_flow[11*l +: 11], core_gnt_desc[40*l +: 40]};
      if (gnt_held[l] && (core_gnt_valid[l] !== 1'b1 || fields !== gnt_held_fields[l])) begin
        fail($sformatf("grant on link %0d changed or dropped before it was taken", l));
      end
      gnt_held[l] = core_gnt_valid[l] === 1'b1 && !core_gnt_ready[l];
      gnt_held_fields[l] = fields;
      if (gnt_taken[l]) begin
        if ($isunknown(fields)) fail($sformatf("unknown grant fields on link %0d", l));
        take_grant(l, int'(core_gnt_core[3*l +: 3]), int'(core_gnt_flow[11*l +: 11]), core_gnt_desc[40*l +: 40]);
      end
    end

    // Releases before requests of the same cycle
    for (int l = 0; l < LINKS; l++) begin
      if (rel_taken[l]) take_release(l * 8 + int'(core_rel_core[3*l +: 3]), int'(core_rel_flow[11*l +: 11]));
      if (req_taken[l]) take_request(l * 8 + int'(core_req_core[3*l +: 3]));
    end
  endtask

  // Decide releases and requests of every core
  task automatic run_cores();
    for (int c = 0; c < CORES; c++) begin
      if (core_state[c] == BOUND && !core_rel_queued[c] && core_release_at[c] >= 0 && cycle >= core_release_at[c]) begin
        queue_release(c, core_flow[c]);
        if (core_active[c] && core_plan[c] == 1) queue_request(c);
      end
      if (core_state[c] == IDLE && core_active[c] && !core_req_queued[c]) begin
        if (core_request_at[c] < 0) core_request_at[c] = cycle + rand_range(request_delay_min, request_delay_max);
        if (cycle >= core_request_at[c]) queue_request(c);
      end
    end
  endtask

  // Keep the ingress queues topped up
  function automatic logic [127:0] generated_word(int link);
    int flow;
    int shard;
    int pick;
    if (generate_config_percent > 0 && chance(generate_config_percent)) begin
      pick = rand_range(0, 3);
      flow = generate_flows[rand_range(0, generate_flows.size() - 1)];
      if (pick == 0) return flow_class_word(flow, rand_range(0, 15));
      if (pick == 1) return quantum_word(rand_range(0, 15), chance(50) ? rand_range(16383, 131071) : rand_range(0, 16382));
      if (pick == 2) return quantum_word(rand_range(0, NUM_CLASSES - 1), QUANTUM_RESET);
      return class_set_word(rand_range(0, CORES - 1), 12'hfff);
    end
    if (generate_pattern) begin
      shard = generate_shard_order[generate_position[link] % generate_shard_order.size()];
      generate_position[link]++;
      flow = generate_shard_flows[shard][rand_range(0, generate_shard_flows[shard].size() - 1)];
    end else begin
      flow = generate_flows[rand_range(0, generate_flows.size() - 1)];
    end
    return event_word(flow, rand_range(generate_cost_min, generate_cost_max));
  endfunction

  task automatic run_generator();
    if (!generate_on) return;
    for (int l = 0; l < 2; l++) begin
      while (nic_queue[l].size() < 4 && generate_left != 0) begin
        nic_queue[l].push_back(generated_word(l));
        if (generate_left > 0) generate_left--;
      end
    end
  endtask

  // Drive the next input values
  task automatic drive_ports();
    logic [13:0] release_entry;
    for (int l = 0; l < LINKS; l++) begin
      if (!core_req_valid[l] || req_taken[l]) begin
        if (req_queue[l].size() > 0 && !chance(valid_gap_percent)) begin
          core_req_valid[l] = 1;
          core_req_core[3*l +: 3] = 3'(req_queue[l].pop_front());
        end else begin
          core_req_valid[l] = 0;
          core_req_core[3*l +: 3] = 3'(rand32());
        end
      end
      if (!core_rel_valid[l] || rel_taken[l]) begin
        if (rel_queue[l].size() > 0 && !chance(valid_gap_percent)) begin
          release_entry = rel_queue[l].pop_front();
          core_rel_valid[l] = 1;
          core_rel_core[3*l +: 3] = release_entry[13:11];
          core_rel_flow[11*l +: 11] = release_entry[10:0];
        end else begin
          core_rel_valid[l] = 0;
          core_rel_core[3*l +: 3] = 3'(rand32());
          core_rel_flow[11*l +: 11] = 11'(rand32());
        end
      end
      if (gnt_stretch[l]) begin
        if (gnt_stretch_left[l] <= 0) begin
          gnt_stretch_level[l] = !gnt_stretch_level[l];
          gnt_stretch_left[l] = gnt_stretch_level[l] ? rand_range(50, 300) : rand_range(100, 500);
        end
        gnt_stretch_left[l]--;
        core_gnt_ready[l] = gnt_stretch_level[l];
      end else begin
        core_gnt_ready[l] = chance(gnt_ready_percent[l]);
      end
    end
    if (nic_stretch) begin
      if (nic_stretch_left <= 0) begin
        nic_stretch_level = !nic_stretch_level;
        nic_stretch_left = nic_stretch_level ? rand_range(100, 400) : rand_range(50, 300);
      end
      nic_stretch_left--;
    end
    for (int l = 0; l < 2; l++) begin
      if (!nic_valid[l] || nic_taken[l]) begin
        if (nic_queue[l].size() > 0 && !chance(nic_gap_percent) && (!nic_stretch || nic_stretch_level)) begin
          nic_valid[l] = 1;
          nic_data[128*l +: 128] = nic_queue[l].pop_front();
        end else begin
          nic_valid[l] = 0;
          nic_data[128*l +: 128] = noise_word();
        end
      end
    end
  endtask

  // Clocks
  initial begin
    sched_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.1198;
    forever #(period_ns / 2.0) sched_clk = !sched_clk;
  end

  initial begin
    bus_clk = 0;
    #0.2718;
    forever #0.5 bus_clk = !bus_clk;
  end

  // Pass-through bus, two bus_clk cycles
  logic [PBUS_BITS-1:0] pbus_history [$];

  function automatic logic [PBUS_BITS-1:0] pbus_word();
    logic [PBUS_BITS-1:0] word;
    for (int i = 0; i < PBUS_BITS / 32; i++) word[32*i +: 32] = pbus_rand32();
    return word;
  endfunction

  initial begin
    pbus_rng_state = 64'h5851f42d4c957f2d;
    pbus_in = pbus_word();
  end

  always @(posedge bus_clk) begin
    logic [PBUS_BITS-1:0] expected;
    pbus_history.push_back(pbus_in);
    if (pbus_history.size() > 2) begin
      expected = pbus_history.pop_front();
      if (pbus_out !== expected) begin
        $display("BENCH FAIL test=%s bus cycle: pbus_out differs from pbus_in of two bus_clk cycles earlier (sched cycle %0d)",
                 test_name, cycle);
        $fatal(1, "bench check failed");
      end
      pbus_checked++;
      if (sched_rst_n !== 1'b1) pbus_checked_in_reset++;
    end
    #0.15;
    pbus_in = pbus_word();
  end

  // Scheduler cycle: sample at the edge, drive a little after it
  always begin
    @(posedge sched_clk);
    cycle++;
    watch_reset();
    take_handshakes();
    if (judge) run_cores();
    run_generator();
    if (cycle > max_cycles) fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
    #(period_ns * 0.2);
    drive_ports();
    -> cycle_done;
  end

  // Waiting helpers
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_ready();
    int start;
    start = cycle;
    @(cycle_done);
    while (awaiting_ready || !judge) begin
      @(cycle_done);
      if (cycle - start > SWEEP_CYCLES + 400) fail("block did not become ready after reset");
    end
  endtask

  task automatic set_all_active(bit active);
    for (int c = 0; c < CORES; c++) core_active[c] = active;
  endtask

  task automatic release_manual_holds();
    for (int f = 0; f < FLOWS; f++) flow_manual[f] = 0;
    for (int s = 0; s < 4; s++) shard_manual[s] = 0;
    for (int c = 0; c < CORES; c++) begin
      core_manual[c] = 0;
      if (core_state[c] == BOUND && core_release_at[c] < 0) core_release_at[c] = cycle + 1;
    end
  endtask

  task automatic release_core(int core);
    core_manual[core] = 0;
    if (core_state[core] == BOUND) core_release_at[core] = cycle + 1;
  endtask

  function automatic int bound_count();
    int count;
    count = 0;
    for (int c = 0; c < CORES; c++) if (core_state[c] == BOUND) count++;
    return count;
  endfunction

  function automatic bit queues_empty();
    if (nic_queue[0].size() > 0 || nic_queue[1].size() > 0 || nic_valid != 2'b00) return 0;
    return 1;
  endfunction

  // Wait until every accepted event is granted
  task automatic wait_served(int limit, string what);
    int start;
    int shown;
    start = cycle;
    shown = 0;
    while (outstanding > 0 || !queues_empty()) begin
      @(cycle_done);
      if (cycle - start > limit) begin
        for (int f = 0; f < FLOWS; f++) begin
          if (pending_events[0][f].size() + pending_events[1][f].size() > 0 && shown < 20) begin
            shown++;
            $display("  flow %0d: %0d events left, owner %0d", f,
                     pending_events[0][f].size() + pending_events[1][f].size(), flow_owner[f]);
          end
        end
        fail($sformatf("%s: %0d events never granted within %0d cycles", what, outstanding, limit));
      end
    end
  endtask

  // Serve every event and end every binding
  task automatic drain(int limit);
    int start;
    generate_on = 0;
    release_manual_holds();
    set_all_active(1);
    hold_min = 0;
    hold_max = 4;
    request_mode = 0;
    request_delay_min = 0;
    request_delay_max = 4;
    valid_gap_percent = 0;
    nic_gap_percent = 0;
    nic_stretch = 0;
    for (int l = 0; l < LINKS; l++) begin
      gnt_stretch[l] = 0;
      gnt_ready_percent[l] = 100;
    end
    $display("drain: %0d events outstanding, %0d cores bound", outstanding, bound_count());
    wait_served(limit, "drain");
    start = cycle;
    while (bound_count() > 0) begin
      @(cycle_done);
      if (cycle - start > 500) fail("drain: bound cores never released");
    end
    settle_cores();
    wait_cycles(200);
    if (outstanding != 0 || bound_count() != 0) fail("drain: a grant arrived after every event was served");
    $display("drain: done at cycle %0d, %0d events in, %0d lost in resets, %0d grants, %0d releases accepted, %0d dropped, %0d requests dropped",
             cycle, events_total, events_lost, grants_total, releases_accepted, releases_dropped, requests_dropped);
    if (events_total != grants_total + events_lost) begin
      fail($sformatf("%0d events in, %0d lost in resets, but %0d grants", events_total, events_lost, grants_total));
    end
  endtask

  // Pick distinct random flows
  task automatic pick_flows(int shard, int count, ref int flows[$]);
    bit used [FLOWS];
    int flow;
    for (int f = 0; f < FLOWS; f++) used[f] = 0;
    foreach (flows[i]) used[flows[i]] = 1;
    repeat (count) begin
      do begin
        flow = rand_range(0, FLOWS - 1);
        if (shard >= 0) flow = (flow & ~3) | shard;
      end while (used[flow]);
      used[flow] = 1;
      flows.push_back(flow);
    end
  endtask

  // Start from reset
  task automatic start_run();
    init_bench();

    // Hold the design's assertions off until the reset has acted, since runs on a netlist start
    // from random register values and the shards inside it are still RTL
    $assertoff;
    sched_rst_n = 0;
    reset_release_cycle = 0;
    repeat (16) @(cycle_done);
    #(period_ns * 0.43);
    $asserton;
    sched_rst_n = 1;
    reset_release_cycle = cycle;
    wait_ready();
    $display("reset: ready at cycle %0d, %0d cycles after release", cycle, cycle - reset_release_cycle);
  endtask

  `include "auriga_sch_tests.sv"

  task automatic run_test(string name);
    for (int c = 0; c < 16; c++) class_flow_list[c].delete();
    case (name)
      "workload":     test_workload();
      "random":       test_random();
      "reset":        test_reset();
      "config":       test_config();
      "misbehave":    test_misbehave();
      "one_core":     test_one_core();
      "skew":         test_skew();
      "rel_req":      test_rel_req();
      "parked":       test_parked();
      "backpressure": test_backpressure();
      "class_sets":   test_class_sets();
      "store":        test_store();
      "drr":          test_drr();
      "hold":         test_hold();
      "link_order":   test_link_order();
      "hold_order":   test_hold_order();
      "quantum_clamp": test_quantum_clamp();
      "parked_ready": test_parked_ready();
      "parked_classes": test_parked_classes();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Run the chosen test
  initial begin
    rng_state = 64'h9e3779b97f4a7c15;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.1198;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = rng_state ^ (64'(seed) * 64'hbf58476d1ce4e5b9);
    if (rng_state == 0) rng_state = 1;
    max_cycles = 400000;
    $display("test %s seed %0d period %0.4f ns", test_name, seed, period_ns);

    // Stop a run whose clock or bench has stalled
    fork
      begin
        #(real'(max_cycles + 1000) * period_ns);
        fail("watchdog: simulation time ran out");
      end
    join_none
    // Run each test of a comma-separated list from its own reset
    begin
      string names [$];
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
      foreach (names[i]) begin
        if (i > 0) $display("test %s", names[i]);
        start_run();
        run_test(names[i]);
      end
    end
    if (pbus_checked < 100) fail($sformatf("only %0d pass-through words checked", pbus_checked));
    $display("pass-through bus: %0d words checked, %0d during reset", pbus_checked, pbus_checked_in_reset);
    $display("BENCH PASS");
    $finish;
  end

endmodule
