// Top scan shift testbench

`timescale 1ns/1ps

module auriga_sch_scan_tb;

  logic        clock;
  logic [42:0] scan_in;
  wire  [42:0] scan_out;

  scan_shift #(.CHAINS(43)) driver (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks shift together at the scan rate
  auriga_sch dut (
    .sched_clk(clock),
    .bus_clk(clock),
    .sched_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .core_req_valid('0),
    .core_req_ready(),
    .core_req_core('0),
    .core_gnt_valid(),
    .core_gnt_ready('0),
    .core_gnt_core(),
    .core_gnt_flow(),
    .core_gnt_desc(),
    .core_rel_valid('0),
    .core_rel_ready(),
    .core_rel_core('0),
    .core_rel_flow('0),
    .nic_valid('0),
    .nic_ready(),
    .nic_data('0),
    .pbus_in('0),
    .pbus_out()
  );

endmodule
