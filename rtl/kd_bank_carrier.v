module kd_bank_carrier (
    input  wire          clk_core,
    input  wire          rst_core,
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
    output wire          block_filling,
    output wire [5:0]    outstanding,
    output wire [1:0]    spares,

    output wire          refill_request,
    input  wire          refill,
    input  wire [6:0]    refill_page,
    output wire          take,
    output wire [3:0]    map_write,
    output wire [39:0]   map_write_slot,
    output wire [6:0]    map_write_page,
    output wire          candidate_release,
    output wire [6:0]    candidate_page,
    output wire          extra_release,
    output wire [6:0]    extra_page,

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

    // skid register behind the registered ready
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

    // entry register, where the page map is read
    reg          entry_valid;
    reg  [127:0] entry_word;
    reg  [3:0]   entry_offset;
    reg  [39:0]  entry_slot;
    reg          entry_last;
    reg          entry_drop;
    reg  [6:0]   entry_cb_q;
    reg  [9:0]   entry_words_q;
    reg  [5:0]   entry_pages_q;
    reg  [4:0]   entry_tail_q;
    reg          entry_parity_q;

    // lookup register, with the page of its slot if the block has one
    reg          lookup_valid;
    reg  [127:0] lookup_word;
    reg  [3:0]   lookup_offset;
    reg  [39:0]  lookup_slot;
    reg          lookup_last;
    reg          lookup_drop;
    reg  [6:0]   lookup_cb;
    reg  [9:0]   lookup_words;
    reg  [5:0]   lookup_pages;
    reg  [4:0]   lookup_tail;
    reg          lookup_parity;
    reg  [39:0]  lookup_part;

    // filling block
    reg          filling;
    reg          block_open;
    reg  [1:0]   block_desc;
    reg  [3:0]   block_select;
    reg  [5:0]   pages_left;
    reg  [5:0]   pages_mapped;
    reg  [127:0] page_mask;
    reg          spare_valid;
    reg  [6:0]   spare_page;
    reg          extra_valid;
    reg  [6:0]   extra_page_q;

    // write queue of two, the head is offered to the banks
    reg          write_full;
    reg  [2:0]   write_bank_q;
    reg  [7:0]   write_row_q;
    reg  [127:0] write_word_q;
    reg          write_last;
    reg  [1:0]   write_desc;
    reg          second_full;
    reg  [2:0]   second_bank;
    reg  [7:0]   second_row;
    reg  [127:0] second_word;
    reg          second_last;
    reg  [1:0]   second_desc;

    // the carrier reset acts one cycle late here, so a block that finishes in the first
    // reset cycle stays complete. the port is held by car_rst itself
    reg  reset_q;
    wire clear;

    always @(posedge clk_core) begin
        reset_q <= car_rst;
    end

    assign clear = reset_q | rst_core;

    genvar descriptor;
    genvar slot;
    genvar bit_index;
    genvar part;

    // decisions at the lookup register
    wire drop_ready;
    wire drop_block;
    wire move;
    wire closing;
    wire lookup_leave;
    wire lookup_free;
    wire [6:0] write_page;

    // the map read ends here, with one part per group of eight slots and at most one set
    wire [7:0] map_entry;
    wire       lookup_hit;
    wire [6:0] lookup_page;

    assign map_entry = lookup_part[7:0] | lookup_part[15:8] | lookup_part[23:16] | lookup_part[31:24] | lookup_part[39:32];
    assign lookup_hit = map_entry[7];
    assign lookup_page = map_entry[6:0];

    // the queue has room when its second place is free, so no bank grant reaches the stages behind it
    assign drop_ready = lookup_valid & lookup_drop & !write_full;
    assign drop_block = drop_ready & block_open;
    assign move = lookup_valid & !lookup_drop & block_open & !second_full & (lookup_hit | spare_valid) & !reset_q;
    assign take = move & !lookup_hit;
    assign closing = move & lookup_last;
    assign lookup_leave = drop_ready | move;
    assign lookup_free = !lookup_valid | lookup_leave;
    assign write_page = lookup_hit ? lookup_page : spare_page;

    // the page map is written one cycle after the take, from registers
    reg  [3:0]  pending_select;
    reg  [39:0] pending_slot;
    reg  [6:0]  pending_page;

    always @(posedge clk_core) begin
        if (clear) begin
            pending_select <= 4'd0;
        end else begin
            pending_select <= {4{take}} & block_select;
        end
    end

    always @(posedge clk_core) begin
        if (take) begin
            pending_slot <= lookup_slot;
            pending_page <= spare_page;
        end
    end

    assign map_write = pending_select;
    assign map_write_slot = pending_slot;
    assign map_write_page = pending_page;

    // admission
    assign admit_request = lookup_valid & !lookup_drop & !filling & !reset_q;
    assign entry_pages = lookup_pages;
    assign entry_cb = lookup_cb;
    assign entry_words = lookup_words;
    assign entry_tail = lookup_tail;
    assign entry_parity = lookup_parity;
    assign block_filling = filling;
    assign outstanding = pages_left;
    assign spares = {1'b0, spare_valid} + {1'b0, extra_valid};

    // up to two spare pages, held only while the reservation covers them. the request
    // comes from registers alone, and two spares keep one take per cycle going
    wire spare_release;

    assign refill_request = block_open & !reset_q & !extra_valid & (spare_valid ? (pages_left > 6'd1) : (pages_left != 6'd0));
    assign spare_release = !block_open | reset_q;
    assign candidate_release = spare_valid & spare_release;
    assign candidate_page = spare_page;
    assign extra_release = extra_valid & spare_release;
    assign extra_page = extra_page_q;

    // dropped block
    assign drop = filling & (reset_q | drop_block);
    assign drop_desc = block_desc;
    assign drop_mask = page_mask;
    assign drop_count = pages_mapped;

    // write port
    assign write_valid = write_full & !reset_q;
    assign write_bank = write_bank_q;
    assign write_row = write_row_q;
    assign write_word = write_word_q;
    assign complete = write_grant & write_last;
    assign complete_desc = write_desc;

    // the page map read starts at the entry register. each group of eight slots is
    // reduced in every descriptor, then the block's descriptor is picked for the group
    wire [39:0] map_part;
    wire [39:0] next_part;
    wire        same_slot;
    wire        bypass;
    wire        pending_hit;

    generate
        for (part = 0; part < 5; part = part + 1) begin : group
            wire [7:0] group_entry [0:3];

            for (descriptor = 0; descriptor < 4; descriptor = descriptor + 1) begin : source
                for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : pick
                    wire [7:0] column;

                    for (slot = 0; slot < 8; slot = slot + 1) begin : row
                        if (bit_index == 7) begin : valid_bit
                            assign column[slot] = entry_slot[8 * part + slot] & map_valid[40 * descriptor + 8 * part + slot];
                        end else begin : page_bit
                            assign column[slot] = entry_slot[8 * part + slot] & map_page[7 * (40 * descriptor + 8 * part + slot) + bit_index];
                        end
                    end

                    assign group_entry[descriptor][bit_index] = |column;
                end
            end

            assign map_part[8 * part +: 8] = ({8{block_select[0]}} & group_entry[0]) | ({8{block_select[1]}} & group_entry[1]) | ({8{block_select[2]}} & group_entry[2]) | ({8{block_select[3]}} & group_entry[3]);
        end
    endgenerate

    // pages taken this cycle and in the cycle before are not in the map yet
    assign same_slot = |(entry_slot & lookup_slot);
    assign bypass = take & same_slot;
    assign pending_hit = |(pending_select) & |(entry_slot & pending_slot);
    assign next_part = bypass ? {32'd0, 1'b1, spare_page} : (pending_hit ? {32'd0, 1'b1, pending_page} : map_part);

    // staging handshake
    wire accept;
    wire entry_free;
    wire [5:0]  load_index;
    wire [39:0] load_slot;

    assign st_ready = !skid_valid & !car_rst & !reset_q;
    assign accept = st_valid & st_ready;
    assign entry_free = !entry_valid | lookup_free;
    assign load_index = skid_valid ? skid_index[9:4] : st_index[9:4];

    generate
        for (slot = 0; slot < 40; slot = slot + 1) begin : slot_decode
            localparam [5:0] VALUE = slot;

            assign load_slot[slot] = load_index == VALUE;
        end
    endgenerate

    always @(posedge clk_core) begin
        if (clear) begin
            skid_valid <= 1'b0;
        end else if (entry_free) begin
            skid_valid <= 1'b0;
        end else if (accept) begin
            skid_valid <= 1'b1;
        end
    end

    // the skid takes every accepted entry and counts only when the entry register is busy
    always @(posedge clk_core) begin
        if (accept) begin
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
        if (clear) begin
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

    // lookup register
    always @(posedge clk_core) begin
        if (clear) begin
            lookup_valid <= 1'b0;
        end else if (lookup_free) begin
            lookup_valid <= entry_valid;
        end
    end

    always @(posedge clk_core) begin
        if (lookup_free & entry_valid) begin
            lookup_word <= entry_word;
            lookup_offset <= entry_offset;
            lookup_slot <= entry_slot;
            lookup_last <= entry_last;
            lookup_drop <= entry_drop;
            lookup_cb <= entry_cb_q;
            lookup_words <= entry_words_q;
            lookup_pages <= entry_pages_q;
            lookup_tail <= entry_tail_q;
            lookup_parity <= entry_parity_q;
        end
    end

    // a newly admitted block starts with an empty map, whatever was read before
    always @(posedge clk_core) begin
        if (lookup_free & entry_valid) begin
            lookup_part <= next_part;
        end else if (admit) begin
            lookup_part <= 40'd0;
        end
    end

    // block state
    always @(posedge clk_core) begin
        if (clear) begin
            filling <= 1'b0;
            block_open <= 1'b0;
            pages_left <= 6'd0;
            pages_mapped <= 6'd0;
        end else if (admit) begin
            filling <= 1'b1;
            block_open <= 1'b1;
            pages_left <= lookup_pages;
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
            block_select <= 4'd1 << admit_desc;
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

    // a take shifts the extra spare forward, a refill fills the first free place behind it
    wire spare_fill;
    wire extra_fill;

    assign spare_fill = refill & (take ? !extra_valid : !spare_valid);
    assign extra_fill = refill & (take ? extra_valid : spare_valid);

    always @(posedge clk_core) begin
        if (clear | spare_release) begin
            spare_valid <= 1'b0;
            extra_valid <= 1'b0;
        end else begin
            spare_valid <= take ? (extra_valid | refill) : (spare_valid | refill);
            extra_valid <= take ? extra_fill : (extra_valid | extra_fill);
        end
    end

    always @(posedge clk_core) begin
        if (spare_fill) begin
            spare_page <= refill_page;
        end else if (take) begin
            spare_page <= extra_page_q;
        end
    end

    always @(posedge clk_core) begin
        if (extra_fill) begin
            extra_page_q <= refill_page;
        end
    end

    // write queue, in entry order
    wire write_pop;
    wire head_load;
    wire second_load;

    assign write_pop = write_grant;
    assign head_load = (write_pop & (second_full | move)) | (!write_full & move);
    assign second_load = move & write_full & !write_pop;

    always @(posedge clk_core) begin
        if (clear) begin
            write_full <= 1'b0;
            second_full <= 1'b0;
        end else begin
            write_full <= write_pop ? (second_full | move) : (write_full | move);
            second_full <= second_full ? !write_pop : second_load;
        end
    end

    always @(posedge clk_core) begin
        if (head_load) begin
            if (second_full) begin
                write_bank_q <= second_bank;
                write_row_q <= second_row;
                write_word_q <= second_word;
                write_last <= second_last;
                write_desc <= second_desc;
            end else begin
                write_bank_q <= lookup_offset[2:0];
                write_row_q <= {write_page, lookup_offset[3]};
                write_word_q <= lookup_word;
                write_last <= lookup_last;
                write_desc <= block_desc;
            end
        end
    end

    always @(posedge clk_core) begin
        if (second_load) begin
            second_bank <= lookup_offset[2:0];
            second_row <= {write_page, lookup_offset[3]};
            second_word <= lookup_word;
            second_last <= lookup_last;
            second_desc <= block_desc;
        end
    end

endmodule
