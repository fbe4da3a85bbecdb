// The unchanged slice (gold) and the mutant (gate) on shared inputs, from one power-up state, with every
// output compared in every cycle. With NTF_DATA_WITH_VALID, ntf_data is compared only while ntf_valid is high,
// as the slice's port contract gives it.
module slice_miter #(
  parameter RESET_CYCLES = 1,
  parameter RESET_HELD = 0,
  parameter NTF_DATA_WITH_VALID = 0
) (
  input         clk,
  input         reset,
  input         tick,
  input         hdr_valid,
  input  [44:0] hdr_data,
  input         ntf_ready,
  input  [3:0]  cfg_decay_shift,
  input  [15:0] cfg_interval,
  input  [7:0]  cfg_mark_weight,
  input  [7:0]  cfg_trim_weight,
  input         cfg_flush_enable,
  input         bist_run,
  input         scan_en,
  input  [7:0]  scan_in
);

  wire          gold_echo_valid, gate_echo_valid;
  wire [63:0]   gold_echo_data, gate_echo_data;
  wire          gold_ntf_valid, gate_ntf_valid;
  wire [127:0]  gold_ntf_data, gate_ntf_data;
  wire          gold_bist_done, gate_bist_done;
  wire [9:0]    gold_bist_fail, gate_bist_fail;
  wire [7:0]    gold_scan_out, gate_scan_out;

  // Reset is asserted in the first cycles and, with RESET_HELD, every pulse is stretched to two cycles as the
  // top's reset synchronizer gives it. Both map every input sequence onto an allowed one, so the proof needs
  // no assumption.
  reg  [3:0] cycle = 4'd0;
  reg        reset_q = 1'b0;
  reg        reset_qq = 1'b0;
  wire       slice_reset = reset || cycle < RESET_CYCLES || (RESET_HELD && reset_q && !reset_qq);

  always @(posedge clk) begin
    if (cycle != 4'd15) cycle <= cycle + 4'd1;
    reset_q <= slice_reset;
    reset_qq <= reset_q;
  end

  gold gold (
    .clk(clk), .reset(slice_reset), .tick(tick),
    .hdr_valid(hdr_valid), .hdr_data(hdr_data),
    .echo_valid(gold_echo_valid), .echo_data(gold_echo_data),
    .ntf_valid(gold_ntf_valid), .ntf_data(gold_ntf_data), .ntf_ready(ntf_ready),
    .cfg_decay_shift(cfg_decay_shift), .cfg_interval(cfg_interval),
    .cfg_mark_weight(cfg_mark_weight), .cfg_trim_weight(cfg_trim_weight),
    .cfg_flush_enable(cfg_flush_enable),
    .bist_run(bist_run), .bist_done(gold_bist_done), .bist_fail(gold_bist_fail),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(gold_scan_out)
  );

  gate gate (
    .clk(clk), .reset(slice_reset), .tick(tick),
    .hdr_valid(hdr_valid), .hdr_data(hdr_data),
    .echo_valid(gate_echo_valid), .echo_data(gate_echo_data),
    .ntf_valid(gate_ntf_valid), .ntf_data(gate_ntf_data), .ntf_ready(ntf_ready),
    .cfg_decay_shift(cfg_decay_shift), .cfg_interval(cfg_interval),
    .cfg_mark_weight(cfg_mark_weight), .cfg_trim_weight(cfg_trim_weight),
    .cfg_flush_enable(cfg_flush_enable),
    .bist_run(bist_run), .bist_done(gate_bist_done), .bist_fail(gate_bist_fail),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(gate_scan_out)
  );

  always @* begin
    assert (gold_echo_valid == gate_echo_valid);
    assert (gold_echo_data == gate_echo_data);
    assert (gold_ntf_valid == gate_ntf_valid);
    if (gold_ntf_valid || !NTF_DATA_WITH_VALID) assert (gold_ntf_data == gate_ntf_data);
    assert (gold_bist_done == gate_bist_done);
    assert (gold_bist_fail == gate_bist_fail);
    assert (gold_scan_out == gate_scan_out);
  end

endmodule
