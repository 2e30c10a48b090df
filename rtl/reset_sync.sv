// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic scan_en,
    output logic reset_n_out
);

    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Hold the output released in scan shift, so a pattern shifted through
    // the two stages cannot reset the domain.
    assign reset_n_out = second_stage | scan_en;

endmodule
