module kd_page_search (
    input  wire         clk_core,
    input  wire         rst_core,
    input  wire [127:0] pages,
    input  wire         hold,
    output wire         found,
    output wire         several,
    output wire [6:0]   low_page,
    output wire [6:0]   high_page
);

    // a tree of 2:1 choices, registered after four of its seven levels and at its root.
    // a page handed out while a result is on its way may be in it, so hold drops that result
    reg  [7:0]  group_any;
    reg  [7:0]  group_many;
    reg  [55:0] group_low;
    reg  [55:0] group_high;
    reg         found_q;
    reg         several_q;
    reg  [6:0]  low_page_q;
    reg  [6:0]  high_page_q;

    genvar level;
    genvar node;

    generate
        for (level = 0; level < 8; level = level + 1) begin : tree
            wire [(128 >> level) - 1:0]     any;
            wire [(128 >> level) - 1:0]     many;
            wire [7 * (128 >> level) - 1:0] low;
            wire [7 * (128 >> level) - 1:0] high;

            if (level == 0) begin : leaf
                assign any = pages;
                assign many = {128{1'b0}};
                assign low = {7 * 128{1'b0}};
                assign high = {7 * 128{1'b0}};
            end else begin : pair
                wire [(128 >> level) - 1:0]     pair_any;
                wire [(128 >> level) - 1:0]     pair_many;
                wire [7 * (128 >> level) - 1:0] pair_low;
                wire [7 * (128 >> level) - 1:0] pair_high;

                for (node = 0; node < (128 >> level); node = node + 1) begin : choice
                    wire       left_any;
                    wire       right_any;
                    wire [6:0] right_bit;

                    assign left_any = tree[level - 1].any[2 * node];
                    assign right_any = tree[level - 1].any[2 * node + 1];
                    assign right_bit = 7'd1 << (level - 1);
                    assign pair_any[node] = left_any | right_any;
                    assign pair_many[node] = tree[level - 1].many[2 * node] | tree[level - 1].many[2 * node + 1] | (left_any & right_any);
                    assign pair_low[7 * node +: 7] = left_any ? tree[level - 1].low[14 * node +: 7] : (tree[level - 1].low[14 * node + 7 +: 7] | right_bit);
                    assign pair_high[7 * node +: 7] = right_any ? (tree[level - 1].high[14 * node + 7 +: 7] | right_bit) : tree[level - 1].high[14 * node +: 7];
                end

                if (level == 4) begin : registered
                    assign any = group_any;
                    assign many = group_many;
                    assign low = group_low;
                    assign high = group_high;
                end else begin : direct
                    assign any = pair_any;
                    assign many = pair_many;
                    assign low = pair_low;
                    assign high = pair_high;
                end
            end
        end
    endgenerate

    always @(posedge clk_core) begin
        group_any <= tree[4].pair.pair_any;
        group_many <= tree[4].pair.pair_many;
        group_low <= tree[4].pair.pair_low;
        group_high <= tree[4].pair.pair_high;
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            found_q <= 1'b0;
        end else begin
            found_q <= tree[7].any[0] & !hold;
        end
    end

    always @(posedge clk_core) begin
        several_q <= tree[7].many[0];
        low_page_q <= tree[7].low[6:0];
        high_page_q <= tree[7].high[6:0];
    end

    assign found = found_q;
    assign several = several_q;
    assign low_page = low_page_q;
    assign high_page = high_page_q;

endmodule
