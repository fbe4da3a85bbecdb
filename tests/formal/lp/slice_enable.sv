module slice_enable (
  input logic                       clk,
  input logic                       reset,
  input logic                       tick,
  input logic                       hdr_valid,
  input logic [cna_pkg::SHDR_W-1:0] hdr_data,
  input logic                       ntf_ready,
  input logic [3:0]                 cfg_decay_shift,
  input logic [15:0]                cfg_interval,
  input logic [7:0]                 cfg_mark_weight,
  input logic [7:0]                 cfg_trim_weight,
  input logic                       cfg_flush_enable,
  input logic                       bist_run,
  input logic                       scan_en,
  input logic [7:0]                 scan_in
);

  cna_slice u_slice (
    .clk(clk),
    .reset(reset),
    .tick(tick),
    .hdr_valid(hdr_valid),
    .hdr_data(hdr_data),
    .echo_valid(),
    .echo_data(),
    .ntf_valid(),
    .ntf_data(),
    .ntf_ready(ntf_ready),
    .cfg_decay_shift(cfg_decay_shift),
    .cfg_interval(cfg_interval),
    .cfg_mark_weight(cfg_mark_weight),
    .cfg_trim_weight(cfg_trim_weight),
    .cfg_flush_enable(cfg_flush_enable),
    .bist_run(bist_run),
    .bist_done(),
    .bist_fail(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out()
  );

  logic decay_load;
  logic interval_load;
  logic mark_load;
  logic trim_load;

  assign decay_load = reset || cfg_decay_shift != u_slice.decay_shift;
  assign interval_load = reset || cfg_interval != u_slice.interval;
  assign mark_load = reset || cfg_mark_weight != u_slice.mark_weight;
  assign trim_load = reset || cfg_trim_weight != u_slice.trim_weight;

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
    decay_q <= u_slice.decay_shift;
    interval_q <= u_slice.interval;
    mark_q <= u_slice.mark_weight;
    trim_q <= u_slice.trim_weight;
  end

  always_comb begin
    if (seen_q && !decay_load_q) assert (u_slice.decay_shift == decay_q);
    if (seen_q && !interval_load_q) assert (u_slice.interval == interval_q);
    if (seen_q && !mark_load_q) assert (u_slice.mark_weight == mark_q);
    if (seen_q && !trim_load_q) assert (u_slice.trim_weight == trim_q);
  end

endmodule
