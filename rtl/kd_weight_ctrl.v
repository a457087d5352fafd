module kd_weight_ctrl (
    input  wire         clk_core,
    input  wire         rst_core,
    input  wire         car_rst_a,
    input  wire         car_rst_b,
    input  wire         wl_valid,
    input  wire         wl_carrier,
    input  wire         wl_first,
    input  wire [7:0]   wl_addr,
    input  wire [127:0] wl_data,
    output wire         wl_ready,
    input  wire         wt_a_req,
    input  wire [7:0]   wt_a_row,
    input  wire         wt_a_pass,
    output wire         wt_a_ack,
    output wire [127:0] wt_a_data,
    input  wire         last_written_a,
    input  wire         last_dropped_a,
    output wire         slot_open_a,
    input  wire         wt_b_req,
    input  wire [7:0]   wt_b_row,
    input  wire         wt_b_pass,
    output wire         wt_b_ack,
    output wire [127:0] wt_b_data,
    input  wire         last_written_b,
    input  wire         last_dropped_b,
    output wire         slot_open_b
);

    // body follows
    assign wl_ready    = 1'b0;
    assign wt_a_ack    = 1'b0;
    assign wt_a_data   = 128'd0;
    assign slot_open_a = 1'b0;
    assign wt_b_ack    = 1'b0;
    assign wt_b_data   = 128'd0;
    assign slot_open_b = 1'b0;

endmodule
