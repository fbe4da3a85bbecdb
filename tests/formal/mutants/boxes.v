// kit cells, as boxes; the proof script replaces both
(* blackbox *)
module fakeregfile_128x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input         wen_in,
  input  [6:0]  raddr_in,
  input  [6:0]  waddr_in,
  output [63:0] rdata_out,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);
endmodule
