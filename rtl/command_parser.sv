// Command parser

module command_parser (
    input  logic        link_clk,
    input  logic        reset_n,
    input  logic [7:0]  cmd_data,
    input  logic        cmd_valid,
    output logic        packet_valid,
    output logic [7:0]  packet_address,
    output logic [15:0] packet_data
);

    localparam logic [7:0] SYNC_BYTE = 8'hA5;
    localparam logic [7:0] DESTINATION = 8'h3C;
    localparam logic [7:0] POLYNOMIAL = 8'h07;
    localparam int WINDOW_BYTES = 5;
    localparam logic [2:0] FULL_COUNT = 3'(WINDOW_BYTES);

    // Advance the CRC by one byte
    function automatic logic [7:0] crc_step(input logic [7:0] state, input logic [7:0] data);
        logic [7:0] result;
        result = state ^ data;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            if (result[7]) begin
                result = {result[6:0], 1'b0} ^ POLYNOMIAL;
            end else begin
                result = {result[6:0], 1'b0};
            end
        end
        return result;
    endfunction

    // Find what a byte adds to the CRC once it is the first of six
    function automatic logic [7:0] crc_of_first(input logic [7:0] data);
        logic [7:0] result;
        result = crc_step(8'h00, data);
        for (int byte_index = 0; byte_index < WINDOW_BYTES; byte_index++) begin
            result = crc_step(result, 8'h00);
        end
        return result;
    endfunction

    logic [7:0] data_port;
    logic valid_port;
    logic [WINDOW_BYTES-1:0][7:0] window;
    logic [7:0] window_crc;
    logic [2:0] byte_count;
    logic packet_found;

    // Port registers
    always_ff @(posedge link_clk or negedge reset_n) begin
        if (!reset_n) begin
            data_port <= '0;
            valid_port <= 1'b0;
        end else begin
            data_port <= cmd_data;
            valid_port <= cmd_valid;
        end
    end

    // Test the six bytes that end with the byte in the port register
    assign packet_found = valid_port && byte_count == FULL_COUNT && window[0] == SYNC_BYTE && window_crc == data_port;

    // Window, its CRC and byte count
    // The CRC of the five held bytes slides with the window, so the byte that
    // leaves it is taken out again by linearity.
    always_ff @(posedge link_clk or negedge reset_n) begin
        if (!reset_n) begin
            window <= '0;
            window_crc <= '0;
            byte_count <= '0;
        end else if (valid_port) begin
            window <= {data_port, window[WINDOW_BYTES-1:1]};
            window_crc <= crc_step(window_crc, data_port) ^ crc_of_first(window[0]);
            if (packet_found) begin
                byte_count <= '0;
            end else if (byte_count != FULL_COUNT) begin
                byte_count <= byte_count + 3'd1;
            end
        end
    end

    // Packet for this block
    always_ff @(posedge link_clk or negedge reset_n) begin
        if (!reset_n) begin
            packet_valid <= 1'b0;
        end else begin
            packet_valid <= packet_found && window[1] == DESTINATION;
        end
    end

    assign packet_address = window[1];
    assign packet_data = {window[2], window[3]};

endmodule
