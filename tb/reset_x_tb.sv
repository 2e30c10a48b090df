// Reset from unknown state
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 8.5;
  localparam real LINK_PERIOD_NS = 50.0;
  localparam real ASSERT_NS = 31.3;
  localparam real CORE_RESET_NS = 200.0;
  localparam real LINK_RESET_NS = 100.0;
  localparam int CHECKED_EDGES = 640;

  logic clk = 1'b0;
  logic link_clk = 1'b0;
  logic rst_n = 1'b1;
  logic link_rst_n = 1'b1;

  wire [7:0] dac_code [4];
  wire [7:0] dac_channel [4];
  wire [3:0] dac_valid;
  wire [13:0] corrected_sample [4];
  wire [3:0] corrected_blank;
  wire [3:0] corrected_valid;
  wire [3:0] corrected_frame_start;
  wire [7:0] scan_out;

  hermippe dut (
    .clk(clk),
    .rst_n(rst_n),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .adc0_sample(12'd0), .adc0_valid(1'b0), .adc0_frame_start(1'b0),
    .adc1_sample(12'd0), .adc1_valid(1'b0), .adc1_frame_start(1'b0),
    .adc2_sample(12'd0), .adc2_valid(1'b0), .adc2_frame_start(1'b0),
    .adc3_sample(12'd0), .adc3_valid(1'b0), .adc3_frame_start(1'b0),
    .dac0_code(dac_code[0]), .dac0_channel(dac_channel[0]), .dac0_valid(dac_valid[0]),
    .dac1_code(dac_code[1]), .dac1_channel(dac_channel[1]), .dac1_valid(dac_valid[1]),
    .dac2_code(dac_code[2]), .dac2_channel(dac_channel[2]), .dac2_valid(dac_valid[2]),
    .dac3_code(dac_code[3]), .dac3_channel(dac_channel[3]), .dac3_valid(dac_valid[3]),
    .stim_strobe(1'b0), .stim_site(5'd0), .stim_slot(3'd0),
    .corrected0_sample(corrected_sample[0]), .corrected0_blank(corrected_blank[0]),
    .corrected0_valid(corrected_valid[0]), .corrected0_frame_start(corrected_frame_start[0]),
    .corrected1_sample(corrected_sample[1]), .corrected1_blank(corrected_blank[1]),
    .corrected1_valid(corrected_valid[1]), .corrected1_frame_start(corrected_frame_start[1]),
    .corrected2_sample(corrected_sample[2]), .corrected2_blank(corrected_blank[2]),
    .corrected2_valid(corrected_valid[2]), .corrected2_frame_start(corrected_frame_start[2]),
    .corrected3_sample(corrected_sample[3]), .corrected3_blank(corrected_blank[3]),
    .corrected3_valid(corrected_valid[3]), .corrected3_frame_start(corrected_frame_start[3]),
    .cmd_data(8'd0),
    .cmd_valid(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks, with link_clk out of phase with clk
  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  initial begin
    #(LINK_PERIOD_NS / 3);
    forever #(LINK_PERIOD_NS / 2) link_clk = ~link_clk;
  end

  string unknown [string];
  string nonzero [string];
  int checked_edges = 0;

  // Note the first edge at which each output bit is unknown or, except
  // scan_out, not zero
  task automatic judge(string name, logic [31:0] value, int width, bit zero);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      string label = width > 1 ? $sformatf("%s[%0d]", name, bit_index) : name;
      if ($isunknown(value[bit_index])) begin
        if (!unknown.exists(label)) unknown[label] = $sformatf("%0.1f ns", $realtime);
      end else if (zero && value[bit_index] !== 1'b0) begin
        if (!nonzero.exists(label)) nonzero[label] = $sformatf("%0.1f ns", $realtime);
      end
    end
  endtask

  task automatic judge_outputs();
    for (int lane = 0; lane < 4; lane++) begin
      judge($sformatf("corrected%0d_valid", lane), corrected_valid[lane], 1, 1);
      judge($sformatf("corrected%0d_frame_start", lane), corrected_frame_start[lane], 1, 1);
      judge($sformatf("corrected%0d_blank", lane), corrected_blank[lane], 1, 1);
      judge($sformatf("corrected%0d_sample", lane), corrected_sample[lane], 14, 1);
      judge($sformatf("dac%0d_valid", lane), dac_valid[lane], 1, 1);
      judge($sformatf("dac%0d_code", lane), dac_code[lane], 8, 1);
      judge($sformatf("dac%0d_channel", lane), dac_channel[lane], 8, 1);
    end
    judge("scan_out", scan_out, 8, 0);
  endtask

  initial begin
    // Apply both resets for their minimum lengths, off the clock edges
    #(ASSERT_NS);
    $display("Asserting rst_n for %0.1f ns and link_rst_n for %0.1f ns", CORE_RESET_NS, LINK_RESET_NS);
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    #(LINK_RESET_NS);
    link_rst_n = 1'b1;
    #(CORE_RESET_NS - LINK_RESET_NS);
    rst_n = 1'b1;
    $display("Released both resets at %0.1f ns", $realtime);

    // Judge every output bit at each falling clk edge through the SRAM clear
    repeat (CHECKED_EDGES) begin
      @(negedge clk);
      judge_outputs();
      checked_edges++;
    end

    foreach (unknown[label]) $display("unknown: %s from %s", label, unknown[label]);
    foreach (nonzero[label]) $display("not zero: %s from %s", label, nonzero[label]);
    $display("Checked %0d output bits at %0d edges: %0d unknown, %0d not zero",
             4 * (3 + 14 + 1 + 16) + 8, checked_edges, unknown.num(), nonzero.num());
    if (unknown.num() > 0 || nonzero.num() > 0) $error("RESET X CHECK FAILED");
    else $display("RESET X CHECK PASSED");
    $finish;
  end

endmodule
