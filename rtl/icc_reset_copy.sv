module icc_reset_copy (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  // The other domain's reset is sampled like any signal, so the copy is asserted and released only on
  // edges of clk and never changes the logic that it clears in the middle of a cycle.
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n_in};
  end

  // the pin drives every reset directly during scan
  assign rst_n_out = test_mode ? rst_n_in : stage[1];

endmodule
