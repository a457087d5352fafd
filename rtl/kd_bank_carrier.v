module kd_bank_carrier (
    input  wire          clk_core,
    input  wire          car_rst,

    input  wire          st_valid,
    input  wire [127:0]  st_word,
    input  wire [9:0]    st_index,
    input  wire          st_last,
    input  wire          st_drop,
    input  wire [6:0]    st_cb,
    input  wire [9:0]    st_words,
    input  wire [5:0]    st_pages,
    input  wire [4:0]    st_tail,
    input  wire          st_parity,
    output wire          st_ready,

    input  wire [159:0]  map_valid,
    input  wire [1119:0] map_page,

    output wire          admit_request,
    output wire [5:0]    entry_pages,
    output wire [6:0]    entry_cb,
    output wire [9:0]    entry_words,
    output wire [4:0]    entry_tail,
    output wire          entry_parity,
    input  wire          admit,
    input  wire [1:0]    admit_desc,
    output wire          reserved,
    output wire [5:0]    outstanding,

    output wire          refill_request,
    input  wire          refill,
    input  wire [6:0]    refill_page,
    output wire          take,
    output wire [1:0]    take_desc,
    output wire [39:0]   take_slot,
    output wire [6:0]    take_page,
    output wire          candidate_release,
    output wire [6:0]    candidate_page,

    output wire          drop,
    output wire [1:0]    drop_desc,
    output wire [127:0]  drop_mask,
    output wire [5:0]    drop_count,

    output wire          write_valid,
    output wire [2:0]    write_bank,
    output wire [7:0]    write_row,
    output wire [127:0]  write_word,
    input  wire          write_grant,
    output wire          complete,
    output wire [1:0]    complete_desc
);

    // skid and entry registers
    reg          skid_valid;
    reg  [127:0] skid_word;
    reg  [9:0]   skid_index;
    reg          skid_last;
    reg          skid_drop;
    reg  [6:0]   skid_cb;
    reg  [9:0]   skid_words;
    reg  [5:0]   skid_pages;
    reg  [4:0]   skid_tail;
    reg          skid_parity;

    reg          entry_valid;
    reg  [127:0] entry_word;
    reg  [39:0]  entry_slot;
    reg  [3:0]   entry_offset;
    reg          entry_last;
    reg          entry_drop;
    reg  [6:0]   entry_cb_q;
    reg  [9:0]   entry_words_q;
    reg  [5:0]   entry_pages_q;
    reg  [4:0]   entry_tail_q;
    reg          entry_parity_q;

    // filling block
    reg          filling;
    reg          block_open;
    reg  [1:0]   block_desc;
    reg  [5:0]   pages_left;
    reg  [5:0]   pages_mapped;
    reg  [127:0] page_mask;
    reg          spare_valid;
    reg  [6:0]   spare_page;

    // write register
    reg          write_full;
    reg  [2:0]   write_bank_q;
    reg  [7:0]   write_row_q;
    reg  [127:0] write_word_q;
    reg          write_last;
    reg  [1:0]   write_desc;

    // page map lookup: a one-hot slot selects in each descriptor, then the descriptor
    wire [7:0] slot_entry [0:3];
    wire [7:0] map_entry;

    genvar descriptor;
    genvar slot;
    genvar bit_index;

    generate
        for (descriptor = 0; descriptor < 4; descriptor = descriptor + 1) begin : lookup
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : pick
                wire [39:0] column;

                for (slot = 0; slot < 40; slot = slot + 1) begin : row
                    if (bit_index == 7) begin : valid_bit
                        assign column[slot] = entry_slot[slot] & map_valid[40 * descriptor + slot];
                    end else begin : page_bit
                        assign column[slot] = entry_slot[slot] & map_page[7 * (40 * descriptor + slot) + bit_index];
                    end
                end

                assign slot_entry[descriptor][bit_index] = |column;
            end
        end
    endgenerate

    assign map_entry = slot_entry[block_desc];

    // entry decisions
    wire write_free;
    wire drop_ready;
    wire drop_block;
    wire move;
    wire closing;
    wire consume;
    wire [6:0] entry_page;

    assign write_free = !write_full | write_grant;
    assign drop_ready = entry_valid & entry_drop & !write_full;
    assign drop_block = drop_ready & block_open;
    assign move = entry_valid & !entry_drop & block_open & write_free & (map_entry[7] | spare_valid) & !car_rst;
    assign take = move & !map_entry[7];
    assign closing = move & entry_last;
    assign consume = drop_ready | move;
    assign entry_page = map_entry[7] ? map_entry[6:0] : spare_page;

    assign take_desc = block_desc;
    assign take_slot = entry_slot;
    assign take_page = spare_page;

    // admission
    assign admit_request = entry_valid & !entry_drop & !filling & !car_rst;
    assign entry_pages = entry_pages_q;
    assign entry_cb = entry_cb_q;
    assign entry_words = entry_words_q;
    assign entry_tail = entry_tail_q;
    assign entry_parity = entry_parity_q;
    assign reserved = block_open;
    assign outstanding = pages_left;

    // spare page: held only while the reservation still covers it
    wire left_one;
    wire left_two;

    assign left_one = pages_left != 6'd0;
    assign left_two = pages_left > 6'd1;
    assign refill_request = block_open & !car_rst & !closing & !drop_block & (spare_valid ? (take & left_two) : left_one);
    assign candidate_release = spare_valid & !take & (closing | drop_block | car_rst);
    assign candidate_page = spare_page;

    // dropped block
    assign drop = filling & (car_rst | drop_block);
    assign drop_desc = block_desc;
    assign drop_mask = page_mask;
    assign drop_count = pages_mapped;

    // write port
    assign write_valid = write_full & !car_rst;
    assign write_bank = write_bank_q;
    assign write_row = write_row_q;
    assign write_word = write_word_q;
    assign complete = write_grant & write_last;
    assign complete_desc = write_desc;

    // staging handshake
    wire accept;
    wire entry_free;
    wire [5:0]  load_index;
    wire [39:0] load_slot;

    assign load_index = skid_valid ? skid_index[9:4] : st_index[9:4];

    generate
        for (slot = 0; slot < 40; slot = slot + 1) begin : slot_decode
            localparam [5:0] VALUE = slot;

            assign load_slot[slot] = load_index == VALUE;
        end
    endgenerate

    assign st_ready = !skid_valid & !car_rst;
    assign accept = st_valid & st_ready;
    assign entry_free = !entry_valid | consume;

    always @(posedge clk_core) begin
        if (car_rst) begin
            skid_valid <= 1'b0;
        end else if (entry_free) begin
            skid_valid <= 1'b0;
        end else if (accept) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clk_core) begin
        if (!entry_free & accept) begin
            skid_word <= st_word;
            skid_index <= st_index;
            skid_last <= st_last;
            skid_drop <= st_drop;
            skid_cb <= st_cb;
            skid_words <= st_words;
            skid_pages <= st_pages;
            skid_tail <= st_tail;
            skid_parity <= st_parity;
        end
    end

    always @(posedge clk_core) begin
        if (car_rst) begin
            entry_valid <= 1'b0;
        end else if (entry_free) begin
            entry_valid <= skid_valid | accept;
        end
    end

    always @(posedge clk_core) begin
        if (entry_free & (skid_valid | accept)) begin
            entry_slot <= load_slot;
        end
    end

    always @(posedge clk_core) begin
        if (entry_free & skid_valid) begin
            entry_word <= skid_word;
            entry_offset <= skid_index[3:0];
            entry_last <= skid_last;
            entry_drop <= skid_drop;
            entry_cb_q <= skid_cb;
            entry_words_q <= skid_words;
            entry_pages_q <= skid_pages;
            entry_tail_q <= skid_tail;
            entry_parity_q <= skid_parity;
        end else if (entry_free & accept) begin
            entry_word <= st_word;
            entry_offset <= st_index[3:0];
            entry_last <= st_last;
            entry_drop <= st_drop;
            entry_cb_q <= st_cb;
            entry_words_q <= st_words;
            entry_pages_q <= st_pages;
            entry_tail_q <= st_tail;
            entry_parity_q <= st_parity;
        end
    end

    // block state
    always @(posedge clk_core) begin
        if (car_rst) begin
            filling <= 1'b0;
            block_open <= 1'b0;
            pages_left <= 6'd0;
            pages_mapped <= 6'd0;
        end else if (admit) begin
            filling <= 1'b1;
            block_open <= 1'b1;
            pages_left <= entry_pages_q;
            pages_mapped <= 6'd0;
        end else begin
            if (drop_block | complete) begin
                filling <= 1'b0;
            end
            if (drop_block | closing) begin
                block_open <= 1'b0;
                pages_left <= 6'd0;
            end else if (take) begin
                pages_left <= pages_left - 6'd1;
            end
            if (take) begin
                pages_mapped <= pages_mapped + 6'd1;
            end
        end
    end

    always @(posedge clk_core) begin
        if (admit) begin
            block_desc <= admit_desc;
        end
    end

    // pages mapped so far, returned whole on a drop
    wire [127:0] spare_onehot;

    kd_page_decode u_decode_spare (
        .enable (take),
        .page   (spare_page),
        .pages  (spare_onehot)
    );

    always @(posedge clk_core) begin
        if (admit) begin
            page_mask <= 128'd0;
        end else begin
            page_mask <= page_mask | spare_onehot;
        end
    end

    always @(posedge clk_core) begin
        if (car_rst) begin
            spare_valid <= 1'b0;
        end else if (refill) begin
            spare_valid <= 1'b1;
        end else if (take | candidate_release) begin
            spare_valid <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (refill) begin
            spare_page <= refill_page;
        end
    end

    // write register, one entry in order
    always @(posedge clk_core) begin
        if (car_rst) begin
            write_full <= 1'b0;
        end else if (move) begin
            write_full <= 1'b1;
        end else if (write_grant) begin
            write_full <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (move) begin
            write_bank_q <= entry_offset[2:0];
            write_row_q <= {entry_page, entry_offset[3]};
            write_word_q <= entry_word;
            write_last <= entry_last;
            write_desc <= block_desc;
        end
    end

endmodule
