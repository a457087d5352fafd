module kd_equalizer #(
    parameter EQ_CMULT = 2
) (
    input  wire         clk_car,
    input  wire         car_rst,
    input  wire         fifo_valid,
    input  wire [79:0]  fifo_data,
    output wire         fifo_ready,
    input  wire [1:0]   cfg_qm,
    input  wire         cfg_layers,
    input  wire [30:0]  cfg_cinit,
    input  wire [6:0]   cfg_cb_count,
    input  wire [13:0]  cfg_e_small,
    input  wire [13:0]  cfg_e_large,
    input  wire [6:0]   cfg_n_small,
    output wire [1:0]   set0_qm,
    output wire         set0_layers,
    output wire [30:0]  set0_cinit,
    output wire [6:0]   set0_cb_count,
    output wire [13:0]  set0_e_small,
    output wire [13:0]  set0_e_large,
    output wire [6:0]   set0_n_small,
    output wire [1:0]   set1_qm,
    output wire         set1_layers,
    output wire [30:0]  set1_cinit,
    output wire [6:0]   set1_cb_count,
    output wire [13:0]  set1_e_small,
    output wire [13:0]  set1_e_large,
    output wire [6:0]   set1_n_small,
    output wire         wt_req,
    output wire [7:0]   wt_row,
    output wire         wt_pass,
    input  wire         wt_ack,
    input  wire [127:0] wt_data,
    input  wire [1:0]   down_holds,
    output wire         eq_valid,
    output wire         eq_sym,
    output wire         eq_first,
    output wire         eq_end,
    output wire         eq_parity,
    output wire [15:0]  eq_i,
    output wire [15:0]  eq_q,
    output wire [15:0]  eq_scale,
    input  wire         eq_ready,
    output wire         busy
);

    // EQ_CMULT = 3 builds two multipliers, since a third would stay idle
    localparam HALF_MODE = (EQ_CMULT == 1);
    localparam WHOLE_RE  = (EQ_CMULT >= 4);

    // lookahead item: {last, first, marker, row[7:0], y1 Q, y1 I, y0 Q, y0 I}
    localparam ITEM_W = 75;

    // registers

    reg              q1_valid_q;
    reg [ITEM_W-1:0] q1_item_q;
    reg              q2_valid_q;
    reg [ITEM_W-1:0] q2_item_q;
    reg              f_valid_q;
    reg [ITEM_W-1:0] f_item_q;
    reg              f_layer_q;
    reg              f_half_q;
    reg              f_have_q;
    reg              f_slot_q;
    reg              f_passed_q;
    reg              f_started_q;

    reg [1:0]        row_valid_q;
    reg [7:0]        row_id0_q;
    reg [7:0]        row_id1_q;
    reg [127:0]      row_data0_q;
    reg [127:0]      row_data1_q;

    reg              req_q;
    reg [7:0]        req_row_q;
    reg              req_busy_q;
    reg              req_slot_q;
    reg              pass_q;

    reg              parity_q;
    reg              pend_first_q;

    reg [1:0]        set0_qm_q;
    reg              set0_layers_q;
    reg [30:0]       set0_cinit_q;
    reg [6:0]        set0_cb_count_q;
    reg [13:0]       set0_e_small_q;
    reg [13:0]       set0_e_large_q;
    reg [6:0]        set0_n_small_q;
    reg [1:0]        set1_qm_q;
    reg              set1_layers_q;
    reg [30:0]       set1_cinit_q;
    reg [6:0]        set1_cb_count_q;
    reg [13:0]       set1_e_small_q;
    reg [13:0]       set1_e_large_q;
    reg [6:0]        set1_n_small_q;

    reg              p_valid_q;
    reg              p_sym_q;
    reg              p_first_q;
    reg              p_end_q;
    reg              p_parity_q;
    reg              p_two_q;
    reg              p_layer_q;

    reg              o_valid_q;
    reg              o_sym_q;
    reg              o_first_q;
    reg              o_end_q;
    reg              o_parity_q;
    reg [15:0]       o_i_q;
    reg [15:0]       o_q_q;
    reg [15:0]       o_scale_q;

    // item fields

    // the symbol index (76:73) and the low PRB bit (64) are unused
    /* verilator lint_off UNUSEDSIGNAL */
    wire [79:0] h_fields = fifo_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [ITEM_W-1:0] h_item = {h_fields[79:77], h_fields[72:65], h_fields[63:0]};

    wire        f_last   = f_item_q[74];
    wire        f_first  = f_item_q[73];
    wire        f_marker = f_item_q[72];
    wire [7:0]  f_row    = f_item_q[71:64];
    wire [63:0] f_y      = f_item_q[63:0];

    wire        q2_last   = q2_item_q[74];
    wire        q2_marker = q2_item_q[72];
    wire [7:0]  q2_row    = q2_item_q[71:64];
    wire        q1_last   = q1_item_q[74];
    wire        q1_marker = q1_item_q[72];
    wire [7:0]  q1_row    = q1_item_q[71:64];
    wire        h_marker  = h_item[72];
    wire [7:0]  h_row     = h_item[71:64];

    // row hits

    wire f_hit0  = row_valid_q[0] & (row_id0_q == f_row);
    wire f_hit1  = row_valid_q[1] & (row_id1_q == f_row);
    wire q2_hit0 = row_valid_q[0] & (row_id0_q == q2_row);
    wire q2_hit1 = row_valid_q[1] & (row_id1_q == q2_row);
    wire q1_hit0 = row_valid_q[0] & (row_id0_q == q1_row);
    wire q1_hit1 = row_valid_q[1] & (row_id1_q == q1_row);
    wire h_hit0  = row_valid_q[0] & (row_id0_q == h_row);
    wire h_hit1  = row_valid_q[1] & (row_id1_q == h_row);

    wire f_data = f_valid_q & ~f_marker;

    // the row slot of f is a register, set from its hit in q2 or when its row
    // arrives, so the multiplier operands come from registers through two muxes
    wire [127:0] f_row_data = f_slot_q ? row_data1_q : row_data0_q;

    // slot boundaries

    wire slot_layers = parity_q ? set1_layers_q : set0_layers_q;
    wire new_parity  = ~parity_q;

    wire [1:0] eq_holds;
    assign eq_holds[0] = (p_valid_q & ~p_parity_q) | (o_valid_q & ~o_parity_q);
    assign eq_holds[1] = (p_valid_q & p_parity_q) | (o_valid_q & o_parity_q);

    // a first-of-slot item flips the parity and loads the new slot set once
    // nothing of the slot two back is left behind it
    wire f_need_start = f_valid_q & f_first & ~f_started_q;
    wire f_start      = f_need_start & ~down_holds[new_parity] & ~eq_holds[new_parity];
    wire f_ready      = f_valid_q & (~f_first | f_started_q);

    // dispatch to p

    wire o_advance;
    wire p_advance;

    // last step of the RE in f
    wire f_last_layer = WHOLE_RE ? 1'b1 : (f_layer_q == slot_layers);
    // one-multiplier half step
    wire f_half_step  = HALF_MODE & f_ready & ~f_marker & f_have_q & ~f_half_q;
    wire f_full_step  = ~HALF_MODE | f_half_q;

    wire issue_symbol = f_ready & ~f_marker & f_have_q & f_full_step & p_advance;
    wire issue_token  = f_ready & f_marker & f_last & p_advance;
    wire marker_done  = f_ready & f_marker & ~f_last;
    wire p_load       = issue_symbol | issue_token;
    wire f_done       = marker_done | issue_token | (issue_symbol & f_last_layer);

    // a last-of-slot item passes the fetch once its weights are held, a
    // marker as soon as it is in f
    wire pass_now = f_valid_q & f_last & (f_marker | f_have_q) & ~f_passed_q;

    wire p_first_in = (f_first | pend_first_q) & (f_marker | ~f_layer_q);
    wire p_end_in   = f_last & (f_marker | f_last_layer);
    wire p_two_in   = WHOLE_RE & ~f_marker & slot_layers;

    // lookahead

    wire f_take       = ~f_valid_q | f_done;
    wire q2_to_f      = q2_valid_q & f_take;
    wire q2_take      = ~q2_valid_q | q2_to_f;
    wire q1_to_q2     = q1_valid_q & q2_take;
    wire q1_take      = ~q1_valid_q | q1_to_q2;

    assign fifo_ready = q1_take;

    // weight requests

    wire arrive = req_busy_q & (wt_ack == req_q);
    // arrival for f or for the item entering f
    wire f_arrive  = arrive & (f_row == req_row_q);
    wire q2_arrive = arrive & (q2_row == req_row_q);

    wire f_need  = f_data & ~f_have_q & ~f_hit0 & ~f_hit1;
    wire q2_need = q2_valid_q & ~q2_marker & ~q2_hit0 & ~q2_hit1;
    wire q1_need = q1_valid_q & ~q1_marker & ~q1_hit0 & ~q1_hit1;
    wire h_need  = fifo_valid & ~h_marker & ~h_hit0 & ~h_hit1;

    wire [1:0] f_use  = f_have_q ? {f_slot_q, ~f_slot_q} : ({f_hit1, f_hit0} & {2{f_data}});
    wire [1:0] q2_use = {q2_hit1, q2_hit0} & {2{q2_valid_q & ~q2_marker}};
    wire [1:0] q1_use = {q1_hit1, q1_hit0} & {2{q1_valid_q & ~q1_marker}};

    // rows of the next slot are not asked for before the last item of this
    // slot has passed the fetch, since the pass clears the held rows
    wire f_unpassed_last = f_valid_q & f_last & ~f_passed_q;
    wire q2_block = f_unpassed_last;
    wire q1_block = q2_block | (q2_valid_q & q2_last);
    wire h_block  = q1_block | (q1_valid_q & q1_last);

    wire pick_f  = f_need;
    wire pick_q2 = ~f_need & q2_need & ~q2_block;
    wire pick_q1 = ~f_need & ~q2_need & q1_need & ~q1_block;
    wire pick_h  = ~f_need & ~q2_need & ~q1_need & h_need & ~h_block;

    wire [7:0] pick_row = pick_f ? f_row : (pick_q2 ? q2_row : (pick_q1 ? q1_row : h_row));
    // slots that older items still need
    wire [1:0] pick_used = pick_f ? 2'b00 : (pick_q2 ? f_use : (pick_q1 ? (f_use | q2_use) : (f_use | q2_use | q1_use)));
    wire       victim    = pick_used[0];

    wire request = ~req_busy_q & (pick_f | pick_q2 | pick_q1 | pick_h) & ~(pick_used[0] & pick_used[1]);

    // control state

    always @(posedge clk_car) begin
        if (car_rst) begin
            q1_valid_q   <= 1'b0;
            q2_valid_q   <= 1'b0;
            f_valid_q    <= 1'b0;
            f_layer_q    <= 1'b0;
            f_half_q     <= 1'b0;
            f_have_q     <= 1'b0;
            f_slot_q     <= 1'b0;
            f_passed_q   <= 1'b0;
            f_started_q  <= 1'b0;
            row_valid_q  <= 2'b00;
            req_q        <= 1'b0;
            req_busy_q   <= 1'b0;
            req_slot_q   <= 1'b0;
            req_row_q    <= 8'd0;
            pass_q       <= 1'b0;
            // the first slot after a reset takes set 0
            parity_q     <= 1'b1;
            pend_first_q <= 1'b0;
        end else begin
            if (q1_take) begin
                q1_valid_q <= fifo_valid;
            end
            if (q2_take) begin
                q2_valid_q <= q1_valid_q;
            end
            if (f_take) begin
                f_valid_q   <= q2_valid_q;
                f_layer_q   <= 1'b0;
                f_half_q    <= 1'b0;
                // rows cleared by a pass at this edge belong to the old slot
                f_have_q    <= q2_valid_q & ~q2_marker & (q2_hit0 | q2_hit1 | q2_arrive) & ~pass_now;
                f_slot_q    <= q2_arrive ? req_slot_q : q2_hit1;
                f_passed_q  <= 1'b0;
                f_started_q <= 1'b0;
            end else begin
                if (issue_symbol) begin
                    f_layer_q <= 1'b1;
                end
                if (HALF_MODE & f_half_step) begin
                    f_half_q <= 1'b1;
                end else if (issue_symbol) begin
                    f_half_q <= 1'b0;
                end
                if (f_data & ~f_have_q & (f_hit0 | f_hit1)) begin
                    f_have_q <= 1'b1;
                    f_slot_q <= f_hit1;
                end else if (f_data & ~f_have_q & f_arrive) begin
                    f_have_q <= 1'b1;
                    f_slot_q <= req_slot_q;
                end
                if (pass_now) begin
                    f_passed_q <= 1'b1;
                end
                if (f_start) begin
                    f_started_q <= 1'b1;
                end
            end

            if (pass_now) begin
                row_valid_q <= 2'b00;
            end else if (arrive) begin
                row_valid_q[req_slot_q] <= 1'b1;
            end else if (request) begin
                row_valid_q[victim] <= 1'b0;
            end

            if (request) begin
                req_q      <= ~req_q;
                req_row_q  <= pick_row;
                req_slot_q <= victim;
                req_busy_q <= 1'b1;
            end else if (arrive) begin
                req_busy_q <= 1'b0;
            end

            if (pass_now) begin
                pass_q <= ~pass_q;
            end

            if (f_start) begin
                parity_q <= new_parity;
            end

            if (marker_done & f_first) begin
                pend_first_q <= 1'b1;
            end else if (p_load & p_first_in) begin
                pend_first_q <= 1'b0;
            end
        end
    end

    // lookahead and row data, no reset
    always @(posedge clk_car) begin
        if (q1_take & fifo_valid) begin
            q1_item_q <= h_item;
        end
        if (q2_take & q1_valid_q) begin
            q2_item_q <= q1_item_q;
        end
        if (f_take & q2_valid_q) begin
            f_item_q <= q2_item_q;
        end
        if (arrive & ~req_slot_q) begin
            row_id0_q   <= req_row_q;
            row_data0_q <= wt_data;
        end
        if (arrive & req_slot_q) begin
            row_id1_q   <= req_row_q;
            row_data1_q <= wt_data;
        end
    end

    // slot sets, sampled at the slot start
    always @(posedge clk_car) begin
        if (car_rst) begin
            set0_qm_q       <= 2'd0;
            set0_layers_q   <= 1'b0;
            set0_cinit_q    <= 31'd0;
            set0_cb_count_q <= 7'd1;
            set0_e_small_q  <= 14'd2;
            set0_e_large_q  <= 14'd2;
            set0_n_small_q  <= 7'd0;
            set1_qm_q       <= 2'd0;
            set1_layers_q   <= 1'b0;
            set1_cinit_q    <= 31'd0;
            set1_cb_count_q <= 7'd1;
            set1_e_small_q  <= 14'd2;
            set1_e_large_q  <= 14'd2;
            set1_n_small_q  <= 7'd0;
        end else if (f_start & ~new_parity) begin
            set0_qm_q       <= cfg_qm;
            set0_layers_q   <= cfg_layers;
            set0_cinit_q    <= cfg_cinit;
            set0_cb_count_q <= cfg_cb_count;
            set0_e_small_q  <= cfg_e_small;
            set0_e_large_q  <= cfg_e_large;
            set0_n_small_q  <= cfg_n_small;
        end else if (f_start & new_parity) begin
            set1_qm_q       <= cfg_qm;
            set1_layers_q   <= cfg_layers;
            set1_cinit_q    <= cfg_cinit;
            set1_cb_count_q <= cfg_cb_count;
            set1_e_small_q  <= cfg_e_small;
            set1_e_large_q  <= cfg_e_large;
            set1_n_small_q  <= cfg_n_small;
        end
    end

    // products

    // weight row fields
    wire [23:0] w00 = f_row_data[23:0];
    wire [23:0] w01 = f_row_data[47:24];
    wire [23:0] w10 = f_row_data[71:48];
    wire [23:0] w11 = f_row_data[95:72];
    wire [15:0] scale0 = f_row_data[111:96];
    wire [15:0] scale1 = f_row_data[127:112];

    wire [31:0] y0 = f_y[31:0];
    wire [31:0] y1 = f_y[63:32];

    // products of the layer leaving p
    wire [28:0] sum_a_i;
    wire [28:0] sum_a_q;
    wire [28:0] sum_b_i;
    wire [28:0] sum_b_q;
    wire [15:0] out_scale;

    generate
        if (WHOLE_RE) begin : g_whole
            // four multipliers: both layers in one step
            wire [28:0] m00_i;
            wire [28:0] m00_q;
            wire [28:0] m01_i;
            wire [28:0] m01_q;
            wire [28:0] m10_i;
            wire [28:0] m10_q;
            wire [28:0] m11_i;
            wire [28:0] m11_q;
            reg  [28:0] p00_i_q;
            reg  [28:0] p00_q_q;
            reg  [28:0] p01_i_q;
            reg  [28:0] p01_q_q;
            reg  [28:0] p10_i_q;
            reg  [28:0] p10_q_q;
            reg  [28:0] p11_i_q;
            reg  [28:0] p11_q_q;
            reg  [15:0] p_scale0_q;
            reg  [15:0] p_scale1_q;

            kd_complex_mult u_mult_00 (.weight (w00), .sample (y0), .product_i (m00_i), .product_q (m00_q));
            kd_complex_mult u_mult_01 (.weight (w01), .sample (y1), .product_i (m01_i), .product_q (m01_q));
            kd_complex_mult u_mult_10 (.weight (w10), .sample (y0), .product_i (m10_i), .product_q (m10_q));
            kd_complex_mult u_mult_11 (.weight (w11), .sample (y1), .product_i (m11_i), .product_q (m11_q));

            always @(posedge clk_car) begin
                if (p_advance & issue_symbol) begin
                    p00_i_q    <= m00_i;
                    p00_q_q    <= m00_q;
                    p01_i_q    <= m01_i;
                    p01_q_q    <= m01_q;
                    p10_i_q    <= m10_i;
                    p10_q_q    <= m10_q;
                    p11_i_q    <= m11_i;
                    p11_q_q    <= m11_q;
                    p_scale0_q <= scale0;
                    p_scale1_q <= scale1;
                end
            end

            assign sum_a_i   = p_layer_q ? p10_i_q : p00_i_q;
            assign sum_a_q   = p_layer_q ? p10_q_q : p00_q_q;
            assign sum_b_i   = p_layer_q ? p11_i_q : p01_i_q;
            assign sum_b_q   = p_layer_q ? p11_q_q : p01_q_q;
            assign out_scale = p_layer_q ? p_scale1_q : p_scale0_q;
        end else if (HALF_MODE) begin : g_half
            // one multiplier: antenna 0 term, then antenna 1 term
            wire [23:0] weight_sel = f_half_q ? (f_layer_q ? w11 : w01) : (f_layer_q ? w10 : w00);
            wire [31:0] sample_sel = f_half_q ? y1 : y0;
            wire [28:0] m_i;
            wire [28:0] m_q;
            reg  [28:0] acc_i_q;
            reg  [28:0] acc_q_q;
            reg  [28:0] pa_i_q;
            reg  [28:0] pa_q_q;
            reg  [28:0] pb_i_q;
            reg  [28:0] pb_q_q;
            reg  [15:0] p_scale_q;

            kd_complex_mult u_mult (.weight (weight_sel), .sample (sample_sel), .product_i (m_i), .product_q (m_q));

            always @(posedge clk_car) begin
                if (f_half_step) begin
                    acc_i_q <= m_i;
                    acc_q_q <= m_q;
                end
                if (p_advance & issue_symbol) begin
                    pa_i_q    <= acc_i_q;
                    pa_q_q    <= acc_q_q;
                    pb_i_q    <= m_i;
                    pb_q_q    <= m_q;
                    p_scale_q <= f_layer_q ? scale1 : scale0;
                end
            end

            assign sum_a_i   = pa_i_q;
            assign sum_a_q   = pa_q_q;
            assign sum_b_i   = pb_i_q;
            assign sum_b_q   = pb_q_q;
            assign out_scale = p_scale_q;
        end else begin : g_layer
            // two multipliers: one layer per step
            wire [23:0] weight_a = f_layer_q ? w10 : w00;
            wire [23:0] weight_b = f_layer_q ? w11 : w01;
            wire [28:0] ma_i;
            wire [28:0] ma_q;
            wire [28:0] mb_i;
            wire [28:0] mb_q;
            reg  [28:0] pa_i_q;
            reg  [28:0] pa_q_q;
            reg  [28:0] pb_i_q;
            reg  [28:0] pb_q_q;
            reg  [15:0] p_scale_q;

            kd_complex_mult u_mult_a (.weight (weight_a), .sample (y0), .product_i (ma_i), .product_q (ma_q));
            kd_complex_mult u_mult_b (.weight (weight_b), .sample (y1), .product_i (mb_i), .product_q (mb_q));

            always @(posedge clk_car) begin
                if (p_advance & issue_symbol) begin
                    pa_i_q    <= ma_i;
                    pa_q_q    <= ma_q;
                    pb_i_q    <= mb_i;
                    pb_q_q    <= mb_q;
                    p_scale_q <= f_layer_q ? scale1 : scale0;
                end
            end

            assign sum_a_i   = pa_i_q;
            assign sum_a_q   = pa_q_q;
            assign sum_b_i   = pb_i_q;
            assign sum_b_q   = pb_q_q;
            assign out_scale = p_scale_q;
        end
    endgenerate

    // p and output

    // with four multipliers p holds both layers of an RE
    wire p_tail = ~p_two_q | p_layer_q;

    assign o_advance = ~o_valid_q | eq_ready;
    assign p_advance = ~p_valid_q | (o_advance & p_tail);

    always @(posedge clk_car) begin
        if (car_rst) begin
            p_valid_q  <= 1'b0;
            p_sym_q    <= 1'b0;
            p_first_q  <= 1'b0;
            p_end_q    <= 1'b0;
            p_parity_q <= 1'b0;
            p_two_q    <= 1'b0;
            p_layer_q  <= 1'b0;
        end else if (p_advance) begin
            p_valid_q  <= p_load;
            p_sym_q    <= issue_symbol;
            p_first_q  <= p_first_in;
            p_end_q    <= p_end_in;
            p_parity_q <= parity_q;
            p_two_q    <= p_two_in;
            p_layer_q  <= 1'b0;
        end else if (o_advance) begin
            // second layer of a two-layer RE
            p_layer_q <= 1'b1;
        end
    end

    // antenna sum, floor(x / 2^11), saturation
    /* verilator lint_off UNUSEDSIGNAL */
    function [15:0] saturate_sum;
        input [28:0] term_a;
        input [28:0] term_b;
        reg   [29:0] total;
        reg   [18:0] shifted;
        begin
            total   = {term_a[28], term_a} + {term_b[28], term_b};
            shifted = total[29:11];
            if ((shifted[18:15] == 4'b0000) || (shifted[18:15] == 4'b1111)) begin
                saturate_sum = shifted[15:0];
            end else if (shifted[18]) begin
                saturate_sum = 16'h8000;
            end else begin
                saturate_sum = 16'h7fff;
            end
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk_car) begin
        if (car_rst) begin
            o_valid_q  <= 1'b0;
            o_sym_q    <= 1'b0;
            o_first_q  <= 1'b0;
            o_end_q    <= 1'b0;
            o_parity_q <= 1'b0;
        end else if (o_advance) begin
            o_valid_q  <= p_valid_q;
            o_sym_q    <= p_sym_q;
            o_first_q  <= p_first_q & ~p_layer_q;
            o_end_q    <= p_end_q & p_tail;
            o_parity_q <= p_parity_q;
        end
    end

    always @(posedge clk_car) begin
        if (o_advance & p_valid_q) begin
            if (p_sym_q) begin
                o_i_q     <= saturate_sum(sum_a_i, sum_b_i);
                o_q_q     <= saturate_sum(sum_a_q, sum_b_q);
                o_scale_q <= out_scale;
            end else begin
                o_i_q     <= 16'd0;
                o_q_q     <= 16'd0;
                o_scale_q <= 16'd0;
            end
        end
    end

    // outputs

    assign set0_qm       = set0_qm_q;
    assign set0_layers   = set0_layers_q;
    assign set0_cinit    = set0_cinit_q;
    assign set0_cb_count = set0_cb_count_q;
    assign set0_e_small  = set0_e_small_q;
    assign set0_e_large  = set0_e_large_q;
    assign set0_n_small  = set0_n_small_q;
    assign set1_qm       = set1_qm_q;
    assign set1_layers   = set1_layers_q;
    assign set1_cinit    = set1_cinit_q;
    assign set1_cb_count = set1_cb_count_q;
    assign set1_e_small  = set1_e_small_q;
    assign set1_e_large  = set1_e_large_q;
    assign set1_n_small  = set1_n_small_q;

    assign wt_req  = req_q;
    assign wt_row  = req_row_q;
    assign wt_pass = pass_q;

    assign eq_valid  = o_valid_q;
    assign eq_sym    = o_sym_q;
    assign eq_first  = o_first_q;
    assign eq_end    = o_end_q;
    assign eq_parity = o_parity_q;
    assign eq_i      = o_i_q;
    assign eq_q      = o_q_q;
    assign eq_scale  = o_scale_q;

    assign busy = q1_valid_q | q2_valid_q | f_valid_q | p_valid_q | o_valid_q | req_busy_q;

endmodule
