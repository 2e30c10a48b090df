// Corrected-sample output

module sample_output (
    input  logic        clk,
    input  logic        lane_clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        flag_clk,
    input  logic        p3_valid,
    input  logic        p3_frame_start,
    input  logic        p3_blank,
    input  logic [13:0] p3_corrected,
    output logic        valid,
    output logic        frame_start,
    output logic        blank,
    output logic [13:0] sample,
    output logic        flags_busy
);

    logic transport_clk;
    logic transport_valid;
    logic transport_frame_start;
    logic transport_blank;
    logic [13:0] transport_sample;
    logic port_clk;

    // Transport register
    // The gates also open in reset, so the reset values load at a clock edge
    // even where the reset is held from power-up without an edge.
    clock_gate u_transport_gate (
        .clk(lane_clk),
        .enable(p3_valid | ~reset_n),
        .test_enable(scan_en),
        .gated_clk(transport_clk)
    );

    always_ff @(posedge flag_clk or negedge reset_n) begin
        if (!reset_n) begin
            transport_valid <= 1'b0;
            transport_frame_start <= 1'b0;
        end else begin
            transport_valid <= p3_valid;
            transport_frame_start <= p3_valid & p3_frame_start;
        end
    end

    always_ff @(posedge transport_clk or negedge reset_n) begin
        if (!reset_n) begin
            transport_blank <= 1'b0;
            transport_sample <= '0;
        end else begin
            transport_blank <= p3_blank;
            transport_sample <= p3_corrected;
        end
    end

    // Hold the flag gate open while a flag is set
    assign flags_busy = transport_valid | valid;

    // Port register
    clock_gate u_port_gate (
        .clk(lane_clk),
        .enable(transport_valid | ~reset_n),
        .test_enable(scan_en),
        .gated_clk(port_clk)
    );

    always_ff @(posedge flag_clk or negedge reset_n) begin
        if (!reset_n) begin
            valid <= 1'b0;
            frame_start <= 1'b0;
        end else begin
            valid <= transport_valid;
            frame_start <= transport_frame_start;
        end
    end

    always_ff @(posedge port_clk or negedge reset_n) begin
        if (!reset_n) begin
            blank <= 1'b0;
            sample <= '0;
        end else begin
            blank <= transport_blank;
            sample <= transport_sample;
        end
    end

endmodule
