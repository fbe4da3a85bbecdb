module valid_flags_enable (
  input logic       clk,
  input logic       reset,
  input logic       clear_all,
  input logic [7:0] read_entry,
  input logic       set_enable,
  input logic [7:0] set_entry
);

  cna_valid_flags u_flags (
    .clk(clk),
    .reset(reset),
    .clear_all(clear_all),
    .read_entry(read_entry),
    .read_flag(),
    .set_enable(set_enable),
    .set_entry(set_entry)
  );

  // each group's enable
  logic [15:0] load;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      load[group] = reset || clear_all || (set_enable && set_entry[7:4] == 4'(group));
    end
  end

  // the enables and flags of the edge before
  logic         seen_q = 1'b0;
  logic [15:0]  load_q;
  logic [255:0] flags_q;

  always_ff @(posedge clk) begin
    seen_q <= 1'b1;
    load_q <= load;
    flags_q <= u_flags.flags;
  end

  for (genvar group = 0; group < 16; group++) begin : g_group
    always_comb begin
      if (seen_q && !load_q[group]) begin
        assert (u_flags.flags[16 * group +: 16] == flags_q[16 * group +: 16]);
      end
    end
  end

endmodule
