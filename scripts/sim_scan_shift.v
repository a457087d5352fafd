`timescale 1ns/1ps

module sim_scan_shift;

    localparam CHAINS = 16;
    localparam COMPARED = 256;

    reg          clk_core = 1'b0;
    reg          apb_pclk = 1'b0;
    reg          test_mode = 1'b1;
    reg          scan_en = 1'b1;
    reg  [15:0]  scan_in = 16'd0;
    wire [15:0]  scan_out;

    wire         re_a_ready;
    wire         re_b_ready;
    wire         wl_ready;
    wire         dq_valid;
    wire [127:0] dq_llr;
    wire [15:0]  dq_tag;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    kahala_demap dut (
        .clk_core    (clk_core),
        .rst_core_n  (1'b1),
        .re_a_valid  (1'b0),
        .re_a_ready  (re_a_ready),
        .re_a_data   (80'd0),
        .re_b_valid  (1'b0),
        .re_b_ready  (re_b_ready),
        .re_b_data   (80'd0),
        .wl_valid    (1'b0),
        .wl_ready    (wl_ready),
        .wl_carrier  (1'b0),
        .wl_first    (1'b0),
        .wl_addr     (8'd0),
        .wl_data     (128'd0),
        .dq_valid    (dq_valid),
        .dq_ready    (1'b0),
        .dq_llr      (dq_llr),
        .dq_tag      (dq_tag),
        .apb_pclk    (apb_pclk),
        .apb_presetn (1'b1),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_pstrb   (4'd0),
        .apb_pprot   (3'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // both shift clocks at 10 ns, in phase
    always #5 clk_core = ~clk_core;
    always #5 apb_pclk = ~apb_pclk;

    integer length [0:CHAINS-1];
    integer parity [0:CHAINS-1];
    integer port [0:CHAINS-1];
    integer compared [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer first_mismatch [0:CHAINS-1];
    reg [31:0] sent [0:CHAINS-1];
    reg [31:0] expected [0:CHAINS-1];

    function [31:0] step;
        input [31:0] state;
        begin
            step = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        end
    endfunction

    reg [8*512-1:0] table_file;
    integer file;
    integer chain;
    integer fields;
    integer value_length;
    integer value_parity;
    integer value_port;
    integer cycle;
    integer longest;
    integer failed;
    reg     seen;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = -1;
            compared[chain] = 0;
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
            sent[chain] = 32'h1 + 32'h9E3779B9 * (chain + 1);
            expected[chain] = sent[chain];
        end

        // chain table from the netlist trace: index, length, parity, scan output
        if (!$value$plusargs("chains=%s", table_file)) begin
            $display("no chain table given");
            $finish;
        end
        file = $fopen(table_file, "r");
        if (file == 0) begin
            $display("chain table %0s cannot be read", table_file);
            $finish;
        end
        longest = 0;
        fields = $fscanf(file, "%d %d %d %d\n", chain, value_length, value_parity, value_port);
        while (fields == 4) begin
            length[chain] = value_length;
            parity[chain] = value_parity;
            port[chain] = value_port;
            if (value_length > longest)
                longest = value_length;
            fields = $fscanf(file, "%d %d %d %d\n", chain, value_length, value_parity, value_port);
        end
        $fclose(file);

        // shift: drive on the falling edge, sample the outputs there too
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            scan_in[chain] = sent[chain][0];
        for (cycle = 1; cycle <= longest + COMPARED; cycle = cycle + 1) begin
            @(negedge clk_core);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (length[chain] > 0 && cycle >= length[chain] && compared[chain] < COMPARED) begin
                    seen = scan_out[port[chain]];
                    if (seen !== (expected[chain][0] ^ parity[chain][0])) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (first_mismatch[chain] < 0)
                            first_mismatch[chain] = compared[chain];
                    end
                    compared[chain] = compared[chain] + 1;
                    expected[chain] = step(expected[chain]);
                end
                sent[chain] = step(sent[chain]);
                scan_in[chain] = sent[chain][0];
            end
        end

        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] > 0) begin
                $display("chain %0d: %0d bits compared after %0d shifts, %0d wrong, first wrong bit %0d",
                         chain, compared[chain], length[chain], mismatches[chain], first_mismatch[chain]);
                if (mismatches[chain] > 0 || compared[chain] < COMPARED)
                    failed = failed + 1;
            end
        end
        $display("chains not flushed: %0d", failed);
        $display("end of shift run");
        $finish;
    end

endmodule
