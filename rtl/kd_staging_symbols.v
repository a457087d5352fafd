module kd_staging_symbols (
    input  wire [1:0]  qm,
    input  wire [12:0] half_length,
    output wire [12:0] symbols
);

    wire [27:2] remainders;
    wire [12:0] third;
    reg  [12:0] quotient;

    // E / 6 as (E / 2) / 3, by long division with a two-bit remainder
    assign remainders[27:26] = 2'd0;

    genvar b;
    generate
        for (b = 12; b >= 1; b = b - 1) begin : divide
            wire [2:0] partial;

            assign partial = {remainders[2*b+3:2*b+2], half_length[b]};
            assign third[b] = partial >= 3'd3;
            assign remainders[2*b+1:2*b] = third[b] ? partial[1:0] - 2'd3 : partial[1:0];
        end
    endgenerate

    assign third[0] = {remainders[3:2], half_length[0]} >= 3'd3;

    always @(*) begin
        case (qm)
            2'd0: quotient = half_length;
            2'd1: quotient = {1'b0, half_length[12:1]};
            2'd2: quotient = third;
            default: quotient = {2'b00, half_length[12:2]};
        endcase
    end

    // a length below Qm is out of range; one symbol keeps the block finite
    assign symbols = (quotient == 13'd0) ? 13'd1 : quotient;

endmodule
