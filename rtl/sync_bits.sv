// Bit synchronizer

module sync_bits #(
    parameter int WIDTH = 1,
    parameter int STAGES = 2
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [STAGES-1:0][WIDTH-1:0] stages;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stages <= '0;
        end else begin
            stages[0] <= d;
            for (int index = 1; index < STAGES; index++) begin
                stages[index] <= stages[index - 1];
            end
        end
    end

    assign q = stages[STAGES - 1];

endmodule
