`timescale 1ns/1ps

module sim_reset_x;

    localparam RESET_CYCLES = 20;
    localparam IDLE_CYCLES = 50;

    reg          clk_core = 1'b0;
    reg          rst_core_n = 1'b0;
    reg          re_a_valid = 1'b0;
    reg  [79:0]  re_a_data = 80'd0;
    reg          re_b_valid = 1'b0;
    reg  [79:0]  re_b_data = 80'd0;
    reg          wl_valid = 1'b0;
    reg          wl_carrier = 1'b0;
    reg          wl_first = 1'b0;
    reg  [7:0]   wl_addr = 8'd0;
    reg  [127:0] wl_data = 128'd0;
    reg          dq_ready = 1'b1;
    reg          apb_pclk = 1'b0;
    reg          apb_presetn = 1'b0;
    reg          apb_psel = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite = 1'b0;
    reg  [11:0]  apb_paddr = 12'd0;
    reg  [31:0]  apb_pwdata = 32'd0;
    reg  [3:0]   apb_pstrb = 4'd0;
    reg  [2:0]   apb_pprot = 3'd0;
    reg          test_mode = 1'b0;
    reg          scan_en = 1'b0;
    reg  [15:0]  scan_in = 16'd0;

    wire         re_a_ready;
    wire         re_b_ready;
    wire         wl_ready;
    wire         dq_valid;
    wire [127:0] dq_llr;
    wire [15:0]  dq_tag;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire [15:0]  scan_out;

    kahala_demap dut (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .re_a_valid  (re_a_valid),
        .re_a_ready  (re_a_ready),
        .re_a_data   (re_a_data),
        .re_b_valid  (re_b_valid),
        .re_b_ready  (re_b_ready),
        .re_b_data   (re_b_data),
        .wl_valid    (wl_valid),
        .wl_ready    (wl_ready),
        .wl_carrier  (wl_carrier),
        .wl_first    (wl_first),
        .wl_addr     (wl_addr),
        .wl_data     (wl_data),
        .dq_valid    (dq_valid),
        .dq_ready    (dq_ready),
        .dq_llr      (dq_llr),
        .dq_tag      (dq_tag),
        .apb_pclk    (apb_pclk),
        .apb_presetn (apb_presetn),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_pstrb   (apb_pstrb),
        .apb_pprot   (apb_pprot),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // clocks
    always #0.4545 clk_core = ~clk_core;
    always #5 apb_pclk = ~apb_pclk;

    integer cycle;
    integer unknown_samples = 0;
    integer first_re_a_ready = -1;
    integer first_re_b_ready = -1;
    integer first_wl_ready = -1;
    integer first_dq_valid = -1;
    integer first_apb_pready = -1;
    integer first_apb_pslverr = -1;
    integer first_scan_out = -1;

    task note_unknown;
        input [8*12-1:0] name;
        input            unknown;
        inout integer    first;
        begin
            if (unknown) begin
                unknown_samples = unknown_samples + 1;
                if (first < 0) begin
                    first = cycle;
                    $display("unknown %0s at core cycle %0d after release", name, cycle);
                end
            end
        end
    endtask

    reg [8*256-1:0] dump_file;

    initial begin
        repeat (RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        apb_presetn = 1'b1;

        // registers are dumped from the release on, for the scan of the control state
        if ($value$plusargs("dump=%s", dump_file)) begin
            $dumpfile(dump_file);
            $dumpvars(0, dut);
        end

        for (cycle = 1; cycle <= IDLE_CYCLES; cycle = cycle + 1) begin
            @(negedge clk_core);
            note_unknown("re_a_ready", ^re_a_ready === 1'bx, first_re_a_ready);
            note_unknown("re_b_ready", ^re_b_ready === 1'bx, first_re_b_ready);
            note_unknown("wl_ready", ^wl_ready === 1'bx, first_wl_ready);
            note_unknown("dq_valid", ^dq_valid === 1'bx, first_dq_valid);
            note_unknown("apb_pready", ^apb_pready === 1'bx, first_apb_pready);
            note_unknown("apb_pslverr", ^apb_pslverr === 1'bx, first_apb_pslverr);
            note_unknown("scan_out", ^scan_out === 1'bx, first_scan_out);
        end

        $display("last values: re_a_ready %b, re_b_ready %b, wl_ready %b, dq_valid %b, apb_pready %b, apb_pslverr %b, scan_out %b",
                 re_a_ready, re_b_ready, wl_ready, dq_valid, apb_pready, apb_pslverr, scan_out);
        $display("control outputs: %0d unknown samples over %0d core cycles", unknown_samples, IDLE_CYCLES);
        $display("end of reset run");
        $finish;
    end

endmodule
