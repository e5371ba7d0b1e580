// Scheduler top level

module auriga_sch
  import sch_pkg::*;
(
  input  logic                                  sched_clk,
  input  logic                                  bus_clk,
  input  logic                                  sched_rst_n,

  // Scan
  input  logic                                  scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]            scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]            scan_out,

  // Core request links
  input  logic [NUM_LINKS-1:0]                  core_req_valid,
  output logic [NUM_LINKS-1:0]                  core_req_ready,
  input  logic [NUM_LINKS*LINK_CORE_BITS-1:0]   core_req_core,

  // Core grant links
  output logic [NUM_LINKS-1:0]                  core_gnt_valid,
  input  logic [NUM_LINKS-1:0]                  core_gnt_ready,
  output logic [NUM_LINKS*LINK_CORE_BITS-1:0]   core_gnt_core,
  output logic [NUM_LINKS*FLOW_BITS-1:0]        core_gnt_flow,
  output logic [NUM_LINKS*DESC_BITS-1:0]        core_gnt_desc,

  // Core release links
  input  logic [NUM_LINKS-1:0]                  core_rel_valid,
  output logic [NUM_LINKS-1:0]                  core_rel_ready,
  input  logic [NUM_LINKS*LINK_CORE_BITS-1:0]   core_rel_core,
  input  logic [NUM_LINKS*FLOW_BITS-1:0]        core_rel_flow,

  // NIC ingress links
  input  logic [NUM_NIC_LINKS-1:0]              nic_valid,
  output logic [NUM_NIC_LINKS-1:0]              nic_ready,
  input  logic [NUM_NIC_LINKS*NIC_BITS-1:0]     nic_data,

  // Pass-through bus
  input  logic [PBUS_BITS-1:0]                  pbus_in,
  output logic [PBUS_BITS-1:0]                  pbus_out
);

  localparam int TOP_CHAINS = TOP_SCHED_CHAINS + TOP_BUS_CHAINS;

  // Resets
  logic sync_rst_n;
  logic shard_rst_n;
  logic top_rst_n;

  // Port handshake registers, before the reset mask
  logic [NUM_LINKS-1:0]     req_port_ready;
  logic [NUM_LINKS-1:0]     gnt_port_valid;
  logic [NUM_LINKS-1:0]     rel_port_ready;
  logic [NUM_NIC_LINKS-1:0] nic_port_ready;

  // Shard request ports
  logic [NUM_SHARDS-1:0]                  req_valid;
  logic [NUM_SHARDS-1:0]                  req_ready;
  logic [NUM_SHARDS-1:0][CORE_BITS-1:0]   req_core;
  logic [NUM_SHARDS-1:0][NUM_CLASSES-1:0] req_set;

  // Shard grant ports
  logic [NUM_SHARDS-1:0]                  gnt_valid;
  logic [NUM_SHARDS-1:0]                  gnt_ready;
  logic [NUM_SHARDS-1:0]                  gnt_miss;
  logic [NUM_SHARDS-1:0][CORE_BITS-1:0]   gnt_core;
  logic [NUM_SHARDS-1:0][SLOT_BITS-1:0]   gnt_slot;
  logic [NUM_SHARDS-1:0][DESC_BITS-1:0]   gnt_desc;

  // Shard release ports
  logic [NUM_SHARDS-1:0]                  rel_valid;
  logic [NUM_SHARDS-1:0]                  rel_ready;
  logic [NUM_SHARDS-1:0][CORE_BITS-1:0]   rel_core;
  logic [NUM_SHARDS-1:0][SLOT_BITS-1:0]   rel_slot;

  // Shard add ports
  logic [NUM_SHARDS-1:0]                  add_valid;
  logic [NUM_SHARDS-1:0]                  add_ready;
  logic [NUM_SHARDS-1:0][1:0]             add_op;
  logic [NUM_SHARDS-1:0][SLOT_BITS-1:0]   add_slot;
  logic [NUM_SHARDS-1:0][EVENT_BITS-1:0]  add_data;

  // Shard class status and scan
  logic [NUM_SHARDS-1:0][NUM_CLASSES-1:0]       cls_ready;
  logic [NUM_SHARDS-1:0][NUM_CLASSES-1:0]       cls_parked;
  logic [NUM_SHARDS-1:0][SHARD_SCAN_CHAINS-1:0] shard_scan_in;
  logic [NUM_SHARDS-1:0][SHARD_SCAN_CHAINS-1:0] shard_scan_out;

  // Ingress queue heads
  logic [NUM_NIC_LINKS-1:0][NUM_SHARDS-1:0]                 head_valid;
  logic [NUM_NIC_LINKS-1:0][NUM_SHARDS-1:0][1:0]            head_op;
  logic [NUM_NIC_LINKS-1:0][NUM_SHARDS-1:0][SLOT_BITS-1:0]  head_slot;
  logic [NUM_NIC_LINKS-1:0][NUM_SHARDS-1:0][EVENT_BITS-1:0] head_data;
  logic [NUM_NIC_LINKS-1:0][NUM_SHARDS-1:0]                 head_take;

  // Class-set writes and table
  logic [NUM_NIC_LINKS-1:0]                  set_valid;
  logic [NUM_NIC_LINKS-1:0]                  set_valid_next;
  logic [NUM_NIC_LINKS-1:0][CORE_BITS-1:0]   set_core;
  logic [NUM_NIC_LINKS-1:0][NUM_CLASSES-1:0] set_bits;
  logic [NUM_NIC_LINKS-1:0]                  set_accept;
  logic [NUM_NIC_LINKS-1:0]                  set_accept_next;
  logic [NUM_CORES-1:0][NUM_CLASSES-1:0]     class_set;

  // Core table traffic
  logic [NUM_CORES-1:0]                     core_bound;
  logic [NUM_CORES-1:0][FLOW_BITS-1:0]      core_flow;
  logic [NUM_LINKS-1:0]                     release_valid;
  logic [NUM_LINKS-1:0][LINK_CORE_BITS-1:0] release_core;
  logic [NUM_LINKS-1:0]                     grant_valid;
  logic [NUM_LINKS-1:0][LINK_CORE_BITS-1:0] grant_core;
  logic [NUM_LINKS-1:0][FLOW_BITS-1:0]      grant_flow;
  logic [NUM_SHARDS-1:0]                    miss_valid;
  logic [NUM_SHARDS-1:0][CORE_BITS-1:0]     miss_core;
  logic [NUM_SHARDS-1:0]                    answer_valid;
  logic [NUM_SHARDS-1:0][CORE_BITS-1:0]     answer_core;

  // Synchronize the scheduler reset
  rst_sync u_rst_sync (
    .clk        (sched_clk),
    .rst_n_async(sched_rst_n),
    .rst_n      (sync_rst_n)
  );

  // Register the shard reset once more
  always_ff @(posedge sched_clk) begin
    shard_rst_n <= sync_rst_n;
  end

  // Release the top together with the shards
  // The top stays in reset one cycle longer than the synchronizer output, so it never takes a
  // shard output from before the shard itself was reset.
  assign top_rst_n = sync_rst_n && shard_rst_n;

  // Close the ports in the first cycle of a reset
  // The handshake registers clear one edge after the synchronizer output falls, so until then the
  // synchronizer output masks them. A transfer in that cycle would otherwise be taken by logic that
  // the same edge clears.
  assign core_req_ready = req_port_ready & {NUM_LINKS{sync_rst_n}};
  assign core_gnt_valid = gnt_port_valid & {NUM_LINKS{sync_rst_n}};
  assign core_rel_ready = rel_port_ready & {NUM_LINKS{sync_rst_n}};
  assign nic_ready = nic_port_ready & {NUM_NIC_LINKS{sync_rst_n}};

  // Wait for every shard to finish its sweep
  logic [NUM_SHARDS-1:0] shard_seen;
  logic                  top_ready;

  always_ff @(posedge sched_clk) begin
    if (!top_rst_n) begin
      shard_seen <= '0;
      top_ready <= 1'b0;
    end else begin
      shard_seen <= shard_seen | add_ready;
      top_ready <= &shard_seen;
    end
  end

  // NIC ingress links
  ing_link u_ing0 (
    .clk            (sched_clk),
    .rst_n          (top_rst_n),
    .top_ready      (top_ready),
    .nic_valid      (nic_valid[0]),
    .nic_ready      (nic_port_ready[0]),
    .nic_data       (nic_data[0 +: NIC_BITS]),
    .set_valid      (set_valid[0]),
    .set_valid_next (set_valid_next[0]),
    .set_core       (set_core[0]),
    .set_bits       (set_bits[0]),
    .set_accept     (set_accept[0]),
    .set_accept_next(set_accept_next[0]),
    .head_valid     (head_valid[0]),
    .head_op        (head_op[0]),
    .head_slot      (head_slot[0]),
    .head_data      (head_data[0]),
    .head_take      (head_take[0])
  );

  ing_link u_ing1 (
    .clk            (sched_clk),
    .rst_n          (top_rst_n),
    .top_ready      (top_ready),
    .nic_valid      (nic_valid[1]),
    .nic_ready      (nic_port_ready[1]),
    .nic_data       (nic_data[NIC_BITS +: NIC_BITS]),
    .set_valid      (set_valid[1]),
    .set_valid_next (set_valid_next[1]),
    .set_core       (set_core[1]),
    .set_bits       (set_bits[1]),
    .set_accept     (set_accept[1]),
    .set_accept_next(set_accept_next[1]),
    .head_valid     (head_valid[1]),
    .head_op        (head_op[1]),
    .head_slot      (head_slot[1]),
    .head_data      (head_data[1]),
    .head_take      (head_take[1])
  );

  // Ingress dispatch
  ing_dispatch u_dispatch (
    .clk       (sched_clk),
    .rst_n     (top_rst_n),
    .head_valid(head_valid),
    .head_op   (head_op),
    .head_slot (head_slot),
    .head_data (head_data),
    .head_take (head_take),
    .add_valid (add_valid),
    .add_ready (add_ready),
    .add_op    (add_op),
    .add_slot  (add_slot),
    .add_data  (add_data)
  );

  // Class-set table
  cfg_dec u_cfg (
    .clk            (sched_clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .set_valid      (set_valid),
    .set_valid_next (set_valid_next),
    .set_core       (set_core),
    .set_bits       (set_bits),
    .set_accept     (set_accept),
    .set_accept_next(set_accept_next),
    .class_set      (class_set)
  );

  // Request crossbar and core table
  req_xbar u_req_xbar (
    .clk           (sched_clk),
    .rst_n         (top_rst_n),
    .top_ready     (top_ready),
    .core_req_valid(core_req_valid),
    .core_req_ready(req_port_ready),
    .core_req_core (core_req_core),
    .class_set     (class_set),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_core      (req_core),
    .req_set       (req_set),
    .cls_ready     (cls_ready),
    .cls_parked    (cls_parked),
    .release_valid (release_valid),
    .release_core  (release_core),
    .grant_valid   (grant_valid),
    .grant_core    (grant_core),
    .grant_flow    (grant_flow),
    .miss_valid    (miss_valid),
    .miss_core     (miss_core),
    .answer_valid  (answer_valid),
    .answer_core   (answer_core),
    .core_bound    (core_bound),
    .core_flow     (core_flow)
  );

  // Grant crossbar
  gnt_xbar u_gnt_xbar (
    .clk           (sched_clk),
    .rst_n         (top_rst_n),
    .gnt_valid     (gnt_valid),
    .gnt_ready     (gnt_ready),
    .gnt_miss      (gnt_miss),
    .gnt_core      (gnt_core),
    .gnt_slot      (gnt_slot),
    .gnt_desc      (gnt_desc),
    .core_gnt_valid(gnt_port_valid),
    .core_gnt_ready(core_gnt_ready),
    .core_gnt_core (core_gnt_core),
    .core_gnt_flow (core_gnt_flow),
    .core_gnt_desc (core_gnt_desc),
    .grant_valid   (grant_valid),
    .grant_core    (grant_core),
    .grant_flow    (grant_flow),
    .miss_valid    (miss_valid),
    .miss_core     (miss_core),
    .answer_valid  (answer_valid),
    .answer_core   (answer_core)
  );

  // Release crossbar
  rel_xbar u_rel_xbar (
    .clk           (sched_clk),
    .rst_n         (top_rst_n),
    .top_ready     (top_ready),
    .core_rel_valid(core_rel_valid),
    .core_rel_ready(rel_port_ready),
    .core_rel_core (core_rel_core),
    .core_rel_flow (core_rel_flow),
    .core_bound    (core_bound),
    .core_flow     (core_flow),
    .release_valid (release_valid),
    .release_core  (release_core),
    .rel_valid     (rel_valid),
    .rel_ready     (rel_ready),
    .rel_core      (rel_core),
    .rel_slot      (rel_slot)
  );

  // Pass-through bus
  pbus_pipe u_pbus (
    .bus_clk (bus_clk),
    .pbus_in (pbus_in),
    .pbus_out(pbus_out)
  );

  // Route the shard scan chains
  // The top's own chains read 0 until scan is stitched in the layout.
  assign shard_scan_in = scan_in[TOP_SCAN_CHAINS-1:TOP_CHAINS];
  assign scan_out = {shard_scan_out, {TOP_CHAINS{1'b0}}};

  // Shards
  sch_shard u_shard0 (
    .sched_clk (sched_clk),
    .rst_n     (shard_rst_n),
    .scan_en   (scan_en),
    .scan_in   (shard_scan_in[0]),
    .scan_out  (shard_scan_out[0]),
    .req_valid (req_valid[0]),
    .req_ready (req_ready[0]),
    .req_core  (req_core[0]),
    .req_set   (req_set[0]),
    .gnt_valid (gnt_valid[0]),
    .gnt_ready (gnt_ready[0]),
    .gnt_miss  (gnt_miss[0]),
    .gnt_core  (gnt_core[0]),
    .gnt_slot  (gnt_slot[0]),
    .gnt_desc  (gnt_desc[0]),
    .rel_valid (rel_valid[0]),
    .rel_ready (rel_ready[0]),
    .rel_core  (rel_core[0]),
    .rel_slot  (rel_slot[0]),
    .add_valid (add_valid[0]),
    .add_ready (add_ready[0]),
    .add_op    (add_op[0]),
    .add_slot  (add_slot[0]),
    .add_data  (add_data[0]),
    .cls_ready (cls_ready[0]),
    .cls_parked(cls_parked[0])
  );

  sch_shard u_shard1 (
    .sched_clk (sched_clk),
    .rst_n     (shard_rst_n),
    .scan_en   (scan_en),
    .scan_in   (shard_scan_in[1]),
    .scan_out  (shard_scan_out[1]),
    .req_valid (req_valid[1]),
    .req_ready (req_ready[1]),
    .req_core  (req_core[1]),
    .req_set   (req_set[1]),
    .gnt_valid (gnt_valid[1]),
    .gnt_ready (gnt_ready[1]),
    .gnt_miss  (gnt_miss[1]),
    .gnt_core  (gnt_core[1]),
    .gnt_slot  (gnt_slot[1]),
    .gnt_desc  (gnt_desc[1]),
    .rel_valid (rel_valid[1]),
    .rel_ready (rel_ready[1]),
    .rel_core  (rel_core[1]),
    .rel_slot  (rel_slot[1]),
    .add_valid (add_valid[1]),
    .add_ready (add_ready[1]),
    .add_op    (add_op[1]),
    .add_slot  (add_slot[1]),
    .add_data  (add_data[1]),
    .cls_ready (cls_ready[1]),
    .cls_parked(cls_parked[1])
  );

  sch_shard u_shard2 (
    .sched_clk (sched_clk),
    .rst_n     (shard_rst_n),
    .scan_en   (scan_en),
    .scan_in   (shard_scan_in[2]),
    .scan_out  (shard_scan_out[2]),
    .req_valid (req_valid[2]),
    .req_ready (req_ready[2]),
    .req_core  (req_core[2]),
    .req_set   (req_set[2]),
    .gnt_valid (gnt_valid[2]),
    .gnt_ready (gnt_ready[2]),
    .gnt_miss  (gnt_miss[2]),
    .gnt_core  (gnt_core[2]),
    .gnt_slot  (gnt_slot[2]),
    .gnt_desc  (gnt_desc[2]),
    .rel_valid (rel_valid[2]),
    .rel_ready (rel_ready[2]),
    .rel_core  (rel_core[2]),
    .rel_slot  (rel_slot[2]),
    .add_valid (add_valid[2]),
    .add_ready (add_ready[2]),
    .add_op    (add_op[2]),
    .add_slot  (add_slot[2]),
    .add_data  (add_data[2]),
    .cls_ready (cls_ready[2]),
    .cls_parked(cls_parked[2])
  );

  sch_shard u_shard3 (
    .sched_clk (sched_clk),
    .rst_n     (shard_rst_n),
    .scan_en   (scan_en),
    .scan_in   (shard_scan_in[3]),
    .scan_out  (shard_scan_out[3]),
    .req_valid (req_valid[3]),
    .req_ready (req_ready[3]),
    .req_core  (req_core[3]),
    .req_set   (req_set[3]),
    .gnt_valid (gnt_valid[3]),
    .gnt_ready (gnt_ready[3]),
    .gnt_miss  (gnt_miss[3]),
    .gnt_core  (gnt_core[3]),
    .gnt_slot  (gnt_slot[3]),
    .gnt_desc  (gnt_desc[3]),
    .rel_valid (rel_valid[3]),
    .rel_ready (rel_ready[3]),
    .rel_core  (rel_core[3]),
    .rel_slot  (rel_slot[3]),
    .add_valid (add_valid[3]),
    .add_ready (add_ready[3]),
    .add_op    (add_op[3]),
    .add_slot  (add_slot[3]),
    .add_data  (add_data[3]),
    .cls_ready (cls_ready[3]),
    .cls_parked(cls_parked[3])
  );

endmodule
