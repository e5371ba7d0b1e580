// Context read data as the shard sees it

module ctx_view (
  input logic [63:0] rd_low,
  input logic [63:0] rd_high
);

  // Compare the selected bank's words, so that a bank read that nothing selects may differ
  (* keep *) logic [127:0] formal_view;

  assign formal_view = {rd_high, rd_low};

endmodule

bind sch_ctx_store ctx_view u_view (
  .rd_low (rd_low),
  .rd_high(rd_high)
);
