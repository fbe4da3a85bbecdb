module scan_input_proof (
  input logic clk,
  input logic d,
  input logic se,
  input logic si_a,
  input logic si_b
);
  logic qn_a;
  logic qn_b;
  logic started = 1'b0;

  SDFHx1_ASAP7_75t_R u_a (.CLK(clk), .D(d), .SE(se), .SI(si_a), .QN(qn_a));
  SDFHx1_ASAP7_75t_R u_b (.CLK(clk), .D(d), .SE(se), .SI(si_b), .QN(qn_b));

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // both flops from one state, with scan enable low: the scan input cannot matter
  always_comb begin
    assume (!se);
    if (!started) begin
      assume (qn_a == qn_b);
    end else begin
      assert (qn_a == qn_b);
    end
  end
endmodule
