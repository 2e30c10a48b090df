// Stimulus tracker

module stimulus_tracker #(
    parameter int LANES = 4
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             scan_en,
    input  logic             stim_strobe,
    input  logic [4:0]       stim_site,
    input  logic [2:0]       stim_slot,
    input  logic [LANES-1:0] lane_update,
    input  logic [LANES-1:0] lane_seen,
    input  logic [32*6-1:0]  blank_length,
    output logic [31:0]      group_freeze,
    output logic [31:0]      group_resume,
    output logic [32*3-1:0]  group_slot,
    output logic [32*6-1:0]  group_phase
);

    localparam int GROUPS_PER_LANE = 32 / LANES;

    logic        strobe_port;
    logic [4:0]  site_port;
    logic [2:0]  slot_port;
    logic [31:0] group_strobe;
    logic [2:0]  strobe_slot;
    logic        decode_clock;
    logic [LANES-1:0] lane_clock;

    // Sample stimulus ports
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            strobe_port <= 1'b0;
            site_port <= 5'd0;
            slot_port <= 3'd0;
        end else begin
            strobe_port <= stim_strobe;
            site_port <= stim_site;
            slot_port <= stim_slot;
        end
    end

    // Gate the decode register while no strobe is in it or on its way
    // A gate enabled by the registered strobe alone would never clear a set bit.
    clock_gate u_decode_gate (
        .clk(clk),
        .enable(strobe_port | (|group_strobe) | ~reset_n),
        .test_enable(scan_en),
        .gated_clk(decode_clock)
    );

    // Decode target group
    always_ff @(posedge decode_clock or negedge reset_n) begin
        if (!reset_n) begin
            group_strobe <= 32'd0;
            strobe_slot <= 3'd0;
        end else begin
            group_strobe <= 32'(strobe_port) << site_port;
            strobe_slot <= slot_port;
        end
    end

    // Gate each lane's groups until a strobe, a seen sample or an update reaches them
    for (genvar lane = 0; lane < LANES; lane++) begin : lane_gate
        clock_gate u_gate (
            .clk(clk),
            .enable((|group_strobe[GROUPS_PER_LANE * lane +: GROUPS_PER_LANE]) | lane_seen[lane]
                    | lane_update[lane] | ~reset_n),
            .test_enable(scan_en),
            .gated_clk(lane_clock[lane])
        );
    end

    // Group state machines
    for (genvar g = 0; g < 32; g++) begin : group
        group_sequencer u_sequencer (
            .clk(lane_clock[g / GROUPS_PER_LANE]),
            .reset_n(reset_n),
            .strobe(group_strobe[g]),
            .strobe_slot(strobe_slot),
            .update(lane_update[g / GROUPS_PER_LANE]),
            .lane_seen(lane_seen[g / GROUPS_PER_LANE]),
            .blank_length(blank_length[6*g +: 6]),
            .freeze(group_freeze[g]),
            .resume(group_resume[g]),
            .slot(group_slot[3*g +: 3]),
            .phase(group_phase[6*g +: 6])
        );
    end

endmodule
