// Deficit invariants for the proofs

module drr_checks
  import sch_pkg::*;
(
  input logic                                       clk,
  input logic                                       rst_n,
  input logic        [NUM_CLASSES-1:0]              positive,
  input logic        [NUM_CLASSES*DEFICIT_BITS-1:0] deficits,
  input logic        [NUM_CLASSES*QUANTUM_BITS-1:0] quanta
);

  // Check each class's deficit against its sign bit and range
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        assert (positive[c] == ($signed(deficits[c*DEFICIT_BITS +: DEFICIT_BITS]) > 0));
        assert ($signed(deficits[c*DEFICIT_BITS +: DEFICIT_BITS]) >= -19'sd16382);
        assert ($signed(deficits[c*DEFICIT_BITS +: DEFICIT_BITS]) <= 19'sd131071);
        assert (quanta[c*QUANTUM_BITS +: QUANTUM_BITS] >= QUANTUM_MIN);
      end
    end
  end

endmodule

// A class is charged only while its deficit is above 0
module shard_charge_checks
  import sch_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic [NUM_CLASSES-1:0] positive,
  input logic                   s1_pop,
  input logic [NUM_CLASSES-1:0] s1_pick,
  input logic                   s2_pop,
  input logic [NUM_CLASSES-1:0] s2_pick
);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!s1_pop || ((s1_pick & ~positive) == '0));
      assert (!s2_pop || ((s2_pick & ~positive) == '0));
    end
  end

endmodule

bind sch_drr drr_checks u_drr_checks (
  .clk     (clk),
  .rst_n   (rst_n),
  .positive(positive),
  .deficits({
    g_class[11].deficit, g_class[10].deficit, g_class[9].deficit, g_class[8].deficit,
    g_class[7].deficit, g_class[6].deficit, g_class[5].deficit, g_class[4].deficit,
    g_class[3].deficit, g_class[2].deficit, g_class[1].deficit, g_class[0].deficit
  }),
  .quanta  ({
    g_class[11].quantum, g_class[10].quantum, g_class[9].quantum, g_class[8].quantum,
    g_class[7].quantum, g_class[6].quantum, g_class[5].quantum, g_class[4].quantum,
    g_class[3].quantum, g_class[2].quantum, g_class[1].quantum, g_class[0].quantum
  })
);

bind sch_shard shard_charge_checks u_charge_checks (
  .clk     (sched_clk),
  .rst_n   (rst_n),
  .positive(positive),
  .s1_pop  (s1.valid && s1.kind == KIND_POP),
  .s1_pick (s1.pick),
  .s2_pop  (s2_pop),
  .s2_pick (s2_pick)
);
