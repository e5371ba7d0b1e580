// Memory macros as cut points

// The two copies of a proof share each macro's read value, which holds only while both copies
// write the same words, so every write is compared at the macro's pins. A read key with the
// enable in it (KEY_WITH_ENABLE) also makes both copies read at the same cycles.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] value;

`ifdef KEY_WITH_ENABLE
  formal_read u_read (.key({1'b0, ren_in, ren_in ? raddr_in : 7'd0}), .value(value));
`else
  formal_read u_read (.key({2'b0, raddr_in}), .value(value));
`endif

  formal_write u_write (
    .enable(wen_in),
    .addr  ({1'b0, wen_in ? waddr_in : 7'd0}),
    .data  (wen_in ? (wdata_in & wmask_in) : 64'd0),
    .mask  (wen_in ? wmask_in : 64'd0)
  );

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= value;
    end
  end

endmodule

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] value;
  logic        write;

  assign write = ce_in & we_in;

`ifdef KEY_WITH_ENABLE
  formal_read u_read (.key({ce_in, ce_in ? addr_in : 8'd0}), .value(value));
`else
  formal_read u_read (.key({1'b0, addr_in}), .value(value));
`endif

  formal_write u_write (
    .enable(write),
    .addr  (write ? addr_in : 8'd0),
    .data  (write ? wd_in : 64'd0),
    .mask  (write ? '1 : 64'd0)
  );

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= value;
    end
  end

endmodule
