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

    // body follows
    assign dm_ready  = 1'b0;
    assign ds_valid  = 1'b0;
    assign ds_sym    = 1'b0;
    assign ds_first  = 1'b0;
    assign ds_end    = 1'b0;
    assign ds_parity = 1'b0;
    assign ds_llr    = 64'd0;
    assign holds     = 2'd0;
    assign busy      = 1'b0;

endmodule
