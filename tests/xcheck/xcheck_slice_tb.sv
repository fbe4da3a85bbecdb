`timescale 1ns/1ps

module xcheck_slice_tb;

  localparam realtime CLK_PERIOD = 0.8;
  localparam int RESET_CYCLES = 16;
  localparam int WATCH_CYCLES = 400;
  localparam int TICK_EVERY = 10;

  logic clk = 1'b0;
  logic reset;
  logic tick = 1'b0;

  logic         hdr_valid = 1'b0;
  logic [44:0]  hdr_data = '0;
  logic         echo_valid;
  logic [63:0]  echo_data;
  logic         ntf_valid;
  logic [127:0] ntf_data;
  logic         ntf_ready = 1'b1;
  logic         bist_run = 1'b0;
  logic         bist_done;
  logic [9:0]   bist_fail;
  logic [7:0]   scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // configuration at the register map's reset values
  cna_slice dut (
    .clk, .reset, .tick,
    .hdr_valid, .hdr_data, .echo_valid, .echo_data, .ntf_valid, .ntf_data, .ntf_ready,
    .cfg_decay_shift(4'd10), .cfg_interval(16'd100), .cfg_mark_weight(8'h20), .cfg_trim_weight(8'h40),
    .cfg_flush_enable(1'b1),
    .bist_run, .bist_done, .bist_fail,
    .scan_en(1'b0), .scan_in(8'd0), .scan_out
  );

  bit watching = 1'b0;
  int control_misses = 0;
  int data_misses = 0;
  int echoes = 0;
  int notifications = 0;
  int cycle = 0;
  string phase = "power-up";

  function automatic string bit_list(input logic [127:0] unknown, input int width);
    string text = "";
    int first = -1;
    for (int bit_index = 0; bit_index <= width; bit_index++) begin
      if (bit_index < width && unknown[bit_index]) begin
        if (first < 0) first = bit_index;
      end else if (first >= 0) begin
        text = {text, text.len() ? "," : "", first == bit_index - 1 ? $sformatf("%0d", first)
                                                                   : $sformatf("%0d-%0d", first, bit_index - 1)};
        first = -1;
      end
    end
    return text;
  endfunction

  task automatic control(input string name, input logic value);
    if ($isunknown(value)) begin
      control_misses++;
      if (control_misses <= 20) begin
        $display("CONTROL X: %s is %b at %0t (%s)", name, value, $realtime, phase);
      end
    end
  endtask

  task automatic data(input string name, input logic [127:0] value, input int width);
    logic [127:0] unknown = '0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      unknown[bit_index] = $isunknown(value[bit_index]);
    end
    if (unknown != 0) begin
      data_misses++;
      if (data_misses <= 20) begin
        $display("DATA X: %s unknown in bits %s at %0t (%s)", name, bit_list(unknown, width), $realtime, phase);
      end
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    tick <= cycle % TICK_EVERY == 0;
  end

  always @(negedge clk) begin
    if (watching) begin
      control("echo_valid", echo_valid);
      control("ntf_valid", ntf_valid);
      control("bist_done", bist_done);
      if (echo_valid === 1'b1) begin
        echoes++;
        data("echo_data", echo_data, 64);
      end
      if (ntf_valid === 1'b1) begin
        notifications++;
        data("ntf_data", ntf_data, 128);
      end
      if (bist_done === 1'b1) data("bist_fail", bist_fail, 10);
    end
  end

  task automatic headers(input int count, input int seed);
    for (int index = 0; index < count; index++) begin
      @(posedge clk);
      #(CLK_PERIOD / 4);
      hdr_valid = 1'b1;
      hdr_data[7:0] = 8'((index * 37 + seed) % 256);
      hdr_data[12:8] = 5'((index + seed) % 20);
      hdr_data[13] = index[0];
      hdr_data[14] = index[2] & index[0];
      hdr_data[44:15] = 30'(index * 7919 + seed);
    end
    @(posedge clk);
    #(CLK_PERIOD / 4);
    hdr_valid = 1'b0;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic pulse_reset();
    @(posedge clk);
    #(CLK_PERIOD / 4);
    reset = 1'b1;
    wait_cycles(RESET_CYCLES);
    #(CLK_PERIOD / 4);
    reset = 1'b0;
  endtask

  initial begin
    // the reset at its least length, from an unknown start
    if ($test$plusargs("omit_reset")) begin
      reset = 1'b0;
      $display("reset left out");
    end else begin
      reset = 1'b1;
    end
    wait_cycles(RESET_CYCLES);
    #(CLK_PERIOD / 4);
    reset = 1'b0;
    watching = 1'b1;
    $display("reset released at %0t", $realtime);

    phase = "after power-up reset";
    wait_cycles(10);
    headers(300, 5);
    wait_cycles(WATCH_CYCLES);

    phase = "BIST";
    bist_run = 1'b1;
    do @(posedge clk); while (bist_done !== 1'b1);
    wait_cycles(10);
    bist_run = 1'b0;
    phase = "after BIST";
    headers(200, 17);
    wait_cycles(WATCH_CYCLES);

    pulse_reset();
    phase = "after a second reset";
    headers(200, 29);
    wait_cycles(WATCH_CYCLES);

    $display("echoes %0d, notifications %0d", echoes, notifications);
    if (echoes == 0 || notifications == 0) begin
      $display("no echo or notification was seen, so the data outputs went unchecked");
      data_misses++;
    end
    $display("XCHECK DATA %s: %0d cycles with a data output unknown while its valid is high",
             data_misses ? "FAIL" : "PASS", data_misses);
    if (control_misses != 0) begin
      $error("XCHECK CONTROL FAIL: %0d unknown control outputs", control_misses);
    end else begin
      $display("XCHECK CONTROL PASS");
    end
    $finish;
  end

  initial begin
    #(100us);
    $error("XCHECK CONTROL FAIL: watchdog");
    $finish;
  end

endmodule
