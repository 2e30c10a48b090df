// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int LINK_CHAIN = 7;
  localparam real CLK_PERIOD_NS = 40.0;
  localparam real LINK_PERIOD_NS = 40.0;
  localparam real LINK_OFFSET_NS = 13.0;
  localparam int SHOWN_MISSES = 4;

  logic clk = 1'b0;
  logic link_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  hermippe dut (
    .clk(clk),
    .rst_n(1'b1),
    .link_clk(link_clk),
    .link_rst_n(1'b1),
    .adc0_sample(12'd0), .adc0_valid(1'b0), .adc0_frame_start(1'b0),
    .adc1_sample(12'd0), .adc1_valid(1'b0), .adc1_frame_start(1'b0),
    .adc2_sample(12'd0), .adc2_valid(1'b0), .adc2_frame_start(1'b0),
    .adc3_sample(12'd0), .adc3_valid(1'b0), .adc3_frame_start(1'b0),
    .dac0_code(), .dac0_channel(), .dac0_valid(),
    .dac1_code(), .dac1_channel(), .dac1_valid(),
    .dac2_code(), .dac2_channel(), .dac2_valid(),
    .dac3_code(), .dac3_channel(), .dac3_valid(),
    .stim_strobe(1'b0), .stim_site(5'd0), .stim_slot(3'd0),
    .corrected0_sample(), .corrected0_blank(), .corrected0_valid(), .corrected0_frame_start(),
    .corrected1_sample(), .corrected1_blank(), .corrected1_valid(), .corrected1_frame_start(),
    .corrected2_sample(), .corrected2_blank(), .corrected2_valid(), .corrected2_frame_start(),
    .corrected3_sample(), .corrected3_blank(), .corrected3_valid(), .corrected3_frame_start(),
    .cmd_data(8'd0),
    .cmd_valid(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  initial begin
    #(LINK_OFFSET_NS);
    forever #(LINK_PERIOD_NS / 2) link_clk = ~link_clk;
  end

  int length [CHAINS];
  bit invert [CHAINS];
  int misses [CHAINS];
  int checked [CHAINS];

  // Return bit n of a chain's stream: alternating, pairs, a walking one in
  // zeros, a walking zero in ones, then a flush of zeros
  function automatic logic pattern(int n, int chain_length);
    int l = chain_length;
    if (n < l) return n % 2;
    if (n < 2 * l) return ((n - l) / 2) % 2;
    if (n < 3 * l + 1) return n == 2 * l;
    if (n < 5 * l + 2) return n != 4 * l + 1;
    return 1'b0;
  endfunction

  // Shift one chain on its clock and compare scan_out with the bit shifted in
  // exactly length cycles before
  task automatic shift(int chain);
    int chain_length = length[chain];
    int total = 6 * chain_length + 2;
    scan_in[chain] = pattern(0, chain_length);
    for (int edges = 1; edges < total + chain_length; edges++) begin
      if (chain == LINK_CHAIN) @(negedge link_clk);
      else @(negedge clk);
      if (edges >= chain_length) begin
        logic expected = pattern(edges - chain_length, chain_length) ^ invert[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          misses[chain]++;
          if (misses[chain] <= SHOWN_MISSES)
            $display("chain %0d: edge %0d scan_out %b, expected %b (bit %0d)",
                     chain, edges, scan_out[chain], expected, edges - chain_length);
        end
      end
      scan_in[chain] = pattern(edges, chain_length);
    end
  endtask

  initial begin
    int failed;
    failed = 0;

    // Read the chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $error("no length for chain %0d", chain);
        $finish;
      end
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, invert[chain])) invert[chain] = 1'b0;
    end
    $display("Shifting %0d chains with scan_en = 1 and both resets released", CHAINS);

    // Shift every chain at once
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift(index);
      join_none
    end
    wait fork;

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flip-flops, %0d bits compared, %0d wrong",
               chain, length[chain], checked[chain], misses[chain]);
      if (misses[chain] > 0 || checked[chain] == 0) failed++;
    end
    if (failed > 0) $error("SCAN SHIFT FAILED on %0d chains", failed);
    else $display("SCAN SHIFT PASSED");
    $finish;
  end

endmodule
