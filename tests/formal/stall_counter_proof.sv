module stall_counter_proof (
  input logic clk,
  input logic reset,
  input logic clear,
  input logic accepted,
  input logic dropped,
  input logic marked,
  input logic trimmed,
  input logic echoed,
  input logic taken,
  input logic offered
);

  logic [31:0] count;

  cna_counters u_counters (
    .clk(clk),
    .reset(reset),
    .clear(clear),
    .accepted(accepted),
    .dropped(dropped),
    .marked(marked),
    .trimmed(trimmed),
    .echoed(echoed),
    .taken(taken),
    .offered(offered),
    .hdr_count(),
    .drop_count(),
    .mark_count(),
    .trim_count(),
    .echo_count(),
    .ntf_count(),
    .ntf_stall_count(count)
  );

  // The proof starts from any count, not from reset, so that the wrap lies within a few edges. Only
  // the carry flag of the low half is tied to the count, as every reachable state has it.
  logic low_full;
  assign low_full = u_counters.low_full_q[6];

  // edges seen, and what the last edges sampled
  logic [1:0]  seen_q = 2'b00;
  logic        stall_q;
  logic        increment_q;
  logic        wipe_q;
  logic [31:0] before_q;

  always_ff @(posedge clk) begin
    seen_q <= {seen_q[0], 1'b1};
    stall_q <= offered && !taken && !reset;
    increment_q <= stall_q;
    wipe_q <= reset || clear;
    before_q <= count;
  end

  always_comb begin
    if (seen_q == 2'b00) assume (low_full == (count[15:0] == 16'hFFFF));
  end

  // A stall sampled at one edge is counted at the next, as the notifications taken are.
  always_comb begin
    assert (low_full == (count[15:0] == 16'hFFFF));
    if (seen_q[1]) begin
      if (wipe_q) begin
        assert (count == 32'd0);
      end else begin
        assert (count == before_q + 32'(increment_q));
        if (increment_q && before_q == 32'hFFFF_FFFF) assert (count == 32'd0);
      end
    end
  end

  // the wrap and the carry into the upper half, reached
  always_comb begin
    if (seen_q[1] && !wipe_q && increment_q) begin
      cover (before_q == 32'hFFFF_FFFF && count == 32'd0);
      cover (before_q == 32'h0000_FFFF && count == 32'h0001_0000);
    end
  end

endmodule
