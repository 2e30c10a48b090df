// Configuration bridge

module config_bridge (
    input  logic        clk,
    input  logic        core_reset_n,
    input  logic        link_clk,
    input  logic        link_reset_n,
    input  logic        scan_en,
    input  logic        packet_valid,
    input  logic [7:0]  packet_address,
    input  logic [15:0] packet_data,
    output logic        parser_reset_n,
    output logic        write_enable,
    output logic [7:0]  write_address,
    output logic [15:0] write_data
);

    logic link_reset_in_core;
    logic core_half_reset_n;
    logic core_ready;
    logic core_down_in_link;
    logic link_half_reset_n;
    logic request;
    logic acknowledge_in_link;
    logic launch;
    logic [7:0] held_address;
    logic [15:0] held_data;
    logic request_in_core;
    logic acknowledge;

    // Core half reset
    // The link reset reaches the core half only through this synchronizer, so
    // the core half is cleared at a clk edge and never mid-cycle.
    sync_bits #(
        .WIDTH(1),
        .STAGES(2)
    ) u_link_reset_sync (
        .clk(clk),
        .reset_n(core_reset_n),
        .d(link_reset_n),
        .q(link_reset_in_core)
    );

    assign core_half_reset_n = (core_reset_n & link_reset_in_core) | scan_en;

    always_ff @(posedge clk or negedge core_half_reset_n) begin
        if (!core_half_reset_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= 1'b1;
        end
    end

    // Link half and parser reset
    // The synchronizer clears to "core up", so a link reset alone releases the
    // parser at once. The core half is out of reset within three clk edges,
    // long before a first packet can be complete.
    sync_bits #(
        .WIDTH(1),
        .STAGES(2)
    ) u_core_reset_sync (
        .clk(link_clk),
        .reset_n(link_reset_n),
        .d(~core_ready),
        .q(core_down_in_link)
    );

    assign link_half_reset_n = (link_reset_n & ~core_down_in_link) | scan_en;
    assign parser_reset_n = link_half_reset_n;

    // Request toggle
    assign launch = packet_valid && request == acknowledge_in_link;

    always_ff @(posedge link_clk or negedge link_half_reset_n) begin
        if (!link_half_reset_n) begin
            request <= 1'b0;
        end else if (launch) begin
            request <= ~request;
        end
    end

    // Held address and data
    // No reset, so a reset cannot change them while a write completes.
    always_ff @(posedge link_clk) begin
        if (launch) begin
            held_address <= packet_address;
            held_data <= packet_data;
        end
    end

    // Acknowledge into the link half
    sync_bits #(
        .WIDTH(1),
        .STAGES(2)
    ) u_acknowledge_sync (
        .clk(link_clk),
        .reset_n(link_half_reset_n),
        .d(acknowledge),
        .q(acknowledge_in_link)
    );

    // Request into the core half
    sync_bits #(
        .WIDTH(1),
        .STAGES(3)
    ) u_request_sync (
        .clk(clk),
        .reset_n(core_half_reset_n),
        .d(request),
        .q(request_in_core)
    );

    always_ff @(posedge clk or negedge core_half_reset_n) begin
        if (!core_half_reset_n) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_in_core;
        end
    end

    // Write strobe
    // A link reset clears the request toggle, and that toggle reaches the end
    // of the three-stage synchronizer no earlier than the synchronized reset
    // reaches this gate, so it can never write.
    assign write_enable = (request_in_core ^ acknowledge) & link_reset_in_core;
    assign write_address = held_address;
    assign write_data = held_data;

endmodule
