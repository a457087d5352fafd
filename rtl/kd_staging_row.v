module kd_staging_row (
    input  wire         clk_car,
    input  wire         car_rst,

    input  wire         take,
    input  wire         start,
    input  wire         used,
    input  wire [13:0]  start_position,
    input  wire         last,
    input  wire         drop,
    input  wire [7:0]   llr,
    output wire [3:0]   lane_after,
    output wire         head_after,
    output wire         push,

    input  wire         flush_top,
    input  wire         chain,
    input  wire         fuse_enable,
    input  wire         fragment_clear,
    input  wire [127:0] chain_in,
    output wire [127:0] chain_out,
    input  wire [127:0] upper_accumulator,
    input  wire         upper_stash,
    output reg          head,
    output reg          pending_push,
    output reg          pending_stash,

    output reg  [1:0]   write_pointer,
    output wire [255:0] slot_words,
    output wire [19:0]  slot_indices
);

    reg  [127:0] accumulator;
    reg  [3:0]   lane;
    reg  [9:0]   word;
    reg  [3:0]   start_lane;
    reg  [127:0] fragment;
    reg          fragment_valid;
    reg  [127:0] slot_word_0;
    reg  [127:0] slot_word_1;
    reg  [9:0]   slot_index_0;
    reg  [9:0]   slot_index_1;

    wire         write;
    wire [3:0]   lane_current;
    wire [9:0]   word_current;
    wire         head_effective;
    wire         complete;
    wire         stash;
    wire [15:0]  below_start;
    wire [15:0]  above_end;
    wire         fuse;
    wire [127:0] bus;
    wire         slot_write;

    // position of this symbol's LLR
    assign write = take & used;
    assign lane_current = start ? start_position[3:0] : lane + 4'd1;
    assign word_current = start ? start_position[13:4] : word + {9'd0, lane == 4'd15};
    assign head_effective = start ? (start_position[3:0] != 4'd0) : head;
    assign head_after = write ? (head_effective & ~((lane_current == 4'd15) & ~last)) : head;
    assign lane_after = write ? lane_current : lane;

    // a full word leaves one carrier cycle later, from the register
    assign complete = write & (lane_current == 4'd15) & ~last & ~drop;
    assign push = complete & ~head_effective;
    assign stash = complete & head_effective;

    always @(posedge clk_car) begin
        if (car_rst) begin
            lane <= 4'd0;
            word <= 10'd0;
            head <= 1'b0;
            start_lane <= 4'd0;
            pending_push <= 1'b0;
            pending_stash <= 1'b0;
        end else begin
            if (write) begin
                lane <= lane_current;
                word <= word_current;
            end
            if (start) begin
                start_lane <= start_position[3:0];
            end
            head <= head_after;
            pending_push <= push;
            pending_stash <= stash;
        end
    end

    // accumulator lanes are written in place and never cleared, because every
    // stale lane of a pushed word is replaced by the merge below or by the final mask
    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : lanes
            always @(posedge clk_car) begin
                if (write && lane_current == k) begin
                    accumulator[8*k+7:8*k] <= llr;
                end
            end
        end
    endgenerate

    // head fragment of the row above, which completes this row's last word
    always @(posedge clk_car) begin
        if (upper_stash) begin
            fragment <= upper_accumulator;
        end
    end

    always @(posedge clk_car) begin
        if (car_rst) begin
            fragment_valid <= 1'b0;
        end else if (upper_stash) begin
            fragment_valid <= 1'b1;
        end else if (fragment_clear) begin
            fragment_valid <= 1'b0;
        end
    end

    // merge at the block end: lanes below this row's start from the rows beneath,
    // lanes above its last LLR from the fragment of the row above
    assign below_start = ~(16'hffff << start_lane);
    assign above_end = 16'hfffe << lane;
    assign fuse = fuse_enable & fragment_valid;

    generate
        for (k = 0; k < 16; k = k + 1) begin : merge
            assign chain_out[8*k+7:8*k] = (chain && below_start[k]) ? chain_in[8*k+7:8*k] : accumulator[8*k+7:8*k];
            assign bus[8*k+7:8*k] = (fuse && above_end[k]) ? fragment[8*k+7:8*k] : chain_out[8*k+7:8*k];
        end
    endgenerate

    // two-word FIFO lane of this row
    assign slot_write = pending_push | flush_top;

    always @(posedge clk_car) begin
        if (car_rst) begin
            write_pointer <= 2'd0;
        end else if (slot_write) begin
            write_pointer <= write_pointer + 2'd1;
        end
    end

    always @(posedge clk_car) begin
        if (slot_write && !write_pointer[0]) begin
            slot_word_0 <= bus;
            slot_index_0 <= word;
        end
        if (slot_write && write_pointer[0]) begin
            slot_word_1 <= bus;
            slot_index_1 <= word;
        end
    end

    assign slot_words = {slot_word_1, slot_word_0};
    assign slot_indices = {slot_index_1, slot_index_0};

endmodule
