// Reset synchronizer
module rbm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic first_stage;
  logic second_stage;

  // Both edges of the reset are synchronized, because the scan flops that
  // it drives have no asynchronous clear. These two flops stay off the chains.
  always_ff @(posedge clk) begin
    first_stage  <= !rst_n_in;
    second_stage <= first_stage;
  end

  assign rst_out = test_mode ? !rst_n_in : second_stage;

endmodule
