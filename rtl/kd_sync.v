module kd_sync (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output wire q
);

    reg stage1_q;
    reg stage2_q;

    always @(posedge clk) begin
        if (rst) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= d;
            stage2_q <= stage1_q;
        end
    end

    assign q = stage2_q;

endmodule
