module kd_drain (
    input  wire          clk_core,
    input  wire          rst_core,
    input  wire          car_rst_a,
    input  wire          car_rst_b,

    input  wire          q_valid,
    input  wire [1:0]    q_desc,
    output wire          q_pop,

    input  wire [1119:0] desc_pages,
    input  wire [39:0]   desc_words,
    input  wire [19:0]   desc_tail,
    input  wire [27:0]   desc_cb,
    input  wire [3:0]    desc_carrier,
    input  wire [3:0]    desc_parity,

    output wire          rd_enable,
    output wire [2:0]    rd_bank,
    output wire [7:0]    rd_row,
    input  wire [1023:0] bank_rdata,

    output wire          free_valid,
    output wire [6:0]    free_page,
    output wire          release_valid,
    output wire [1:0]    release_desc,

    output wire          dq_valid,
    input  wire          dq_ready,
    output wire [127:0]  dq_llr,
    output wire [15:0]   dq_tag,

    output wire [15:0]   blocks_a,
    output wire [15:0]   blocks_b
);

    // output register plus five buffer words
    localparam [2:0] BUFFER_WORDS = 3'd5;
    localparam [2:0] CREDITS = 3'd6;

    // block being requested
    reg          block_valid;
    reg  [1:0]   block_desc;
    reg  [9:0]   block_final;
    reg  [4:0]   block_tail;
    reg  [6:0]   block_cb;
    reg          block_carrier;
    reg          block_parity;
    reg  [9:0]   word;
    reg  [6:0]   page;
    reg  [39:0]  ahead_slot;
    reg  [3:0]   ahead_desc;
    reg  [6:0]   ahead_page;

    // request register
    reg          request_valid;
    reg  [2:0]   request_bank;
    reg  [7:0]   request_row;
    reg  [15:0]  request_tag;
    reg  [6:0]   request_page;
    reg          request_page_end;
    reg          request_final;
    reg  [1:0]   request_desc;

    // bank access
    reg          access_valid;
    reg  [2:0]   access_bank;
    reg  [15:0]  access_tag;
    reg          return_valid;
    reg  [6:0]   return_page;
    reg          done_valid;
    reg  [1:0]   done_desc;

    // east register
    reg          east_valid;
    reg  [127:0] east_llr;
    reg  [15:0]  east_tag;

    // output buffer and output register
    reg  [143:0] buffer_word [0:4];
    reg  [2:0]   buffer_head;
    reg  [2:0]   buffer_tail;
    reg  [2:0]   buffer_count;
    reg          out_valid;
    reg  [127:0] out_llr;
    reg  [15:0]  out_tag;

    // credit count
    reg  [2:0]   credit_used;
    reg          ready_q;
    reg          sent_valid;
    reg          sent_final;
    reg          sent_carrier;
    reg  [15:0]  blocks_a_q;
    reg  [15:0]  blocks_b_q;

    // the head of the queue is the block being read, and it is popped with its last
    // request, so the queue count includes it and the next head starts in the next cycle
    wire [9:0] head_words;
    wire [6:0] head_page;

    assign head_words = desc_words[10 * q_desc +: 10];
    assign head_page = desc_pages[280 * q_desc +: 7];

    // request decisions
    wire       consumed;
    wire       credit_ok;
    wire       issue;
    wire [3:0] request_offset;
    wire [6:0] request_page_now;
    wire       final_word;
    wire       page_end;
    wire [4:0] beat_count;
    wire [6:0] beat_cb;
    wire       beat_carrier;
    wire       beat_parity;
    wire [1:0] beat_desc;

    assign consumed = ready_q & sent_valid;
    assign credit_ok = (credit_used < CREDITS) | consumed;
    assign issue = (block_valid | q_valid) & credit_ok;
    assign request_offset = block_valid ? word[3:0] : 4'd0;
    assign request_page_now = block_valid ? page : head_page;
    assign final_word = block_valid ? (word == block_final) : (head_words == 10'd1);
    assign page_end = (request_offset == 4'hf) | final_word;
    assign beat_count = !final_word ? 5'd16 : (block_valid ? block_tail : desc_tail[5 * q_desc +: 5]);
    assign beat_cb = block_valid ? block_cb : desc_cb[7 * q_desc +: 7];
    assign beat_carrier = block_valid ? block_carrier : desc_carrier[q_desc];
    assign beat_parity = block_valid ? block_parity : desc_parity[q_desc];
    assign beat_desc = block_valid ? block_desc : q_desc;
    assign q_pop = issue & final_word;

    // block state, taken from the queue head with its first request
    always @(posedge clk_core) begin
        if (rst_core) begin
            block_valid <= 1'b0;
        end else if (issue) begin
            block_valid <= !final_word;
        end
    end

    always @(posedge clk_core) begin
        if (issue & !block_valid) begin
            block_desc <= q_desc;
            block_final <= head_words - 10'd1;
            block_tail <= desc_tail[5 * q_desc +: 5];
            block_cb <= desc_cb[7 * q_desc +: 7];
            block_carrier <= desc_carrier[q_desc];
            block_parity <= desc_parity[q_desc];
            word <= 10'd1;
            page <= head_page;
            ahead_slot <= 40'd2;
            ahead_desc <= 4'd1 << q_desc;
        end else if (issue) begin
            word <= word + 10'd1;
            if (word[3:0] == 4'hf) begin
                page <= ahead_page;
                ahead_slot <= {ahead_slot[38:0], 1'b0};
            end
        end
    end

    // page of the next slot, looked up while the current slot is read
    wire [6:0] slot_page [0:3];
    wire [6:0] ahead_lookup;

    genvar descriptor;
    genvar slot;
    genvar bit_index;

    generate
        for (descriptor = 0; descriptor < 4; descriptor = descriptor + 1) begin : lookup
            for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : page_bit
                wire [39:0] column;

                for (slot = 0; slot < 40; slot = slot + 1) begin : row
                    assign column[slot] = ahead_slot[slot] & desc_pages[7 * (40 * descriptor + slot) + bit_index];
                end

                assign slot_page[descriptor][bit_index] = ahead_desc[descriptor] & (|column);
            end
        end
    endgenerate

    assign ahead_lookup = slot_page[0] | slot_page[1] | slot_page[2] | slot_page[3];

    always @(posedge clk_core) begin
        ahead_page <= ahead_lookup;
    end

    // request register
    always @(posedge clk_core) begin
        if (rst_core) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= issue;
        end
    end

    always @(posedge clk_core) begin
        if (issue) begin
            request_bank <= request_offset[2:0];
            request_row <= {request_page_now, request_offset[3]};
            request_tag <= {beat_parity, beat_cb, beat_count, final_word, !block_valid, beat_carrier};
            request_page <= request_page_now;
            request_page_end <= page_end;
            request_final <= final_word;
            request_desc <= beat_desc;
        end
    end

    assign rd_enable = request_valid;
    assign rd_bank = request_bank;
    assign rd_row = request_row;

    // bank access cycle, page and descriptor returns
    always @(posedge clk_core) begin
        if (rst_core) begin
            access_valid <= 1'b0;
            return_valid <= 1'b0;
            done_valid <= 1'b0;
        end else begin
            access_valid <= request_valid;
            return_valid <= request_valid & request_page_end;
            done_valid <= request_valid & request_final;
        end
    end

    always @(posedge clk_core) begin
        if (request_valid) begin
            access_bank <= request_bank;
            access_tag <= request_tag;
            return_page <= request_page;
            done_desc <= request_desc;
        end
    end

    assign free_valid = return_valid;
    assign free_page = return_page;
    assign release_valid = done_valid;
    assign release_desc = done_desc;

    // eight-bank select into the east register
    always @(posedge clk_core) begin
        if (rst_core) begin
            east_valid <= 1'b0;
        end else begin
            east_valid <= access_valid;
        end
    end

    always @(posedge clk_core) begin
        if (access_valid) begin
            east_llr <= bank_rdata[128 * access_bank +: 128];
            east_tag <= access_tag;
        end
    end

    // dq_ready reaches only load enables. every east word is written at the tail, and the
    // tail moves only when the word stays, so the wide buffer enables do not wait for it
    wire load_out;
    wire buffer_held;
    wire push;
    wire pop;
    wire [2:0] head_next;
    wire [2:0] tail_next;
    wire [143:0] head_word;
    wire [4:0] buffer_write;

    assign buffer_held = buffer_count != 3'd0;
    assign load_out = dq_ready | !out_valid;
    assign pop = load_out & buffer_held;
    assign push = east_valid & (buffer_held | !load_out);
    assign head_next = (buffer_head == BUFFER_WORDS - 3'd1) ? 3'd0 : buffer_head + 3'd1;
    assign tail_next = (buffer_tail == BUFFER_WORDS - 3'd1) ? 3'd0 : buffer_tail + 3'd1;
    assign head_word = buffer_word[buffer_head];
    assign buffer_write = {4'd0, east_valid} << buffer_tail;

    integer entry;

    always @(posedge clk_core) begin
        for (entry = 0; entry < 5; entry = entry + 1) begin
            if (buffer_write[entry]) begin
                buffer_word[entry] <= {east_tag, east_llr};
            end
        end
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            buffer_head <= 3'd0;
        end else if (pop) begin
            buffer_head <= head_next;
        end
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            buffer_tail <= 3'd0;
        end else if (push) begin
            buffer_tail <= tail_next;
        end
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            buffer_count <= 3'd0;
        end else if (push & !pop) begin
            buffer_count <= buffer_count + 3'd1;
        end else if (pop & !push) begin
            buffer_count <= buffer_count - 3'd1;
        end
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            out_valid <= 1'b0;
        end else if (load_out) begin
            out_valid <= buffer_held | east_valid;
        end
    end

    always @(posedge clk_core) begin
        if (load_out) begin
            if (buffer_held) begin
                out_llr <= head_word[127:0];
            end else begin
                out_llr <= east_llr;
            end
        end
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            out_tag <= 16'd0;
        end else if (load_out) begin
            if (buffer_held) begin
                out_tag <= head_word[143:128];
            end else begin
                out_tag <= east_tag;
            end
        end
    end

    assign dq_valid = out_valid;
    assign dq_llr = out_llr;
    assign dq_tag = out_tag;

    // credits, counted from the registered dq_ready
    always @(posedge clk_core) begin
        if (rst_core) begin
            ready_q <= 1'b0;
            sent_valid <= 1'b0;
        end else begin
            ready_q <= dq_ready;
            sent_valid <= out_valid;
        end
    end

    always @(posedge clk_core) begin
        sent_final <= out_tag[2];
        sent_carrier <= out_tag[0];
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            credit_used <= 3'd0;
        end else if (issue & !consumed) begin
            credit_used <= credit_used + 3'd1;
        end else if (consumed & !issue) begin
            credit_used <= credit_used - 3'd1;
        end
    end

    // blocks whose last beat has left
    always @(posedge clk_core) begin
        if (car_rst_a) begin
            blocks_a_q <= 16'd0;
        end else if (consumed & sent_final & !sent_carrier) begin
            blocks_a_q <= blocks_a_q + 16'd1;
        end
    end

    always @(posedge clk_core) begin
        if (car_rst_b) begin
            blocks_b_q <= 16'd0;
        end else if (consumed & sent_final & sent_carrier) begin
            blocks_b_q <= blocks_b_q + 16'd1;
        end
    end

    assign blocks_a = blocks_a_q;
    assign blocks_b = blocks_b_q;

endmodule
