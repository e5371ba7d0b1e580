// Grant crossbar

module gnt_xbar
  import sch_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // Shard grant ports
  input  logic [NUM_SHARDS-1:0]                     gnt_valid,
  output logic [NUM_SHARDS-1:0]                     gnt_ready,
  input  logic [NUM_SHARDS-1:0]                     gnt_miss,
  input  logic [NUM_SHARDS-1:0][CORE_BITS-1:0]      gnt_core,
  input  logic [NUM_SHARDS-1:0][SLOT_BITS-1:0]      gnt_slot,
  input  logic [NUM_SHARDS-1:0][DESC_BITS-1:0]      gnt_desc,

  // Core grant links
  output logic [NUM_LINKS-1:0]                      core_gnt_valid,
  input  logic [NUM_LINKS-1:0]                      core_gnt_ready,
  output logic [NUM_LINKS-1:0][LINK_CORE_BITS-1:0]  core_gnt_core,
  output logic [NUM_LINKS-1:0][FLOW_BITS-1:0]       core_gnt_flow,
  output logic [NUM_LINKS-1:0][DESC_BITS-1:0]       core_gnt_desc,

  // Core table updates
  output logic [NUM_LINKS-1:0]                      grant_valid,
  output logic [NUM_LINKS-1:0][LINK_CORE_BITS-1:0]  grant_core,
  output logic [NUM_LINKS-1:0][FLOW_BITS-1:0]       grant_flow,
  output logic [NUM_SHARDS-1:0]                     miss_valid,
  output logic [NUM_SHARDS-1:0][CORE_BITS-1:0]      miss_core,
  output logic [NUM_SHARDS-1:0]                     answer_valid,
  output logic [NUM_SHARDS-1:0][CORE_BITS-1:0]      answer_core
);

  typedef struct packed {
    logic                 miss;
    logic [CORE_BITS-1:0] core;
    logic [SLOT_BITS-1:0] slot;
    logic [DESC_BITS-1:0] desc;
  } answer_t;

  // Shard input registers
  logic    [NUM_SHARDS-1:0] input_valid;
  answer_t [NUM_SHARDS-1:0] input_answer;

  // Two-entry queues, entry 0 is the head
  logic    [NUM_SHARDS-1:0][1:0] queue_fill;
  logic    [NUM_SHARDS-1:0][1:0] queue_fill_next;
  answer_t [NUM_SHARDS-1:0]      queue_head;
  answer_t [NUM_SHARDS-1:0]      queue_tail;

  logic [NUM_SHARDS-1:0] drain;
  logic [NUM_SHARDS-1:0] input_valid_next;
  logic [NUM_SHARDS-1:0] head_valid;
  logic [NUM_SHARDS-1:0] miss_pop;
  logic [NUM_SHARDS-1:0] grant_pop;
  logic [NUM_SHARDS-1:0] pop;

  // Link round robin
  logic [NUM_LINKS-1:0][1:0]            link_pointer;
  logic [NUM_LINKS-1:0][NUM_SHARDS-1:0] link_want;
  logic [NUM_LINKS-1:0]                 link_any;
  logic [NUM_LINKS-1:0][1:0]            link_shard;
  logic [NUM_LINKS-1:0]                 link_load;
  logic [NUM_LINKS-1:0]                 out_free;

  // Link skid registers
  logic [NUM_LINKS-1:0]                     skid_valid;
  logic [NUM_LINKS-1:0][LINK_CORE_BITS-1:0] skid_core;
  logic [NUM_LINKS-1:0][FLOW_BITS-1:0]      skid_flow;
  logic [NUM_LINKS-1:0][DESC_BITS-1:0]      skid_desc;

  // Move answers from the input registers into the queues
  always_comb begin
    for (int shard = 0; shard < NUM_SHARDS; shard++) begin
      head_valid[shard] = queue_fill[shard] != 2'd0;
      drain[shard] = input_valid[shard] && queue_fill[shard] != 2'd2;
      miss_pop[shard] = head_valid[shard] && queue_head[shard].miss;
    end
  end

  // Pick a shard for each cluster link
  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      for (int shard = 0; shard < NUM_SHARDS; shard++) begin
        link_want[link][shard] = head_valid[shard] && !queue_head[shard].miss &&
                                 queue_head[shard].core[CORE_BITS-1:LINK_CORE_BITS] ==
                                 (CORE_BITS - LINK_CORE_BITS)'(link);
      end
      link_any[link] = link_want[link] != '0;
      link_shard[link] = link_pointer[link];
      for (int step = NUM_SHARDS - 1; step >= 0; step--) begin
        if (link_want[link][2'(link_pointer[link] + 2'(step))]) begin
          link_shard[link] = 2'(link_pointer[link] + 2'(step));
        end
      end
      link_load[link] = link_any[link] && !skid_valid[link];
      out_free[link] = !core_gnt_valid[link] || core_gnt_ready[link];
    end
  end

  // Pop the queue heads
  always_comb begin
    for (int shard = 0; shard < NUM_SHARDS; shard++) begin
      grant_pop[shard] = 1'b0;
      for (int link = 0; link < NUM_LINKS; link++) begin
        grant_pop[shard] = grant_pop[shard] || (link_load[link] && link_shard[link] == 2'(shard));
      end
      pop[shard] = miss_pop[shard] || grant_pop[shard];
      queue_fill_next[shard] = queue_fill[shard] + 2'(drain[shard]) - 2'(pop[shard]);
      input_valid_next[shard] = gnt_ready[shard] ? gnt_valid[shard] :
                                                   input_valid[shard] && !drain[shard];
    end
  end

  // Take shard answers and advance the queues
  // Ready stays high only while the input register is sure to drain next cycle, so an answer
  // taken at the port never meets a full input register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_ready <= '0;
      input_valid <= '0;
      input_answer <= '0;
      queue_fill <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      for (int shard = 0; shard < NUM_SHARDS; shard++) begin
        gnt_ready[shard] <= !(input_valid_next[shard] && queue_fill_next[shard] == 2'd2);
        input_valid[shard] <= input_valid_next[shard];
        if (gnt_ready[shard]) begin
          input_answer[shard] <= {gnt_miss[shard], gnt_core[shard], gnt_slot[shard],
                                  gnt_desc[shard]};
        end
        queue_fill[shard] <= queue_fill_next[shard];
        if (pop[shard] && queue_fill[shard] == 2'd2) begin
          queue_head[shard] <= queue_tail[shard];
        end
        if (drain[shard]) begin
          if (queue_fill[shard] - 2'(pop[shard]) == 2'd0) begin
            queue_head[shard] <= input_answer[shard];
          end else begin
            queue_tail[shard] <= input_answer[shard];
          end
        end
      end
    end
  end

  // Load the link output and skid registers
  // A grant is taken from the queues only while the link's skid register is empty, so
  // core_gnt_ready loads the link's registers and never reaches the queues or the core table.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_pointer <= '0;
      core_gnt_valid <= '0;
      core_gnt_core <= '0;
      core_gnt_flow <= '0;
      core_gnt_desc <= '0;
      skid_valid <= '0;
      skid_core <= '0;
      skid_flow <= '0;
      skid_desc <= '0;
    end else begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        if (link_load[link]) begin
          link_pointer[link] <= link_shard[link] + 1'b1;
        end
        if (!skid_valid[link]) begin
          skid_core[link] <= grant_core[link];
          skid_flow[link] <= grant_flow[link];
          skid_desc[link] <= queue_head[link_shard[link]].desc;
        end
        if (out_free[link]) begin
          skid_valid[link] <= 1'b0;
        end else if (link_load[link]) begin
          skid_valid[link] <= 1'b1;
        end
        if (out_free[link]) begin
          core_gnt_valid[link] <= skid_valid[link] || link_load[link];
          if (skid_valid[link]) begin
            core_gnt_core[link] <= skid_core[link];
            core_gnt_flow[link] <= skid_flow[link];
            core_gnt_desc[link] <= skid_desc[link];
          end else begin
            core_gnt_core[link] <= grant_core[link];
            core_gnt_flow[link] <= grant_flow[link];
            core_gnt_desc[link] <= queue_head[link_shard[link]].desc;
          end
        end
      end
    end
  end

  // Report table updates
  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      grant_valid[link] = link_load[link];
      grant_core[link] = queue_head[link_shard[link]].core[LINK_CORE_BITS-1:0];
      grant_flow[link] = {queue_head[link_shard[link]].slot, link_shard[link]};
    end
    for (int shard = 0; shard < NUM_SHARDS; shard++) begin
      miss_valid[shard] = miss_pop[shard];
      miss_core[shard] = queue_head[shard].core;
      answer_valid[shard] = input_valid[shard];
      answer_core[shard] = input_answer[shard].core;
    end
  end

  // Check that no answer is overwritten
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((input_valid & ~drain & gnt_ready) == '0);
    end
  end

endmodule
