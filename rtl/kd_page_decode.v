module kd_page_decode (
    input  wire         enable,
    input  wire [6:0]   page,
    output wire [127:0] pages
);

    // predecoded halves, one AND per page
    wire [7:0]  upper;
    wire [15:0] lower;

    genvar index;

    generate
        for (index = 0; index < 8; index = index + 1) begin : upper_decode
            localparam [2:0] VALUE = index;

            assign upper[index] = enable & (page[6:4] == VALUE);
        end

        for (index = 0; index < 16; index = index + 1) begin : lower_decode
            localparam [3:0] VALUE = index;

            assign lower[index] = page[3:0] == VALUE;
        end

        for (index = 0; index < 128; index = index + 1) begin : page_decode
            assign pages[index] = upper[index / 16] & lower[index % 16];
        end
    endgenerate

endmodule
