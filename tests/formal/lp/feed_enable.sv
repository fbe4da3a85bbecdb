module feed_enable (
  input logic        clk,
  input logic        reset,
  input logic        flush_enable,
  input logic [3:0]  decay_shift,
  input logic [15:0] interval,
  input logic [7:0]  mark_weight,
  input logic [7:0]  trim_weight,
  input logic        flush_allow,
  input logic        bist_run,
  input logic        slice_bist_done,
  input logic [9:0]  slice_bist_fail,
  input logic        scan_en,
  input logic [7:0]  slice_scan_out
);

  cna_feed u_feed (
    .clk(clk),
    .reset(reset),
    .flush_enable(flush_enable),
    .decay_shift(decay_shift),
    .interval(interval),
    .mark_weight(mark_weight),
    .trim_weight(trim_weight),
    .flush_allow(flush_allow),
    .bist_run(bist_run),
    .slice_bist_done(slice_bist_done),
    .slice_bist_fail(slice_bist_fail),
    .scan_en(scan_en),
    .slice_scan_out(slice_scan_out),
    .slice_flush_enable(),
    .slice_decay_shift(),
    .slice_interval(),
    .slice_mark_weight(),
    .slice_trim_weight(),
    .slice_bist_run(),
    .bist_done(),
    .bist_fail()
  );

  logic decay_load;
  logic interval_load;
  logic mark_load;
  logic trim_load;

  assign decay_load = reset || decay_shift != u_feed.slice_decay_shift;
  assign interval_load = reset || interval != u_feed.slice_interval;
  assign mark_load = reset || mark_weight != u_feed.slice_mark_weight;
  assign trim_load = reset || trim_weight != u_feed.slice_trim_weight;

  // the enables and copies of the edge before
  logic        seen_q = 1'b0;
  logic        decay_load_q;
  logic        interval_load_q;
  logic        mark_load_q;
  logic        trim_load_q;
  logic [3:0]  decay_q;
  logic [15:0] interval_q;
  logic [7:0]  mark_q;
  logic [7:0]  trim_q;

  always_ff @(posedge clk) begin
    seen_q <= 1'b1;
    decay_load_q <= decay_load;
    interval_load_q <= interval_load;
    mark_load_q <= mark_load;
    trim_load_q <= trim_load;
    decay_q <= u_feed.slice_decay_shift;
    interval_q <= u_feed.slice_interval;
    mark_q <= u_feed.slice_mark_weight;
    trim_q <= u_feed.slice_trim_weight;
  end

  always_comb begin
    if (seen_q && !decay_load_q) assert (u_feed.slice_decay_shift == decay_q);
    if (seen_q && !interval_load_q) assert (u_feed.slice_interval == interval_q);
    if (seen_q && !mark_load_q) assert (u_feed.slice_mark_weight == mark_q);
    if (seen_q && !trim_load_q) assert (u_feed.slice_trim_weight == trim_q);
  end

endmodule
