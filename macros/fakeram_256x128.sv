// Payload SRAM model
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] words [256];

  // Keep the old word and read data unless enabled. Written as selects so
  // that an unknown enable makes them unknown in a four-state simulation.
  always_ff @(posedge clk) begin
    words[addr_in] <= (ce_in && we_in) ? wd_in : words[addr_in];
    rd_out         <= (ce_in && !we_in) ? words[addr_in] : rd_out;
  end

endmodule
