// Two copies of the notification merge on shared inputs, from one power-up state. A slice's data is shared
// only in cycles where its valid is high, and free in each copy otherwise, so every output of the merge
// being equal shows that none depends on a slice's ntf_data while its ntf_valid is low.
module merge_miter (
  input           clk,
  input           reset,
  input           reset_async,
  input  [7:0]    slice_valid,
  input  [1023:0] slice_data,
  input  [1023:0] gate_unknown,
  input           ntf_ready
);

  wire [1023:0] gate_data;
  wire [7:0]    gold_slice_ready, gate_slice_ready;
  wire          gold_ntf_valid, gate_ntf_valid;
  wire [127:0]  gold_ntf_data, gate_ntf_data;
  wire          gold_taken, gate_taken;

  genvar s;
  for (s = 0; s < 8; s = s + 1) begin : g_slice
    assign gate_data[128 * s +: 128] = slice_valid[s] ? slice_data[128 * s +: 128] : gate_unknown[128 * s +: 128];
  end

  cna_ntf_merge gold (
    .clk(clk), .reset(reset), .reset_async(reset_async),
    .slice_valid(slice_valid), .slice_data(slice_data), .slice_ready(gold_slice_ready),
    .ntf_valid(gold_ntf_valid), .ntf_data(gold_ntf_data), .ntf_ready(ntf_ready), .taken(gold_taken)
  );

  cna_ntf_merge gate (
    .clk(clk), .reset(reset), .reset_async(reset_async),
    .slice_valid(slice_valid), .slice_data(gate_data), .slice_ready(gate_slice_ready),
    .ntf_valid(gate_ntf_valid), .ntf_data(gate_ntf_data), .ntf_ready(ntf_ready), .taken(gate_taken)
  );

  always @* begin
    assert (gold_slice_ready == gate_slice_ready);
    assert (gold_ntf_valid == gate_ntf_valid);
    assert (gold_ntf_data == gate_ntf_data);
    assert (gold_taken == gate_taken);
  end

endmodule
