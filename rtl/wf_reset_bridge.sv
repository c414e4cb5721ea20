// Reset from the other clock domain, asserted and released on this domain's edges.
// The two flops have no reset of their own: they follow the other domain's reset alone, so a reset of
// this domain never makes the other domain look reset. Both clocks run while either reset is low
// (specification, Resets), so the flops hold a known level two edges after power-up.
module wf_reset_bridge (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_n;

  wf_sync u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n_in),
    .q     (sync_n)
  );

  // Scan drives the reset straight from the pin so that the tester controls it.
  assign rst_n_out = test_mode ? rst_n_in : sync_n;

endmodule
