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

    // body follows
    assign eq_ready  = 1'b0;
    assign dm_valid  = 1'b0;
    assign dm_sym    = 1'b0;
    assign dm_first  = 1'b0;
    assign dm_end    = 1'b0;
    assign dm_parity = 1'b0;
    assign dm_llr    = 64'd0;
    assign holds     = 2'd0;
    assign busy      = 1'b0;

endmodule
