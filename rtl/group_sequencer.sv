// Group sequencer

module group_sequencer (
    input  logic       clk,
    input  logic       reset_n,
    input  logic       strobe,
    input  logic [2:0] strobe_slot,
    input  logic       update,
    input  logic       lane_seen,
    input  logic [5:0] blank_length,
    output logic       freeze,
    output logic       resume,
    output logic [2:0] slot,
    output logic [5:0] phase
);

    // The state is kept in the freeze and resume flops alone, which drive the
    // loop enables without a gate. FREEZE and IDLE always have phase 0, while
    // BLANK and RESUME never do, so the phase tells each pair apart.

    logic [2:0] new_slot;
    logic       seen;
    logic       last_phase;
    logic [5:0] next_phase;
    logic       advance;
    logic       blanking;

    // Step phase
    assign {last_phase, next_phase} = phase + 7'd1;

    // Decide the update
    assign advance = (phase != 6'd0) | (freeze & seen);
    assign blanking = phase < blank_length;

    // Seen is set in every state because only FREEZE reads it, and FREEZE is
    // entered only by a strobe, which clears it. Likewise slot equals new_slot
    // outside FREEZE, so the slot load needs no state term.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            freeze <= 1'b0;
            resume <= 1'b0;
            phase <= 6'd0;
            seen <= 1'b0;
            new_slot <= 3'd0;
            slot <= 3'd0;
        end else if (strobe) begin
            // Restart sequence
            freeze <= 1'b1;
            resume <= 1'b0;
            phase <= 6'd0;
            seen <= 1'b0;
            new_slot <= strobe_slot;
        end else begin
            // Mark frame seen
            if (lane_seen) begin
                seen <= 1'b1;
            end

            // Advance at update
            if (update & advance) begin
                freeze <= freeze & blanking;
                resume <= ~last_phase & (resume | (freeze & ~blanking));
                phase <= next_phase;
            end

            // Take new slot
            if (update & seen) begin
                slot <= new_slot;
            end
        end
    end

endmodule
