// Shard scoreboard

package sch_shard_scoreboard_pkg;

  import sch_pkg::*;

  // Bounds on what the bench cannot see. A release or add waits at most a
  // few frames in its queue, so an accepted op takes effect within these.
  localparam int ADD_LAG = 12;
  localparam int ENTRY_LAG = 40;
  localparam int GRANT_LAG = 10;
  localparam int STORE_MARGIN = 16;
  localparam int ALL_CLASSES = (1 << NUM_CLASSES) - 1;

  typedef struct {
    logic [DESC_BITS-1:0] desc;
    int cost;
    longint accepted;
  } event_t;

  // Release that waits for its core's grant or miss, with its R slot under each frame phase.
  // Held releases stand in one queue of these, because Verilator 5.046 pushed the wrong element
  // into an array of queues indexed by a loop variable.
  typedef struct {
    int core;
    int slot;
    longint accepted;
    longint issue[3];
  } held_release_t;

  // Quantum write waiting for the D slot that shows whether it issued
  typedef struct {
    int class_number;
    int value;
    longint accepted;
    longint issue;
  } quantum_write_t;

  function automatic bit one_class(int mask);
    return mask != 0 && (mask & (mask - 1)) == 0;
  endfunction

  // A write below the largest cost sets the quantum to that cost
  function automatic int raised_quantum(int value);
    return (value < int'(QUANTUM_MIN)) ? int'(QUANTUM_MIN) : value;
  endfunction

  function automatic int class_index(int mask);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (mask[c]) begin
        return c;
      end
    end
    return -1;
  endfunction

  // Loops that call methods of the scoreboard stand outside the class and
  // keep the calls apart from the sums, because Verilator's lifetime
  // optimization drops updates made in a loop next to such calls.
  class sch_shard_scoreboard;

    // Flow state as accepted at the ports
    event_t events[NUM_SLOTS][$];
    bit bound[NUM_SLOTS];
    int owner[NUM_SLOTS];
    longint entry_low[NUM_SLOTS];
    longint ready_since[NUM_SLOTS];
    int popped_classes[NUM_SLOTS];
    longint write_index[NUM_SLOTS][$];
    int write_class[NUM_SLOTS][$];

    // Core state
    bit request_open[NUM_CORES];
    int request_set[NUM_CORES];
    longint request_time[NUM_CORES];
    int core_flow[NUM_CORES];

    // Add stream and link store pressure
    longint add_count;
    longint add_time[$];
    int stored;
    longint pressure_start[$];
    longint pressure_end[$];
    bit pressure_open;

    // Deficit round robin reference
    bit drr_exact;
    string drr_lost;
    int quantum[NUM_CLASSES];
    longint deficit[NUM_CLASSES];
    int pointer;

    // Quantum writes not yet seen by a D slot, and the A slot of each write that the bench placed,
    // by the cycle it is taken at add_*
    quantum_write_t quantum_pending[$];
    longint quantum_slot[longint];

    // Statistics
    longint service[NUM_CLASSES];
    longint class_grants[NUM_CLASSES];
    longint grant_count;
    longint miss_count;
    longint dropped_releases;
    longint drr_checked;

    // R slot of the latest release under each frame phase, and the phase once a grant shows it
    longint release_issue[3];
    int release_phase;

    // Releases whose core still waits for its grant
    held_release_t held[$];

    function new();
      clear();
    endfunction

    // Return to the reset values
    function void clear();
      for (int f = 0; f < NUM_SLOTS; f++) begin
        events[f].delete();
        bound[f] = 0;
        owner[f] = -1;
        entry_low[f] = 0;
        ready_since[f] = -1;
        popped_classes[f] = 0;
        write_index[f].delete();
        write_class[f].delete();
      end
      for (int c = 0; c < NUM_CORES; c++) begin
        request_open[c] = 0;
        request_set[c] = 0;
        request_time[c] = 0;
        core_flow[c] = -1;
      end
      add_count = 0;
      add_time.delete();
      stored = 0;
      pressure_start.delete();
      pressure_end.delete();
      pressure_open = 0;
      drr_exact = 1;
      drr_lost = "";
      for (int c = 0; c < NUM_CLASSES; c++) begin
        quantum[c] = int'(QUANTUM_RESET);
        deficit[c] = 0;
      end
      pointer = 0;
      quantum_pending.delete();
      quantum_slot.delete();
      for (int p = 0; p < 3; p++) begin
        release_issue[p] = -1;
      end
      release_phase = -1;
      held.delete();
    endfunction

    function void clear_statistics();
      for (int c = 0; c < NUM_CLASSES; c++) begin
        service[c] = 0;
        class_grants[c] = 0;
      end
      grant_count = 0;
      miss_count = 0;
      dropped_releases = 0;
    endfunction

    // Track link store pressure once a cycle
    function void tick(longint now);
      bit high;
      high = (stored >= NUM_SLOTS - STORE_MARGIN);
      if (high && !pressure_open) begin
        pressure_start.push_back(now);
        pressure_end.push_back(now);
        pressure_open = 1;
      end else if (high) begin
        pressure_end[pressure_end.size() - 1] = now;
      end else begin
        pressure_open = 0;
      end
    endfunction

    function bit pressure_between(longint first, longint last);
      for (int i = 0; i < pressure_start.size(); i++) begin
        if (pressure_start[i] <= last && pressure_end[i] >= first) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Configured class after the first 'index' adds
    function int class_at(int f, longint index);
      int value;
      value = 0;
      for (int i = 0; i < write_index[f].size(); i++) begin
        if (write_index[f][i] < index) begin
          value = write_class[f][i];
        end
      end
      return value;
    endfunction

    // Classes the flow may have joined its list with
    function int entry_classes(int f);
      int mask;
      longint high;
      high = add_count;
      if (ready_since[f] >= 0 && events[f].size() > 0) begin
        longint first;
        first = (events[f][0].accepted < ready_since[f]) ? events[f][0].accepted : ready_since[f];
        if (!pressure_between(first, ready_since[f] + ENTRY_LAG)) begin
          while (high > entry_low[f] && add_time[high - 1] >= ready_since[f] + ENTRY_LAG) begin
            high--;
          end
        end
      end
      mask = 1 << class_at(f, entry_low[f]);
      for (int i = 0; i < write_index[f].size(); i++) begin
        if (write_index[f][i] >= entry_low[f] && write_index[f][i] < high) begin
          mask |= 1 << write_class[f][i];
        end
      end
      return mask;
    endfunction

    // Flow is in its list for certain at time t
    function bit surely_listed(int f, longint t);
      longint head;
      if (bound[f] || events[f].size() == 0 || ready_since[f] < 0) begin
        return 0;
      end
      if (ready_since[f] + ENTRY_LAG > t) begin
        return 0;
      end
      head = events[f][0].accepted;
      if (pressure_between(head, head + ENTRY_LAG)) begin
        return 0;
      end
      return 1;
    endfunction

    // Oldest queued event has surely left the add queue by time t
    function bit surely_issued(int f, longint t);
      longint head;
      if (events[f].size() == 0) begin
        return 0;
      end
      head = events[f][0].accepted;
      return head + ENTRY_LAG <= t && !pressure_between(head, head + ENTRY_LAG);
    endfunction

    function bit maybe_listed(int f);
      return !bound[f] && events[f].size() > 0;
    endfunction

    // Adds that have surely issued by time t
    function longint issued_by(longint t);
      longint low;
      longint issued;
      low = (add_count > ADD_LAG) ? add_count - ADD_LAG : 0;
      if (pressure_between(t - ENTRY_LAG, t)) begin
        return low;
      end
      issued = add_count;
      while (issued > low && add_time[issued - 1] > t - ENTRY_LAG) begin
        issued--;
      end
      return issued;
    endfunction

    // Release accepted at rel_*. A release from a core whose request is still open waits here
    // until the grant or miss shows whether the D slot bound the flow ahead of the R slot.
    function void on_release(int core, int slot, longint now);
      held_release_t item;
      for (int p = 0; p < 3; p++) begin
        longint first;
        first = (release_issue[p] + 1 > now + 1) ? release_issue[p] + 1 : now + 1;
        release_issue[p] = first + (p - first % 3 + 3) % 3;
      end
      if (!(bound[slot] && owner[slot] == core) && request_open[core]) begin
        item.core = core;
        item.slot = slot;
        item.accepted = now;
        item.issue = release_issue;
        held.push_back(item);
      end else begin
        release_flow(core, slot, now);
      end
    endfunction

    // Execute a release in its R slot
    function void release_flow(int core, int slot, longint accepted);
      if (bound[slot] && owner[slot] == core) begin
        bound[slot] = 0;
        owner[slot] = -1;
        core_flow[core] = -1;
        popped_classes[slot] = 0;
        if (events[slot].size() > 0) begin
          entry_low[slot] = issued_by(accepted);
          ready_since[slot] = accepted;
        end else begin
          ready_since[slot] = -1;
        end
      end else begin
        dropped_releases++;
      end
    endfunction

    // Learn the frame phase from a dequeue whose cycle is known
    function string learn_phase(longint dequeue);
      int phase;
      phase = int'((dequeue + 1) % 3);
      if (release_phase >= 0 && release_phase != phase) begin
        return $sformatf("dequeue in cycle %0d is out of the frame, R slots fall on cycles %0d mod 3",
                         dequeue, release_phase);
      end
      release_phase = phase;
      return "";
    endfunction

    // Order one held release against the D slot of its core's output, which ran somewhere in
    // [dequeue_low, dequeue_high]
    function string settle_release(int index, longint dequeue_low, longint dequeue_high);
      held_release_t item;
      longint issue_low;
      longint issue_high;
      item = held[index];
      if (!(bound[item.slot] && owner[item.slot] == item.core)) begin
        dropped_releases++;
        return "";
      end
      if (release_phase >= 0) begin
        int dequeue_phase;
        issue_low = item.issue[release_phase];
        issue_high = issue_low;
        dequeue_phase = (release_phase + 2) % 3;
        dequeue_low = dequeue_low + (dequeue_phase - dequeue_low % 3 + 3) % 3;
        dequeue_high = dequeue_high - (dequeue_high % 3 - dequeue_phase + 3) % 3;
      end else begin
        issue_low = item.issue[0];
        issue_high = item.issue[0];
        for (int p = 1; p < 3; p++) begin
          if (item.issue[p] < issue_low) begin
            issue_low = item.issue[p];
          end
          if (item.issue[p] > issue_high) begin
            issue_high = item.issue[p];
          end
        end
      end
      if (dequeue_high < issue_low) begin
        release_flow(item.core, item.slot, item.accepted);
      end else if (dequeue_low > issue_high) begin
        dropped_releases++;
      end else begin
        return $sformatf("release of flow %0d by core %0d accepted in cycle %0d issues in cycles %0d to %0d, the dequeue of the core's request in cycles %0d to %0d, so the bench cannot order them",
                         item.slot, item.core, item.accepted, issue_low, issue_high, dequeue_low, dequeue_high);
      end
      return "";
    endfunction

    // Drop the held releases of a core once settled
    function void forget_releases(int core);
      held_release_t keep[$];
      for (int i = 0; i < held.size(); i++) begin
        if (held[i].core != core) begin
          keep.push_back(held[i]);
        end
      end
      held = keep;
    endfunction

    // Add accepted at add_*
    function void on_add(int op, int slot, logic [EVENT_BITS-1:0] data, longint now);
      longint index;
      event_t item;
      index = add_count;
      add_count++;
      add_time.push_back(now);
      case (op)
        int'(ADD_EVENT): begin
          if (!bound[slot] && events[slot].size() == 0) begin
            entry_low[slot] = index;
            ready_since[slot] = now;
          end
          item.desc = data[DESC_BITS-1:0];
          item.cost = int'(data[EVENT_BITS-1:DESC_BITS]);
          item.accepted = now;
          events[slot].push_back(item);
          stored++;
        end
        int'(ADD_FLOW_CLASS): begin
          if (int'(data[3:0]) < NUM_CLASSES) begin
            write_index[slot].push_back(index);
            write_class[slot].push_back(int'(data[3:0]));
          end
        end
        int'(ADD_QUANTUM): begin
          if (int'(data[3:0]) < NUM_CLASSES) begin
            quantum_write_t write;
            write.class_number = int'(data[3:0]);
            write.value = raised_quantum(int'(data[20:4]));
            write.accepted = now;
            write.issue = quantum_slot.exists(now) ? quantum_slot[now] : -1;
            quantum_pending.push_back(write);
          end
          if (quantum_slot.exists(now)) begin
            quantum_slot.delete(now);
          end
        end
        default: begin
        end
      endcase
    endfunction

    // Request accepted at req_*
    function string on_request(int core, int set, longint now);
      if (request_open[core]) begin
        return $sformatf("bench sent a second request for core %0d", core);
      end
      request_open[core] = 1;
      request_set[core] = set;
      request_time[core] = now;
      return "";
    endfunction

    // Apply the quantum writes that issued before a D slot in [low, high], and return the classes
    // whose write may have issued on either side of it. Writes issue in the order they are taken.
    function int settle_quanta(longint low, longint high);
      int unsure;
      unsure = 0;
      while (quantum_pending.size() > 0) begin
        longint last;
        bit waiting;

        // Move the bound past each spell of link-store pressure, since the write waits behind
        // adds that wait for a free entry
        last = quantum_pending[0].issue;
        waiting = 0;
        if (last < 0) begin
          last = quantum_pending[0].accepted + ENTRY_LAG;
          for (int i = 0; i < pressure_start.size(); i++) begin
            if (pressure_start[i] <= last && pressure_end[i] >= quantum_pending[0].accepted) begin
              waiting |= pressure_open && i == pressure_start.size() - 1;
              last = (pressure_end[i] + ENTRY_LAG > last) ? pressure_end[i] + ENTRY_LAG : last;
            end
          end
        end
        if (waiting || last >= low) begin
          break;
        end
        quantum[quantum_pending[0].class_number] = quantum_pending[0].value;
        void'(quantum_pending.pop_front());
      end
      for (int i = 0; i < quantum_pending.size(); i++) begin
        longint first;
        first = (quantum_pending[i].issue >= 0) ? quantum_pending[i].issue : quantum_pending[i].accepted + 1;
        if (first <= high) begin
          unsure |= 1 << quantum_pending[i].class_number;
        end
      end
      return unsure;
    endfunction

    function bit drr_positive(int eligible);
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (eligible[c] && deficit[c] > 0) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Pick a class as the deficit round robin must
    function int drr_pick(int eligible);
      for (int i = 0; i < NUM_CLASSES; i++) begin
        int c;
        c = (pointer + i) % NUM_CLASSES;
        if (eligible[c] && deficit[c] > 0) begin
          return c;
        end
      end
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (eligible[c]) begin
          deficit[c] += quantum[c];
        end
      end
      for (int i = 1; i <= NUM_CLASSES; i++) begin
        int c;
        c = (pointer + i) % NUM_CLASSES;
        if (eligible[c]) begin
          return c;
        end
      end
      return -1;
    endfunction

    // Class the deficit round robin would pick now, without changing its state
    function int drr_peek(int eligible);
      for (int i = 0; i < NUM_CLASSES; i++) begin
        int c;
        c = (pointer + i) % NUM_CLASSES;
        if (eligible[c] && deficit[c] > 0) begin
          return c;
        end
      end
      for (int i = 1; i <= NUM_CLASSES; i++) begin
        int c;
        c = (pointer + i) % NUM_CLASSES;
        if (eligible[c]) begin
          return c;
        end
      end
      return -1;
    endfunction

    // Grant or miss taken at gnt_*, whose D slot ran in [decided, dequeue]
    function string on_grant(bit miss, int core, int slot, logic [DESC_BITS-1:0] desc,
                             longint now, longint decided, longint dequeue, int sure, int maybe,
                             string miss_error);
      int set;
      int classes;
      int picked;
      int unsure;
      event_t head;

      if (!request_open[core]) begin
        return $sformatf("%s for core %0d, which has no request outstanding",
                         miss ? "miss" : "grant", core);
      end
      set = request_set[core];
      request_open[core] = 0;

      // Judge a miss
      if (miss) begin
        if (slot != 0 || desc != 0) begin
          return $sformatf("miss for core %0d carries slot %0d descriptor %h", core, slot, desc);
        end
        if (miss_error != "") begin
          return miss_error;
        end
        miss_count++;
        return "";
      end

      // Judge a grant
      if (core_flow[core] >= 0) begin
        return $sformatf("grant to core %0d, which is bound to flow %0d", core, core_flow[core]);
      end
      if (bound[slot]) begin
        return $sformatf("grant of flow %0d to core %0d while it is bound to core %0d", slot, core, owner[slot]);
      end
      if (events[slot].size() == 0) begin
        return $sformatf("grant of flow %0d to core %0d, which has no queued event", slot, core);
      end
      head = events[slot][0];
      if (head.desc != desc) begin
        return $sformatf("grant of flow %0d to core %0d carries descriptor %h, oldest queued is %h",
                         slot, core, desc, head.desc);
      end
      classes = entry_classes(slot) & set;
      if (classes == 0) begin
        return $sformatf("grant of flow %0d (class mask %h) to core %0d outside its set %h",
                         slot, entry_classes(slot), core, set);
      end

      // Follow the deficit round robin while its inputs are known
      unsure = settle_quanta(decided, dequeue);
      if (drr_exact) begin
        if (sure != maybe) begin
          drr_exact = 0;
          drr_lost = $sformatf("cycle %0d, eligible classes unknown (sure %h, maybe %h)", now, sure, maybe);
        end else if ((unsure & sure) != 0 && !drr_positive(sure)) begin
          drr_exact = 0;
          drr_lost = $sformatf("cycle %0d, refill with a quantum write in flight (classes %h)", now, unsure & sure);
        end else begin
          picked = drr_pick(sure);
          if (picked < 0 || !classes[picked]) begin
            return $sformatf("grant of flow %0d (class mask %h) to core %0d, but the deficit round robin picks class %0d (eligible %h)",
                             slot, classes, core, picked, sure);
          end
          pointer = picked;
          deficit[picked] -= head.cost;
          classes = 1 << picked;
          drr_checked++;
        end
      end

      // Bind the flow
      void'(events[slot].pop_front());
      stored--;
      bound[slot] = 1;
      owner[slot] = core;
      core_flow[core] = slot;
      popped_classes[slot] = classes;
      ready_since[slot] = -1;
      grant_count++;
      if (one_class(classes)) begin
        picked = class_index(classes);
        service[picked] = service[picked] + head.cost;
        class_grants[picked] = class_grants[picked] + 1;
      end
      return "";
    endfunction

    function int bound_flows();
      int count;
      count = 0;
      for (int f = 0; f < NUM_SLOTS; f++) begin
        if (bound[f]) begin
          count++;
        end
      end
      return count;
    endfunction

    function int open_requests();
      int count;
      count = 0;
      for (int c = 0; c < NUM_CORES; c++) begin
        if (request_open[c]) begin
          count++;
        end
      end
      return count;
    endfunction

  endclass

  // Earliest time the D slot of an output can have run
  function automatic longint decided_after(sch_shard_scoreboard board, int core, longint decided);
    if (decided < board.request_time[core] + 1) begin
      return board.request_time[core] + 1;
    end
    return decided;
  endfunction

  // Settle the releases a core sent while its request was open, in acceptance order
  function automatic string settle_releases(sch_shard_scoreboard board, int core,
                                            longint dequeue_low, longint dequeue_high);
    string error;
    for (int i = 0; i < board.held.size(); i++) begin
      if (board.held[i].core == core) begin
        error = board.settle_release(i, dequeue_low, dequeue_high);
        if (error != "") begin
          return error;
        end
      end
    end
    board.forget_releases(core);
    return "";
  endfunction

  // Explain a miss that the specification does not allow
  function automatic string miss_error(sch_shard_scoreboard board, int core);
    int set;
    longint asked;
    set = board.request_set[core];
    asked = board.request_time[core];
    for (int f = 0; f < NUM_SLOTS; f++) begin
      if (board.surely_listed(f, asked) && (board.entry_classes(f) & ~set) == 0) begin
        return $sformatf("miss for core %0d (set %h) while flow %0d of class mask %h has been ready since cycle %0d",
                         core, set, f, board.entry_classes(f), board.ready_since[f]);
      end
    end
    return "";
  endfunction

  // Classes of the set surely and maybe listed when the D slot ran
  function automatic void eligible_classes(sch_shard_scoreboard board, int set, longint decided,
                                           output int sure, output int maybe);
    int mask[NUM_SLOTS];
    bit listed[NUM_SLOTS];
    bit present[NUM_SLOTS];
    for (int f = 0; f < NUM_SLOTS; f++) begin
      present[f] = board.maybe_listed(f);
      mask[f] = board.entry_classes(f);
      listed[f] = board.surely_listed(f, decided);
    end
    sure = 0;
    maybe = 0;
    for (int f = 0; f < NUM_SLOTS; f++) begin
      if (present[f]) begin
        maybe |= mask[f] & set;
        if (listed[f] && one_class(mask[f])) begin
          sure |= mask[f] & set;
        end
      end
    end
  endfunction

  // Expected class status once every op has settled. A flow whose oldest event may still wait
  // for a free link-store entry may not have joined its list or parked its class yet.
  function automatic void expected_status(sch_shard_scoreboard board, longint now,
                                          output int ready_known, output int ready_value,
                                          output int parked_known, output int parked_value);
    int mask[NUM_SLOTS];
    bit issued[NUM_SLOTS];
    int ready_sure;
    int ready_maybe;
    int parked_sure;
    int parked_maybe;
    for (int f = 0; f < NUM_SLOTS; f++) begin
      mask[f] = board.entry_classes(f);
      issued[f] = board.surely_issued(f, now);
    end
    ready_sure = 0;
    ready_maybe = 0;
    parked_sure = 0;
    parked_maybe = 0;
    for (int f = 0; f < NUM_SLOTS; f++) begin
      if (board.events[f].size() > 0 && !board.bound[f]) begin
        ready_maybe |= mask[f];
        if (one_class(mask[f]) && issued[f]) begin
          ready_sure |= mask[f];
        end
      end
      if (board.events[f].size() > 0 && board.bound[f]) begin
        parked_maybe |= board.popped_classes[f];
        if (one_class(board.popped_classes[f]) && issued[f]) begin
          parked_sure |= board.popped_classes[f];
        end
      end
    end
    ready_known = (ready_sure | ~ready_maybe) & ALL_CLASSES;
    ready_value = ready_sure;
    parked_known = (parked_sure | ~parked_maybe) & ALL_CLASSES;
    parked_value = parked_sure;
  endfunction

endpackage
