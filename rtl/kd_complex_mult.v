module kd_complex_mult (
    input  wire [23:0] weight,
    input  wire [31:0] sample,
    output wire [28:0] product_i,
    output wire [28:0] product_q
);

    wire signed [11:0] weight_i = weight[11:0];
    wire signed [11:0] weight_q = weight[23:12];
    wire signed [15:0] sample_i = sample[15:0];
    wire signed [15:0] sample_q = sample[31:16];

    wire signed [27:0] ii = weight_i * sample_i;
    wire signed [27:0] qq = weight_q * sample_q;
    wire signed [27:0] iq = weight_i * sample_q;
    wire signed [27:0] qi = weight_q * sample_i;

    assign product_i = {ii[27], ii} - {qq[27], qq};
    assign product_q = {iq[27], iq} + {qi[27], qi};

endmodule
