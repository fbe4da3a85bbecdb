`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 1.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHANNELS-1:0] scan_in = '0;
  wire  [CHANNELS-1:0] scan_out;

  bit pattern [CHANNELS][CYCLES];
  int failed_channels = 0;
  int compared = 0;

  `include "scan_dut.svh"

  initial begin
    bit failed [CHANNELS];

    // a distinct pseudo-random sequence on every channel, so that a wrong length, a swapped
    // channel or a lost inversion shows within a few bits
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic [31:0] state;
      state = 32'h9E37_79B9 ^ (32'h0101_0101 * (channel + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[channel][cycle] = state[0];
      end
    end

    $display("scan shift: %0d channels, %0d cycles, scan_en held high", CHANNELS, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        scan_in[channel] = pattern[channel][cycle];
      end

      // sample ahead of the rising edge: a chain that ends in a lockup latch moves on the falling one
      #(0.4 * PERIOD);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (cycle >= LENGTH[channel] && !failed[channel]) begin
          logic expected;
          expected = pattern[channel][cycle - LENGTH[channel]] ^ INVERTED[channel];
          compared++;
          if (scan_out[channel] !== expected) begin
            failed[channel] = 1'b1;
            failed_channels++;
            $display("scan_out[%0d] %s: bit %0d of the pattern is %b at cycle %0d, expected %b (length %0d%s)",
                     channel, NAME[channel], cycle - LENGTH[channel], scan_out[channel], cycle, expected,
                     LENGTH[channel], INVERTED[channel] ? ", inverting" : "");
          end
        end
      end
      #(0.1 * PERIOD) clk = 1'b1;
      #(0.5 * PERIOD) clk = 1'b0;
    end

    if (failed_channels != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d channels", failed_channels, CHANNELS);
    end else begin
      $display("SCAN SHIFT PASS: %0d channels, %0d bits compared", CHANNELS, compared);
    end
    $finish;
  end

endmodule
