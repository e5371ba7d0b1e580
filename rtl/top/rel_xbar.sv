// Release crossbar

module rel_xbar
  import sch_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      top_ready,

  // Core release links
  input  logic [NUM_LINKS-1:0]                      core_rel_valid,
  output logic [NUM_LINKS-1:0]                      core_rel_ready,
  input  logic [NUM_LINKS-1:0][LINK_CORE_BITS-1:0]  core_rel_core,
  input  logic [NUM_LINKS-1:0][FLOW_BITS-1:0]       core_rel_flow,

  // Core table
  input  logic [NUM_CORES-1:0]                      core_bound,
  input  logic [NUM_CORES-1:0][FLOW_BITS-1:0]       core_flow,
  output logic [NUM_LINKS-1:0]                      release_valid,
  output logic [NUM_LINKS-1:0][LINK_CORE_BITS-1:0]  release_core,

  // Shard release ports
  output logic [NUM_SHARDS-1:0]                     rel_valid,
  input  logic [NUM_SHARDS-1:0]                     rel_ready,
  output logic [NUM_SHARDS-1:0][CORE_BITS-1:0]      rel_core,
  output logic [NUM_SHARDS-1:0][SLOT_BITS-1:0]      rel_slot
);

  localparam int LINK_BITS = 3;
  localparam int LINK_SIZE = 8;

  // Release input registers
  logic [NUM_LINKS-1:0]                     taken_valid;
  logic [NUM_LINKS-1:0][LINK_CORE_BITS-1:0] taken_core;
  logic [NUM_LINKS-1:0][FLOW_BITS-1:0]      taken_flow;
  logic [NUM_LINKS-1:0]                     taken_leave;
  logic [NUM_LINKS-1:0]                     taken_valid_next;

  // Owner check
  logic [NUM_LINKS-1:0][LINK_SIZE-1:0]      owner_match;
  logic [NUM_LINKS-1:0]                     owner_ok;

  // Link holding registers
  logic [NUM_LINKS-1:0]                     hold_valid;
  logic [NUM_LINKS-1:0][LINK_CORE_BITS-1:0] hold_core;
  logic [NUM_LINKS-1:0][FLOW_BITS-1:0]      hold_flow;
  logic [NUM_LINKS-1:0]                     hold_taken;
  logic [NUM_LINKS-1:0]                     hold_valid_next;

  // Shard round robin
  logic [NUM_SHARDS-1:0][LINK_BITS-1:0]     shard_pointer;
  logic [NUM_SHARDS-1:0][NUM_LINKS-1:0]     shard_want;
  logic [NUM_SHARDS-1:0]                    shard_any;
  logic [NUM_SHARDS-1:0][LINK_BITS-1:0]     shard_link;
  logic [NUM_SHARDS-1:0]                    shard_load;

  // Check each registered release against the core table
  // A release that names the bound flow moves on only into an empty holding register, so the
  // table update never waits for a shard's rel_ready in the same cycle. Any other release is
  // dropped at once.
  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      for (int member = 0; member < LINK_SIZE; member++) begin
        owner_match[link][member] = core_bound[LINK_SIZE * link + member] &&
                              core_flow[LINK_SIZE * link + member] == taken_flow[link];
      end
      owner_ok[link] = owner_match[link][taken_core[link]];
      release_valid[link] = taken_valid[link] && owner_ok[link] && !hold_valid[link];
      release_core[link] = taken_core[link];
      taken_leave[link] = taken_valid[link] && (!owner_ok[link] || !hold_valid[link]);
      taken_valid_next[link] = (core_rel_valid[link] && core_rel_ready[link]) ||
                               (taken_valid[link] && !taken_leave[link]);
    end
  end

  // Pick a link for each shard
  always_comb begin
    for (int shard = 0; shard < NUM_SHARDS; shard++) begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        shard_want[shard][link] = hold_valid[link] && hold_flow[link][1:0] == 2'(shard);
      end
      shard_any[shard] = shard_want[shard] != '0;
      shard_link[shard] = shard_pointer[shard];
      for (int step = NUM_LINKS - 1; step >= 0; step--) begin
        if (shard_want[shard][LINK_BITS'(shard_pointer[shard] + LINK_BITS'(step))]) begin
          shard_link[shard] = LINK_BITS'(shard_pointer[shard] + LINK_BITS'(step));
        end
      end
      shard_load[shard] = shard_any[shard] && (!rel_valid[shard] || rel_ready[shard]);
    end
  end

  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      hold_taken[link] = 1'b0;
      for (int shard = 0; shard < NUM_SHARDS; shard++) begin
        hold_taken[link] = hold_taken[link] ||
                           (shard_load[shard] && shard_link[shard] == LINK_BITS'(link));
      end
      hold_valid_next[link] = release_valid[link] || (hold_valid[link] && !hold_taken[link]);
    end
  end

  // Register releases and hold accepted ones
  // Ready is 0 in the cycle after a transfer and while the input register still waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_rel_ready <= '0;
      taken_valid <= '0;
      taken_core <= '0;
      taken_flow <= '0;
      hold_valid <= '0;
      hold_core <= '0;
      hold_flow <= '0;
    end else begin
      core_rel_ready <= {NUM_LINKS{top_ready}} & ~taken_valid_next;
      taken_valid <= taken_valid_next;
      hold_valid <= hold_valid_next;
      for (int link = 0; link < NUM_LINKS; link++) begin
        if (core_rel_valid[link] && core_rel_ready[link]) begin
          taken_core[link] <= core_rel_core[link];
          taken_flow[link] <= core_rel_flow[link];
        end
        if (release_valid[link]) begin
          hold_core[link] <= taken_core[link];
          hold_flow[link] <= taken_flow[link];
        end
      end
    end
  end

  // Load the shard release registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shard_pointer <= '0;
      rel_valid <= '0;
      rel_core <= '0;
      rel_slot <= '0;
    end else begin
      for (int shard = 0; shard < NUM_SHARDS; shard++) begin
        if (shard_load[shard]) begin
          shard_pointer[shard] <= shard_link[shard] + 1'b1;
          rel_valid[shard] <= 1'b1;
          rel_core[shard] <= {shard_link[shard], hold_core[shard_link[shard]]};
          rel_slot[shard] <= hold_flow[shard_link[shard]][FLOW_BITS-1:2];
        end else if (rel_ready[shard]) begin
          rel_valid[shard] <= 1'b0;
        end
      end
    end
  end

endmodule
