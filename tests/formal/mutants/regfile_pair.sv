// One macro position of both slice copies, for the slice miter. The contents are not kept: a read returns a free
// value, the same in both copies when both read one row at one edge, which holds only while they write alike
// (asserted). Where the kit's model gives X (no read, or a read of the row written at the same edge) the value
// is free as well, and independent in the two copies.
//
// With SHARED the mutant reads exactly what the unchanged copy reads, which must then read its row at every
// edge where the unchanged copy reads one (asserted). Where the unchanged copy gets X, the mutant takes that
// value whatever it reads itself. That is sound because no output of the unchanged slice depends on a value
// the model gives as X, which the identity proof shows with SHARED at 0.
module regfile_pair #(
  parameter SHARED = 1
) (
  input         clk,

  input         gold_ren,
  input         gold_wen,
  input  [6:0]  gold_raddr,
  input  [6:0]  gold_waddr,
  input  [63:0] gold_wdata,
  input  [63:0] gold_wmask,
  output [63:0] gold_rdata,

  input         gate_ren,
  input         gate_wen,
  input  [6:0]  gate_raddr,
  input  [6:0]  gate_waddr,
  input  [63:0] gate_wdata,
  input  [63:0] gate_wmask,
  output [63:0] gate_rdata
);

  (* anyseq *) wire [63:0] stored;
  (* anyseq *) wire [63:0] other_row;
  (* anyseq *) wire [63:0] gold_unknown;
  (* anyseq *) wire [63:0] gate_unknown;
  (* anyseq *) wire [63:0] power_up_value;

  wire gold_read = gold_ren && !(gold_wen && gold_waddr == gold_raddr);
  wire gate_read = gate_ren && !(gate_wen && gate_waddr == gate_raddr);
  wire same_row = gold_read && gate_read && gold_raddr == gate_raddr;

  always @* begin
    assert (gold_wen == gate_wen);
    if (gold_wen) begin
      assert (gold_waddr == gate_waddr);
      assert (gold_wmask == gate_wmask);
      assert ((gold_wdata & gold_wmask) == (gate_wdata & gate_wmask));
    end
    if (SHARED) assert (!gold_read || same_row);
  end

  // output registers, from one free power-up value in both copies
  reg [63:0] gold_held = 64'd0;
  reg [63:0] gate_held = 64'd0;

  assign gold_rdata = $initstate ? power_up_value : gold_held;
  assign gate_rdata = $initstate ? power_up_value : SHARED ? gold_held : gate_held;

  always @(posedge clk) begin
    gold_held <= gold_read ? stored : gold_unknown;
    gate_held <= same_row ? stored : gate_read ? other_row : gate_unknown;
  end

  // a read of the unchanged copy, at the edge before and the one before that, for the identity proof
  reg gold_read_q = 1'b0;
  reg gold_read_qq = 1'b0;

  always @(posedge clk) begin
    gold_read_q <= gold_read;
    gold_read_qq <= gold_read_q;
  end

endmodule
