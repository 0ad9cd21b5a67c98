// Scan shift through every chain of a placed netlist
`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam int PATTERN_BITS = 96;
  localparam real PERIOD = 10.0;

  logic test_clk = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

  always #(PERIOD / 2) test_clk = !test_clk;

  // Device in shift
  // Functional clocks are stopped at the top, whose muxes hand every domain
  // to test_clk. A partition has no mux, so both its clocks get test_clk.
`ifdef LEVEL_TOP
  qfm_top dut (
    .core_clk  (1'b0),
    .rx_clk0   (1'b0),
    .rx_clk1   (1'b0),
    .rx_clk2   (1'b0),
    .rx_clk3   (1'b0),
    .cfg_clk   (1'b0),
    .test_clk  (test_clk),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  qfm_port dut (
    .rx_clk    (test_clk),
    .core_clk  (test_clk),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Shift and compare
  // Each chain gets its own pseudo-random pattern, which starts with 0011 so
  // that every flop passes both values and both transitions early. Every flop
  // starts unknown, so a chain's output must stay unknown for exactly its
  // length in cycles and then give the pattern back.
  logic pattern [CHAIN_COUNT][CHAIN_LONGEST + PATTERN_BITS];
  int early [CHAIN_COUNT];
  int wrong [CHAIN_COUNT];
  int compared [CHAIN_COUNT];
  int passed;
  int failed;

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int bit_index = 0; bit_index < chain_length(chain) + PATTERN_BITS; bit_index++) begin
        if (bit_index < 4) begin
          pattern[chain][bit_index] = bit_index >= 2;
        end else begin
          pattern[chain][bit_index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
      scan_in[chain] = pattern[chain][0];
    end

    // After edge n the output holds the bit taken at edge n - length + 1
    for (int edges = 1; edges < CHAIN_LONGEST + PATTERN_BITS; edges++) begin
      @(negedge test_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int arrived;
        logic expected;
        arrived = edges - chain_length(chain);
        if (arrived < 0) begin
          if (!$isunknown(scan_out[chain])) begin
            if (early[chain] == 0) begin
              $display("chain %0d: output %b after %0d cycles, before its %0d flops were passed",
                       chain, scan_out[chain], edges, chain_length(chain));
            end
            early[chain]++;
          end
        end else if (arrived < PATTERN_BITS) begin
          expected = pattern[chain][arrived] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] < 4) begin
              $display("chain %0d: cycle %0d gave %b, pattern bit %0d expects %b",
                       chain, edges, scan_out[chain], arrived, expected);
            end
            wrong[chain]++;
          end
        end
        if (edges < chain_length(chain) + PATTERN_BITS) begin
          scan_in[chain] = pattern[chain][edges];
        end
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (early[chain] == 0 && wrong[chain] == 0 && compared[chain] == PATTERN_BITS) begin
        passed++;
      end else begin
        failed++;
      end
      $display("chain %0d: %0d flops, %0s, %0d bits compared, %0d early, %0d wrong",
               chain, chain_length(chain), CHAIN_INVERTS[chain] ? "inverting" : "not inverting",
               compared[chain], early[chain], wrong[chain]);
    end
    $display("scan_shift_%0s: %0d passed, %0d failed", `LEVEL_NAME, passed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
