// Ingress dispatch

module ing_dispatch
  import sch_pkg::*;
(
  input  logic                                                      clk,
  input  logic                                                      rst_n,

  // Queue heads of both links
  input  logic [NUM_NIC_LINKS-1:0][NUM_SHARDS-1:0]                 head_valid,
  input  logic [NUM_NIC_LINKS-1:0][NUM_SHARDS-1:0][1:0]            head_op,
  input  logic [NUM_NIC_LINKS-1:0][NUM_SHARDS-1:0][SLOT_BITS-1:0]  head_slot,
  input  logic [NUM_NIC_LINKS-1:0][NUM_SHARDS-1:0][EVENT_BITS-1:0] head_data,
  output logic [NUM_NIC_LINKS-1:0][NUM_SHARDS-1:0]                 head_take,

  // Shard add ports
  output logic [NUM_SHARDS-1:0]                                     add_valid,
  input  logic [NUM_SHARDS-1:0]                                     add_ready,
  output logic [NUM_SHARDS-1:0][1:0]                                add_op,
  output logic [NUM_SHARDS-1:0][SLOT_BITS-1:0]                      add_slot,
  output logic [NUM_SHARDS-1:0][EVENT_BITS-1:0]                     add_data
);

  logic [NUM_SHARDS-1:0] last_link;
  logic [NUM_SHARDS-1:0] pick_link;
  logic [NUM_SHARDS-1:0] pick_valid;
  logic [NUM_SHARDS-1:0] commit;
  logic [NUM_SHARDS-1:0] out_free;

  // Skid registers
  logic [NUM_SHARDS-1:0]                 skid_valid;
  logic [NUM_SHARDS-1:0][1:0]            skid_op;
  logic [NUM_SHARDS-1:0][SLOT_BITS-1:0]  skid_slot;
  logic [NUM_SHARDS-1:0][EVENT_BITS-1:0] skid_data;

  // Pick a link for each shard
  // Link 1 wins when only it has a word or when link 0 was served last. A word is taken from a
  // link only while the skid register is empty, so add_ready from the shard never reaches the
  // link queues in the same cycle.
  always_comb begin
    for (int shard = 0; shard < NUM_SHARDS; shard++) begin
      pick_valid[shard] = head_valid[0][shard] || head_valid[1][shard];
      pick_link[shard] = head_valid[1][shard] && (!head_valid[0][shard] || !last_link[shard]);
      commit[shard] = pick_valid[shard] && !skid_valid[shard];
      out_free[shard] = !add_valid[shard] || add_ready[shard];
      head_take[0][shard] = commit[shard] && !pick_link[shard];
      head_take[1][shard] = commit[shard] && pick_link[shard];
    end
  end

  // Load the add and skid registers
  // The skid register takes the word that arrives while the add register is stalled, and passes
  // it on before any newer word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_link <= '0;
      add_valid <= '0;
      add_op <= '0;
      add_slot <= '0;
      add_data <= '0;
      skid_valid <= '0;
      skid_op <= '0;
      skid_slot <= '0;
      skid_data <= '0;
    end else begin
      for (int shard = 0; shard < NUM_SHARDS; shard++) begin
        if (commit[shard]) begin
          last_link[shard] <= pick_link[shard];
        end
        if (out_free[shard] && skid_valid[shard]) begin
          add_valid[shard] <= 1'b1;
          add_op[shard] <= skid_op[shard];
          add_slot[shard] <= skid_slot[shard];
          add_data[shard] <= skid_data[shard];
          skid_valid[shard] <= 1'b0;
        end else if (out_free[shard] && commit[shard]) begin
          add_valid[shard] <= 1'b1;
          add_op[shard] <= head_op[pick_link[shard]][shard];
          add_slot[shard] <= head_slot[pick_link[shard]][shard];
          add_data[shard] <= head_data[pick_link[shard]][shard];
        end else if (out_free[shard]) begin
          add_valid[shard] <= 1'b0;
        end else if (commit[shard]) begin
          skid_valid[shard] <= 1'b1;
          skid_op[shard] <= head_op[pick_link[shard]][shard];
          skid_slot[shard] <= head_slot[pick_link[shard]][shard];
          skid_data[shard] <= head_data[pick_link[shard]][shard];
        end
      end
    end
  end

endmodule
