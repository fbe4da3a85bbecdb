module config_pipe_enable #(
  // the top's depth, CONFIG_DELAY - 2
  parameter int STAGES = 5
) (
  input logic        clk,
  input logic        reset,
  input logic        flush_enable,
  input logic [3:0]  decay_shift,
  input logic [15:0] interval,
  input logic [7:0]  mark_weight,
  input logic [7:0]  trim_weight
);

  localparam int WIDTH = 1 + 4 + 16 + 8 + 8;

  cna_config_pipe #(
    .STAGES(STAGES)
  ) u_pipe (
    .clk(clk),
    .flush_enable(flush_enable),
    .decay_shift(decay_shift),
    .interval(interval),
    .mark_weight(mark_weight),
    .trim_weight(trim_weight),
    .delayed_flush_enable(),
    .delayed_decay_shift(),
    .delayed_interval(),
    .delayed_mark_weight(),
    .delayed_trim_weight()
  );

  // release 1.1's delay line has no reset, so the top's core reset is an input of the proof alone
  logic [WIDTH-1:0]  stage_d;
  logic [STAGES-1:0] load;

  assign stage_d = {flush_enable, decay_shift, interval, mark_weight, trim_weight};
  assign load[0] = reset || stage_d != u_pipe.stage_q[0];

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_load
    assign load[stage] = reset || u_pipe.stage_q[stage - 1] != u_pipe.stage_q[stage];
  end

  // the enables and stages of the edge before
  logic                         seen_q = 1'b0;
  logic [STAGES-1:0]            load_q;
  logic [STAGES-1:0][WIDTH-1:0] stage_q;

  always_ff @(posedge clk) begin
    seen_q <= 1'b1;
    load_q <= load;
    stage_q <= u_pipe.stage_q;
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    always_comb begin
      if (seen_q && !load_q[stage]) begin
        assert (u_pipe.stage_q[stage] == stage_q[stage]);
      end
    end
  end

endmodule
