module kd_re_fifo (
    input  wire        clk_core,
    input  wire        clk_car,
    input  wire        car_rst,
    input  wire        re_valid,
    input  wire [79:0] re_data,
    output wire        re_ready,
    output wire        fifo_valid,
    output wire [79:0] fifo_data,
    input  wire        fifo_ready,
    output wire        not_empty,
    output wire        last_written,
    output wire        last_dropped
);

    // body follows
    assign re_ready     = 1'b0;
    assign fifo_valid   = 1'b0;
    assign fifo_data    = 80'd0;
    assign not_empty    = 1'b0;
    assign last_written = 1'b0;
    assign last_dropped = 1'b0;

endmodule
