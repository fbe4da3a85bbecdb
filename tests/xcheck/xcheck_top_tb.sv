`timescale 1ns/1ps

module xcheck_top_tb;

  localparam realtime CLK_PERIOD = 0.8;
  localparam realtime TCK_PERIOD = 20.0;
  localparam int RESET_CYCLES = 16;
  localparam int WATCH_CYCLES = 400;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n;
  logic axi_rst_n;
  logic trst_n;

  logic         hdr_valid = 1'b0;
  logic [47:0]  hdr_data = '0;
  logic         echo_valid;
  logic [63:0]  echo_data;
  logic         ntf_valid;
  logic [127:0] ntf_data;
  logic         ntf_ready = 1'b1;

  logic        axi_aclk;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;

  logic [71:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  cna_top dut (
    .clk, .rst_n,
    .hdr_valid, .hdr_data, .echo_valid, .echo_data, .ntf_valid, .ntf_data, .ntf_ready,
    .axi_aclk, .axi_rst_n,
    .axi_awvalid, .axi_awready, .axi_awaddr, .axi_wvalid, .axi_wready, .axi_wdata, .axi_wstrb,
    .axi_bvalid, .axi_bready, .axi_bresp,
    .axi_arvalid, .axi_arready, .axi_araddr, .axi_rvalid, .axi_rready, .axi_rdata, .axi_rresp,
    .tck, .tms, .tdi, .trst_n, .tdo, .tdo_en,
    .scan_in(72'd0), .scan_out, .scan_en(1'b0), .test_mode(1'b0)
  );

  // checks, from the end of the first reset on
  bit watching = 1'b0;
  int control_misses = 0;
  int data_misses = 0;
  int echoes = 0;
  int notifications = 0;
  int aclk_rises = 0;
  string phase = "power-up";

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

  always @(negedge clk) begin
    if (watching) begin
      control("echo_valid", echo_valid);
      control("ntf_valid", ntf_valid);
      control("axi_awready", axi_awready);
      control("axi_wready", axi_wready);
      control("axi_arready", axi_arready);
      control("axi_bvalid", axi_bvalid);
      control("axi_rvalid", axi_rvalid);
      control("axi_aclk", axi_aclk);
      control("tdo_en", tdo_en);
      if (echo_valid === 1'b1) begin
        echoes++;
        data("echo_data", echo_data, 64);
      end
      if (ntf_valid === 1'b1) begin
        notifications++;
        data("ntf_data", ntf_data, 128);
      end
      if (axi_bvalid === 1'b1) data("axi_bresp", axi_bresp, 2);
      if (axi_rvalid === 1'b1) begin
        data("axi_rdata", axi_rdata, 32);
        data("axi_rresp", axi_rresp, 2);
      end
    end
  end

  always @(posedge axi_aclk) begin
    if (watching) aclk_rises++;
  end

  // traffic that reaches fresh entries of every slice, some with marks so that notifications follow
  task automatic headers(input int count, input int seed);
    for (int index = 0; index < count; index++) begin
      @(posedge clk);
      #(CLK_PERIOD / 4);
      hdr_valid = 1'b1;
      hdr_data[10:0] = 11'((index * 37 + seed) % 2048);
      hdr_data[15:11] = 5'((index + seed) % 20);
      hdr_data[16] = index[0];
      hdr_data[17] = index[2] & index[0];
      hdr_data[47:18] = 30'(index * 7919 + seed);
    end
    @(posedge clk);
    #(CLK_PERIOD / 4);
    hdr_valid = 1'b0;
  endtask

  // an AXI clock edge, or a stopped clock after 16 clk cycles
  task automatic aclk_edge(output bit seen);
    seen = 1'b0;
    fork
      begin
        @(posedge axi_aclk);
        seen = 1'b1;
      end
      repeat (16) @(posedge clk);
    join_any
    disable fork;
  endtask

  task automatic handshake(input string name, ref logic signal);
    bit seen;
    for (int edge_count = 0; edge_count < 64; edge_count++) begin
      aclk_edge(seen);
      if (seen && signal === 1'b1) return;
    end
    control_misses++;
    $display("CONTROL X: no %s in 64 axi_aclk cycles at %0t (%s)", name, $realtime, phase);
  endtask

  task automatic axi_read(input logic [11:0] address);
    bit seen;
    aclk_edge(seen);
    #(CLK_PERIOD / 4);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    handshake("axi_arready", axi_arready);
    #(CLK_PERIOD / 4);
    axi_arvalid = 1'b0;
    handshake("axi_rvalid", axi_rvalid);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value);
    bit seen;
    aclk_edge(seen);
    #(CLK_PERIOD / 4);
    axi_awaddr = address;
    axi_wdata = value;
    axi_wstrb = 4'hf;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    handshake("axi_awready", axi_awready);
    #(CLK_PERIOD / 4);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    handshake("axi_bvalid", axi_bvalid);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic pulse_core_reset();
    phase = "rst_n alone";
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset();
    phase = "axi_rst_n alone";
    axi_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    axi_rst_n = 1'b1;
  endtask

  task automatic pulse_tap_reset();
    phase = "trst_n alone";
    @(negedge tck);
    trst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
  endtask

  initial begin
    int rises_before;
    // every reset at its least length, from an unknown start
    string omitted = "";
    void'($value$plusargs("omit_reset=%s", omitted));
    rst_n = omitted != "rst_n" ? 1'b0 : 1'b1;
    axi_rst_n = omitted != "axi_rst_n" ? 1'b0 : 1'b1;
    trst_n = omitted != "trst_n" ? 1'b0 : 1'b1;
    if (omitted != "") $display("%s left out of the power-up reset", omitted);
    fork
      begin
        wait_cycles(RESET_CYCLES);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
      end
      begin
        @(negedge tck);
        trst_n = 1'b1;
      end
    join
    watching = 1'b1;
    $display("resets released at %0t", $realtime);

    phase = "after power-up reset";
    wait_cycles(20);
    headers(300, 5);
    wait_cycles(40);
    axi_read(12'h000);
    axi_write(12'h010, 32'h0000_0001);
    axi_read(12'h03c);
    headers(100, 11);
    wait_cycles(WATCH_CYCLES);

    pulse_core_reset();
    phase = "after rst_n alone";
    headers(100, 23);
    wait_cycles(WATCH_CYCLES);

    pulse_axi_reset();
    phase = "after axi_rst_n alone";
    axi_read(12'h004);
    headers(100, 31);
    wait_cycles(WATCH_CYCLES);

    pulse_tap_reset();
    phase = "after trst_n alone";
    rises_before = aclk_rises;
    headers(100, 41);
    wait_cycles(WATCH_CYCLES);

    $display("echoes %0d, notifications %0d, axi_aclk rises %0d", echoes, notifications, aclk_rises);
    if (aclk_rises - rises_before < WATCH_CYCLES / 4) begin
      control_misses++;
      $display("CONTROL X: axi_aclk rose %0d times in %0d cycles", aclk_rises - rises_before, WATCH_CYCLES + 100);
    end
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
    #(200us);
    $error("XCHECK CONTROL FAIL: watchdog");
    $finish;
  end

endmodule
