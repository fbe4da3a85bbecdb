module cna_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic        accepted,
  input  logic        dropped,
  input  logic        marked,
  input  logic        trimmed,
  input  logic        echoed,
  input  logic        taken,
  input  logic        offered,
  output logic [31:0] hdr_count,
  output logic [31:0] drop_count,
  output logic [31:0] mark_count,
  output logic [31:0] trim_count,
  output logic [31:0] echo_count,
  output logic [31:0] ntf_count,
  output logic [31:0] ntf_stall_count
);

  logic [5:0]       event_q;
  logic             offered_q;
  logic [6:0]       count_event;
  logic [6:0][31:0] count_q;
  logic [6:0]       low_full_q;

  // events registered on arrival in the north band
  always_ff @(posedge clk) begin
    if (reset) begin
      event_q <= '0;
    end else begin
      event_q <= {taken, echoed, trimmed, marked, dropped, accepted};
    end
  end

  // A stall is a notification offered and not taken. It comes from the registered valid and taken
  // event, so that ntf_ready drives no more load than before.
  always_ff @(posedge clk) begin
    if (reset) begin
      offered_q <= 1'b0;
    end else begin
      offered_q <= offered;
    end
  end

  assign count_event = {offered_q & ~event_q[5], event_q};

  // A clear wins over the increment of the same cycle. The carry into the upper half is kept
  // in a register, so that each half is a 16-bit increment.
  for (genvar i = 0; i < 7; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset || clear) begin
        count_q[i] <= 32'd0;
        low_full_q[i] <= 1'b0;
      end else if (count_event[i] && !(i == 6 && &count_q[i])) begin
        count_q[i][15:0] <= count_q[i][15:0] + 16'd1;
        low_full_q[i] <= count_q[i][15:0] == 16'hFFFE;
        if (low_full_q[i]) begin
          count_q[i][31:16] <= count_q[i][31:16] + 16'd1;
        end
      end
    end
  end

  assign hdr_count = count_q[0];
  assign drop_count = count_q[1];
  assign mark_count = count_q[2];
  assign trim_count = count_q[3];
  assign echo_count = count_q[4];
  assign ntf_count = count_q[5];
  assign ntf_stall_count = count_q[6];

endmodule
