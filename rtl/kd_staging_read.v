module kd_staging_read (
    input  wire          clk_core,
    input  wire          car_rst,

    input  wire [175:0]  order_entries,
    input  wire [4:0]    order_write_pointer,
    output reg  [4:0]    order_read_pointer,
    input  wire [2047:0] slot_words,
    input  wire [159:0]  slot_indices,
    output wire [15:0]   row_read_pointers,
    input  wire [115:0]  descriptors,
    output reg  [2:0]    descriptor_read_pointer,

    output reg           st_valid,
    output reg  [127:0]  st_word,
    output reg  [9:0]    st_index,
    output reg           st_last,
    output reg           st_drop,
    output reg  [6:0]    st_cb,
    output reg  [9:0]    st_words,
    output reg  [5:0]    st_pages,
    output reg  [4:0]    st_tail,
    output reg           st_parity,
    input  wire          st_ready,

    output wire          not_empty
);

    reg  [1:0]   row_pointer [0:7];
    reg          current_valid;
    reg  [7:0]   current_mask;
    reg  [7:0]   current_lowest;
    reg          current_single;
    reg          current_drop_before;
    reg          current_drop_after;
    reg          current_last;

    wire         order_available;
    wire [10:0]  order_head;
    wire         advance;
    wire         emit;
    wire         has_word;
    wire         emit_drop_before;
    wire         emit_word;
    wire         emit_drop_after;
    wire [7:0]   mask_after;
    wire         word_last;
    wire         entry_done;
    wire [7:0]   head_lowest;
    wire         head_single;
    wire [7:0]   after_lowest;
    wire         after_single;
    wire         refill;
    wire         fill;
    wire         next_valid;
    wire [7:0]   next_mask;
    wire [7:0]   next_lowest;
    wire         next_single;
    wire         next_drop_before;
    wire         next_drop_after;
    wire         next_last;
    reg  [2:0]   row_select;
    wire [127:0] row_word [0:7];
    wire [9:0]   row_index [0:7];
    wire [28:0]  descriptor;
    wire [127:0] lane_keep;

    // order queue head
    assign order_available = order_write_pointer != order_read_pointer;
    assign order_head = order_entries[11*order_read_pointer[3:0] +: 11];

    // one entry per core cycle: the drop of an older block, then words in row order, then a drop
    assign advance = ~st_valid | st_ready;
    assign emit = advance & current_valid;
    assign has_word = current_lowest != 8'd0;
    assign emit_drop_before = current_drop_before;
    assign emit_word = ~current_drop_before & has_word;
    assign emit_drop_after = ~current_drop_before & ~has_word & current_drop_after;
    assign mask_after = current_mask & ~current_lowest;
    assign word_last = emit_word & current_last & current_single;
    assign entry_done = emit_drop_before ? (~has_word & ~current_drop_after) : emit_word ? (current_single & ~current_drop_after) : 1'b1;

    // lowest row of the order head and of the rows left after this word, picked ahead of the register
    kd_staging_pick u_pick_head (
        .mask   (order_head[7:0]),
        .lowest (head_lowest),
        .single (head_single)
    );

    kd_staging_pick u_pick_after (
        .mask   (mask_after),
        .lowest (after_lowest),
        .single (after_single)
    );

    // next entry state for an emitting cycle and for an idle one, so st_ready only selects
    assign refill = entry_done & order_available;
    assign fill = ~current_valid & order_available;
    assign next_valid = entry_done ? order_available : 1'b1;
    assign next_mask = refill ? order_head[7:0] : (emit_word ? mask_after : current_mask);
    assign next_lowest = refill ? head_lowest : (emit_word ? after_lowest : current_lowest);
    assign next_single = refill ? head_single : (emit_word ? after_single : current_single);
    assign next_drop_before = refill & order_head[8];
    assign next_drop_after = refill ? order_head[9] : (current_drop_after & ~emit_drop_after);
    assign next_last = refill ? order_head[10] : current_last;

    always @(posedge clk_core) begin
        if (car_rst) begin
            current_valid <= 1'b0;
            current_mask <= 8'd0;
            current_lowest <= 8'd0;
            current_single <= 1'b0;
            current_drop_before <= 1'b0;
            current_drop_after <= 1'b0;
            current_last <= 1'b0;
            order_read_pointer <= 5'd0;
        end else if (emit) begin
            current_valid <= next_valid;
            current_mask <= next_mask;
            current_lowest <= next_lowest;
            current_single <= next_single;
            current_drop_before <= next_drop_before;
            current_drop_after <= next_drop_after;
            current_last <= next_last;
            order_read_pointer <= order_read_pointer + {4'd0, refill};
        end else if (fill) begin
            current_valid <= 1'b1;
            current_mask <= order_head[7:0];
            current_lowest <= head_lowest;
            current_single <= head_single;
            current_drop_before <= order_head[8];
            current_drop_after <= order_head[9];
            current_last <= order_head[10];
            order_read_pointer <= order_read_pointer + 5'd1;
        end
    end

    always @(*) begin
        case (current_lowest)
            8'h02: row_select = 3'd1;
            8'h04: row_select = 3'd2;
            8'h08: row_select = 3'd3;
            8'h10: row_select = 3'd4;
            8'h20: row_select = 3'd5;
            8'h40: row_select = 3'd6;
            8'h80: row_select = 3'd7;
            default: row_select = 3'd0;
        endcase
    end

    // slot of each row's FIFO lane, chosen by the row's own read pointer
    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : rows
            assign row_word[r] = row_pointer[r][0] ? slot_words[256*r+128 +: 128] : slot_words[256*r +: 128];
            assign row_index[r] = row_pointer[r][0] ? slot_indices[20*r+10 +: 10] : slot_indices[20*r +: 10];
            assign row_read_pointers[2*r+1:2*r] = row_pointer[r];

            always @(posedge clk_core) begin
                if (car_rst) begin
                    row_pointer[r] <= 2'd0;
                end else if (emit && emit_word && current_lowest[r]) begin
                    row_pointer[r] <= row_pointer[r] + 2'd1;
                end
            end
        end
    endgenerate

    // descriptor of the block at the head
    assign descriptor = descriptors[29*descriptor_read_pointer[1:0] +: 29];

    always @(posedge clk_core) begin
        if (car_rst) begin
            descriptor_read_pointer <= 3'd0;
        end else if (emit && (emit_drop_before || word_last || emit_drop_after)) begin
            descriptor_read_pointer <= descriptor_read_pointer + 3'd1;
        end
    end

    // the block's final word is zero beyond its last LLR
    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : lanes
            assign lane_keep[8*k+7:8*k] = {8{emit_word & (~word_last | (k < descriptor[27:23]))}};
        end
    endgenerate

    // output register
    always @(posedge clk_core) begin
        if (car_rst) begin
            st_valid <= 1'b0;
            st_last <= 1'b0;
            st_drop <= 1'b0;
        end else if (advance) begin
            st_valid <= emit;
            st_last <= emit & word_last;
            st_drop <= emit & ~emit_word;
        end
    end

    always @(posedge clk_core) begin
        if (emit) begin
            st_word <= row_word[row_select] & lane_keep;
            st_index <= emit_word ? row_index[row_select] : 10'd0;
            st_cb <= descriptor[6:0];
            st_words <= descriptor[16:7];
            st_pages <= descriptor[22:17];
            st_tail <= descriptor[27:23];
            st_parity <= descriptor[28];
        end
    end

    assign not_empty = st_valid | current_valid | order_available;

endmodule
