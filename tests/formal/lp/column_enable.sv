module column_enable (
  input logic        clk,
  input logic        reset,
  input logic        rd_select_loop,
  input logic        rd_select_upd,
  input logic        rd_select_h1,
  input logic        rd_select_h2,
  input logic        rd_select_bank0,
  input logic        rd_select_bank1,
  input logic [3:0]  rd_shift,
  input logic [3:0]  rd_hit_mark,
  input logic [3:0]  rd_hit_trim,
  input logic [7:0]  mark_weight,
  input logic [7:0]  trim_weight,
  input logic [63:0] bank0_word,
  input logic [63:0] bank1_word
);

  cna_column u_column (
    .clk(clk),
    .rd_select_loop(rd_select_loop),
    .rd_select_upd(rd_select_upd),
    .rd_select_h1(rd_select_h1),
    .rd_select_h2(rd_select_h2),
    .rd_select_bank0(rd_select_bank0),
    .rd_select_bank1(rd_select_bank1),
    .rd_shift(rd_shift),
    .rd_hit_mark(rd_hit_mark),
    .rd_hit_trim(rd_hit_trim),
    .mark_weight(mark_weight),
    .trim_weight(trim_weight),
    .bank0_word(bank0_word),
    .bank1_word(bank1_word),
    .upd_word()
  );

  // release 1.1's column has no reset, so the slice's reset is an input of the proof alone
  logic mark_load;
  logic trim_load;

  assign mark_load = reset || mark_weight != u_column.prep_mark_weight;
  assign trim_load = reset || trim_weight != u_column.prep_trim_weight;

  // the enables and copies of the edge before
  logic       seen_q = 1'b0;
  logic       mark_load_q;
  logic       trim_load_q;
  logic [7:0] mark_q;
  logic [7:0] trim_q;

  always_ff @(posedge clk) begin
    seen_q <= 1'b1;
    mark_load_q <= mark_load;
    trim_load_q <= trim_load;
    mark_q <= u_column.prep_mark_weight;
    trim_q <= u_column.prep_trim_weight;
  end

  always_comb begin
    if (seen_q && !mark_load_q) assert (u_column.prep_mark_weight == mark_q);
    if (seen_q && !trim_load_q) assert (u_column.prep_trim_weight == trim_q);
  end

endmodule
