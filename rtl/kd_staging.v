module kd_staging (
    input  wire         clk_car,
    input  wire         clk_core,
    input  wire         car_rst,

    input  wire         ds_valid,
    input  wire         ds_sym,
    input  wire         ds_first,
    input  wire         ds_end,
    input  wire         ds_parity,
    input  wire [63:0]  ds_llr,
    output wire         ds_ready,

    input  wire [1:0]   set0_qm,
    input  wire [6:0]   set0_cb_count,
    input  wire [13:0]  set0_e_small,
    input  wire [13:0]  set0_e_large,
    input  wire [6:0]   set0_n_small,
    input  wire [1:0]   set1_qm,
    input  wire [6:0]   set1_cb_count,
    input  wire [13:0]  set1_e_small,
    input  wire [13:0]  set1_e_large,
    input  wire [6:0]   set1_n_small,

    output wire         st_valid,
    output wire [127:0] st_word,
    output wire [9:0]   st_index,
    output wire         st_last,
    output wire         st_drop,
    output wire [6:0]   st_cb,
    output wire [9:0]   st_words,
    output wire [5:0]   st_pages,
    output wire [4:0]   st_tail,
    output wire         st_parity,
    input  wire         st_ready,

    output wire [1:0]   holds,
    output wire         busy,
    output wire         not_empty,
    output wire [15:0]  discarded_count,
    output wire [15:0]  dropped_count
);

    // symbols per block, one carrier cycle behind the sets
    wire [12:0] symbols_small_0;
    wire [12:0] symbols_large_0;
    wire [12:0] symbols_small_1;
    wire [12:0] symbols_large_1;
    reg  [12:0] symbols_small_0_q;
    reg  [12:0] symbols_large_0_q;
    reg  [12:0] symbols_small_1_q;
    reg  [12:0] symbols_large_1_q;
    reg         single_possible_q;

    kd_staging_symbols u_symbols_small_0 (
        .qm          (set0_qm),
        .half_length (set0_e_small[13:1]),
        .symbols     (symbols_small_0)
    );

    kd_staging_symbols u_symbols_large_0 (
        .qm          (set0_qm),
        .half_length (set0_e_large[13:1]),
        .symbols     (symbols_large_0)
    );

    kd_staging_symbols u_symbols_small_1 (
        .qm          (set1_qm),
        .half_length (set1_e_small[13:1]),
        .symbols     (symbols_small_1)
    );

    kd_staging_symbols u_symbols_large_1 (
        .qm          (set1_qm),
        .half_length (set1_e_large[13:1]),
        .symbols     (symbols_large_1)
    );

    always @(posedge clk_car) begin
        symbols_small_0_q <= symbols_small_0;
        symbols_large_0_q <= symbols_large_0;
        symbols_small_1_q <= symbols_small_1;
        symbols_large_1_q <= symbols_large_1;
        single_possible_q <= (symbols_small_0 == 13'd1) | (symbols_large_0 == 13'd1) | (symbols_small_1 == 13'd1) | (symbols_large_1 == 13'd1);
    end

    // slot set of the offered item
    wire [1:0]  item_qm;
    wire [6:0]  item_cb_count;
    wire [6:0]  item_n_small;
    wire [13:0] item_e_small;
    wire [13:0] item_e_large;
    wire [12:0] item_symbols_small;
    wire [12:0] item_symbols_large;

    assign item_qm = ds_parity ? set1_qm : set0_qm;
    assign item_cb_count = ds_parity ? set1_cb_count : set0_cb_count;
    assign item_n_small = ds_parity ? set1_n_small : set0_n_small;
    assign item_e_small = ds_parity ? set1_e_small : set0_e_small;
    assign item_e_large = ds_parity ? set1_e_large : set0_e_large;
    assign item_symbols_small = ds_parity ? symbols_small_1_q : symbols_small_0_q;
    assign item_symbols_large = ds_parity ? symbols_large_1_q : symbols_large_0_q;

    // slot and block state
    reg         ready_q;
    reg         slot_open_q;
    reg         slot_done_q;
    reg  [6:0]  block_index_q;
    reg         block_open_q;
    reg         block_parity_q;
    reg  [1:0]  block_qm_q;
    reg  [12:0] remaining_q;
    reg  [15:0] discarded_q;
    reg  [15:0] dropped_q;

    wire        accept;
    wire        item_first;
    wire        item_end;
    wire        slot_open_effective;
    wire [6:0]  block_index_effective;
    wire        slot_done_effective;
    wire        block_open_effective;
    wire        drop_before;
    wire        take;
    wire        discard;
    wire        start;
    wire        small_block;
    wire [13:0] block_length;
    wire [12:0] block_symbols;
    wire [1:0]  qm_effective;
    wire [12:0] remaining_effective;
    wire        last;
    wire [12:0] remaining_after;
    wire        open_after_symbol;
    wire        drop_after;
    wire        block_open_next;
    wire [6:0]  block_index_next;

    assign accept = ds_valid & ready_q;
    assign item_first = accept & ds_first;
    assign item_end = accept & ds_end;
    assign slot_open_effective = item_first | slot_open_q;
    assign block_index_effective = item_first ? 7'd0 : block_index_q;
    assign slot_done_effective = item_first ? (item_cb_count == 7'd0) : slot_done_q;
    assign block_open_effective = block_open_q & ~item_first;

    // a first-of-slot item drops a block left open by a slot without an end
    assign drop_before = item_first & block_open_q;

    assign take = accept & ds_sym & slot_open_effective & ~slot_done_effective;
    assign discard = accept & ds_sym & ~(slot_open_effective & ~slot_done_effective);
    assign start = take & ~block_open_effective;
    assign small_block = block_index_effective < item_n_small;
    assign block_length = small_block ? item_e_small : item_e_large;
    assign block_symbols = small_block ? item_symbols_small : item_symbols_large;
    assign qm_effective = start ? item_qm : block_qm_q;
    assign remaining_effective = start ? block_symbols : remaining_q;
    assign last = take & (remaining_effective == 13'd1);
    assign remaining_after = take ? remaining_effective - 13'd1 : remaining_q;
    assign open_after_symbol = take ? ~last : block_open_effective;
    assign drop_after = item_end & open_after_symbol;
    assign block_open_next = open_after_symbol & ~item_end;
    assign block_index_next = block_index_effective + {6'd0, last};

    always @(posedge clk_car) begin
        if (car_rst) begin
            slot_open_q <= 1'b0;
            slot_done_q <= 1'b0;
            block_index_q <= 7'd0;
            block_open_q <= 1'b0;
            block_parity_q <= 1'b0;
            block_qm_q <= 2'd0;
            remaining_q <= 13'd0;
        end else begin
            slot_open_q <= slot_open_effective & ~item_end;
            slot_done_q <= slot_done_effective | (last & (block_index_next == item_cb_count));
            block_index_q <= block_index_next;
            block_open_q <= block_open_next;
            remaining_q <= remaining_after;
            if (start) begin
                block_parity_q <= ds_parity;
                block_qm_q <= item_qm;
            end
        end
    end

    // error counters, saturating
    always @(posedge clk_car) begin
        if (car_rst) begin
            discarded_q <= 16'd0;
            dropped_q <= 16'd0;
        end else begin
            if (discard && discarded_q != 16'hffff) begin
                discarded_q <= discarded_q + 16'd1;
            end
            if ((drop_before || drop_after) && dropped_q != 16'hffff) begin
                dropped_q <= dropped_q + 16'd1;
            end
        end
    end

    // first position of each row, i * R, by shifts and three adders
    wire [13:0] multiple_1;
    wire [13:0] multiple_2;
    wire [13:0] multiple_3;
    wire [13:0] multiple_4;
    wire [13:0] multiple_5;
    wire [13:0] multiple_6;
    wire [13:0] multiple_7;
    wire [111:0] start_positions;

    assign multiple_1 = {1'b0, block_symbols};
    assign multiple_2 = {block_symbols, 1'b0};
    assign multiple_3 = multiple_2 + multiple_1;
    assign multiple_4 = {block_symbols[11:0], 2'b00};
    assign multiple_5 = multiple_4 + multiple_1;
    assign multiple_6 = {multiple_3[12:0], 1'b0};
    assign multiple_7 = {block_symbols[10:0], 3'b000} - multiple_1;
    assign start_positions = {multiple_7, multiple_6, multiple_5, multiple_4, multiple_3, multiple_2, multiple_1, 14'd0};

    // rows in use: Qm = 2 * (qm + 1)
    reg  [8:0]  used_item;
    reg  [8:0]  used_flush;

    always @(*) begin
        case (qm_effective)
            2'd0: used_item = 9'h003;
            2'd1: used_item = 9'h00f;
            2'd2: used_item = 9'h03f;
            default: used_item = 9'h0ff;
        endcase
    end

    always @(*) begin
        case (block_qm_q)
            2'd0: used_flush = 9'h003;
            2'd1: used_flush = 9'h00f;
            2'd2: used_flush = 9'h03f;
            default: used_flush = 9'h0ff;
        endcase
    end

    // write stage controls, one carrier cycle after the symbol
    reg         flush_q;
    reg         drop_before_q;
    reg         drop_after_q;

    always @(posedge clk_car) begin
        if (car_rst) begin
            flush_q <= 1'b0;
            drop_before_q <= 1'b0;
            drop_after_q <= 1'b0;
        end else begin
            flush_q <= last;
            drop_before_q <= drop_before;
            drop_after_q <= drop_after;
        end
    end

    // interleaver rows
    wire [31:0]   lane_after;
    wire [8:0]    head_after;
    wire [7:0]    push;
    wire [7:0]    top;
    wire [7:0]    chain;
    wire [1151:0] chain_out;
    wire [8:0]    head;
    wire [8:0]    pending_stash;
    wire [7:0]    pending_push;
    wire [15:0]   write_pointers;
    wire [15:0]   read_pointers;
    wire [2047:0] slot_words;
    wire [159:0]  slot_indices;
    wire          fuse_enable;
    wire          fragment_clear;

    assign head_after[8] = 1'b0;
    assign head[8] = 1'b0;
    assign pending_stash[8] = 1'b0;
    assign chain_out[1151:1024] = 128'd0;
    assign fuse_enable = flush_q & ~drop_before_q;
    assign fragment_clear = flush_q | drop_before_q | drop_after_q;

    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : rows
            wire [127:0] chain_in;

            if (r == 0) begin : bottom
                assign chain_in = 128'd0;
            end else begin : upper
                assign chain_in = chain_out[128*r-1:128*(r-1)];
            end

            // a row still in its shared first word at the block end fills the word below it
            assign top[r] = flush_q & used_flush[r] & ~(used_flush[r+1] & head[r+1]);
            assign chain[r] = flush_q & used_flush[r] & head[r];

            kd_staging_row u_row (
                .clk_car           (clk_car),
                .car_rst           (car_rst),
                .take              (take),
                .start             (start),
                .used              (used_item[r]),
                .start_position    (start_positions[14*r+13:14*r]),
                .last              (last),
                .drop              (drop_after),
                .llr               (ds_llr[8*r+7:8*r]),
                .lane_after        (lane_after[4*r+3:4*r]),
                .head_after        (head_after[r]),
                .push              (push[r]),
                .flush_top         (top[r]),
                .chain             (chain[r]),
                .fuse_enable       (fuse_enable),
                .fragment_clear    (fragment_clear),
                .chain_in          (chain_in),
                .chain_out         (chain_out[128*r+127:128*r]),
                .upper_accumulator (chain_out[128*r+255:128*r+128]),
                .upper_stash       (pending_stash[r+1]),
                .head              (head[r]),
                .pending_push      (pending_push[r]),
                .pending_stash     (pending_stash[r]),
                .write_pointer     (write_pointers[2*r+1:2*r]),
                .slot_words        (slot_words[256*r+255:256*r]),
                .slot_indices      (slot_indices[20*r+19:20*r])
            );
        end
    endgenerate

    // order queue: one entry per write stage, rows that wrote a word plus the drop flags
    reg  [175:0] order_entries;
    reg  [4:0]   order_write_pointer;
    wire [4:0]   order_read_pointer;
    wire [7:0]   written;
    wire         order_write;

    assign written = pending_push | top;
    assign order_write = (written != 8'd0) | drop_before_q | drop_after_q;

    always @(posedge clk_car) begin
        if (car_rst) begin
            order_write_pointer <= 5'd0;
        end else if (order_write) begin
            order_write_pointer <= order_write_pointer + 5'd1;
        end
    end

    generate
        for (r = 0; r < 16; r = r + 1) begin : order_slots
            always @(posedge clk_car) begin
                if (order_write && order_write_pointer[3:0] == r) begin
                    order_entries[11*r+10:11*r] <= {flush_q, drop_after_q, drop_before_q, written};
                end
            end
        end
    endgenerate

    // descriptor queue, written as each block starts
    reg  [115:0] descriptors;
    reg  [2:0]   descriptor_write_pointer;
    wire [2:0]   descriptor_read_pointer;
    wire [9:0]   block_words;
    wire [5:0]   block_pages;
    wire [4:0]   block_tail;

    assign block_words = block_length[13:4] + {9'd0, block_length[3:0] != 4'd0};
    assign block_pages = block_length[13:8] + {5'd0, block_length[7:0] != 8'd0};
    assign block_tail = (block_length[3:0] == 4'd0) ? 5'd16 : {1'b0, block_length[3:0]};

    always @(posedge clk_car) begin
        if (car_rst) begin
            descriptor_write_pointer <= 3'd0;
        end else if (start) begin
            descriptor_write_pointer <= descriptor_write_pointer + 3'd1;
        end
    end

    generate
        for (r = 0; r < 4; r = r + 1) begin : descriptor_slots
            always @(posedge clk_car) begin
                if (start && descriptor_write_pointer[1:0] == r) begin
                    descriptors[29*r+28:29*r] <= {ds_parity, block_tail, block_pages, block_words, block_index_effective};
                end
            end
        end
    endgenerate

    // room for the write stage, the symbol in hand and one more item, so ready can be a register
    wire [7:0]  row_ready;
    wire [1:0]  single_rows;
    wire        order_ready;
    wire        descriptor_ready;
    wire [4:0]  order_used;
    wire [2:0]  order_need;
    wire [2:0]  descriptor_used;
    wire [2:0]  descriptor_need;
    wire        symbol_orders;

    assign single_rows = {single_possible_q, 1'b0};

    generate
        for (r = 0; r < 8; r = r + 1) begin : room
            wire       now_row;
            wire       symbol_row;
            wire       next_row;
            wire [1:0] need;
            wire [1:0] occupied;

            assign now_row = written[r];
            assign symbol_row = push[r] | (last & used_item[r] & ~(used_item[r+1] & head_after[r+1]));
            assign next_row = (block_open_next & used_item[r] & (((lane_after[4*r+3:4*r] == 4'd14) & ~head_after[r]) | (remaining_after == 13'd1))) | single_rows[r%2];
            assign need = {1'b0, now_row} + {1'b0, symbol_row} + {1'b0, next_row};
            assign occupied = write_pointers[2*r+1:2*r] - read_pointers[2*r+1:2*r];
            assign row_ready[r] = ({1'b0, need} + {1'b0, occupied}) <= 3'd2;
        end
    endgenerate

    assign symbol_orders = (push != 8'd0) | last | drop_before | drop_after;
    assign order_used = order_write_pointer - order_read_pointer;
    assign order_need = {2'b00, order_write} + {2'b00, symbol_orders} + 3'd1;
    assign order_ready = ({1'b0, order_used} + {3'b000, order_need}) <= 6'd16;
    assign descriptor_used = descriptor_write_pointer - descriptor_read_pointer;
    assign descriptor_need = {2'b00, start} + 3'd1;
    assign descriptor_ready = ({1'b0, descriptor_used} + {1'b0, descriptor_need}) <= 4'd4;

    always @(posedge clk_car) begin
        if (car_rst) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= (row_ready == 8'hff) & order_ready & descriptor_ready;
        end
    end

    // core side
    kd_staging_read u_read (
        .clk_core                (clk_core),
        .car_rst                 (car_rst),
        .order_entries           (order_entries),
        .order_write_pointer     (order_write_pointer),
        .order_read_pointer      (order_read_pointer),
        .slot_words              (slot_words),
        .slot_indices            (slot_indices),
        .row_read_pointers       (read_pointers),
        .descriptors             (descriptors),
        .descriptor_read_pointer (descriptor_read_pointer),
        .st_valid                (st_valid),
        .st_word                 (st_word),
        .st_index                (st_index),
        .st_last                 (st_last),
        .st_drop                 (st_drop),
        .st_cb                   (st_cb),
        .st_words                (st_words),
        .st_pages                (st_pages),
        .st_tail                 (st_tail),
        .st_parity               (st_parity),
        .st_ready                (st_ready),
        .not_empty               (not_empty)
    );

    assign ds_ready = ready_q;
    assign holds = {block_open_q & block_parity_q, block_open_q & ~block_parity_q};
    assign busy = block_open_q | flush_q | drop_before_q | drop_after_q | (pending_push != 8'd0) | (pending_stash != 9'd0);
    assign discarded_count = discarded_q;
    assign dropped_count = dropped_q;

endmodule
