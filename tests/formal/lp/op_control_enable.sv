module op_control_enable (
  input logic        clk,
  input logic        reset,
  input logic        in_valid,
  input logic        in_header,
  input logic [7:0]  in_entry,
  input logic [4:0]  in_path,
  input logic        in_ce,
  input logic        in_trim,
  input logic [29:0] in_tag,
  input logic [15:0] in_time,
  input logic [3:0]  decay_shift,
  input logic        address_flag,
  input logic [15:0] bank0_last_update,
  input logic [15:0] bank1_last_update
);

  cna_op_control u_control (
    .clk(clk),
    .reset(reset),
    .in_valid(in_valid),
    .in_header(in_header),
    .in_entry(in_entry),
    .in_path(in_path),
    .in_ce(in_ce),
    .in_trim(in_trim),
    .in_tag(in_tag),
    .in_time(in_time),
    .decay_shift(decay_shift),
    .address_entry(),
    .address_flag(address_flag),
    .bank0_last_update(bank0_last_update),
    .bank1_last_update(bank1_last_update),
    .rd_select_loop(),
    .rd_select_upd(),
    .rd_select_h1(),
    .rd_select_h2(),
    .rd_select_bank0(),
    .rd_select_bank1(),
    .rd_time(),
    .rd_shift(),
    .rd_hit_mark(),
    .rd_hit_trim(),
    .rd_event_hit(),
    .prep_valid(),
    .prep_header(),
    .prep_time(),
    .upd_valid(),
    .upd_header(),
    .upd_entry(),
    .upd_time(),
    .upd_tag(),
    .upd_path_range()
  );

  logic shift_load;
  logic epoch_load;
  logic rd_epoch_load;

  assign shift_load = reset || decay_shift != u_control.shift_amount;
  assign epoch_load = reset || (16'hFFFF << decay_shift) != u_control.epoch_mask;
  assign rd_epoch_load = reset || u_control.epoch_mask != u_control.rd_epoch_mask;

  // the enables and registers of the edge before
  logic        seen_q = 1'b0;
  logic        shift_load_q;
  logic        epoch_load_q;
  logic        rd_epoch_load_q;
  logic [3:0]  shift_q;
  logic [15:0] epoch_q;
  logic [15:0] rd_epoch_q;

  always_ff @(posedge clk) begin
    seen_q <= 1'b1;
    shift_load_q <= shift_load;
    epoch_load_q <= epoch_load;
    rd_epoch_load_q <= rd_epoch_load;
    shift_q <= u_control.shift_amount;
    epoch_q <= u_control.epoch_mask;
    rd_epoch_q <= u_control.rd_epoch_mask;
  end

  always_comb begin
    if (seen_q && !shift_load_q) assert (u_control.shift_amount == shift_q);
    if (seen_q && !epoch_load_q) assert (u_control.epoch_mask == epoch_q);
    if (seen_q && !rd_epoch_load_q) assert (u_control.rd_epoch_mask == rd_epoch_q);
  end

endmodule
