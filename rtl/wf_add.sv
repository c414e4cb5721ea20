// Carry-propagate addition, a module of its own so that synthesis maps it as a carry tree
module wf_add #(
  parameter int W = 48
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  output logic [W-1:0] y
);

  assign y = a + b;

endmodule
