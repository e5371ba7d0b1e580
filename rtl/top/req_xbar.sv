// Request crossbar and core table

module req_xbar
  import sch_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          top_ready,

  // Core request links
  input  logic [NUM_LINKS-1:0]                          core_req_valid,
  output logic [NUM_LINKS-1:0]                          core_req_ready,
  input  logic [NUM_LINKS-1:0][LINK_CORE_BITS-1:0]      core_req_core,

  // Class sets
  input  logic [NUM_CORES-1:0][NUM_CLASSES-1:0]         class_set,

  // Shard request ports
  output logic [NUM_SHARDS-1:0]                         req_valid,
  input  logic [NUM_SHARDS-1:0]                         req_ready,
  output logic [NUM_SHARDS-1:0][CORE_BITS-1:0]          req_core,
  output logic [NUM_SHARDS-1:0][NUM_CLASSES-1:0]        req_set,
  input  logic [NUM_SHARDS-1:0][NUM_CLASSES-1:0]        cls_ready,
  input  logic [NUM_SHARDS-1:0][NUM_CLASSES-1:0]        cls_parked,

  // Accepted releases
  input  logic [NUM_LINKS-1:0]                          release_valid,
  input  logic [NUM_LINKS-1:0][LINK_CORE_BITS-1:0]      release_core,

  // Grants passed to the link registers
  input  logic [NUM_LINKS-1:0]                          grant_valid,
  input  logic [NUM_LINKS-1:0][LINK_CORE_BITS-1:0]      grant_core,
  input  logic [NUM_LINKS-1:0][FLOW_BITS-1:0]           grant_flow,

  // Misses consumed at the grant queues
  input  logic [NUM_SHARDS-1:0]                         miss_valid,
  input  logic [NUM_SHARDS-1:0][CORE_BITS-1:0]          miss_core,

  // Answers arriving from the shards
  input  logic [NUM_SHARDS-1:0]                         answer_valid,
  input  logic [NUM_SHARDS-1:0][CORE_BITS-1:0]          answer_core,

  // Table view for the release check
  output logic [NUM_CORES-1:0]                          core_bound,
  output logic [NUM_CORES-1:0][FLOW_BITS-1:0]           core_flow
);

  localparam int NUM_GROUPS = 4;
  localparam int GROUP_SIZE = 16;
  localparam int GROUP_BITS = 4;

  localparam logic [1:0] CORE_IDLE = 2'd0;
  localparam logic [1:0] CORE_WAITING = 2'd1;
  localparam logic [1:0] CORE_SENT = 2'd2;
  localparam logic [1:0] CORE_BOUND = 2'd3;

  // Core table
  logic [NUM_CORES-1:0][1:0] core_state;
  logic [NUM_CORES-1:0]      core_pending;

  // Request input registers
  logic [NUM_LINKS-1:0]                     request_valid;
  logic [NUM_LINKS-1:0][LINK_CORE_BITS-1:0] request_core;

  // Shard status registers
  logic [NUM_SHARDS-1:0][NUM_CLASSES-1:0] ready_classes;
  logic [NUM_SHARDS-1:0][NUM_CLASSES-1:0] parked_classes;
  logic [NUM_CLASSES-1:0]                 ready_anywhere;
  logic [NUM_SHARDS-1:0]                  parked_busy;
  logic [NUM_SHARDS-1:0][CORE_BITS-1:0]   parked_core;

  // Group rotation and picks
  logic [1:0]                                 phase;
  logic [NUM_GROUPS-1:0][GROUP_BITS-1:0]      group_pointer;
  logic [NUM_GROUPS-1:0]                      group_valid;
  logic [NUM_GROUPS-1:0]                      group_parked;
  logic [NUM_GROUPS-1:0][GROUP_BITS-1:0]      group_index;
  logic [NUM_GROUPS-1:0][NUM_CLASSES-1:0]     group_set;
  logic [NUM_GROUPS-1:0]                      group_commit;
  logic [NUM_SHARDS-1:0]                      shard_open;
  logic [NUM_SHARDS-1:0][1:0]                 shard_group;

  // Find the first set bit at or after a start position
  function automatic logic [GROUP_BITS:0] rotate_pick(input logic [GROUP_SIZE-1:0] want,
                                                      input logic [GROUP_BITS-1:0] start);
    logic [GROUP_SIZE-1:0] upper;
    logic                  found;
    logic [GROUP_BITS-1:0] index;
    upper = want & ~((GROUP_SIZE'(1) << start) - 1'b1);
    found = 1'b0;
    index = '0;
    for (int bit_index = GROUP_SIZE - 1; bit_index >= 0; bit_index--) begin
      if (want[bit_index]) begin
        found = 1'b1;
        index = GROUP_BITS'(bit_index);
      end
    end
    for (int bit_index = GROUP_SIZE - 1; bit_index >= 0; bit_index--) begin
      if (upper[bit_index]) begin
        index = GROUP_BITS'(bit_index);
      end
    end
    return {found, index};
  endfunction

  // Find which shards can take a request
  assign shard_open = ~req_valid | req_ready;

  // Map each shard to its group this cycle
  always_comb begin
    for (int shard = 0; shard < NUM_SHARDS; shard++) begin
      shard_group[shard] = 2'(shard) + phase;
    end
  end

  // Pick one waiting core in each group
  // Group g is offered to shard (g - phase) mod 4, so no core is offered to two shards at once.
  for (genvar group = 0; group < NUM_GROUPS; group++) begin : g_group
    logic [1:0]            shard;
    logic [GROUP_SIZE-1:0] waiting;
    logic [GROUP_SIZE-1:0][NUM_CLASSES-1:0] member_set;
    logic [GROUP_SIZE-1:0] meets_ready;
    logic [GROUP_SIZE-1:0] meets_ready_anywhere;
    logic [GROUP_SIZE-1:0] meets_parked;
    logic [GROUP_BITS:0]   ready_pick;
    logic [GROUP_BITS:0]   parked_pick;

    assign shard = 2'(group) - phase;

    always_comb begin
      for (int member = 0; member < GROUP_SIZE; member++) begin
        waiting[member] = core_state[GROUP_SIZE * group + member] == CORE_WAITING;
        member_set[member] = class_set[GROUP_SIZE * group + member];
        meets_ready[member] = waiting[member] &&
                              (member_set[member] & ready_classes[shard]) != '0;
        // Hold a core for a parked class only when no class of its set is ready at any shard
        meets_ready_anywhere[member] = (member_set[member] & ready_anywhere) != '0;
        meets_parked[member] = waiting[member] && !parked_busy[shard] &&
                               !meets_ready_anywhere[member] &&
                               (member_set[member] & parked_classes[shard]) != '0;
      end
    end

    assign ready_pick = rotate_pick(meets_ready, group_pointer[group]);
    assign parked_pick = rotate_pick(meets_parked, group_pointer[group]);

    assign group_parked[group] = !ready_pick[GROUP_BITS];
    assign group_valid[group] = ready_pick[GROUP_BITS] || parked_pick[GROUP_BITS];
    assign group_index[group] = ready_pick[GROUP_BITS] ? ready_pick[GROUP_BITS-1:0] :
                                                         parked_pick[GROUP_BITS-1:0];
    assign group_set[group] = member_set[group_index[group]];
    assign group_commit[group] = group_valid[group] && shard_open[shard];
  end

  // Collect the events of each core
  logic [NUM_CORES-1:0] request_hit;
  logic [NUM_CORES-1:0] release_hit;
  logic [NUM_CORES-1:0] grant_hit;
  logic [NUM_CORES-1:0] miss_hit;
  logic [NUM_CORES-1:0] pick_hit;

  always_comb begin
    for (int core = 0; core < NUM_CORES; core++) begin
      request_hit[core] = request_valid[core / 8] &&
                          request_core[core / 8] == LINK_CORE_BITS'(core % 8);
      release_hit[core] = release_valid[core / 8] &&
                          release_core[core / 8] == LINK_CORE_BITS'(core % 8);
      grant_hit[core] = grant_valid[core / 8] &&
                        grant_core[core / 8] == LINK_CORE_BITS'(core % 8);
      miss_hit[core] = 1'b0;
      for (int shard = 0; shard < NUM_SHARDS; shard++) begin
        miss_hit[core] = miss_hit[core] ||
                         (miss_valid[shard] && miss_core[shard] == CORE_BITS'(core));
      end
      pick_hit[core] = group_commit[core / GROUP_SIZE] &&
                       group_index[core / GROUP_SIZE] == GROUP_BITS'(core % GROUP_SIZE);
    end
  end

  // Update the core table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= '0;
      core_pending <= '0;
      core_flow <= '0;
    end else begin
      for (int core = 0; core < NUM_CORES; core++) begin
        unique case (core_state[core])
          CORE_IDLE: begin
            if (request_hit[core]) begin
              core_state[core] <= CORE_WAITING;
            end
          end
          CORE_WAITING: begin
            if (pick_hit[core]) begin
              core_state[core] <= CORE_SENT;
            end
          end
          CORE_SENT: begin
            if (grant_hit[core]) begin
              core_state[core] <= CORE_BOUND;
              core_flow[core] <= grant_flow[core / 8];
            end else if (miss_hit[core]) begin
              core_state[core] <= CORE_WAITING;
            end
          end
          CORE_BOUND: begin
            if (release_hit[core]) begin
              core_state[core] <= (request_hit[core] || core_pending[core]) ? CORE_WAITING :
                                                                               CORE_IDLE;
              core_pending[core] <= 1'b0;
            end else if (request_hit[core]) begin
              core_pending[core] <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int core = 0; core < NUM_CORES; core++) begin
      core_bound[core] = core_state[core] == CORE_BOUND;
    end
  end

  // Register requests and shard status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_req_ready <= '0;
      request_valid <= '0;
      request_core <= '0;
      ready_classes <= '0;
      parked_classes <= '0;
      ready_anywhere <= '0;
      phase <= '0;
    end else begin
      core_req_ready <= {NUM_LINKS{top_ready}};
      request_valid <= core_req_valid & core_req_ready;
      request_core <= core_req_core;
      ready_classes <= cls_ready;
      parked_classes <= cls_parked;
      // Take the union from the shard ports, so that it keeps step with ready_classes
      ready_anywhere <= cls_ready[0] | cls_ready[1] | cls_ready[2] | cls_ready[3];
      phase <= phase + 1'b1;
    end
  end

  // Load the shard request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      req_core <= '0;
      req_set <= '0;
      parked_busy <= '0;
      parked_core <= '0;
      group_pointer <= '0;
    end else begin
      for (int shard = 0; shard < NUM_SHARDS; shard++) begin
        if (group_commit[shard_group[shard]]) begin
          req_valid[shard] <= 1'b1;
          req_core[shard] <= {shard_group[shard], group_index[shard_group[shard]]};
          req_set[shard] <= group_set[shard_group[shard]];
        end else if (req_ready[shard]) begin
          req_valid[shard] <= 1'b0;
        end
        if (group_commit[shard_group[shard]] && group_parked[shard_group[shard]]) begin
          parked_busy[shard] <= 1'b1;
          parked_core[shard] <= {shard_group[shard], group_index[shard_group[shard]]};
        end else if (answer_valid[shard] && answer_core[shard] == parked_core[shard]) begin
          parked_busy[shard] <= 1'b0;
        end
      end
      for (int group = 0; group < NUM_GROUPS; group++) begin
        if (group_commit[group]) begin
          group_pointer[group] <= group_index[group] + 1'b1;
        end
      end
    end
  end

endmodule
