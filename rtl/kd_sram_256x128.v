module kd_sram_256x128 (
    input  wire         clk,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    output wire [127:0] read_data
);

    wire ram_clk;

    // the macro is clocked only on an access, so its output holds between reads
    kd_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (1'b0),
        .gated_clk   (ram_clk)
    );

    fakeram_256x128 u_ram (
        .clk     (ram_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
