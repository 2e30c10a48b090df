// Template error

module template_error (
    input  logic [15:0] term,
    input  logic [15:0] template_value,
    output logic [16:0] error
);

    // Subtract with one guard bit
    assign error = {term[15], term} - {template_value[15], template_value};

endmodule
