// Hermippe-ASE testbench
`timescale 1ns/1ps

module hermippe_tb;

  localparam int LANES = 4;
  localparam int DEPTH = 1 << 17;
  localparam int EXPECT_DEPTH = 1 << 18;
  localparam int VARIANTS = 16;
  localparam int PHASES = 256;
  localparam int FRAMES = 512;
  localparam int QUEUE = 64;
  localparam int FRAME_SAMPLES = 256;
  localparam int SHOWN_CYCLES = 4;
  localparam int SHOWN_FIELDS = 8;
  localparam int PORTS = 2 * LANES;
  localparam int RELEASE_EDGES = 2;
  localparam int CLEAR_EDGES = 520;
  localparam real LINK_PERIOD_NS = 50.0;
  localparam logic [23:0] NO_LINE = '1;
  localparam logic [15:0] NO_TRANSITION = '1;
  localparam int BIN_FROM [12] = '{0, 0, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3};
  localparam int BIN_TO [12] = '{0, 1, 1, 2, 3, 2, 3, 0, 1, 3, 0, 1};

  // Ports
  logic clk = 1'b0;
  logic link_clk = 1'b0;
  logic [67:0] core_inputs = '0;
  logic [8:0] link_inputs = '0;
  logic [7:0] scan_out;
  wire [135:0] observed;

  hermippe dut (
    .clk(clk),
    .rst_n(core_inputs[65]),
    .link_clk(link_clk),
    .link_rst_n(core_inputs[66]),
    .adc0_sample(core_inputs[0 * 14 +: 12]),
    .adc0_valid(core_inputs[0 * 14 + 13]),
    .adc0_frame_start(core_inputs[0 * 14 + 12]),
    .adc1_sample(core_inputs[1 * 14 +: 12]),
    .adc1_valid(core_inputs[1 * 14 + 13]),
    .adc1_frame_start(core_inputs[1 * 14 + 12]),
    .adc2_sample(core_inputs[2 * 14 +: 12]),
    .adc2_valid(core_inputs[2 * 14 + 13]),
    .adc2_frame_start(core_inputs[2 * 14 + 12]),
    .adc3_sample(core_inputs[3 * 14 +: 12]),
    .adc3_valid(core_inputs[3 * 14 + 13]),
    .adc3_frame_start(core_inputs[3 * 14 + 12]),
    .dac0_code(observed[68 + 0 * 17 +: 8]),
    .dac0_channel(observed[68 + 0 * 17 + 8 +: 8]),
    .dac0_valid(observed[68 + 0 * 17 + 16]),
    .dac1_code(observed[68 + 1 * 17 +: 8]),
    .dac1_channel(observed[68 + 1 * 17 + 8 +: 8]),
    .dac1_valid(observed[68 + 1 * 17 + 16]),
    .dac2_code(observed[68 + 2 * 17 +: 8]),
    .dac2_channel(observed[68 + 2 * 17 + 8 +: 8]),
    .dac2_valid(observed[68 + 2 * 17 + 16]),
    .dac3_code(observed[68 + 3 * 17 +: 8]),
    .dac3_channel(observed[68 + 3 * 17 + 8 +: 8]),
    .dac3_valid(observed[68 + 3 * 17 + 16]),
    .stim_strobe(core_inputs[56]),
    .stim_site(core_inputs[61:57]),
    .stim_slot(core_inputs[64:62]),
    .corrected0_sample(observed[0 * 17 +: 14]),
    .corrected0_blank(observed[0 * 17 + 14]),
    .corrected0_valid(observed[0 * 17 + 16]),
    .corrected0_frame_start(observed[0 * 17 + 15]),
    .corrected1_sample(observed[1 * 17 +: 14]),
    .corrected1_blank(observed[1 * 17 + 14]),
    .corrected1_valid(observed[1 * 17 + 16]),
    .corrected1_frame_start(observed[1 * 17 + 15]),
    .corrected2_sample(observed[2 * 17 +: 14]),
    .corrected2_blank(observed[2 * 17 + 14]),
    .corrected2_valid(observed[2 * 17 + 16]),
    .corrected2_frame_start(observed[2 * 17 + 15]),
    .corrected3_sample(observed[3 * 17 +: 14]),
    .corrected3_blank(observed[3 * 17 + 14]),
    .corrected3_valid(observed[3 * 17 + 16]),
    .corrected3_frame_start(observed[3 * 17 + 15]),
    .cmd_data(link_inputs[7:0]),
    .cmd_valid(link_inputs[8]),
    .scan_en(core_inputs[67]),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Case files
  string case_name;
  string folder;
  int link_phases;
  int length;
  int variants;
  real period_ns = 8.5;

  logic [91:0] stim_lines [DEPTH];
  logic [33:0] cmd_lines [DEPTH];
  logic [159:0] expect_lines [EXPECT_DEPTH];
  logic [15:0] transition_lines [DEPTH];
  logic [VARIANTS-1:0] candidate_masks [PHASES];
  int stim_count;
  int cmd_count;
  int variant_first [VARIANTS];
  int variant_count [VARIANTS];
  int transition_count;

  // Run state
  int repetition;
  real link_phase_ns;
  bit running;
  bit failed;
  bit finished = 1'b0;
  int cycle;
  int link_cycle;
  int stim_next;
  int cmd_next;
  int variant_next [VARIANTS];
  logic [135:0] expected [VARIANTS];
  int mismatch_cycles [VARIANTS];
  logic [VARIANTS-1:0] candidates;
  int shown_variant;
  int shown_cycles;

  // Measurements
  bit core_in_reset;
  int release_edge;
  int pending_edges [LANES][QUEUE];
  int pending_head [LANES];
  int pending_tail [LANES];
  int frame_index [LANES];
  int frame_first [LANES][FRAMES];
  int frame_last [LANES][FRAMES];
  int frame_count [LANES][FRAMES];
  int frame_start_edge [LANES][FRAMES];
  int frame_last_edge [LANES][FRAMES];
  int frame_last_dac [LANES][FRAMES];
  int unmatched_outputs;
  int worst_latency;
  int worst_frame_cycles;
  int worst_span_cycles;
  int worst_input_cycles;
  real worst_dac_ns;
  int complete_frames;

  // Transition coverage
  int transition_hits [4][4];

  // Ports held at 0 by the core reset, corrected samples of lanes 0 to 3 first
  logic [PORTS-1:0] quiet_ports = '1;
  int reset_assertions;

  function automatic string state_name(int state);
    case (state)
      0: return "IDLE";
      1: return "FREEZE";
      2: return "BLANK";
      3: return "RESUME";
      default: return "UNKNOWN";
    endcase
  endfunction

  function automatic bit legal_transition(int from_state, int to_state);
    return !((from_state == 0 && to_state == 2) || (from_state == 0 && to_state == 3) ||
             (from_state == 1 && to_state == 0) || (from_state == 3 && to_state == 2));
  endfunction

  // End of run
  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (failed) begin
      $display("case %s: FAILED", case_name);
      $display("BENCH FAIL");
    end else begin
      $display("case %s: passed, %0d repetition(s) of %0d cycles", case_name, link_phases, length);
      $display("BENCH PASS");
    end
    $finish;

    // Hold this process until the simulator stops, so nothing is printed after the verdict
    forever #(LINK_PERIOD_NS);
  endtask

  task automatic refuse(string message);
    $display("case %s: %s", case_name, message);
    failed = 1'b1;
    finish_run();
  endtask

  function automatic bit readable(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // Case loading
  task automatic read_case_text();
    string path;
    string line;
    int descriptor;
    int fields;
    int file_phases;
    path = {folder, "/case.txt"};
    descriptor = $fopen(path, "r");
    if (descriptor == 0) refuse({"cannot open ", path});
    void'($fgets(line, descriptor));
    fields = $fscanf(descriptor, "cycles %d\n", length);
    fields += $fscanf(descriptor, "link_phases %d\n", file_phases);
    fields += $fscanf(descriptor, "expectations %d\n", variants);
    $fclose(descriptor);
    if (fields != 3 || length <= 0 || variants < 1 || variants > VARIANTS) refuse({"cannot read the header of ", path});
    if (!$value$plusargs("link_phases=%d", link_phases)) link_phases = file_phases;
    if (link_phases < 1) refuse("link_phases must be at least 1");
  endtask

  function automatic string variant_name(int variant);
    if (variant == 0) return "expect.mem";
    if (variant == 1) return "expect_alt.mem";
    return $sformatf("expect_alt%0d.mem", variant);
  endfunction

  task automatic load_case();
    string required [3];
    int first;
    required = '{"stim.mem", "cmd.mem", "transitions.mem"};
    foreach (required[index]) begin
      if (!readable({folder, "/", required[index]})) refuse({"cannot open ", folder, "/", required[index]});
    end
    for (int variant = 0; variant < variants; variant++) begin
      if (!readable({folder, "/", variant_name(variant)}))
        refuse($sformatf("case.txt names %0d expectations but %s is missing", variants, variant_name(variant)));
    end
    if (variants < VARIANTS && readable({folder, "/", variant_name(variants)}))
      refuse($sformatf("%s is present but case.txt names %0d expectation(s)", variant_name(variants), variants));

    // Mark unused lines
    for (int index = 0; index < DEPTH; index++) begin
      stim_lines[index] = '1;
      cmd_lines[index] = '1;
      transition_lines[index] = '1;
    end
    for (int index = 0; index < EXPECT_DEPTH; index++) expect_lines[index] = '1;

    // Read the files
    $readmemh({folder, "/stim.mem"}, stim_lines);
    $readmemh({folder, "/cmd.mem"}, cmd_lines);
    $readmemh({folder, "/transitions.mem"}, transition_lines);

    // Stack the expectations in one array, one unused line after each
    first = 0;
    for (int variant = 0; variant < variants; variant++) begin
      $readmemh({folder, "/", variant_name(variant)}, expect_lines, first);
      variant_first[variant] = first;
      variant_count[variant] = 0;
      while (first + variant_count[variant] < EXPECT_DEPTH &&
             expect_lines[first + variant_count[variant]][159:136] !== NO_LINE) begin
        check_line(variant_name(variant), variant_count[variant],
                   int'(expect_lines[first + variant_count[variant]][159:136]),
                   variant_count[variant] > 0 ? int'(expect_lines[first + variant_count[variant] - 1][159:136]) : -1);
        variant_count[variant]++;
      end
      if (variant_count[variant] == 0) refuse($sformatf("%s has no lines", variant_name(variant)));
      first += variant_count[variant] + 1;
      if (first >= EXPECT_DEPTH) refuse("the expectations have more lines than the testbench holds");
    end
    read_candidates();

    // Count and check the lines
    stim_count = 0;
    while (stim_count < DEPTH && stim_lines[stim_count][91:68] !== NO_LINE) begin
      check_line("stim.mem", stim_count, int'(stim_lines[stim_count][91:68]),
                 stim_count > 0 ? int'(stim_lines[stim_count - 1][91:68]) : -1);
      stim_count++;
    end
    check_count("stim.mem", stim_count);
    cmd_count = 0;
    while (cmd_count < DEPTH && cmd_lines[cmd_count][33:10] !== NO_LINE) begin
      if (cmd_count > 0 && cmd_lines[cmd_count][33:10] <= cmd_lines[cmd_count - 1][33:10])
        refuse($sformatf("cmd.mem line %0d does not advance the link cycle", cmd_count + 1));
      cmd_count++;
    end
    if (cmd_count == 0 || cmd_lines[0][33:10] != 0) refuse("cmd.mem must start at link cycle 0");
    transition_count = 0;
    while (transition_count < DEPTH && transition_lines[transition_count] !== NO_TRANSITION) transition_count++;
    $display("case %s: %0d cycles, %0d stimulus lines, %0d command lines, %0d expectation variant(s), %0d transitions",
             case_name, length, stim_count, cmd_count, variants, transition_count);
  endtask

  // Candidate expectations for each link phase, all of them when the case gives no list
  task automatic read_candidates();
    string path;
    string line;
    int descriptor;
    int count;
    logic [VARIANTS-1:0] mask;
    path = {folder, "/candidates.mem"};
    if (link_phases > PHASES) refuse($sformatf("the testbench runs at most %0d link phases", PHASES));
    for (int phase = 0; phase < PHASES; phase++) candidate_masks[phase] = (VARIANTS'(1) << variants) - 1;
    if (!readable(path)) return;
    descriptor = $fopen(path, "r");
    count = 0;
    while ($fgets(line, descriptor)) begin
      if (line.len() <= 1 || (line.len() >= 2 && line.substr(0, 1) == "//")) continue;
      if ($sscanf(line, "%h", mask) != 1) refuse({"candidates.mem holds a line that is not a hex word: ", line});
      if (count < PHASES) candidate_masks[count] = mask;
      if (mask == 0 || (mask >> variants) != 0)
        refuse($sformatf("candidates.mem line for phase %0d names no expectation or one beyond %0d", count + 1,
                         variants));
      count++;
    end
    $fclose(descriptor);
    if (count != link_phases)
      refuse($sformatf("candidates.mem lists %0d link phases, the run asks for %0d", count, link_phases));
  endtask

  task automatic check_line(string name, int line, int line_cycle, int previous_cycle);
    if (line == 0 && line_cycle != 0) refuse($sformatf("%s must start at cycle 0", name));
    if (line > 0 && line_cycle <= previous_cycle) refuse($sformatf("%s line %0d does not advance the cycle", name, line + 1));
    if (line_cycle >= length) refuse($sformatf("%s line %0d lies beyond the case length", name, line + 1));
  endtask

  task automatic check_count(string name, int count);
    if (count == 0) refuse($sformatf("%s has no lines", name));
    if (count == DEPTH) refuse($sformatf("%s has more lines than the testbench holds", name));
  endtask

  // Transition coverage
  task automatic cover_transitions();
    int from_state;
    int to_state;
    int hit;
    string listing;
    for (int line = 0; line < transition_count; line++) begin
      from_state = int'(transition_lines[line][7:4]);
      to_state = int'(transition_lines[line][3:0]);
      if (transition_lines[line][10:8] != 0 || from_state > 3 || to_state > 3) begin
        $display("transitions.mem line %0d: malformed word %h", line + 1, transition_lines[line]);
        failed = 1'b1;
      end else begin
        transition_hits[from_state][to_state]++;
      end
    end

    // Report the bins
    hit = 0;
    listing = "";
    for (int number = 0; number < 12; number++) begin
      if (transition_hits[BIN_FROM[number]][BIN_TO[number]] > 0) hit++;
      listing = {listing, $sformatf(" %0d %s>%s:%0d", number + 1, state_name(BIN_FROM[number]),
                                    state_name(BIN_TO[number]), transition_hits[BIN_FROM[number]][BIN_TO[number]])};
    end
    for (int source = 0; source < 4; source++) begin
      for (int target = 0; target < 4; target++) begin
        if (!legal_transition(source, target) && transition_hits[source][target] > 0) begin
          $display("illegal transition %s to %s hit %0d time(s)", state_name(source), state_name(target),
                   transition_hits[source][target]);
          failed = 1'b1;
        end
      end
    end
    $display("transition coverage: %0d of 12 legal bins hit;%s", hit, listing);
  endtask

  // Mismatch report
  task automatic show_field(string file, int lane, string field, int want, int got, bit signed_value);
    if (signed_value)
      $display("  %s cycle %0d lane %0d %s: expected %0d got %0d", file, cycle, lane, field, want, got);
    else
      $display("  %s cycle %0d lane %0d %s: expected %0d (0x%0h) got %0d (0x%0h)", file, cycle, lane, field,
               want, want, got, got);
  endtask

  task automatic show_mismatch(string file, logic [135:0] want, logic [135:0] got);
    int shown;
    shown = 0;
    $display("mismatch against %s at cycle %0d (repetition %0d, link phase %0.3f ns)", file, cycle, repetition + 1,
             link_phase_ns);
    for (int lane = 0; lane < LANES; lane++) begin
      if (got[17 * lane +: 14] !== want[17 * lane +: 14] && shown < SHOWN_FIELDS) begin
        if ($isunknown(got[17 * lane +: 14]))
          $display("  %s cycle %0d lane %0d corrected sample: expected %0d got %b", file, cycle, lane,
                   $signed(want[17 * lane +: 14]), got[17 * lane +: 14]);
        else
          show_field(file, lane, "corrected sample", int'($signed(want[17 * lane +: 14])),
                     int'($signed(got[17 * lane +: 14])), 1'b1);
        shown++;
      end
      if (got[17 * lane + 14] !== want[17 * lane + 14] && shown < SHOWN_FIELDS) begin
        show_field(file, lane, "corrected blank", int'(want[17 * lane + 14]), int'(got[17 * lane + 14]), 1'b0);
        shown++;
      end
      if (got[17 * lane + 15] !== want[17 * lane + 15] && shown < SHOWN_FIELDS) begin
        show_field(file, lane, "corrected frame start", int'(want[17 * lane + 15]), int'(got[17 * lane + 15]), 1'b0);
        shown++;
      end
      if (got[17 * lane + 16] !== want[17 * lane + 16] && shown < SHOWN_FIELDS) begin
        show_field(file, lane, "corrected valid", int'(want[17 * lane + 16]), int'(got[17 * lane + 16]), 1'b0);
        shown++;
      end
      if (got[68 + 17 * lane +: 8] !== want[68 + 17 * lane +: 8] && shown < SHOWN_FIELDS) begin
        show_field(file, lane, "dac code", int'(want[68 + 17 * lane +: 8]), int'(got[68 + 17 * lane +: 8]), 1'b0);
        shown++;
      end
      if (got[76 + 17 * lane +: 8] !== want[76 + 17 * lane +: 8] && shown < SHOWN_FIELDS) begin
        show_field(file, lane, "dac channel", int'(want[76 + 17 * lane +: 8]), int'(got[76 + 17 * lane +: 8]), 1'b0);
        shown++;
      end
      if (got[84 + 17 * lane] !== want[84 + 17 * lane] && shown < SHOWN_FIELDS) begin
        show_field(file, lane, "dac valid", int'(want[84 + 17 * lane]), int'(got[84 + 17 * lane]), 1'b0);
        shown++;
      end
    end
  endtask

  // Comparison
  // Each repetition starts with its phase's candidate expectations and drops every one that misses a cycle; the run
  // fails when none is left.
  task automatic compare_outputs();
    logic [VARIANTS-1:0] dropped;
    for (int variant = 0; variant < variants; variant++) begin
      if (variant_next[variant] < variant_count[variant] &&
          int'(expect_lines[variant_first[variant] + variant_next[variant]][159:136]) == cycle) begin
        expected[variant] = expect_lines[variant_first[variant] + variant_next[variant]][135:0];
        variant_next[variant]++;
      end
    end

    // Show the last candidate's mismatches after every candidate has left, and stop after a few
    if (candidates == '0) begin
      if (observed !== expected[shown_variant]) begin
        mismatch_cycles[shown_variant]++;
        if (shown_cycles < SHOWN_CYCLES) show_mismatch(variant_name(shown_variant), expected[shown_variant], observed);
        shown_cycles++;
        if (shown_cycles >= SHOWN_CYCLES) begin
          $display("case %s: stopped at cycle %0d of repetition %0d", case_name, cycle, repetition + 1);
          finish_run();
        end
      end
      return;
    end

    // Check each remaining candidate
    dropped = '0;
    for (int variant = 0; variant < variants; variant++) begin
      if (candidates[variant] && observed !== expected[variant]) begin
        mismatch_cycles[variant]++;
        dropped[variant] = 1'b1;
      end
    end
    if (dropped == '0) return;
    if ((candidates & ~dropped) == '0) begin
      failed = 1'b1;
      for (int variant = variants - 1; variant >= 0; variant--) if (dropped[variant]) shown_variant = variant;
      show_mismatch(variant_name(shown_variant), expected[shown_variant], observed);
      shown_cycles = 1;
    end else begin
      for (int variant = 0; variant < variants; variant++)
        if (dropped[variant]) $display("repetition %0d: %s left at cycle %0d", repetition + 1, variant_name(variant), cycle);
    end
    candidates &= ~dropped;
  endtask

  // Core reset
  // Each port is 17 bits wide with its valid flag on top, so port P lies at bit 17 * P of observed.
  task automatic check_quiet_ports(bit at_assertion);
    int found;
    string name;
    string moment;
    found = 0;
    if (!at_assertion) moment = $sformatf("at edge %0d after a core reset", cycle);
    else if (running) moment = $sformatf("%0.3f ns after rst_n fell behind edge %0d", period_ns / 4.0, cycle);
    else moment = $sformatf("%0.3f ns after rst_n fell with the clocks stopped", period_ns / 4.0);
    for (int port = 0; port < PORTS; port++) begin
      if (!quiet_ports[port]) continue;
      if (!at_assertion && observed[17 * port + 16] === 1'b1) begin
        quiet_ports[port] = 1'b0;
      end else if (observed[17 * port +: 17] !== '0) begin
        if (port < LANES) name = "corrected-sample";
        else name = "DAC";
        $display("case %s: %s port of lane %0d reads 0x%h %s, expected 0 until its first output", case_name,
                 name, port % LANES, observed[17 * port +: 17], moment);
        found++;
      end
    end
    if (found > 0) begin
      failed = 1'b1;
      finish_run();
    end
  endtask

  // Check the ports between the falling rst_n and the next clk edge, as the reset clears them at once
  always @(negedge core_inputs[65]) begin
    quiet_ports = '1;
    if (!finished) begin
      #(period_ns / 4.0);
      check_quiet_ports(1'b1);
      reset_assertions++;
    end
  end

  // Figures
  task automatic clear_measurements();
    core_in_reset = 1'b1;
    release_edge = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      pending_head[lane] = 0;
      pending_tail[lane] = 0;
      frame_index[lane] = -1;
      for (int frame = 0; frame < FRAMES; frame++) begin
        frame_first[lane][frame] = -1;
        frame_last[lane][frame] = -1;
        frame_count[lane][frame] = 0;
        frame_start_edge[lane][frame] = -1;
        frame_last_edge[lane][frame] = -1;
        frame_last_dac[lane][frame] = -1;
      end
    end
  endtask

  task automatic take_samples();
    if (core_inputs[65] !== 1'b1) begin
      core_in_reset = 1'b1;
      for (int lane = 0; lane < LANES; lane++) pending_head[lane] = pending_tail[lane];
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      release_edge = cycle + RELEASE_EDGES;
    end
    if (core_in_reset || cycle < release_edge + CLEAR_EDGES) return;
    for (int lane = 0; lane < LANES; lane++) begin
      if (core_inputs[14 * lane + 13] === 1'b1) begin
        if (pending_tail[lane] - pending_head[lane] == QUEUE) pending_head[lane]++;
        pending_edges[lane][pending_tail[lane] % QUEUE] = cycle;
        pending_tail[lane]++;
      end
    end
  endtask

  task automatic measure_outputs();
    int edge_in;
    int frame;
    for (int lane = 0; lane < LANES; lane++) begin
      frame = frame_index[lane];
      if (observed[84 + 17 * lane] === 1'b1 && frame >= 0 && frame < FRAMES) frame_last_dac[lane][frame] = cycle;
      if (observed[17 * lane + 16] === 1'b1) begin
        edge_in = -1;
        if (pending_tail[lane] != pending_head[lane]) begin
          edge_in = pending_edges[lane][pending_head[lane] % QUEUE];
          pending_head[lane]++;
          if (cycle - edge_in > worst_latency) worst_latency = cycle - edge_in;
        end else begin
          unmatched_outputs++;
        end
        if (observed[17 * lane + 15] === 1'b1) begin
          frame_index[lane]++;
          frame = frame_index[lane];
          if (frame < FRAMES) begin
            frame_first[lane][frame] = cycle;
            frame_start_edge[lane][frame] = edge_in;
            frame_count[lane][frame] = 1;
          end
        end else if (frame >= 0 && frame < FRAMES && frame_count[lane][frame] < FRAME_SAMPLES) begin
          frame_count[lane][frame]++;
          if (frame_count[lane][frame] == FRAME_SAMPLES) begin
            frame_last[lane][frame] = cycle;
            frame_last_edge[lane][frame] = edge_in;
          end
        end
      end
    end
  endtask

  task automatic close_measurements();
    int frames;
    int first_out;
    int last_out;
    int first_in;
    int last_in;
    bit complete;
    frames = FRAMES;
    for (int lane = 0; lane < LANES; lane++) if (frame_index[lane] + 1 < frames) frames = frame_index[lane] + 1;
    for (int frame = 0; frame < frames; frame++) begin
      complete = 1'b1;
      first_out = -1;
      last_out = -1;
      first_in = -1;
      last_in = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (frame_count[lane][frame] < FRAME_SAMPLES || frame_start_edge[lane][frame] < 0 ||
            frame_last_edge[lane][frame] < 0) begin
          complete = 1'b0;
        end else begin
          if (first_out < 0 || frame_first[lane][frame] < first_out) first_out = frame_first[lane][frame];
          if (frame_last[lane][frame] > last_out) last_out = frame_last[lane][frame];
          if (first_in < 0 || frame_start_edge[lane][frame] < first_in) first_in = frame_start_edge[lane][frame];
          if (frame_last_edge[lane][frame] > last_in) last_in = frame_last_edge[lane][frame];
          if (frame_last_dac[lane][frame] >= 0 &&
              (frame_last_dac[lane][frame] - frame_start_edge[lane][frame]) * period_ns > worst_dac_ns)
            worst_dac_ns = (frame_last_dac[lane][frame] - frame_start_edge[lane][frame]) * period_ns;
        end
      end

      // Measure the frame at the corrected-sample ports
      if (complete) begin
        complete_frames++;
        if (last_out - first_out + 1 > worst_span_cycles) worst_span_cycles = last_out - first_out + 1;
        if (last_in - first_in + 1 > worst_input_cycles) worst_input_cycles = last_in - first_in + 1;
        if (last_out - first_out + 1 > worst_frame_cycles) worst_frame_cycles = last_out - first_out + 1;
      end
    end
  endtask

  task automatic print_figures();
    if (unmatched_outputs > 0) $display("note: %0d corrected samples had no sample in flight", unmatched_outputs);
    if (worst_latency >= 0) $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_frame_cycles >= 0) $display("FIGURE frame_cycles %0d", worst_frame_cycles);
    if (worst_dac_ns >= 0.0) $display("FIGURE dac_return_ns %0.1f", worst_dac_ns);
    if (complete_frames > 0)
      $display("%0d complete 1,024-channel frames in all repetitions, widest %0d cycles at the outputs and %0d at the inputs",
               complete_frames, worst_span_cycles, worst_input_cycles);
  endtask

  // Core side
  // Inputs change and outputs are compared at the falling edge, so a reset asserted in a cycle's inputs clears the
  // outputs only after the previous cycle's outputs were compared, as the model counts it.
  always @(negedge clk) begin
    if (running && !finished) begin
      cycle = cycle + 1;
      take_samples();
      compare_outputs();
      check_quiet_ports(1'b0);
      measure_outputs();

      // Drive the next cycle's inputs
      if (stim_next < stim_count && int'(stim_lines[stim_next][91:68]) == cycle + 1) begin
        core_inputs <= stim_lines[stim_next][67:0];
        stim_next++;
      end
      if (cycle > 0 && cycle % 100000 == 0) $display("repetition %0d: cycle %0d", repetition, cycle);
    end
  end

  // Link side
  always @(negedge link_clk) begin
    if (running && !finished) begin
      link_cycle = link_cycle + 1;
      if (cmd_next < cmd_count && int'(cmd_lines[cmd_next][33:10]) == link_cycle + 1) begin
        link_inputs <= cmd_lines[cmd_next][8:0];
        cmd_next++;
      end
    end
  end

  // One repetition
  task automatic run_case();
    real half_period;
    half_period = period_ns / 2.0;

    // Reset everything with the clocks stopped
    link_inputs = '0;
    core_inputs = stim_lines[0][67:0];
    core_inputs[66:65] = 2'b11;
    #1;
    core_inputs[66:65] = 2'b00;
    #4;
    clear_measurements();
    cycle = -1;
    link_cycle = -1;
    stim_next = 1;
    cmd_next = 1;
    for (int variant = 0; variant < VARIANTS; variant++) begin
      variant_next[variant] = 0;
      expected[variant] = '0;
      mismatch_cycles[variant] = 0;
    end
    candidates = candidate_masks[repetition];
    shown_variant = -1;
    shown_cycles = 0;
    core_inputs = stim_lines[0][67:0];
    link_inputs = cmd_lines[0][8:0];
    #5;
    $display("repetition %0d of %0d: link phase %0.3f ns, clock period %0.3f ns, %0d cycles", repetition + 1,
             link_phases, link_phase_ns, period_ns, length);
    if (variants > 1) begin
      string listing;
      listing = "";
      for (int variant = 0; variant < variants; variant++)
        if (candidates[variant]) listing = {listing, " ", variant_name(variant)};
      $display("repetition %0d: candidates%s", repetition + 1, listing);
    end

    // Run both clocks
    running = 1'b1;
    fork
      begin
        #(half_period);
        repeat (length) begin
          #(half_period) clk = 1'b1;
          #(half_period) clk = 1'b0;
        end
        running = 1'b0;
      end
      begin
        #(link_phase_ns + LINK_PERIOD_NS / 2.0);
        while (running) begin
          #(LINK_PERIOD_NS / 2.0) link_clk = 1'b1;
          #(LINK_PERIOD_NS / 2.0) link_clk = 1'b0;
        end
      end
    join

    // Judge the repetition
    close_measurements();
    if (variants == 1) $display("repetition %0d: %0d mismatching cycles", repetition + 1, mismatch_cycles[0]);
    if (candidates == '0) failed = 1'b1;
    for (int variant = 0; variant < variants; variant++)
      if (variants > 1 && candidates[variant]) $display("repetition %0d follows %s", repetition + 1, variant_name(variant));
  endtask

  // Main sequence
  initial begin : main
    real watchdog_ns;
    failed = 1'b0;
    running = 1'b0;
    unmatched_outputs = 0;
    worst_latency = -1;
    worst_frame_cycles = -1;
    worst_span_cycles = -1;
    worst_input_cycles = -1;
    worst_dac_ns = -1.0;
    complete_frames = 0;
    reset_assertions = 0;
    foreach (transition_hits[source, target]) transition_hits[source][target] = 0;
    repetition = 0;
    link_phase_ns = 0.0;

    // Read the plusargs
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
      refuse("no +case=NAME given");
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) refuse("period_ns must be positive");
    folder = {"tests/cases/", case_name};
    read_case_text();
    load_case();
    cover_transitions();

    // Arm the watchdog
    watchdog_ns = link_phases * ((length + 200) * period_ns + 2.0 * LINK_PERIOD_NS + 100.0) + 1000.0;
    fork
      begin
        #(watchdog_ns);
        $display("case %s: watchdog expired at %0.1f ns", case_name, $realtime);
        failed = 1'b1;
        finish_run();
      end
    join_none

    // Run every link phase
    for (repetition = 0; repetition < link_phases; repetition++) begin
      link_phase_ns = repetition * LINK_PERIOD_NS / link_phases;
      run_case();
      if (failed) finish_run();
    end

    print_figures();
    $display("rst_n fell %0d time(s); every port read 0 before the next clk edge and until its first output",
             reset_assertions);
    $display("FIGURE cycles %0d", length * link_phases);
    finish_run();
  end

endmodule
