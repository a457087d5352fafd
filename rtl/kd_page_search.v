module kd_page_search (
    input  wire [127:0] pages,
    output wire         found,
    output wire [6:0]   page
);

    // a binary tree of 2:1 choices keeps the depth at seven muxes
    genvar level;
    genvar node;

    generate
        for (level = 0; level < 8; level = level + 1) begin : tree
            wire [(128 >> level) - 1:0]     any;
            wire [7 * (128 >> level) - 1:0] index;

            if (level == 0) begin : leaf
                assign any = pages;
                assign index = {7 * 128{1'b0}};
            end else begin : pair
                for (node = 0; node < (128 >> level); node = node + 1) begin : choice
                    assign any[node] = tree[level - 1].any[2 * node] | tree[level - 1].any[2 * node + 1];
                    assign index[7 * node +: 7] = tree[level - 1].any[2 * node] ? tree[level - 1].index[14 * node +: 7] : (tree[level - 1].index[14 * node + 7 +: 7] | (7'd1 << (level - 1)));
                end
            end
        end
    endgenerate

    assign found = tree[7].any[0];
    assign page = tree[7].index[6:0];

endmodule
