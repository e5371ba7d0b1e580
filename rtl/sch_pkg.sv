// Scheduler package

package sch_pkg;

  // Classes and cores
  localparam int NUM_CLASSES = 12;
  localparam int CLASS_BITS = 4;
  localparam int NUM_CORES = 64;
  localparam int CORE_BITS = 6;
  localparam int NUM_LINKS = 8;
  localparam int LINK_CORE_BITS = 3;

  // Flows and shards
  localparam int NUM_SHARDS = 4;
  localparam int FLOW_BITS = 11;
  localparam int SLOT_BITS = 9;
  localparam int NUM_SLOTS = 512;

  // Events
  localparam int DESC_BITS = 40;
  localparam int COST_BITS = 14;
  localparam int EVENT_BITS = DESC_BITS + COST_BITS;
  localparam int ENTRY_BITS = 9;
  localparam int COUNT_BITS = 10;

  // Deficit round robin
  localparam int QUANTUM_BITS = 17;
  localparam int DEFICIT_BITS = 19;
  localparam logic [QUANTUM_BITS-1:0] QUANTUM_RESET = 17'd16384;
  localparam logic [QUANTUM_BITS-1:0] QUANTUM_MIN = 17'd16383;

  // Shard add operations
  localparam logic [1:0] ADD_EVENT = 2'd0;
  localparam logic [1:0] ADD_FLOW_CLASS = 2'd1;
  localparam logic [1:0] ADD_QUANTUM = 2'd2;

  // Ingress opcodes
  localparam logic [1:0] OP_EVENT = 2'd0;
  localparam logic [1:0] OP_FLOW_CLASS = 2'd1;
  localparam logic [1:0] OP_QUANTUM = 2'd2;
  localparam logic [1:0] OP_CLASS_SET = 2'd3;

  // Ingress word and bus
  localparam int NIC_BITS = 128;
  localparam int NUM_NIC_LINKS = 2;
  localparam int PBUS_BITS = 576;

  // Scan chains
  localparam int SHARD_SCAN_CHAINS = 8;
  localparam int TOP_SCHED_CHAINS = 9;
  localparam int TOP_BUS_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = TOP_SCHED_CHAINS + TOP_BUS_CHAINS + NUM_SHARDS * SHARD_SCAN_CHAINS;

endpackage
