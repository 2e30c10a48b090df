// Configuration registers

module config_registers #(
    parameter int LANES = 4
) (
    input  logic                 clk,
    input  logic                 reset_n,
    input  logic                 scan_en,
    input  logic                 write_enable,
    input  logic [7:0]           write_address,
    input  logic [15:0]          write_data,
    input  logic [LANES-1:0]     lane_copy,
    output logic [32*3-1:0]      active_step,
    output logic [32*6-1:0]      active_blank,
    output logic [LANES*4-1:0]   active_gain
);

    localparam int GROUPS = 32;
    localparam int LANE_GROUPS = GROUPS / LANES;
    localparam logic [7:0] GROUP_BASE = 8'h00;
    localparam logic [7:0] GAIN_BASE = 8'h20;
    localparam logic [2:0] STEP_RESET = 3'd4;
    localparam logic [5:0] BLANK_RESET = 6'd2;
    localparam logic [3:0] GAIN_RESET = 4'd4;

    logic [GROUPS-1:0] group_write;
    logic [LANES-1:0] gain_write;
    logic [GROUPS*3-1:0] shadow_step;
    logic [GROUPS*6-1:0] shadow_blank;
    logic [LANES*4-1:0] shadow_gain;
    logic [5:0] unused_data;
    logic file_clk;

    // Bits outside every field
    assign unused_data = {write_data[15:14], write_data[7:4]};

    // Address decode
    // Every gate is also open in reset, so the reset values load at a clock
    // edge even where the reset is held from power-up without an edge.
    always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
            group_write[group] = (write_enable && write_address == GROUP_BASE + 8'(group)) || !reset_n;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            gain_write[lane] = (write_enable && write_address == GAIN_BASE + 8'(lane)) || !reset_n;
        end
    end

    // Gate the clock of the register file's gates between writes and copies
    clock_gate u_file_gate (
        .clk(clk),
        .enable(write_enable | (|lane_copy) | ~reset_n),
        .test_enable(scan_en),
        .gated_clk(file_clk)
    );

    // Shadow group registers
    for (genvar group = 0; group < GROUPS; group++) begin : group_shadow
        logic group_clk;
        logic [2:0] step;
        logic [5:0] blank;

        clock_gate u_gate (
            .clk(file_clk),
            .enable(group_write[group]),
            .test_enable(scan_en),
            .gated_clk(group_clk)
        );

        always_ff @(posedge group_clk or negedge reset_n) begin
            if (!reset_n) begin
                step <= STEP_RESET;
                blank <= BLANK_RESET;
            end else begin
                step <= write_data[2:0];
                blank <= write_data[13:8];
            end
        end

        assign shadow_step[3*group +: 3] = step;
        assign shadow_blank[6*group +: 6] = blank;
    end

    // Shadow gains
    for (genvar lane = 0; lane < LANES; lane++) begin : gain_shadow
        logic gain_clk;
        logic [3:0] gain;

        clock_gate u_gate (
            .clk(file_clk),
            .enable(gain_write[lane]),
            .test_enable(scan_en),
            .gated_clk(gain_clk)
        );

        always_ff @(posedge gain_clk or negedge reset_n) begin
            if (!reset_n) begin
                gain <= GAIN_RESET;
            end else begin
                gain <= write_data[3:0];
            end
        end

        assign shadow_gain[4*lane +: 4] = gain;
    end

    // Active sets
    for (genvar lane = 0; lane < LANES; lane++) begin : lane_active
        logic copy_clk;
        logic [3*LANE_GROUPS-1:0] step;
        logic [6*LANE_GROUPS-1:0] blank;
        logic [3:0] gain;

        clock_gate u_gate (
            .clk(file_clk),
            .enable(lane_copy[lane] | ~reset_n),
            .test_enable(scan_en),
            .gated_clk(copy_clk)
        );

        always_ff @(posedge copy_clk or negedge reset_n) begin
            if (!reset_n) begin
                step <= {LANE_GROUPS{STEP_RESET}};
                blank <= {LANE_GROUPS{BLANK_RESET}};
                gain <= GAIN_RESET;
            end else begin
                step <= shadow_step[3*LANE_GROUPS*lane +: 3*LANE_GROUPS];
                blank <= shadow_blank[6*LANE_GROUPS*lane +: 6*LANE_GROUPS];
                gain <= shadow_gain[4*lane +: 4];
            end
        end

        assign active_step[3*LANE_GROUPS*lane +: 3*LANE_GROUPS] = step;
        assign active_blank[6*LANE_GROUPS*lane +: 6*LANE_GROUPS] = blank;
        assign active_gain[4*lane +: 4] = gain;
    end

endmodule
