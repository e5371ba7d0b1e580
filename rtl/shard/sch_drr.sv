// Class quanta and deficits

module sch_drr
  import sch_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    quantum_we,
  input  logic [CLASS_BITS-1:0]   quantum_class,
  input  logic [QUANTUM_BITS-1:0] quantum_value,
  input  logic                    refill_en,
  input  logic [NUM_CLASSES-1:0]  refill_set,
  input  logic                    pick_en,
  input  logic [NUM_CLASSES-1:0]  pick,
  input  logic                    charge_en,
  input  logic [NUM_CLASSES-1:0]  charge_class,
  input  logic [COST_BITS-1:0]    charge_cost,
  output logic [NUM_CLASSES-1:0]  positive,
  output logic [NUM_CLASSES-1:0]  pointer
);

  logic                    quantum_valid;
  logic [QUANTUM_BITS-1:0] quantum_raised;

  // Ignore writes to absent classes
  assign quantum_valid = quantum_we && (quantum_class < CLASS_BITS'(NUM_CLASSES));

  // Raise a quantum below the minimum to the minimum
  assign quantum_raised = (quantum_value < QUANTUM_MIN) ? QUANTUM_MIN : quantum_value;

  // Move the pointer to the picked class
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= NUM_CLASSES'(1);
    end else if (pick_en) begin
      pointer <= pick;
    end
  end

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    logic                           quantum_load;
    logic                           gated_clk;
    logic        [QUANTUM_BITS-1:0] quantum;
    logic signed [DEFICIT_BITS-1:0] deficit;
    logic signed [DEFICIT_BITS-1:0] deficit_next;
    logic signed [DEFICIT_BITS-1:0] refilled;
    logic signed [DEFICIT_BITS-1:0] charged;
    logic                           positive_next;

    assign quantum_load = (quantum_valid && quantum_class == CLASS_BITS'(c)) || !rst_n;

    // Hold the quantum behind a clock gate
    clk_gate u_gate (
      .clk        (clk),
      .enable     (quantum_load),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        quantum <= QUANTUM_RESET;
      end else begin
        quantum <= quantum_raised;
      end
    end

    // Refill and charge the deficit. Both sums are formed ahead of the late refill select, and
    // the two updates never fall in one cycle.
    assign refilled = deficit + DEFICIT_BITS'(quantum);
    assign charged = deficit - DEFICIT_BITS'(charge_cost);

    always_comb begin
      if (charge_en && charge_class[c]) begin
        deficit_next = charged;
        positive_next = (charged > 0);
      end else if (refill_en && refill_set[c]) begin
        deficit_next = refilled;
        positive_next = (refilled > 0);
      end else begin
        deficit_next = deficit;
        positive_next = positive[c];
      end
    end

    // Keep the sign test in a register, off the pick path
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        deficit <= '0;
        positive[c] <= 1'b0;
      end else begin
        deficit <= deficit_next;
        positive[c] <= positive_next;
      end
    end
  end

  // Check that refills and charges come in different cycles
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(refill_en && charge_en));
    end
  end

endmodule
