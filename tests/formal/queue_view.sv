// Live entries of an input queue

module queue_view #(
  parameter int WIDTH = 16,
  parameter int PTR_BITS = 2
) (
  input logic                clk,
  input logic                rst_n,
  input logic [PTR_BITS-1:0] read_ptr,
  input logic [PTR_BITS-1:0] write_ptr,
  input logic [PTR_BITS:0]   count,
  input logic [WIDTH-1:0]    entries [1 << PTR_BITS]
);

  localparam int DEPTH = 1 << PTR_BITS;

  // Show an entry only while it waits to be read, so that entries already read may differ
  (* keep *) logic [DEPTH*WIDTH-1:0] formal_view;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [PTR_BITS-1:0] place;
      place = PTR_BITS'(i) - read_ptr;
      formal_view[i*WIDTH +: WIDTH] = ((PTR_BITS + 1)'(place) < count) ? entries[i] : '0;
    end
  end

  // Check that the count matches the pointers
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (PTR_BITS'(count) == PTR_BITS'(write_ptr - read_ptr));
      assert (count <= (PTR_BITS + 1)'(DEPTH));
    end
  end

endmodule

bind sch_shard.u_rel_queue queue_view #(
  .WIDTH   (WIDTH),
  .PTR_BITS(PTR_BITS)
) u_view (
  .clk      (clk),
  .rst_n    (rst_n),
  .read_ptr (read_ptr),
  .write_ptr(write_ptr),
  .count    (count),
  .entries  (entries)
);

bind sch_shard.u_add_queue queue_view #(
  .WIDTH   (WIDTH),
  .PTR_BITS(PTR_BITS)
) u_view (
  .clk      (clk),
  .rst_n    (rst_n),
  .read_ptr (read_ptr),
  .write_ptr(write_ptr),
  .count    (count),
  .entries  (entries)
);
