// Behavioural model of the fakeregfile_128x64 macro, one write and one read port
module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  waddr_in,
  ren_in,
  wen_in,
  wdata_in,
  wmask_in,
  rclk,
  wclk
);
  output reg [63:0] rdata_out;
  input [6:0] raddr_in;
  input [6:0] waddr_in;
  input ren_in;
  input wen_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;
  input rclk;
  input wclk;

  reg [63:0] mem [0:127];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end
endmodule
