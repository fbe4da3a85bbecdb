// The top with rst_n low at power-up and every other input free, for the proof that each slice sees its
// reset the way the slice miter's RESET_HELD gives it.
module reset_pins (
  input clk,
  input rst_n
);

  always @* begin
    if ($initstate) assume (!rst_n);
  end

  cna_top top (
    .clk(clk),
    .rst_n(rst_n)
  );

endmodule

// Each slice position holds a checker of its reset pin, and its outputs are free. Counted from power-up, the
// pin must be high after the third and fourth rising edges of clk, and never high for one cycle alone
// after that. The slice miter's first cycle is the one after the third edge.
module cna_slice (
  input          clk,
  input          reset,
  input          tick,
  input          hdr_valid,
  input  [44:0]  hdr_data,
  output         echo_valid,
  output [63:0]  echo_data,
  output         ntf_valid,
  output [127:0] ntf_data,
  input          ntf_ready,
  input  [3:0]   cfg_decay_shift,
  input  [15:0]  cfg_interval,
  input  [7:0]   cfg_mark_weight,
  input  [7:0]   cfg_trim_weight,
  input          cfg_flush_enable,
  input          bist_run,
  output         bist_done,
  output [9:0]   bist_fail,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  (* anyseq *) wire         any_echo_valid;
  (* anyseq *) wire [63:0]  any_echo_data;
  (* anyseq *) wire         any_ntf_valid;
  (* anyseq *) wire [127:0] any_ntf_data;
  (* anyseq *) wire         any_bist_done;
  (* anyseq *) wire [9:0]   any_bist_fail;
  (* anyseq *) wire [7:0]   any_scan_out;

  assign echo_valid = any_echo_valid;
  assign echo_data = any_echo_data;
  assign ntf_valid = any_ntf_valid;
  assign ntf_data = any_ntf_data;
  assign bist_done = any_bist_done;
  assign bist_fail = any_bist_fail;
  assign scan_out = any_scan_out;

  reg [2:0] edges = 3'd0;
  reg       reset_q = 1'b0;
  reg       reset_qq = 1'b0;

  always @(posedge clk) begin
    if (edges != 3'd5) edges <= edges + 3'd1;
    reset_q <= reset;
    reset_qq <= reset_q;
  end

  always @* begin
    if (edges == 3'd3 || edges == 3'd4) assert (reset);
    if (edges == 3'd5) assert (reset || !reset_q || reset_qq);
  end

endmodule
