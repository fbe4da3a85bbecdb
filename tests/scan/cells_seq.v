// Sequential cells of the kit for zero-delay netlist simulation. The kit's own models switch their
// outputs in the same time step as the clock, so a flop behind a few more clock buffers than its
// neighbour takes the neighbour's new value. These give every storing cell 20 ps from clock to output
// and leave clock gates without delay.
`timescale 1ns/1ps
`define CELL_DELAY 0.02

// rising-edge scan flops, output QN
`define SCAN_FLOP_RISE(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= #(`CELL_DELAY) ~(SE ? SI : D); \
endmodule

`define SCAN_FLOP_FALL(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(negedge CLK) QN <= #(`CELL_DELAY) ~(SE ? SI : D); \
endmodule

`define FLOP_QN(name, edge_kind) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(edge_kind CLK) QN <= #(`CELL_DELAY) ~D; \
endmodule

`define FLOP_Q(name, edge_kind) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(edge_kind CLK) Q <= #(`CELL_DELAY) D; \
endmodule

// latches: DLL is open while CLK is low, DHL while it is high
`define LATCH(name, open_level) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(D or CLK) if (CLK === open_level) Q <= #(`CELL_DELAY) D; \
endmodule

// clock gates: the enable latch is open while CLK is low
`define CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable_q; \
  always @(ENA or SE or CLK) if (CLK === 1'b0) enable_q = ENA | SE; \
  assign GCLK = CLK & enable_q; \
endmodule

`SCAN_FLOP_RISE(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP_RISE(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP_RISE(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP_RISE(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP_FALL(SDFLx1_ASAP7_75t_R)
`SCAN_FLOP_FALL(SDFLx2_ASAP7_75t_R)
`SCAN_FLOP_FALL(SDFLx3_ASAP7_75t_R)
`SCAN_FLOP_FALL(SDFLx4_ASAP7_75t_R)
`FLOP_QN(DFFHQNx1_ASAP7_75t_R, posedge)
`FLOP_QN(DFFHQNx2_ASAP7_75t_R, posedge)
`FLOP_QN(DFFHQNx3_ASAP7_75t_R, posedge)
`FLOP_QN(DFFLQNx1_ASAP7_75t_R, negedge)
`FLOP_QN(DFFLQNx2_ASAP7_75t_R, negedge)
`FLOP_QN(DFFLQNx3_ASAP7_75t_R, negedge)
`FLOP_Q(DFFHQx4_ASAP7_75t_R, posedge)
`FLOP_Q(DFFLQx4_ASAP7_75t_R, negedge)
`LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`LATCH(DLLx3_ASAP7_75t_R, 1'b0)
`LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

// set and reset flop of the synchronizers; SETN wins, as in the kit's table
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= #(`CELL_DELAY) 1'b0;
    else if (!RESETN) QN <= #(`CELL_DELAY) 1'b1;
    else QN <= #(`CELL_DELAY) ~D;
  end
endmodule
