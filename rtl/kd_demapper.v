module kd_demapper (
    input  wire        clk_car,
    input  wire        car_rst,
    input  wire        eq_valid,
    input  wire        eq_sym,
    input  wire        eq_first,
    input  wire        eq_end,
    input  wire        eq_parity,
    input  wire [15:0] eq_i,
    input  wire [15:0] eq_q,
    input  wire [15:0] eq_scale,
    input  wire [1:0]  set0_qm,
    input  wire [1:0]  set1_qm,
    output wire        eq_ready,
    output wire        dm_valid,
    output wire        dm_sym,
    output wire        dm_first,
    output wire        dm_end,
    output wire        dm_parity,
    output wire [63:0] dm_llr,
    input  wire        dm_ready,
    output wire [1:0]  holds,
    output wire        busy
);

    localparam QM_16QAM  = 2'd1;
    localparam QM_256QAM = 2'd3;

    // input skid

    reg        ready_q;
    reg        skid_valid_q;
    reg        skid_sym_q;
    reg        skid_first_q;
    reg        skid_end_q;
    reg        skid_parity_q;
    reg [15:0] skid_i_q;
    reg [15:0] skid_q_q;
    reg [15:0] skid_scale_q;

    wire in_take = eq_valid & ready_q;

    wire        in_valid  = skid_valid_q | in_take;
    wire        in_sym    = skid_valid_q ? skid_sym_q : eq_sym;
    wire        in_first  = skid_valid_q ? skid_first_q : eq_first;
    wire        in_end    = skid_valid_q ? skid_end_q : eq_end;
    wire        in_parity = skid_valid_q ? skid_parity_q : eq_parity;
    wire [15:0] in_i      = skid_valid_q ? skid_i_q : eq_i;
    wire [15:0] in_q      = skid_valid_q ? skid_q_q : eq_q;
    wire [15:0] in_scale  = skid_valid_q ? skid_scale_q : eq_scale;

    wire s1_advance;

    wire skid_valid_next = skid_valid_q ? ~s1_advance : (in_take & ~s1_advance);

    always @(posedge clk_car) begin
        if (car_rst) begin
            ready_q       <= 1'b0;
            skid_valid_q  <= 1'b0;
            skid_parity_q <= 1'b0;
        end else begin
            ready_q      <= ~skid_valid_next;
            skid_valid_q <= skid_valid_next;
            if (in_take & ~skid_valid_q & ~s1_advance) begin
                skid_parity_q <= eq_parity;
            end
        end
    end

    always @(posedge clk_car) begin
        if (in_take & ~skid_valid_q & ~s1_advance) begin
            skid_sym_q   <= eq_sym;
            skid_first_q <= eq_first;
            skid_end_q   <= eq_end;
            skid_i_q     <= eq_i;
            skid_q_q     <= eq_q;
            skid_scale_q <= eq_scale;
        end
    end

    // stage 1 products
    // scaling the sample and the thresholds instead of each distance is exact, as the
    // scale is unsigned, and needs two multipliers instead of eight

    reg        s1_valid_q;
    reg        s1_sym_q;
    reg        s1_first_q;
    reg        s1_end_q;
    reg        s1_parity_q;
    reg [31:0] s1_pi_q;
    reg [31:0] s1_pq_q;
    reg [27:0] s1_t1_q;
    reg [15:0] s1_scale_q;

    wire [1:0] in_qm = in_parity ? set1_qm : set0_qm;

    wire signed [16:0] scale_signed = {1'b0, in_scale};
    wire signed [15:0] in_i_signed  = in_i;
    wire signed [15:0] in_q_signed  = in_q;
    // |v| * scale is below 2^31, so the signed product fits 32 bits
    wire signed [31:0] product_i = in_i_signed * scale_signed;
    wire signed [31:0] product_q = in_q_signed * scale_signed;

    // thresholds at unit power 4096: 2528 s = 2048 s + 512 s - 32 s,
    // 2591 s = 2528 s + 63 s for 16QAM and 2513 s = 2528 s - 15 s for 256QAM
    wire [27:0] scale_28    = {12'd0, in_scale};
    wire [27:0] scaled_2528 = (scale_28 << 11) + (scale_28 << 9) - (scale_28 << 5);
    wire [27:0] t1_adjust   = (in_qm == QM_16QAM) ? ((scale_28 << 6) - scale_28) :
                              ((in_qm == QM_256QAM) ? (scale_28 - (scale_28 << 4)) : 28'd0);
    wire [27:0] t1_scaled   = scaled_2528 + t1_adjust;

    wire s2_advance;

    assign s1_advance = ~s1_valid_q | s2_advance;

    always @(posedge clk_car) begin
        if (car_rst) begin
            s1_valid_q  <= 1'b0;
            s1_parity_q <= 1'b0;
        end else if (s1_advance) begin
            s1_valid_q  <= in_valid;
            s1_parity_q <= in_parity;
        end
    end

    always @(posedge clk_car) begin
        if (s1_advance & in_valid) begin
            s1_sym_q   <= in_sym;
            s1_first_q <= in_first;
            s1_end_q   <= in_end;
            s1_pi_q    <= product_i;
            s1_pq_q    <= product_q;
            s1_t1_q    <= t1_scaled;
            s1_scale_q <= in_scale;
        end
    end

    // stage 2 levels 0 to 2

    // t - |x| for a signed x
    function [32:0] minus_abs;
        input [32:0] threshold;
        input [32:0] x;
        reg          positive;
        begin
            positive  = ~x[32];
            minus_abs = threshold + (x ^ {33{positive}}) + {32'd0, positive};
        end
    endfunction

    // sat127(floor((x + 2^11 - s) / 2^12)), s = 1 for a negative x
    // The rounding increment goes into the quotient's low byte alone, beside the range check, so
    // that no carry ripples through the upper bits of the late sum. A positive x rounds up from
    // half an LSB, a negative one only above it, and quotients of 127 and -128 saturate either way.
    /* verilator lint_off UNUSEDSIGNAL */
    function [7:0] llr_of;
        input [32:0] x;
        reg   [20:0] quotient;
        reg   [7:0]  up_positive;
        reg   [7:0]  up_negative;
        begin
            quotient    = x[32:12];
            up_positive = quotient[7:0] + {7'd0, x[11]};
            up_negative = quotient[7:0] + {7'd0, x[11] & (x[10:0] != 11'd0)};
            if ((quotient[20:7] == 14'h0000) && (quotient[6:0] != 7'h7f)) begin
                llr_of = up_positive;
            end else if ((quotient[20:7] == 14'h3fff) && (quotient[6:0] != 7'd0)) begin
                llr_of = up_negative;
            end else if (quotient[20]) begin
                llr_of = 8'h81;
            end else begin
                llr_of = 8'h7f;
            end
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    reg        s2_valid_q;
    reg        s2_sym_q;
    reg        s2_first_q;
    reg        s2_end_q;
    reg        s2_parity_q;
    reg [47:0] s2_llr_q;
    reg [32:0] s2_d2i_q;
    reg [32:0] s2_d2q_q;
    reg [25:0] s2_t3_q;

    // the halvings 1264 s = 2528 s / 2, 1257 s = (2513 s + s) / 2 and 628 s = (1257 s - s) / 2
    // are exact because the sums are even, and values a modulation does not use are wrong
    wire [1:0]  s1_qm   = s1_parity_q ? set1_qm : set0_qm;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [27:0] t2_sum  = s1_t1_q + ((s1_qm == QM_256QAM) ? {12'd0, s1_scale_q} : 28'd0);
    wire [26:0] t3_diff = t2_sum[27:1] - {11'd0, s1_scale_q};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [26:0] t2_scaled = t2_sum[27:1];
    wire [25:0] t3_scaled = t3_diff[26:1];

    wire [32:0] d0i = {s1_pi_q[31], s1_pi_q};
    wire [32:0] d0q = {s1_pq_q[31], s1_pq_q};
    // The terms keep their nets in synthesis, so that the rounding reads them as release 1.0's
    // netlist does and the functional ECO's cones start at the terms.
    (* keep *) wire [32:0] d1i = minus_abs({5'd0, s1_t1_q}, d0i);
    (* keep *) wire [32:0] d1q = minus_abs({5'd0, s1_t1_q}, d0q);
    (* keep *) wire [32:0] d2i = minus_abs({6'd0, t2_scaled}, d1i);
    (* keep *) wire [32:0] d2q = minus_abs({6'd0, t2_scaled}, d1q);

    wire s3_advance;

    assign s2_advance = ~s2_valid_q | s3_advance;

    always @(posedge clk_car) begin
        if (car_rst) begin
            s2_valid_q  <= 1'b0;
            s2_parity_q <= 1'b0;
        end else if (s2_advance) begin
            s2_valid_q  <= s1_valid_q;
            s2_parity_q <= s1_parity_q;
        end
    end

    always @(posedge clk_car) begin
        if (s2_advance & s1_valid_q) begin
            s2_sym_q   <= s1_sym_q;
            s2_first_q <= s1_first_q;
            s2_end_q   <= s1_end_q;
            s2_llr_q   <= {llr_of(d2q), llr_of(d2i), llr_of(d1q), llr_of(d1i), llr_of(d0q), llr_of(d0i)};
            s2_d2i_q   <= d2i;
            s2_d2q_q   <= d2q;
            s2_t3_q    <= t3_scaled;
        end
    end

    // stage 3 level 3 and output

    reg        s3_valid_q;
    reg        s3_sym_q;
    reg        s3_first_q;
    reg        s3_end_q;
    reg        s3_parity_q;
    reg [63:0] s3_llr_q;

    (* keep *) wire [32:0] d3i = minus_abs({7'd0, s2_t3_q}, s2_d2i_q);
    (* keep *) wire [32:0] d3q = minus_abs({7'd0, s2_t3_q}, s2_d2q_q);

    wire [1:0] s2_qm = s2_parity_q ? set1_qm : set0_qm;
    // lanes below Qm carry LLRs
    wire [63:0] lane_mask = {{16{s2_qm == 2'd3}}, {16{s2_qm >= 2'd2}}, {16{s2_qm != 2'd0}}, 16'hffff};
    wire [63:0] s2_all    = {llr_of(d3q), llr_of(d3i), s2_llr_q};

    assign s3_advance = ~s3_valid_q | dm_ready;

    always @(posedge clk_car) begin
        if (car_rst) begin
            s3_valid_q  <= 1'b0;
            s3_sym_q    <= 1'b0;
            s3_first_q  <= 1'b0;
            s3_end_q    <= 1'b0;
            s3_parity_q <= 1'b0;
        end else if (s3_advance) begin
            s3_valid_q  <= s2_valid_q;
            s3_sym_q    <= s2_sym_q;
            s3_first_q  <= s2_first_q;
            s3_end_q    <= s2_end_q;
            s3_parity_q <= s2_parity_q;
        end
    end

    always @(posedge clk_car) begin
        if (s3_advance & s2_valid_q) begin
            s3_llr_q <= s2_all & lane_mask & {64{s2_sym_q}};
        end
    end

    // outputs

    assign eq_ready  = ready_q;
    assign dm_valid  = s3_valid_q;
    assign dm_sym    = s3_sym_q;
    assign dm_first  = s3_first_q;
    assign dm_end    = s3_end_q;
    assign dm_parity = s3_parity_q;
    assign dm_llr    = s3_llr_q;

    assign holds[0] = (skid_valid_q & ~skid_parity_q) | (s1_valid_q & ~s1_parity_q) | (s2_valid_q & ~s2_parity_q) | (s3_valid_q & ~s3_parity_q);
    assign holds[1] = (skid_valid_q & skid_parity_q) | (s1_valid_q & s1_parity_q) | (s2_valid_q & s2_parity_q) | (s3_valid_q & s3_parity_q);
    assign busy     = skid_valid_q | s1_valid_q | s2_valid_q | s3_valid_q;

endmodule
