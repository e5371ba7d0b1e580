// Cut points of the proofs

(* blackbox *)
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

(* blackbox *)
module formal_read (
  input  logic [8:0]  key,
  output logic [63:0] value
);
endmodule

(* blackbox *)
module formal_write (
  input  logic        enable,
  input  logic [7:0]  addr,
  input  logic [63:0] data,
  input  logic [63:0] mask
);
endmodule
