`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 1.0;
  localparam int SHIFT = 0;
  localparam int AFTER_CAPTURE = 1;
  localparam string PATTERN [2] = '{"the pattern", "the pattern after capture"};

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHANNELS-1:0] scan_in = '0;
  wire  [CHANNELS-1:0] scan_out;

  bit pattern [2][CHANNELS][CYCLES];
  bit failed [2][CHANNELS];
  int failed_channels [2] = '{0, 0};
  int compared [2] = '{0, 0};
  int strobes_after_capture = 0;
  int early_strobes = 0;
  int disabled_reads = 0;
  int disabled_failures = 0;

  `include "scan_dut.svh"

  // rising edges since scan_en last rose
  bit enable_rose = 1'b0;
  realtime enable_rise;
  int enable_edges = 0;

  always @(posedge scan_en) begin
    enable_rose = 1'b1;
    enable_rise = $realtime;
    enable_edges = 0;
  end

  always @(posedge clk) enable_edges++;

  // The tester strobes scan_out from the second rising edge after scan_en rises, and the constraints
  // give the path from scan_en to scan_out two cycles for that reason. A strobe ahead of the first edge
  // would read a path that timing does not cover.
  task automatic strobe(input int phase, input int cycle);
    if (phase == AFTER_CAPTURE) begin
      strobes_after_capture++;
    end
    assert (!enable_rose || enable_edges >= 1)
      else begin
        early_strobes++;
        $error("scan_out strobed before rising clk edge %0d after scan_en rose (strobe at %.1f ns, scan_en at %.1f ns); the tester strobes from edge 2 on",
               enable_edges + 1, $realtime, enable_rise);
      end

    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (cycle >= LENGTH[channel] && !failed[phase][channel]) begin
        logic expected;
        expected = pattern[phase][channel][cycle - LENGTH[channel]] ^ INVERTED[channel];
        compared[phase]++;
        if (scan_out[channel] !== expected) begin
          failed[phase][channel] = 1'b1;
          failed_channels[phase]++;
          $display("scan_out[%0d] %s: bit %0d of %s is %b at cycle %0d, expected %b (length %0d%s)",
                   channel, NAME[channel], cycle - LENGTH[channel], PATTERN[phase], scan_out[channel], cycle,
                   expected, LENGTH[channel], INVERTED[channel] ? ", inverting" : "");
        end
      end
    end
  endtask

  // every scan_out is gated by scan_en
  task automatic read_disabled(input string when);
    disabled_reads++;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (scan_out[channel] !== 1'b0) begin
        disabled_failures++;
        $display("scan_out[%0d] %s: %b with scan_en low, %s", channel, NAME[channel], scan_out[channel], when);
      end
    end
  endtask

  initial begin
    int first_strobe;

    // a distinct pseudo-random sequence on every channel, so that a wrong length, a swapped
    // channel or a lost inversion shows within a few bits
    for (int phase = SHIFT; phase <= AFTER_CAPTURE; phase++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        logic [31:0] state;
        state = (phase == SHIFT ? 32'h9E37_79B9 : 32'h85EB_CA6B) ^ (32'h0101_0101 * (channel + 1));
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[phase][channel][cycle] = state[0];
        end
      end
    end

    $display("scan shift: %0d channels, %0d cycles, scan_en held high", CHANNELS, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        scan_in[channel] = pattern[SHIFT][channel][cycle];
      end

      // sample ahead of the rising edge: a chain that ends in a lockup latch moves on the falling one
      #(0.4 * PERIOD);
      strobe(SHIFT, cycle);
      #(0.1 * PERIOD) clk = 1'b1;
      #(0.5 * PERIOD) clk = 1'b0;
    end

    if (failed_channels[SHIFT] != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d channels", failed_channels[SHIFT], CHANNELS);
    end else begin
      $display("scan shift: %0d channels pass, %0d bits compared", CHANNELS, compared[SHIFT]);
    end

    // capture, with scan_en changed at the falling edge like scan_in
    first_strobe = $test$plusargs("strobe_first_edge") ? 0 : 1;
    $display("scan shift: one capture edge with scan_en low, then %0d cycles strobed from rising edge %0d after scan_en rises",
             CYCLES, first_strobe + 1);
    scan_en = 1'b0;
    #(0.4 * PERIOD);
    read_disabled("before the capture edge");
    #(0.1 * PERIOD) clk = 1'b1;
    #(0.4 * PERIOD);
    read_disabled("after the capture edge");
    #(0.1 * PERIOD) clk = 1'b0;
    scan_en = 1'b1;

    // Shift after capture. The captured bits reach scan_out first and are functional values, so only the
    // fresh pattern behind them is compared. Its bits are counted by the rising edges since scan_en rose,
    // not by this loop, so a stray or missing edge shows as a mismatch.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        scan_in[channel] = pattern[AFTER_CAPTURE][channel][cycle];
      end

      #(0.4 * PERIOD);
      if (cycle >= first_strobe) begin
        strobe(AFTER_CAPTURE, enable_edges);
      end
      #(0.1 * PERIOD) clk = 1'b1;
      #(0.5 * PERIOD) clk = 1'b0;
    end

    if (failed_channels[AFTER_CAPTURE] != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d channels after capture", failed_channels[AFTER_CAPTURE], CHANNELS);
    end
    if (disabled_failures != 0) begin
      $error("SCAN SHIFT FAIL: %0d scan_out bits other than 0 with scan_en low", disabled_failures);
    end
    if (early_strobes != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d strobes after capture before the second rising edge after scan_en rose",
             early_strobes, strobes_after_capture);
    end
    if (failed_channels[AFTER_CAPTURE] == 0 && disabled_failures == 0 && early_strobes == 0) begin
      $display("scan shift: after capture, %0d strobes, %0d bits compared, scan_out 0 at %0d reads with scan_en low",
               strobes_after_capture, compared[AFTER_CAPTURE], disabled_reads);
    end

    if (failed_channels[SHIFT] == 0 && failed_channels[AFTER_CAPTURE] == 0 && disabled_failures == 0
        && early_strobes == 0) begin
      $display("SCAN SHIFT PASS: %0d channels, %0d bits compared in shift, %0d after capture", CHANNELS,
               compared[SHIFT], compared[AFTER_CAPTURE]);
    end
    $finish;
  end

endmodule
