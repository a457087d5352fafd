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

    // body follows
    assign fifo_ready    = 1'b0;
    assign set0_qm       = 2'd0;
    assign set0_layers   = 1'b0;
    assign set0_cinit    = 31'd0;
    assign set0_cb_count = 7'd0;
    assign set0_e_small  = 14'd0;
    assign set0_e_large  = 14'd0;
    assign set0_n_small  = 7'd0;
    assign set1_qm       = 2'd0;
    assign set1_layers   = 1'b0;
    assign set1_cinit    = 31'd0;
    assign set1_cb_count = 7'd0;
    assign set1_e_small  = 14'd0;
    assign set1_e_large  = 14'd0;
    assign set1_n_small  = 7'd0;
    assign wt_req        = 1'b0;
    assign wt_row        = 8'd0;
    assign wt_pass       = 1'b0;
    assign eq_valid      = 1'b0;
    assign eq_sym        = 1'b0;
    assign eq_first      = 1'b0;
    assign eq_end        = 1'b0;
    assign eq_parity     = 1'b0;
    assign eq_i          = 16'd0;
    assign eq_q          = 16'd0;
    assign eq_scale      = 16'd0;
    assign busy          = 1'b0;

endmodule
