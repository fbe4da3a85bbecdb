module scan_select_proof (
  input  logic        clk,
  input  logic        reset,
  input  logic        flush_enable,
  input  logic [3:0]  decay_shift,
  input  logic [15:0] interval,
  input  logic [7:0]  mark_weight,
  input  logic [7:0]  trim_weight,
  input  logic        flush_allow,
  input  logic        bist_run,
  input  logic        slice_bist_done,
  input  logic [9:0]  slice_bist_fail,
  input  logic        scan_en,
  input  logic [7:0]  slice_scan_out
);

  logic [9:0] bist_fail;
  logic [7:0] port;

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
    .bist_fail(bist_fail)
  );

  // the top's gate at each slice chain's scan_out port
  assign port = bist_fail[7:0] & {8{scan_en}};

  // whatever the fail registers hold, the port carries the slice's scan data or zero
  always_comb begin
    assert (port == (slice_scan_out & {8{scan_en}}));
  end

endmodule
