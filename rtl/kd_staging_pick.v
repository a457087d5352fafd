module kd_staging_pick (
    input  wire [7:0] mask,
    output wire [7:0] lowest,
    output wire       single
);

    assign lowest[0] = mask[0];

    genvar b;
    generate
        for (b = 1; b < 8; b = b + 1) begin : rows
            assign lowest[b] = mask[b] & ~(|mask[b-1:0]);
        end
    endgenerate

    assign single = (mask & ~lowest) == 8'd0;

endmodule
