// The memories take no part in shift: read data stays unknown, so that a chain which picks it up fails.
module fakeregfile_128x64 (rclk, wclk, ren_in, wen_in, raddr_in, waddr_in, rdata_out, wdata_in, wmask_in);
  input rclk, wclk, ren_in, wen_in;
  input [6:0] raddr_in, waddr_in;
  output [63:0] rdata_out;
  input [63:0] wdata_in, wmask_in;
  assign rdata_out = 64'bx;
endmodule
