module kd_descrambler (
    input  wire        clk_car,
    input  wire        car_rst,
    input  wire        dm_valid,
    input  wire        dm_sym,
    input  wire        dm_first,
    input  wire        dm_end,
    input  wire        dm_parity,
    input  wire [63:0] dm_llr,
    input  wire [1:0]  set0_qm,
    input  wire [1:0]  set1_qm,
    input  wire [30:0] set0_cinit,
    input  wire [30:0] set1_cinit,
    output wire        dm_ready,
    output wire        ds_valid,
    output wire        ds_sym,
    output wire        ds_first,
    output wire        ds_end,
    output wire        ds_parity,
    output wire [63:0] ds_llr,
    input  wire        ds_ready,
    output wire [1:0]  holds,
    output wire        busy
);

    localparam NC = 1600;

    // sequence windows, bit i holding x(m + i)

    // one step of x1
    function [30:0] x1_step;
        input [30:0] window;
        begin
            x1_step = {window[3] ^ window[0], window[30:1]};
        end
    endfunction

    // one step of x2
    function [30:0] x2_step;
        input [30:0] window;
        begin
            x2_step = {window[3] ^ window[2] ^ window[1] ^ window[0], window[30:1]};
        end
    endfunction

    // x1 window at m = steps
    function [30:0] x1_start_window;
        input integer steps;
        integer n;
        reg [30:0] window;
        begin
            window = 31'd1;
            for (n = 0; n < steps; n = n + 1) begin
                window = x1_step(window);
            end
            x1_start_window = window;
        end
    endfunction

    // x2 window at m = steps as a GF(2) matrix on c_init, row i
    // selecting the c_init bits whose sum is x2(steps + i)
    function [31*31-1:0] x2_start_rows;
        input integer steps;
        integer n;
        integer i;
        reg [31*31-1:0] rows;
        reg [30:0] fresh;
        begin
            for (i = 0; i < 31; i = i + 1) begin
                rows[31*i +: 31] = 31'd1 << i;
            end
            for (n = 0; n < steps; n = n + 1) begin
                fresh = rows[0 +: 31] ^ rows[31 +: 31] ^ rows[62 +: 31] ^ rows[93 +: 31];
                rows  = {fresh, rows[31*31-1:31]};
            end
            x2_start_rows = rows;
        end
    endfunction

    // the windows at m = 1600 are constants that synthesis folds, so a slot start costs no cycle
    localparam [30:0]      X1_START = x1_start_window(NC);
    localparam [31*31-1:0] X2_ROWS  = x2_start_rows(NC);

    function [30:0] x2_start;
        input [30:0] cinit;
        integer i;
        begin
            for (i = 0; i < 31; i = i + 1) begin
                x2_start[i] = ^(X2_ROWS[31*i +: 31] & cinit);
            end
        end
    endfunction

    // advance by Qm steps
    function [30:0] x1_advance;
        input [30:0] window;
        input [1:0]  qm;
        integer n;
        reg [30:0] moved;
        begin
            moved = window;
            for (n = 0; n < 8; n = n + 1) begin
                if (n < 2 * qm + 2) begin
                    moved = x1_step(moved);
                end
            end
            x1_advance = moved;
        end
    endfunction

    function [30:0] x2_advance;
        input [30:0] window;
        input [1:0]  qm;
        integer n;
        reg [30:0] moved;
        begin
            moved = window;
            for (n = 0; n < 8; n = n + 1) begin
                if (n < 2 * qm + 2) begin
                    moved = x2_step(moved);
                end
            end
            x2_advance = moved;
        end
    endfunction

    // input skid

    reg        ready_q;
    reg        skid_valid_q;
    reg        skid_sym_q;
    reg        skid_first_q;
    reg        skid_end_q;
    reg        skid_parity_q;
    reg [63:0] skid_llr_q;

    wire in_take = dm_valid & ready_q;

    wire        in_valid  = skid_valid_q | in_take;
    wire        in_sym    = skid_valid_q ? skid_sym_q : dm_sym;
    wire        in_first  = skid_valid_q ? skid_first_q : dm_first;
    wire        in_end    = skid_valid_q ? skid_end_q : dm_end;
    wire        in_parity = skid_valid_q ? skid_parity_q : dm_parity;
    wire [63:0] in_llr    = skid_valid_q ? skid_llr_q : dm_llr;

    wire out_advance;

    wire skid_valid_next = skid_valid_q ? ~out_advance : (in_take & ~out_advance);

    always @(posedge clk_car) begin
        if (car_rst) begin
            ready_q       <= 1'b0;
            skid_valid_q  <= 1'b0;
            skid_parity_q <= 1'b0;
        end else begin
            ready_q      <= ~skid_valid_next;
            skid_valid_q <= skid_valid_next;
            if (in_take & ~skid_valid_q & ~out_advance) begin
                skid_parity_q <= dm_parity;
            end
        end
    end

    always @(posedge clk_car) begin
        if (in_take & ~skid_valid_q & ~out_advance) begin
            skid_sym_q   <= dm_sym;
            skid_first_q <= dm_first;
            skid_end_q   <= dm_end;
            skid_llr_q   <= dm_llr;
        end
    end

    // descramble

    reg [30:0] x1_q;
    reg [30:0] x2_q;

    wire [1:0]  in_qm    = in_parity ? set1_qm : set0_qm;
    wire [30:0] in_cinit = in_parity ? set1_cinit : set0_cinit;

    wire [30:0] x1_use = in_first ? X1_START : x1_q;
    wire [30:0] x2_use = in_first ? x2_start(in_cinit) : x2_q;
    wire [7:0]  c_bits = x1_use[7:0] ^ x2_use[7:0];

    reg [63:0] descrambled;

    integer lane;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            if (c_bits[lane]) begin
                descrambled[8*lane +: 8] = 8'd0 - in_llr[8*lane +: 8];
            end else begin
                descrambled[8*lane +: 8] = in_llr[8*lane +: 8];
            end
        end
    end

    reg        out_valid_q;
    reg        out_sym_q;
    reg        out_first_q;
    reg        out_end_q;
    reg        out_parity_q;
    reg [63:0] out_llr_q;

    assign out_advance = ~out_valid_q | ds_ready;

    wire in_move = out_advance & in_valid;

    always @(posedge clk_car) begin
        if (car_rst) begin
            x1_q         <= X1_START;
            x2_q         <= 31'd0;
            out_valid_q  <= 1'b0;
            out_sym_q    <= 1'b0;
            out_first_q  <= 1'b0;
            out_end_q    <= 1'b0;
            out_parity_q <= 1'b0;
        end else begin
            if (in_move & in_sym) begin
                x1_q <= x1_advance(x1_use, in_qm);
                x2_q <= x2_advance(x2_use, in_qm);
            end else if (in_move) begin
                x1_q <= x1_use;
                x2_q <= x2_use;
            end
            if (out_advance) begin
                out_valid_q  <= in_valid;
                out_sym_q    <= in_sym;
                out_first_q  <= in_first;
                out_end_q    <= in_end;
                out_parity_q <= in_parity;
            end
        end
    end

    always @(posedge clk_car) begin
        if (in_move) begin
            out_llr_q <= in_sym ? descrambled : 64'd0;
        end
    end

    // outputs

    assign dm_ready  = ready_q;
    assign ds_valid  = out_valid_q;
    assign ds_sym    = out_sym_q;
    assign ds_first  = out_first_q;
    assign ds_end    = out_end_q;
    assign ds_parity = out_parity_q;
    assign ds_llr    = out_llr_q;

    assign holds[0] = (skid_valid_q & ~skid_parity_q) | (out_valid_q & ~out_parity_q);
    assign holds[1] = (skid_valid_q & skid_parity_q) | (out_valid_q & out_parity_q);
    assign busy     = skid_valid_q | out_valid_q;

endmodule
