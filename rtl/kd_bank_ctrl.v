module kd_bank_ctrl (
    input  wire          clk_core,
    input  wire          rst_core,
    input  wire          car_rst_a,
    input  wire          car_rst_b,

    input  wire          st_a_valid,
    input  wire [127:0]  st_a_word,
    input  wire [9:0]    st_a_index,
    input  wire          st_a_last,
    input  wire          st_a_drop,
    input  wire [6:0]    st_a_cb,
    input  wire [9:0]    st_a_words,
    input  wire [5:0]    st_a_pages,
    input  wire [4:0]    st_a_tail,
    input  wire          st_a_parity,
    output wire          st_a_ready,

    input  wire          st_b_valid,
    input  wire [127:0]  st_b_word,
    input  wire [9:0]    st_b_index,
    input  wire          st_b_last,
    input  wire          st_b_drop,
    input  wire [6:0]    st_b_cb,
    input  wire [9:0]    st_b_words,
    input  wire [5:0]    st_b_pages,
    input  wire [4:0]    st_b_tail,
    input  wire          st_b_parity,
    output wire          st_b_ready,

    output wire          cmp_a_valid,
    output wire [1:0]    cmp_a_desc,
    output wire          cmp_b_valid,
    output wire [1:0]    cmp_b_desc,

    output wire [1119:0] desc_pages,
    output wire [39:0]   desc_words,
    output wire [19:0]   desc_tail,
    output wire [27:0]   desc_cb,
    output wire [3:0]    desc_carrier,
    output wire [3:0]    desc_parity,

    input  wire          rd_enable,
    input  wire [2:0]    rd_bank,
    input  wire [7:0]    rd_row,
    output wire [1023:0] bank_rdata,

    input  wire          free_valid,
    input  wire [6:0]    free_page,
    input  wire          release_valid,
    input  wire [1:0]    release_desc,
    output wire [7:0]    free_pages
);

    localparam [5:0] HEADROOM_PAGES = 6'd40;

    genvar descriptor;
    genvar position;
    genvar slot;
    genvar bank;

    // descriptor tables
    reg  [3:0]    desc_busy;
    reg  [159:0]  map_valid;
    reg  [1119:0] map_page;
    reg  [39:0]   words_q;
    reg  [19:0]   tail_q;
    reg  [27:0]   cb_q;
    reg  [3:0]    carrier_q;
    reg  [3:0]    parity_q;

    // page pool
    reg  [127:0]  free_map;
    reg  [7:0]    free_count;
    reg  [7:0]    returned_count;

    reg           complete_a_q;
    reg  [1:0]    complete_a_desc;
    reg           complete_b_q;
    reg  [1:0]    complete_b_desc;

    // carrier write paths
    wire          admit_request_a;
    wire [5:0]    entry_pages_a;
    wire [6:0]    entry_cb_a;
    wire [9:0]    entry_words_a;
    wire [4:0]    entry_tail_a;
    wire          entry_parity_a;
    wire          admit_a;
    wire [1:0]    admit_desc_a;
    wire          filling_a;
    wire [5:0]    outstanding_a;
    wire [1:0]    spares_a;
    wire          refill_request_a;
    wire          refill_a;
    wire [6:0]    refill_page_a;
    wire          take_a;
    wire [3:0]    map_write_a;
    wire [39:0]   map_write_slot_a;
    wire [6:0]    map_write_page_a;
    wire          candidate_release_a;
    wire [6:0]    candidate_page_a;
    wire          extra_release_a;
    wire [6:0]    extra_page_a;
    wire          drop_a;
    wire [1:0]    drop_desc_a;
    wire [127:0]  drop_mask_a;
    wire [5:0]    drop_count_a;
    wire          write_valid_a;
    wire [2:0]    write_bank_a;
    wire [7:0]    write_row_a;
    wire [127:0]  write_word_a;
    wire          write_grant_a;
    wire          complete_a;
    wire [1:0]    complete_desc_a;

    wire          admit_request_b;
    wire [5:0]    entry_pages_b;
    wire [6:0]    entry_cb_b;
    wire [9:0]    entry_words_b;
    wire [4:0]    entry_tail_b;
    wire          entry_parity_b;
    wire          admit_b;
    wire [1:0]    admit_desc_b;
    wire          filling_b;
    wire [5:0]    outstanding_b;
    wire [1:0]    spares_b;
    wire          refill_request_b;
    wire          refill_b;
    wire [6:0]    refill_page_b;
    wire          take_b;
    wire [3:0]    map_write_b;
    wire [39:0]   map_write_slot_b;
    wire [6:0]    map_write_page_b;
    wire          candidate_release_b;
    wire [6:0]    candidate_page_b;
    wire          extra_release_b;
    wire [6:0]    extra_page_b;
    wire          drop_b;
    wire [1:0]    drop_desc_b;
    wire [127:0]  drop_mask_b;
    wire [5:0]    drop_count_b;
    wire          write_valid_b;
    wire [2:0]    write_bank_b;
    wire [7:0]    write_row_b;
    wire [127:0]  write_word_b;
    wire          write_grant_b;
    wire          complete_b;
    wire [1:0]    complete_desc_b;

    kd_bank_carrier u_carrier_a (
        .clk_core          (clk_core),
        .rst_core          (rst_core),
        .car_rst           (car_rst_a),
        .st_valid          (st_a_valid),
        .st_word           (st_a_word),
        .st_index          (st_a_index),
        .st_last           (st_a_last),
        .st_drop           (st_a_drop),
        .st_cb             (st_a_cb),
        .st_words          (st_a_words),
        .st_pages          (st_a_pages),
        .st_tail           (st_a_tail),
        .st_parity         (st_a_parity),
        .st_ready          (st_a_ready),
        .map_valid         (map_valid),
        .map_page          (map_page),
        .admit_request     (admit_request_a),
        .entry_pages       (entry_pages_a),
        .entry_cb          (entry_cb_a),
        .entry_words       (entry_words_a),
        .entry_tail        (entry_tail_a),
        .entry_parity      (entry_parity_a),
        .admit             (admit_a),
        .admit_desc        (admit_desc_a),
        .block_filling     (filling_a),
        .outstanding       (outstanding_a),
        .spares            (spares_a),
        .refill_request    (refill_request_a),
        .refill            (refill_a),
        .refill_page       (refill_page_a),
        .take              (take_a),
        .map_write         (map_write_a),
        .map_write_slot    (map_write_slot_a),
        .map_write_page    (map_write_page_a),
        .candidate_release (candidate_release_a),
        .candidate_page    (candidate_page_a),
        .extra_release     (extra_release_a),
        .extra_page        (extra_page_a),
        .drop              (drop_a),
        .drop_desc         (drop_desc_a),
        .drop_mask         (drop_mask_a),
        .drop_count        (drop_count_a),
        .write_valid       (write_valid_a),
        .write_bank        (write_bank_a),
        .write_row         (write_row_a),
        .write_word        (write_word_a),
        .write_grant       (write_grant_a),
        .complete          (complete_a),
        .complete_desc     (complete_desc_a)
    );

    kd_bank_carrier u_carrier_b (
        .clk_core          (clk_core),
        .rst_core          (rst_core),
        .car_rst           (car_rst_b),
        .st_valid          (st_b_valid),
        .st_word           (st_b_word),
        .st_index          (st_b_index),
        .st_last           (st_b_last),
        .st_drop           (st_b_drop),
        .st_cb             (st_b_cb),
        .st_words          (st_b_words),
        .st_pages          (st_b_pages),
        .st_tail           (st_b_tail),
        .st_parity         (st_b_parity),
        .st_ready          (st_b_ready),
        .map_valid         (map_valid),
        .map_page          (map_page),
        .admit_request     (admit_request_b),
        .entry_pages       (entry_pages_b),
        .entry_cb          (entry_cb_b),
        .entry_words       (entry_words_b),
        .entry_tail        (entry_tail_b),
        .entry_parity      (entry_parity_b),
        .admit             (admit_b),
        .admit_desc        (admit_desc_b),
        .block_filling     (filling_b),
        .outstanding       (outstanding_b),
        .spares            (spares_b),
        .refill_request    (refill_request_b),
        .refill            (refill_b),
        .refill_page       (refill_page_b),
        .take              (take_b),
        .map_write         (map_write_b),
        .map_write_slot    (map_write_slot_b),
        .map_write_page    (map_write_page_b),
        .candidate_release (candidate_release_b),
        .candidate_page    (candidate_page_b),
        .extra_release     (extra_release_b),
        .extra_page        (extra_page_b),
        .drop              (drop_b),
        .drop_desc         (drop_desc_b),
        .drop_mask         (drop_mask_b),
        .drop_count        (drop_count_b),
        .write_valid       (write_valid_b),
        .write_bank        (write_bank_b),
        .write_row         (write_row_b),
        .write_word        (write_word_b),
        .write_grant       (write_grant_b),
        .complete          (complete_b),
        .complete_desc     (complete_desc_b)
    );

    // spare pages, A from the low end and B from the high end. a carrier takes a page only
    // while the free pages, less its own spares, exceed what the other carrier's block has
    // reserved and not taken. the check is a cycle old, which only a refill (the search
    // drops its next result then) or the other carrier's admission could spoil
    reg        allow_a;
    reg        allow_b;

    always @(posedge clk_core) begin
        allow_a <= (free_count > {2'd0, outstanding_b} + {6'd0, spares_a}) & !admit_b;
        allow_b <= (free_count > {2'd0, outstanding_a} + {6'd0, spares_b}) & !admit_a;
    end

    wire       found;
    wire       several;
    wire [6:0] low_page;
    wire [6:0] high_page;

    assign refill_page_a = low_page;
    assign refill_page_b = high_page;
    assign refill_a = refill_request_a & found & allow_a;
    assign refill_b = refill_request_b & found & allow_b & !(refill_a & !several);

    // free map
    wire [127:0] refill_pages_a;
    wire [127:0] refill_pages_b;
    wire [127:0] returned_page;
    wire [127:0] released_page_a;
    wire [127:0] released_page_b;
    wire [127:0] released_extra_a;
    wire [127:0] released_extra_b;
    wire [127:0] taken_pages;
    wire [127:0] search_pages;
    wire [127:0] given_pages;
    wire         refill_any;

    kd_page_decode u_decode_refill_a (
        .enable (refill_a),
        .page   (refill_page_a),
        .pages  (refill_pages_a)
    );

    kd_page_decode u_decode_refill_b (
        .enable (refill_b),
        .page   (refill_page_b),
        .pages  (refill_pages_b)
    );

    kd_page_decode u_decode_return (
        .enable (free_valid),
        .page   (free_page),
        .pages  (returned_page)
    );

    kd_page_decode u_decode_release_a (
        .enable (candidate_release_a),
        .page   (candidate_page_a),
        .pages  (released_page_a)
    );

    kd_page_decode u_decode_release_b (
        .enable (candidate_release_b),
        .page   (candidate_page_b),
        .pages  (released_page_b)
    );

    kd_page_decode u_decode_extra_a (
        .enable (extra_release_a),
        .page   (extra_page_a),
        .pages  (released_extra_a)
    );

    kd_page_decode u_decode_extra_b (
        .enable (extra_release_b),
        .page   (extra_page_b),
        .pages  (released_extra_b)
    );

    assign taken_pages = refill_pages_a | refill_pages_b;
    assign given_pages = returned_page | released_page_a | released_page_b | released_extra_a | released_extra_b | ({128{drop_a}} & drop_mask_a) | ({128{drop_b}} & drop_mask_b);
    assign search_pages = free_map & ~taken_pages;
    assign refill_any = refill_a | refill_b;

    // the search result arrives two cycles later, so it starts from the free map
    // without this cycle's refills, and a refill in the next cycle drops that result
    kd_page_search u_search (
        .clk_core  (clk_core),
        .rst_core  (rst_core),
        .pages     (search_pages),
        .hold      (refill_any),
        .found     (found),
        .several   (several),
        .low_page  (low_page),
        .high_page (high_page)
    );

    always @(posedge clk_core) begin
        if (rst_core) begin
            free_map <= {128{1'b1}};
        end else begin
            free_map <= (free_map & ~taken_pages) | given_pages;
        end
    end

    // free count, bulk returns added one cycle late and the late takes chosen last
    wire [7:0] drop_total;
    wire [7:0] count_up;
    wire [7:0] count_less_one;
    wire [7:0] count_less_two;

    assign drop_total = ({8{drop_a}} & {2'd0, drop_count_a}) + ({8{drop_b}} & {2'd0, drop_count_b});
    assign count_up = free_count + returned_count + {7'd0, free_valid};
    assign count_less_one = count_up - 8'd1;
    assign count_less_two = count_up - 8'd2;

    always @(posedge clk_core) begin
        if (rst_core) begin
            returned_count <= 8'd0;
            free_count <= 8'd128;
        end else begin
            returned_count <= drop_total;
            free_count <= (take_a & take_b) ? count_less_two : ((take_a | take_b) ? count_less_one : count_up);
        end
    end

    assign free_pages = free_count;

    // blocks in completion order, the oldest being read by the drain
    reg  [3:0]  order_valid;
    reg  [1:0]  order_desc [0:3];
    reg  [2:0]  order_count;
    reg  [5:0]  drained;
    reg  [23:0] size_q;

    wire       order_pop;
    wire [2:0] order_kept;
    wire [2:0] order_slot_a;
    wire [2:0] order_slot_b;
    wire [3:0] order_write_a;
    wire [3:0] order_write_b;

    assign order_pop = release_valid & order_valid[0];
    assign order_kept = order_count - {2'd0, order_pop};
    assign order_slot_a = order_kept;
    assign order_slot_b = order_kept + {2'd0, complete_a_q};

    generate
        for (position = 0; position < 4; position = position + 1) begin : order
            localparam [2:0] INDEX = position;

            assign order_write_a[position] = complete_a_q & (order_slot_a == INDEX);
            assign order_write_b[position] = complete_b_q & (order_slot_b == INDEX);

            always @(posedge clk_core) begin
                if (rst_core) begin
                    order_valid[position] <= 1'b0;
                end else if (order_write_a[position] | order_write_b[position]) begin
                    order_valid[position] <= 1'b1;
                end else if (order_pop) begin
                    order_valid[position] <= (position < 3) ? order_valid[(position + 1) % 4] : 1'b0;
                end
            end

            always @(posedge clk_core) begin
                if (order_write_a[position]) begin
                    order_desc[position] <= complete_a_desc;
                end else if (order_write_b[position]) begin
                    order_desc[position] <= complete_b_desc;
                end else if (order_pop & (position < 3)) begin
                    order_desc[position] <= order_desc[(position + 1) % 4];
                end
            end
        end
    endgenerate

    always @(posedge clk_core) begin
        if (rst_core) begin
            order_count <= 3'd0;
        end else begin
            order_count <= order_kept + {2'd0, complete_a_q} + {2'd0, complete_b_q};
        end
    end

    // pages freed so far in the block being read
    always @(posedge clk_core) begin
        if (rst_core | release_valid) begin
            drained <= 6'd0;
        end else if (free_valid) begin
            drained <= drained + 6'd1;
        end
    end

    // draining credit and the pages of complete blocks that wait behind the drain, by carrier
    wire [5:0] head_size;
    wire [5:0] credit_a;
    wire [5:0] credit_b;
    wire [5:0] waiting_size [1:3];
    wire [7:0] behind_a;
    wire [7:0] behind_b;

    assign head_size = size_q[6 * order_desc[0] +: 6] - drained;
    assign credit_a = {6{order_valid[0] & !carrier_q[order_desc[0]]}} & head_size;
    assign credit_b = {6{order_valid[0] & carrier_q[order_desc[0]]}} & head_size;

    generate
        for (position = 1; position < 4; position = position + 1) begin : behind
            assign waiting_size[position] = {6{order_valid[position]}} & size_q[6 * order_desc[position] +: 6];
        end
    endgenerate

    assign behind_a = ({8{!carrier_q[order_desc[1]]}} & {2'd0, waiting_size[1]}) + ({8{!carrier_q[order_desc[2]]}} & {2'd0, waiting_size[2]}) + ({8{!carrier_q[order_desc[3]]}} & {2'd0, waiting_size[3]});
    assign behind_b = ({8{carrier_q[order_desc[1]]}} & {2'd0, waiting_size[1]}) + ({8{carrier_q[order_desc[2]]}} & {2'd0, waiting_size[2]}) + ({8{carrier_q[order_desc[3]]}} & {2'd0, waiting_size[3]});

    // admission, first stage: headroom kept for each carrier and the draining credits
    reg  [5:0] headroom_a;
    reg  [5:0] headroom_b;
    reg  [5:0] credit_a_q;
    reg  [5:0] credit_b_q;

    always @(posedge clk_core) begin
        headroom_a <= (filling_a | (behind_a >= {2'd0, HEADROOM_PAGES})) ? 6'd0 : (HEADROOM_PAGES - behind_a[5:0]);
        headroom_b <= (filling_b | (behind_b >= {2'd0, HEADROOM_PAGES})) ? 6'd0 : (HEADROOM_PAGES - behind_b[5:0]);
        credit_a_q <= credit_a;
        credit_b_q <= credit_b;
    end

    // second stage: X needs need plus Y's reservation within the free pages and the credit
    // of Y's block being read, and, when Y keeps a headroom, need plus the headroom plus Y's
    // reservation within the free pages alone. B's check is also made as if A were admitted
    // in the same cycle, with A's block as its own reservation
    wire [7:0] need_a;
    wire [7:0] need_b;
    wire [7:0] need_b_after_a;
    reg        room_a;
    reg        room_b;
    reg        room_b_after_a;

    assign need_a = {2'd0, entry_pages_a} + {2'd0, outstanding_b};
    assign need_b = {2'd0, entry_pages_b} + {2'd0, outstanding_a};
    assign need_b_after_a = {2'd0, entry_pages_b} + {2'd0, entry_pages_a};

    always @(posedge clk_core) begin
        room_a <= (need_a <= free_count + {2'd0, credit_b_q}) & ((headroom_b == 6'd0) | (need_a + {2'd0, headroom_b} <= free_count));
        room_b <= (need_b <= free_count + {2'd0, credit_a_q}) & ((headroom_a == 6'd0) | (need_b + {2'd0, headroom_a} <= free_count));
        room_b_after_a <= need_b_after_a <= free_count + {2'd0, credit_a_q};
    end

    // the checks are two cycles old, so a cycle admits only when nothing that could shrink
    // the room (an admission, a completion, a drop, a release) happened in the two before,
    // and only for an entry that has been waiting all that time
    wire       change;
    reg  [1:0] changed;
    reg  [1:0] waiting_a;
    reg  [1:0] waiting_b;

    assign change = admit_a | admit_b | complete_a | complete_b | complete_a_q | complete_b_q | drop_a | drop_b | release_valid;

    always @(posedge clk_core) begin
        if (rst_core) begin
            changed <= 2'b11;
            waiting_a <= 2'b00;
            waiting_b <= 2'b00;
        end else begin
            changed <= {changed[0], change};
            waiting_a <= {waiting_a[0], admit_request_a};
            waiting_b <= {waiting_b[0], admit_request_b};
        end
    end

    wire [3:0] desc_free;
    wire       desc_any;
    wire [1:0] desc_low;
    wire [1:0] desc_high;
    wire       settled;

    assign desc_free = ~desc_busy;
    assign desc_any = |desc_free;
    assign desc_low = desc_free[0] ? 2'd0 : (desc_free[1] ? 2'd1 : (desc_free[2] ? 2'd2 : 2'd3));
    assign desc_high = desc_free[3] ? 2'd3 : (desc_free[2] ? 2'd2 : (desc_free[1] ? 2'd1 : 2'd0));
    assign settled = changed == 2'b00;

    // the last free descriptor is kept for a carrier with neither a filling block nor a
    // complete block behind the drain, so that a carrier with blocks waiting is the one
    // that stalls. the flags are a cycle old, which settled makes current
    wire       desc_last;
    wire [3:1] queued_b;
    reg        lend_a;
    reg        lend_b;

    assign desc_last = desc_any & (desc_low == desc_high);

    generate
        for (position = 1; position < 4; position = position + 1) begin : queued
            assign queued_b[position] = order_valid[position] & carrier_q[order_desc[position]];
        end
    endgenerate

    always @(posedge clk_core) begin
        lend_a <= filling_b | (|queued_b);
        lend_b <= filling_a | (|(order_valid[3:1] & ~queued_b));
    end

    // carrier A first, then B against what is left
    assign admit_a = admit_request_a & (&waiting_a) & settled & room_a & desc_any & (!desc_last | lend_a);
    assign admit_b = admit_request_b & (&waiting_b) & settled & (admit_a ? room_b_after_a : room_b) & desc_any & (!desc_last | lend_b) & !(admit_a & desc_last);
    assign admit_desc_a = desc_low;
    assign admit_desc_b = desc_high;

    // descriptor updates
    wire [3:0]   admit_onehot_a;
    wire [3:0]   admit_onehot_b;
    wire [3:0]   admit_onehot;
    wire [3:0]   drop_onehot;
    wire [3:0]   release_onehot;

    generate
        for (descriptor = 0; descriptor < 4; descriptor = descriptor + 1) begin : decode
            localparam [1:0] INDEX = descriptor;

            assign admit_onehot_a[descriptor] = admit_a & (admit_desc_a == INDEX);
            assign admit_onehot_b[descriptor] = admit_b & (admit_desc_b == INDEX);
            assign drop_onehot[descriptor] = (drop_a & (drop_desc_a == INDEX)) | (drop_b & (drop_desc_b == INDEX));
            assign release_onehot[descriptor] = release_valid & (release_desc == INDEX);
        end
    endgenerate

    assign admit_onehot = admit_onehot_a | admit_onehot_b;

    always @(posedge clk_core) begin
        if (rst_core) begin
            desc_busy <= 4'd0;
        end else begin
            desc_busy <= admit_onehot | (desc_busy & ~drop_onehot & ~release_onehot);
        end
    end

    generate
        for (descriptor = 0; descriptor < 4; descriptor = descriptor + 1) begin : fields
            always @(posedge clk_core) begin
                if (admit_onehot_a[descriptor]) begin
                    words_q[10 * descriptor +: 10] <= entry_words_a;
                    tail_q[5 * descriptor +: 5] <= entry_tail_a;
                    cb_q[7 * descriptor +: 7] <= entry_cb_a;
                    carrier_q[descriptor] <= 1'b0;
                    parity_q[descriptor] <= entry_parity_a;
                    size_q[6 * descriptor +: 6] <= entry_pages_a;
                end else if (admit_onehot_b[descriptor]) begin
                    words_q[10 * descriptor +: 10] <= entry_words_b;
                    tail_q[5 * descriptor +: 5] <= entry_tail_b;
                    cb_q[7 * descriptor +: 7] <= entry_cb_b;
                    carrier_q[descriptor] <= 1'b1;
                    parity_q[descriptor] <= entry_parity_b;
                    size_q[6 * descriptor +: 6] <= entry_pages_b;
                end
            end

            // page map, cleared at admission and filled as slots are first written,
            // one cycle after the take
            wire [6:0]  take_page;
            wire [39:0] take_entry;

            assign take_page = map_write_b[descriptor] ? map_write_page_b : map_write_page_a;
            assign take_entry = ({40{map_write_a[descriptor]}} & map_write_slot_a) | ({40{map_write_b[descriptor]}} & map_write_slot_b);

            for (slot = 0; slot < 40; slot = slot + 1) begin : map
                always @(posedge clk_core) begin
                    if (rst_core | admit_onehot[descriptor]) begin
                        map_valid[40 * descriptor + slot] <= 1'b0;
                    end else if (take_entry[slot]) begin
                        map_valid[40 * descriptor + slot] <= 1'b1;
                    end
                end

                always @(posedge clk_core) begin
                    if (take_entry[slot]) begin
                        map_page[7 * (40 * descriptor + slot) +: 7] <= take_page;
                    end
                end
            end
        end
    endgenerate

    assign desc_pages = map_page;
    assign desc_words = words_q;
    assign desc_tail = tail_q;
    assign desc_cb = cb_q;
    assign desc_carrier = carrier_q;
    assign desc_parity = parity_q;

    // completion
    always @(posedge clk_core) begin
        if (rst_core) begin
            complete_a_q <= 1'b0;
            complete_b_q <= 1'b0;
        end else begin
            complete_a_q <= complete_a;
            complete_b_q <= complete_b;
        end
    end

    always @(posedge clk_core) begin
        complete_a_desc <= complete_desc_a;
        complete_b_desc <= complete_desc_b;
    end

    assign cmp_a_valid = complete_a_q;
    assign cmp_a_desc = complete_a_desc;
    assign cmp_b_valid = complete_b_q;
    assign cmp_b_desc = complete_b_desc;

    // bank order is drain read, carrier A, carrier B
    wire read_hit_a;
    wire read_hit_b;

    assign read_hit_a = rd_enable & (rd_bank == write_bank_a);
    assign read_hit_b = rd_enable & (rd_bank == write_bank_b);
    assign write_grant_a = write_valid_a & !read_hit_a;
    assign write_grant_b = write_valid_b & !read_hit_b & !(write_valid_a & (write_bank_a == write_bank_b));

    wire [7:0]    bank_enable;
    wire [7:0]    bank_write;
    wire [63:0]   bank_address;
    wire [1023:0] bank_data;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : port
            wire read_select;
            wire hit_a;
            wire hit_b;

            assign read_select = rd_enable & (rd_bank == bank);
            assign hit_a = write_valid_a & (write_bank_a == bank);
            assign hit_b = write_valid_b & (write_bank_b == bank);
            assign bank_enable[bank] = read_select | hit_a | hit_b;
            assign bank_write[bank] = !read_select & (hit_a | hit_b);
            assign bank_address[8 * bank +: 8] = read_select ? rd_row : (hit_a ? write_row_a : write_row_b);
            assign bank_data[128 * bank +: 128] = hit_a ? write_word_a : write_word_b;
        end
    endgenerate

    kd_sram_256x128 u_bank_0 (
        .clk        (clk_core),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[7:0]),
        .write_data (bank_data[127:0]),
        .read_data  (bank_rdata[127:0])
    );

    kd_sram_256x128 u_bank_1 (
        .clk        (clk_core),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[15:8]),
        .write_data (bank_data[255:128]),
        .read_data  (bank_rdata[255:128])
    );

    kd_sram_256x128 u_bank_2 (
        .clk        (clk_core),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address[23:16]),
        .write_data (bank_data[383:256]),
        .read_data  (bank_rdata[383:256])
    );

    kd_sram_256x128 u_bank_3 (
        .clk        (clk_core),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address[31:24]),
        .write_data (bank_data[511:384]),
        .read_data  (bank_rdata[511:384])
    );

    kd_sram_256x128 u_bank_4 (
        .clk        (clk_core),
        .enable     (bank_enable[4]),
        .write      (bank_write[4]),
        .address    (bank_address[39:32]),
        .write_data (bank_data[639:512]),
        .read_data  (bank_rdata[639:512])
    );

    kd_sram_256x128 u_bank_5 (
        .clk        (clk_core),
        .enable     (bank_enable[5]),
        .write      (bank_write[5]),
        .address    (bank_address[47:40]),
        .write_data (bank_data[767:640]),
        .read_data  (bank_rdata[767:640])
    );

    kd_sram_256x128 u_bank_6 (
        .clk        (clk_core),
        .enable     (bank_enable[6]),
        .write      (bank_write[6]),
        .address    (bank_address[55:48]),
        .write_data (bank_data[895:768]),
        .read_data  (bank_rdata[895:768])
    );

    kd_sram_256x128 u_bank_7 (
        .clk        (clk_core),
        .enable     (bank_enable[7]),
        .write      (bank_write[7]),
        .address    (bank_address[63:56]),
        .write_data (bank_data[1023:896]),
        .read_data  (bank_rdata[1023:896])
    );

endmodule
