module kd_clock_reset (
    input  wire clk_core,
    input  wire rst_core_n,
    input  wire test_mode,
    input  wire act_a,
    input  wire act_b,
    input  wire srst_req_a,
    input  wire srst_req_b,
    output reg  rst_core,
    output reg  car_rst_a,
    output reg  car_rst_b,
    output wire car_rst_next_a,
    output wire car_rst_next_b,
    output wire clk_car_a,
    output wire clk_car_b,
    output reg  srst_ack_a,
    output reg  srst_ack_b,
    output wire active_a,
    output wire active_b
);

    localparam [3:0] SOFT_RESET_CYCLES = 4'd12;

    reg        reset_pin;
    reg  [1:0] divider;
    reg  [3:0] soft_count_a;
    reg  [3:0] soft_count_b;
    wire [3:0] soft_next_a;
    wire [3:0] soft_next_b;
    wire [1:0] divider_next;
    reg        enable_a;
    reg        enable_b;

    // reset pin register and reset tree root
    always @(posedge clk_core) begin
        reset_pin <= ~rst_core_n;
        rst_core <= reset_pin;
    end

    // divider
    always @(posedge clk_core) begin
        if (rst_core) begin
            divider <= 2'd0;
        end else begin
            divider <= divider + 2'd1;
        end
    end

    assign divider_next = rst_core ? 2'd0 : divider + 2'd1;

    // carrier soft reset sequence
    assign soft_next_a = rst_core ? 4'd0 :
                         (soft_count_a != 4'd0) ? soft_count_a - 4'd1 :
                         (srst_req_a && !srst_ack_a) ? SOFT_RESET_CYCLES :
                         4'd0;

    assign soft_next_b = rst_core ? 4'd0 :
                         (soft_count_b != 4'd0) ? soft_count_b - 4'd1 :
                         (srst_req_b && !srst_ack_b) ? SOFT_RESET_CYCLES :
                         4'd0;

    // car_rst_next lets the fifo ready registers fall in the first cycle of car_rst
    assign car_rst_next_a = reset_pin | (soft_next_a != 4'd0);
    assign car_rst_next_b = reset_pin | (soft_next_b != 4'd0);

    always @(posedge clk_core) begin
        soft_count_a <= soft_next_a;
        soft_count_b <= soft_next_b;
        car_rst_a <= car_rst_next_a;
        car_rst_b <= car_rst_next_b;
    end

    // acknowledge held until the request falls
    always @(posedge clk_core) begin
        if (rst_core) begin
            srst_ack_a <= 1'b0;
            srst_ack_b <= 1'b0;
        end else begin
            srst_ack_a <= srst_req_a & (srst_ack_a | (soft_count_a == 4'd1));
            srst_ack_b <= srst_req_b & (srst_ack_b | (soft_count_b == 4'd1));
        end
    end

    // gate enables
    // The gate latches its enable while clk_core is low, so the divider value set at one core edge
    // decides the next. carA passes the edges that leave 0 and 2, carB the edge that leaves 0.
    // The enables are registers, because each drives the enable pins of about 500 gate copies
    // across the die. Carrier activity therefore opens a gate one core cycle later, while the
    // phase and the reset term keep their timing.
    always @(posedge clk_core) begin
        enable_a <= (!divider_next[0] && act_a) || car_rst_next_a;
        enable_b <= (divider_next == 2'd0 && act_b) || car_rst_next_b;
    end

    assign active_a = act_a | car_rst_a;
    assign active_b = act_b | car_rst_b;

    kd_clock_gate u_gate_a (
        .clk         (clk_core),
        .enable      (enable_a),
        .test_enable (test_mode),
        .gated_clk   (clk_car_a)
    );

    kd_clock_gate u_gate_b (
        .clk         (clk_core),
        .enable      (enable_b),
        .test_enable (test_mode),
        .gated_clk   (clk_car_b)
    );

endmodule
