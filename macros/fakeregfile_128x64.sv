// Table register file model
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

  logic [63:0] words [128];

  // Write the masked bits
  always_ff @(posedge wclk) begin
    words[waddr_in] <= wen_in ? (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in) : words[waddr_in];
  end

  // Read the word held before this edge
  always_ff @(posedge rclk) begin
    rdata_out <= ren_in ? words[raddr_in] : rdata_out;
  end

endmodule
