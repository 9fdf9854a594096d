// Reset synchronizer
module rbm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic first_stage;
  logic second_stage;
  logic test_mode_n;
  logic reset_in;

  // Both edges of the reset are synchronized, because the scan flops that
  // it drives have no asynchronous clear. These two flops stay off the chains.
  always_ff @(posedge clk) begin
    first_stage  <= !rst_n_in;
    second_stage <= first_stage;
  end

  // Build the test bypass from kit cells. A mux left to synthesis came out
  // with a redundant term through which the reset pin reached the registers
  // even with test_mode held at 0, so case analysis could not cut it.
  INVx1_ASAP7_75t_L u_reset_inv (
    .A (rst_n_in),
    .Y (reset_in)
  );

  INVx1_ASAP7_75t_L u_test_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (reset_in),
    .B1 (test_mode_n),
    .B2 (second_stage),
    .Y  (rst_out)
  );

endmodule
