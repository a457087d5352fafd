`timescale 1ns/1ps

module kahala_demap_tb;

    // script operations, as written by tests/cases/gen_vectors.py
    localparam int RE_LIMIT    = 8'h01;
    localparam int WL_LIMIT    = 8'h02;
    localparam int WAIT_RE     = 8'h03;
    localparam int WAIT_WL     = 8'h04;
    localparam int WAIT_CORE   = 8'h05;
    localparam int WAIT_BLOCKS = 8'h06;
    localparam int WAIT_DONE   = 8'h07;
    localparam int APB_WRITE   = 8'h10;
    localparam int APB_READ    = 8'h11;
    localparam int APB_POLL    = 8'h12;
    localparam int CORE_RESET  = 8'h20;
    localparam int APB_RESET   = 8'h21;
    localparam int SOFT_RESET  = 8'h22;
    localparam int STAGE       = 8'h24;
    localparam int DQ_MODE     = 8'h30;
    localparam int RE_MODE     = 8'h31;
    localparam int WL_MODE     = 8'h32;
    localparam int RATE        = 8'h40;
    localparam int HOLD_CHECK  = 8'h41;
    localparam int RESET_LOADS = 8'h42;
    localparam int NO_GAP      = 8'h43;
    localparam int STALL       = 8'h44;
    localparam int STEADY      = 8'h45;
    localparam int SIZE        = 8'h70;
    localparam int END         = 8'h7F;

    localparam int MAX_RES     = 16384;
    localparam int MAX_LOADS   = 2048;
    localparam int MAX_BLOCKS  = 1024;
    localparam int MAX_BEATS   = 8192;
    localparam int MAX_SCRIPT  = 1024;
    localparam int MAX_PAIRS   = 4096;
    localparam int MAX_HOLDS   = 16;
    localparam int STALL_LIMIT = 40000;
    localparam int POLL_LIMIT  = 400;
    localparam int RESET_LATENCY = 3;
    localparam int SOFT_RESET_CYCLES = 12;

    // plusargs
    real   period_ns = 0.909;
    string test = "workload";
    int    seed = 1;
    bit    verbose = 1'b0;
    string folder;
    string case_files [10] = '{"script.hex", "re_a.hex", "re_b.hex", "loads.hex", "blocks_a.hex", "blocks_b.hex",
                               "beats_a.hex", "beats_b.hex", "pairs_a.hex", "pairs_b.hex"};

    // ports
    logic         clk_core = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         re_a_valid = 1'b0;
    wire          re_a_ready;
    logic [79:0]  re_a_data = '0;
    logic         re_b_valid = 1'b0;
    wire          re_b_ready;
    logic [79:0]  re_b_data = '0;
    logic         wl_valid = 1'b0;
    wire          wl_ready;
    logic         wl_carrier = 1'b0;
    logic         wl_first = 1'b0;
    logic [7:0]   wl_addr = '0;
    logic [127:0] wl_data = '0;
    wire          dq_valid;
    logic         dq_ready = 1'b0;
    wire  [127:0] dq_llr;
    wire  [15:0]  dq_tag;
    logic         apb_pclk = 1'b0;
    logic         apb_presetn = 1'b0;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [11:0]  apb_paddr = '0;
    logic [31:0]  apb_pwdata = '0;
    logic [3:0]   apb_pstrb = '0;
    logic [2:0]   apb_pprot = '0;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;
    wire  [15:0]  scan_out;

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

    // vectors
    logic [79:0]  re_a_mem    [0:MAX_RES-1];
    logic [79:0]  re_b_mem    [0:MAX_RES-1];
    logic [139:0] load_mem    [0:MAX_LOADS-1];
    logic [63:0]  block_a_mem [0:MAX_BLOCKS-1];
    logic [63:0]  block_b_mem [0:MAX_BLOCKS-1];
    logic [143:0] beat_a_mem  [0:MAX_BEATS-1];
    logic [143:0] beat_b_mem  [0:MAX_BEATS-1];
    logic [95:0]  script_mem  [0:MAX_SCRIPT-1];
    logic [59:0]  pair_a_mem  [0:MAX_PAIRS-1];
    logic [59:0]  pair_b_mem  [0:MAX_PAIRS-1];
    logic [127:0] seen_a_mem  [0:MAX_BEATS-1];
    logic [127:0] seen_b_mem  [0:MAX_BEATS-1];

    int re_total [2];
    int load_total;
    int block_total [2];
    int beat_total [2];
    int pair_total [2];
    longint watchdog_limit;

    // bench state
    bit     started = 1'b0;
    bit     failed = 1'b0;
    bit     stopped = 1'b0;
    bit     judging;
    longint cycle;
    longint idle_cycles;
    longint release_cycle;
    int     unsigned core_random;
    int     unsigned apb_random;

    int  re_count [2];
    int  re_limit [2];
    int  re_mode [2];
    int  re_probability [2];
    bit  re_offer [2];
    bit  re_fire [2];
    int  staged_re_limit [2];

    int  load_count;
    int  load_limit;
    int  load_mode;
    int  load_probability;
    bit  load_offer;
    bit  load_fire;
    int  staged_load_limit;
    int  reset_loads [2];
    int  reset_ready_drops [2];
    bit  reset_loads_armed [2];
    int  ready_low_run [2];
    int  ready_low_longest [2];

    int  dq_mode;
    int  dq_probability;
    int  dq_hold_left;
    bit  dq_fire;
    bit  dq_seen_valid;
    logic [127:0] dq_seen_llr;
    logic [15:0]  dq_seen_tag;

    int  core_reset_request;
    int  core_reset_left;
    int  core_reset_edges;
    int  core_reset_slot [2];
    bit  core_reset_done;

    int  next_block [2];
    int  optional_slot [2];
    int  received_blocks [2];
    int  received_beats [2];
    bit  in_block;
    bit  block_streaming;
    int  block_carrier;
    int  block_index;
    int  block_offset;
    int  pair_next [2];

    bit     rate_armed [2];
    int     rate_symbols [2];
    int     rate_start [2];
    int     rate_end [2];
    longint rate_t0 [2];
    longint rate_t1 [2];
    bit     rate_starved [2];

    bit     steady_armed [2];
    int     steady_first [2];
    int     steady_last [2];
    int     steady_spacing [2];
    longint steady_previous [2];

    int  hold_load [MAX_HOLDS];
    int  hold_carrier [MAX_HOLDS];
    int  hold_count [MAX_HOLDS];
    int  holds;
    int  gap_index [2];
    bit  gap_seen [2];

    bit  apb_synced;

    // clocks
    initial begin : core_clock
        real high;
        real low;
        void'($value$plusargs("period_ns=%f", period_ns));
        high = $floor(period_ns * 500.0) / 1000.0;
        low = period_ns - high;
        forever begin
            #(low) clk_core = 1'b1;
            #(high) clk_core = 1'b0;
        end
    end

    initial begin : apb_clock
        #3.3;
        forever #5.0 apb_pclk = ~apb_pclk;
    end

    // bench tasks
    function automatic int unsigned next_random(inout int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic string carrier_name(int carrier);
        return carrier == 0 ? "A" : "B";
    endfunction

    // $finish ends the run only after the current time step, so later checks must not print over the first reason
    task automatic fail(string reason);
        if (!failed)
            $display("BENCH FAIL %s (test %s, core cycle %0d, %.1f ns)", reason, test, cycle, $realtime);
        failed = 1'b1;
        stopped = 1'b1;
        $finish;
    endtask

    function automatic logic [79:0] re_word(int carrier, int index);
        return carrier == 0 ? re_a_mem[index] : re_b_mem[index];
    endfunction

    function automatic logic [63:0] block_word(int carrier, int index);
        return carrier == 0 ? block_a_mem[index] : block_b_mem[index];
    endfunction

    function automatic logic [143:0] beat_word(int carrier, int index);
        return carrier == 0 ? beat_a_mem[index] : beat_b_mem[index];
    endfunction

    function automatic int block_slot(int carrier, int index);
        logic [63:0] word = block_word(carrier, index);
        return int'(word[63:48]);
    endfunction

    function automatic int block_start(int carrier, int index);
        logic [63:0] word = block_word(carrier, index);
        return int'(word[47:24]);
    endfunction

    function automatic int block_beats(int carrier, int index);
        logic [63:0] word = block_word(carrier, index);
        return int'(word[23:8]);
    endfunction

    function automatic bit optional_block(int carrier, int index);
        return block_slot(carrier, index) < optional_slot[carrier];
    endfunction

    function automatic bit carrier_done(int carrier);
        if (next_block[carrier] >= block_total[carrier])
            return 1'b1;
        return optional_block(carrier, block_total[carrier] - 1);
    endfunction

    function automatic logic [59:0] pair_word(int carrier, int index);
        return carrier == 0 ? pair_a_mem[index] : pair_b_mem[index];
    endfunction

    function automatic logic [127:0] seen_word(int carrier, int index);
        return carrier == 0 ? seen_a_mem[index] : seen_b_mem[index];
    endfunction

    function automatic int lane_value(logic [127:0] llr, int lane);
        logic signed [7:0] value = llr[8*lane +: 8];
        return int'(value);
    endfunction

    // the cases lie beside the bench's own folder, since a run starts from the project's root and a patched
    // copy of the bench must read the vectors generated in that copy
    function automatic string case_root();
        string path = `__FILE__;
        int slashes = 0;
        for (int k = path.len() - 1; k >= 0; k--)
            if (path[k] == "/") begin
                slashes++;
                if (slashes == 2)
                    return {path.substr(0, k), "tests/cases/"};
            end
        return "tests/cases/";
    endfunction

    function automatic bit readable(string name);
        int handle = $fopen(name, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    function automatic string describe(logic [15:0] tag, logic [127:0] llr);
        return $sformatf("tag 0x%04x (carrier %0d first %0d last %0d valid %0d cb %0d parity %0d) llr 0x%032x",
                         tag, tag[0], tag[1], tag[2], tag[7:3], tag[14:8], tag[15], llr);
    endfunction

    // scoreboard
    task automatic take_beat(logic [127:0] llr, logic [15:0] tag);
        int carrier = int'(tag[0]);
        int index;
        int beat;
        logic [143:0] expected;

        for (int lane = 0; lane < 16; lane++)
            if (llr[8*lane +: 8] == 8'h80)
                fail($sformatf("LLR -128 in lane %0d of %s", lane, describe(tag, llr)));

        if (in_block) begin
            if (carrier != block_carrier) begin
                fail($sformatf("beat of carrier %s inside block %0d of %s after %0d of its %0d beats: %s", carrier_name(carrier),
                               block_index, carrier_name(block_carrier), block_offset, block_beats(block_carrier, block_index),
                               describe(tag, llr)));
                return;
            end
        end else begin
            index = next_block[carrier];
            if (index >= block_total[carrier]) begin
                fail($sformatf("extra beat after the last expected block of %s: %s", carrier_name(carrier), describe(tag, llr)));
                return;
            end
            if (optional_block(carrier, index) && beat_word(carrier, block_start(carrier, index)) != {tag, llr}) begin
                // blocks completed ahead of a reset drain in order, so a missing one means the rest were dropped too
                while (index < block_total[carrier] && optional_block(carrier, index))
                    index++;
                if (index >= block_total[carrier]) begin
                    fail($sformatf("extra beat after a reset of %s: %s", carrier_name(carrier), describe(tag, llr)));
                    return;
                end
            end
            in_block = 1'b1;
            block_streaming = dq_mode == 0;
            block_carrier = carrier;
            block_index = index;
            block_offset = 0;
        end

        beat = block_start(carrier, block_index) + block_offset;
        check_pairs(carrier, beat, llr);
        if (failed)
            return;

        expected = beat_word(carrier, beat);
        if (expected != {tag, llr}) begin
            $display("expected %s", describe(expected[143:128], expected[127:0]));
            $display("observed %s", describe(tag, llr));
            fail($sformatf("beat %0d of block %0d of %s (slot %0d) differs", block_offset, block_index,
                           carrier_name(carrier), block_slot(carrier, block_index)));
            return;
        end

        received_beats[carrier]++;
        block_offset++;
        if (block_offset == block_beats(carrier, block_index)) begin
            in_block = 1'b0;
            next_block[carrier] = block_index + 1;
            received_blocks[carrier]++;
            if (verbose)
                $display("block %0d of %s done at core cycle %0d", block_index, carrier_name(carrier), cycle);
        end
    endtask

    // LLR(-x) = -LLR(x) at the demapper, for pairs of LLRs whose terms are exact negations under one scale
    // the descrambler negates exactly, so the two lanes must be opposite where their scrambling bits agree and
    // equal where they differ, and the pairs come sorted by their later beat
    task automatic check_pairs(int carrier, int index, logic [127:0] llr);
        logic [59:0] pair;
        int first_beat;
        int first_lane;
        int second_beat;
        int second_lane;
        int first;
        int second;
        int expected;

        if (carrier == 0)
            seen_a_mem[index] = llr;
        else
            seen_b_mem[index] = llr;
        while (pair_next[carrier] < pair_total[carrier]) begin
            pair = pair_word(carrier, pair_next[carrier]);
            first_beat = int'(pair[59:36]);
            first_lane = int'(pair[35:32]);
            second_beat = int'(pair[31:8]);
            second_lane = int'(pair[7:4]);
            if (second_beat > index)
                return;
            if (second_beat < index) begin
                fail($sformatf("symmetry pair %0d of %s passed unchecked at beat %0d", pair_next[carrier], carrier_name(carrier), second_beat));
                return;
            end
            first = lane_value(seen_word(carrier, first_beat), first_lane);
            second = lane_value(llr, second_lane);
            expected = pair[0] ? -first : first;
            if (second != expected) begin
                fail($sformatf("LLR(-x) = -LLR(x) fails at the demapper of %s: lane %0d of beat %0d is %0d, so lane %0d of beat %0d should be %0d, not %0d%s",
                               carrier_name(carrier), first_lane, first_beat, first, second_lane, second_beat, expected, second,
                               pair[0] ? "" : " (the descrambler negates one of them)"));
                return;
            end
            pair_next[carrier]++;
        end
    endtask

    task automatic mark_optional(int carrier, int slot);
        if (slot > optional_slot[carrier])
            optional_slot[carrier] = slot;
    endtask

    // stream bookkeeping
    task automatic accept_re(int carrier, int index);
        if (rate_armed[carrier]) begin
            if (index == rate_start[carrier])
                rate_t0[carrier] = cycle;
            if (index == rate_end[carrier])
                rate_t1[carrier] = cycle;
        end

        // the carrier clock's edges are evenly spaced, so a full FIFO takes REs at an even pace
        if (steady_armed[carrier] && index >= steady_first[carrier] && index <= steady_last[carrier]) begin
            if (index > steady_first[carrier] && cycle - steady_previous[carrier] != steady_spacing[carrier])
                fail($sformatf("RE %0d of %s was taken %0d core cycles after the one before, not %0d (steady window from RE %0d)",
                               index, carrier_name(carrier), cycle - steady_previous[carrier], steady_spacing[carrier],
                               steady_first[carrier]));
            steady_previous[carrier] = cycle;
            if (index == steady_last[carrier])
                steady_armed[carrier] = 1'b0;
        end
    endtask

    task automatic accept_load(int index);
        for (int k = 0; k < holds; k++)
            if (hold_load[k] == index && re_count[hold_carrier[k]] < hold_count[k])
                fail($sformatf("load %0d taken after only %0d REs of %s, before RE %0d closed the slot",
                               index, re_count[hold_carrier[k]], carrier_name(hold_carrier[k]), hold_count[k] - 1));
    endtask

    function automatic bit chance(int probability);
        return (next_random(core_random) & 32'hFF) < probability;
    endfunction

    function automatic logic [79:0] noise80();
        logic [95:0] bits = {next_random(core_random), next_random(core_random), next_random(core_random)};
        return bits[79:0];
    endfunction

    // core side, driven and sampled at the falling edge
    always @(negedge clk_core) begin
        if (started && !stopped)
            core_step();
    end

    task automatic core_step();
        bit ready [2];
        logic [139:0] load;
        int carrier;

        cycle++;
        idle_cycles++;
        if (watchdog_limit > 0 && cycle > watchdog_limit)
            fail("watchdog: the run is over its cycle budget");
        if (idle_cycles > STALL_LIMIT)
            fail($sformatf("watchdog: nothing moved for %0d core cycles (REs %0d/%0d, %0d/%0d, loads %0d/%0d, blocks %0d/%0d, %0d/%0d)",
                           STALL_LIMIT, re_count[0], re_total[0], re_count[1], re_total[1], load_count, load_total,
                           next_block[0], block_total[0], next_block[1], block_total[1]));

        // transfers at the rising edge just passed
        for (int c = 0; c < 2; c++)
            if (re_fire[c]) begin
                accept_re(c, re_count[c]);
                re_count[c]++;
                re_offer[c] = 1'b0;
                idle_cycles = 0;
            end
        if (load_fire) begin
            accept_load(load_count);
            load_count++;
            load_offer = 1'b0;
            idle_cycles = 0;
        end
        if (dq_fire) begin
            take_beat(dq_seen_llr, dq_seen_tag);
            idle_cycles = 0;
        end

        // core reset
        if (core_reset_left > 0) begin
            core_reset_edges++;
            core_reset_left--;
            if (core_reset_left == 0) begin
                rst_core_n = 1'b1;
                for (int c = 0; c < 2; c++)
                    if (staged_re_limit[c] >= 0) begin
                        re_limit[c] = staged_re_limit[c];
                        staged_re_limit[c] = -1;
                    end
                if (staged_load_limit >= 0) begin
                    load_limit = staged_load_limit;
                    staged_load_limit = -1;
                end
                if (!judging)
                    release_cycle = cycle;
                judging = 1'b1;
                core_reset_done = 1'b1;
                dq_seen_valid = 1'b0;
            end
        end else if (core_reset_request > 0) begin
            rst_core_n = 1'b0;
            core_reset_left = core_reset_request;
            core_reset_request = 0;
            core_reset_edges = 0;
            core_reset_done = 1'b0;
            if (judging) begin
                // a block cut by the reset never completes
                in_block = 1'b0;
                for (int c = 0; c < 2; c++)
                    mark_optional(c, core_reset_slot[c]);
            end
        end
        // the reset pin is registered at the pins like the other inputs, so the readies fall a few cycles into the reset
        if (!rst_core_n && core_reset_edges >= RESET_LATENCY + 1) begin
            if (re_a_ready || re_b_ready || wl_ready)
                fail($sformatf("a ready is high during rst_core_n (re_a %0d re_b %0d wl %0d)", re_a_ready, re_b_ready, wl_ready));
            if (dq_valid)
                fail("dq_valid is high during rst_core_n");
        end

        // the drain reads one word per core cycle, so a block leaves without a gap while the decoder is always ready
        if (dq_mode != 0)
            block_streaming = 1'b0;
        if (judging && rst_core_n && in_block && block_streaming && dq_ready && !dq_valid)
            fail($sformatf("gap after beat %0d of block %0d of %s with dq_ready high", block_offset,
                           block_index, carrier_name(block_carrier)));

        // RE streams
        ready[0] = re_a_ready;
        ready[1] = re_b_ready;
        for (int c = 0; c < 2; c++) begin
            ready_low_run[c] = ready[c] ? 0 : ready_low_run[c] + 1;
            if (ready_low_run[c] > ready_low_longest[c])
                ready_low_longest[c] = ready_low_run[c];
        end
        for (int c = 0; c < 2; c++) begin
            if (!re_offer[c] && re_count[c] < re_limit[c] && re_count[c] < re_total[c])
                re_offer[c] = re_mode[c] == 0 || chance(re_probability[c]);
            if (gap_index[c] >= 0 && re_count[c] == gap_index[c] && re_limit[c] <= gap_index[c])
                gap_seen[c] = 1'b1;
            if (rate_armed[c] && rate_t0[c] >= 0 && rate_t1[c] < 0 && !re_offer[c])
                rate_starved[c] = 1'b1;
            if (steady_armed[c] && re_count[c] > steady_first[c] && !re_offer[c])
                fail($sformatf("the RE input of %s was not offered on every cycle of the steady window", carrier_name(c)));
        end
        re_a_valid = re_offer[0];
        re_a_data = re_offer[0] ? re_word(0, re_count[0]) : noise80();
        re_b_valid = re_offer[1];
        re_b_data = re_offer[1] ? re_word(1, re_count[1]) : noise80();
        for (int c = 0; c < 2; c++)
            re_fire[c] = re_offer[c] && ready[c];

        // weight loads
        if (!load_offer && load_count < load_limit && load_count < load_total)
            load_offer = load_mode == 0 || chance(load_probability);
        load = load_offer ? load_mem[load_count] : {noise80(), noise80()};
        wl_valid = load_offer;
        wl_carrier = load[137];
        wl_first = load[136];
        wl_addr = load[135:128];
        wl_data = load[127:0];
        load_fire = load_offer && wl_ready;
        if (load_fire) begin
            carrier = int'(load[137]);
            if (reset_loads_armed[carrier] && !ready[carrier] && !re_offer[carrier] && rst_core_n)
                reset_loads[carrier]++;
        end
        for (int c = 0; c < 2; c++)
            if (reset_loads_armed[c] && !ready[c] && !re_offer[c] && rst_core_n && !wl_ready)
                reset_ready_drops[c]++;

        // decoder queue
        if (judging && rst_core_n && dq_seen_valid && !dq_ready)
            if (!dq_valid || dq_llr != dq_seen_llr || dq_tag != dq_seen_tag)
                fail($sformatf("the decoder-queue beat changed while dq_ready was low: was %s, now valid %0d %s",
                               describe(dq_seen_tag, dq_seen_llr), dq_valid, describe(dq_tag, dq_llr)));
        dq_seen_valid = judging && rst_core_n && dq_valid;
        dq_seen_llr = dq_llr;
        dq_seen_tag = dq_tag;
        case (dq_mode)
            0: dq_ready = 1'b1;
            1: begin
                if (dq_hold_left > 0) begin
                    dq_hold_left--;
                    dq_ready = 1'b0;
                end else begin
                    dq_ready = chance(dq_probability);
                    if ((next_random(core_random) & 32'h1FF) == 0)
                        dq_hold_left = int'(next_random(core_random) & 32'h7F);
                end
            end
            default: dq_ready = 1'b0;
        endcase
        dq_fire = dq_seen_valid && dq_ready;
    endtask

    // APB master, driven and sampled at the falling edge of apb_pclk
    task automatic apb_sync();
        if (!apb_synced)
            @(negedge apb_pclk);
        apb_synced = 1'b1;
    endtask

    task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobes,
                                output logic [31:0] read_data, output bit error, output int waits);
        apb_sync();
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write ? data : next_random(apb_random);
        apb_pstrb = write ? strobes : 4'd0;
        apb_pprot = 3'(next_random(apb_random));
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        waits = 0;
        while (apb_pready !== 1'b1) begin
            @(negedge apb_pclk);
            waits++;
            if (waits > 5000)
                fail($sformatf("APB access to 0x%03x never completes", address));
        end
        read_data = apb_prdata;
        error = apb_pslverr;
        @(negedge apb_pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        idle_cycles = 0;
    endtask

    task automatic apb_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes, int wait_rule, bit expect_error);
        logic [31:0] read_data;
        bit error;
        int waits;
        apb_transfer(1'b1, address, data, strobes, read_data, error, waits);
        if (error != expect_error)
            fail($sformatf("APB write 0x%08x to 0x%03x: pslverr %0d, expected %0d", data, address, error, expect_error));
        if (wait_rule == 1 && waits != 0)
            fail($sformatf("APB write to 0x%03x took %0d wait states, expected none", address, waits));
        if (wait_rule == 2 && waits == 0)
            fail($sformatf("APB write to 0x%03x during a pending commit took no wait state", address));
    endtask

    task automatic apb_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, bit expect_error);
        logic [31:0] read_data;
        bit error;
        int waits;
        apb_transfer(1'b0, address, 32'd0, 4'd0, read_data, error, waits);
        if (error != expect_error)
            fail($sformatf("APB read of 0x%03x: pslverr %0d, expected %0d", address, error, expect_error));
        if (!expect_error && (read_data & mask) != (expected & mask))
            fail($sformatf("APB read of 0x%03x gave 0x%08x, expected 0x%08x under mask 0x%08x", address, read_data, expected, mask));
    endtask

    task automatic apb_poll(logic [11:0] address, logic [31:0] value, logic [31:0] mask);
        logic [31:0] read_data;
        bit error;
        int waits;
        for (int k = 0; k < POLL_LIMIT; k++) begin
            apb_transfer(1'b0, address, 32'd0, 4'd0, read_data, error, waits);
            if (error)
                fail($sformatf("APB poll of 0x%03x: pslverr", address));
            if ((read_data & mask) == value)
                return;
        end
        fail($sformatf("APB poll of 0x%03x: 0x%08x never seen under mask 0x%08x, last read 0x%08x", address, value, mask, read_data));
    endtask

    task automatic core_wait();
        @(posedge clk_core);
        apb_synced = 1'b0;
    endtask

    // the RE input of a carrier must stop taking offered REs for cycles in a row, within limit core cycles
    task automatic wait_stall(int carrier, int cycles, int limit);
        int still = 0;
        int count;
        for (int k = 0; k < limit && still < cycles && !stopped; k++) begin
            count = re_count[carrier];
            core_wait();
            if (re_count[carrier] == count && re_offer[carrier])
                still++;
            else
                still = 0;
        end
        if (still < cycles)
            fail($sformatf("the RE input of %s never stopped for %0d core cycles within %0d, at RE %0d of %0d offered",
                           carrier_name(carrier), cycles, limit, re_count[carrier], re_limit[carrier]));
    endtask

    function automatic string ready_state(int carrier);
        return $sformatf("re_%s_ready low for the last %0d core cycles", carrier == 0 ? "a" : "b", ready_low_run[carrier]);
    endfunction

    // waits with a limit in core cycles, none at 0
    task automatic wait_res(int carrier, int count, int limit);
        for (int k = 0; re_count[carrier] < count; k++) begin
            if (limit > 0 && k == limit) begin
                fail($sformatf("only %0d of %0d REs of %s were taken within %0d core cycles (%s)", re_count[carrier], count,
                               carrier_name(carrier), limit, ready_state(carrier)));
                return;
            end
            core_wait();
        end
    endtask

    task automatic wait_loads(int count, int limit);
        for (int k = 0; load_count < count; k++) begin
            if (limit > 0 && k == limit) begin
                fail($sformatf("only %0d of %0d loads were taken within %0d core cycles", load_count, count, limit));
                return;
            end
            core_wait();
        end
    endtask

    task automatic wait_blocks(int carrier, int count, int limit);
        for (int k = 0; next_block[carrier] < count; k++) begin
            if (limit > 0 && k == limit) begin
                fail($sformatf("only %0d of %0d blocks of %s left the decoder queue within %0d core cycles (%0d of %0d REs taken, %s)",
                               next_block[carrier], count, carrier_name(carrier), limit, re_count[carrier], re_limit[carrier],
                               ready_state(carrier)));
                return;
            end
            core_wait();
        end
    endtask

    task automatic core_reset(int cycles);
        core_reset_request = cycles;
        core_wait();
        while (!core_reset_done || core_reset_request > 0)
            core_wait();
    endtask

    // end of run
    task automatic finish_run();
        longint rate;
        while (!carrier_done(0) || !carrier_done(1) || in_block)
            core_wait();
        for (int k = 0; k < 200; k++)
            core_wait();
        if (in_block)
            fail($sformatf("block %0d of %s stopped after %0d beats", block_index, carrier_name(block_carrier), block_offset));
        for (int c = 0; c < 2; c++) begin
            if (!carrier_done(c))
                fail($sformatf("only %0d of %0d blocks of %s arrived", next_block[c], block_total[c], carrier_name(c)));
            if (re_count[c] != re_total[c])
                fail($sformatf("only %0d of %0d REs of %s were taken", re_count[c], re_total[c], carrier_name(c)));
            if (gap_seen[c])
                fail($sformatf("the RE stream of %s waited at RE %0d, so the slots did not follow back to back", carrier_name(c), gap_index[c]));
        end
        if (load_count != load_total)
            fail($sformatf("only %0d of %0d loads were taken", load_count, load_total));
        for (int c = 0; c < 2; c++)
            if (pair_next[c] != pair_total[c])
                fail($sformatf("only %0d of %0d symmetry pairs of %s were checked", pair_next[c], pair_total[c], carrier_name(c)));
        for (int c = 0; c < 2; c++)
            if (rate_armed[c]) begin
                if (rate_t0[c] < 0 || rate_t1[c] <= rate_t0[c])
                    fail($sformatf("rate window of %s never closed", carrier_name(c)));
                if (rate_starved[c])
                    fail($sformatf("the RE input of %s was not offered on every cycle of the rate window", carrier_name(c)));
                rate = (longint'(rate_symbols[c]) * 1000000 * (c == 0 ? 2 : 4)) / (rate_t1[c] - rate_t0[c]);
                $display("FIGURE demap_rate_%s %0d.%06d", c == 0 ? "a" : "b", rate / 1000000, rate % 1000000);
                if (rate > 1000000)
                    fail($sformatf("carrier %s demaps more than one layer-symbol per carrier cycle", carrier_name(c)));
            end
        for (int c = 0; c < 2; c++)
            if (steady_armed[c])
                fail($sformatf("steady window of %s never closed", carrier_name(c)));
        $display("FIGURE cycles %0d", cycle - release_cycle);
        $display("blocks %0d of A and %0d of B, beats %0d and %0d", received_blocks[0], received_blocks[1],
                 received_beats[0], received_beats[1]);
        if (pair_total[0] + pair_total[1] > 0)
            $display("symmetry pairs %0d of A and %0d of B", pair_next[0], pair_next[1]);
        if (!failed)
            $display("BENCH PASS");
        stopped = 1'b1;
        $finish;
    endtask

    // script
    task automatic run_command(int position);
        logic [95:0] word = script_mem[position];
        int op = int'(word[95:88]);
        int a = int'(word[87:64]);
        int unsigned b = word[63:32];
        int unsigned c = word[31:0];

        if (verbose)
            $display("script %0d op %02x a %06x b %08x c %08x at core cycle %0d", position, op, a, b, c, cycle);
        case (op)
            SIZE: ;
            RE_LIMIT: re_limit[a] = int'(b);
            WL_LIMIT: load_limit = int'(b);
            WAIT_RE: wait_res(a, int'(b), int'(c));
            WAIT_WL: wait_loads(int'(b), int'(c));
            WAIT_CORE: repeat (b) core_wait();
            WAIT_BLOCKS: wait_blocks(a, int'(b), int'(c));
            WAIT_DONE: begin
                while (!carrier_done(0) || !carrier_done(1) || in_block)
                    core_wait();
                repeat (64) core_wait();
            end
            APB_WRITE: apb_write(a[11:0], b, a[15:12], (a >> 16) & 3, a[18]);
            APB_READ: apb_read(a[11:0], b, c, a[18]);
            APB_POLL: apb_poll(a[11:0], b, c);
            CORE_RESET: begin
                core_reset_slot[0] = int'(c & 16'hFFFF);
                core_reset_slot[1] = int'(c >> 16);
                core_reset(int'(b));
            end
            APB_RESET: begin
                apb_sync();
                apb_presetn = 1'b0;
                repeat (b) @(negedge apb_pclk);
                apb_presetn = 1'b1;
            end
            SOFT_RESET: begin
                // c is the first RE of the next whole slot, or all ones for a carrier held between slots
                if (c != 32'hFFFFFFFF && re_count[a] + 40 > int'(c))
                    fail($sformatf("soft reset of %s came at RE %0d, too close to RE %0d that starts slot %0d",
                                   carrier_name(a), re_count[a], c, b));
                mark_optional(a, int'(b));
                ready_low_longest[a] = 0;
                apb_write(a == 0 ? 12'h000 : 12'h040, 32'h2, 4'hF, 0, 1'b0);
                if (c != 32'hFFFFFFFF && re_count[a] + 16 > int'(c))
                    fail($sformatf("soft reset of %s ended its APB write at RE %0d, too close to RE %0d that starts slot %0d",
                                   carrier_name(a), re_count[a], c, b));
                for (int k = 0; k < 64 && ready_low_longest[a] < SOFT_RESET_CYCLES; k++)
                    core_wait();
                if (ready_low_longest[a] < SOFT_RESET_CYCLES)
                    fail($sformatf("re_%s_ready was never low for the %0d core cycles of a soft reset (longest %0d)",
                                   a == 0 ? "a" : "b", SOFT_RESET_CYCLES, ready_low_longest[a]));
            end
            STAGE: begin
                if (a < 2)
                    staged_re_limit[a] = int'(b);
                else
                    staged_load_limit = int'(b);
            end
            DQ_MODE: begin
                dq_mode = a;
                dq_probability = int'(b);
            end
            RE_MODE: begin
                re_mode[a] = int'(b);
                re_probability[a] = int'(c);
            end
            WL_MODE: begin
                load_mode = int'(b);
                load_probability = int'(c);
            end
            RATE: begin
                rate_armed[a & 1] = 1'b1;
                rate_symbols[a & 1] = a >> 1;
                rate_start[a & 1] = int'(b);
                rate_end[a & 1] = int'(c);
            end
            HOLD_CHECK: begin
                if (holds == MAX_HOLDS)
                    fail("too many hold checks in the script");
                hold_carrier[holds] = a;
                hold_load[holds] = int'(b);
                hold_count[holds] = int'(c);
                holds++;
            end
            RESET_LOADS: begin
                if (b == 0) begin
                    reset_loads[a] = 0;
                    reset_ready_drops[a] = 0;
                    reset_loads_armed[a] = 1'b1;
                end else begin
                    reset_loads_armed[a] = 1'b0;
                    if (reset_loads[a] == 0)
                        fail($sformatf("no load of %s was taken while %s was in soft reset", carrier_name(a), carrier_name(a)));
                    if (reset_ready_drops[a] != 0)
                        fail($sformatf("wl_ready was low for %0d core cycles of the soft reset of %s", reset_ready_drops[a], carrier_name(a)));
                end
            end
            NO_GAP: gap_index[a] = int'(b);
            STALL: wait_stall(a, int'(b), int'(c));
            STEADY: begin
                if (steady_armed[a & 1])
                    fail($sformatf("a steady window of %s opens inside another", carrier_name(a & 1)));
                steady_armed[a & 1] = 1'b1;
                steady_spacing[a & 1] = a >> 1;
                steady_first[a & 1] = int'(b);
                steady_last[a & 1] = int'(c);
                steady_previous[a & 1] = -1;
            end
            END: finish_run();
            default: fail($sformatf("unknown script operation 0x%02x at line %0d", op, position));
        endcase
    endtask

    initial begin : script
        logic [95:0] word;

        started = 1'b0;
        failed = 1'b0;
        stopped = 1'b0;
        judging = 1'b0;
        cycle = 0;
        idle_cycles = 0;
        release_cycle = 0;
        for (int c = 0; c < 2; c++) begin
            re_total[c] = 0;
            block_total[c] = 0;
            beat_total[c] = 0;
            pair_total[c] = 0;
            pair_next[c] = 0;
            re_count[c] = 0;
            re_limit[c] = 0;
            re_mode[c] = 0;
            re_probability[c] = 256;
            re_offer[c] = 1'b0;
            re_fire[c] = 1'b0;
            staged_re_limit[c] = -1;
            reset_loads[c] = 0;
            reset_ready_drops[c] = 0;
            reset_loads_armed[c] = 1'b0;
            ready_low_run[c] = 0;
            ready_low_longest[c] = 0;
            core_reset_slot[c] = 0;
            next_block[c] = 0;
            optional_slot[c] = 0;
            received_blocks[c] = 0;
            received_beats[c] = 0;
            rate_armed[c] = 1'b0;
            rate_symbols[c] = 0;
            rate_start[c] = 0;
            rate_end[c] = 0;
            rate_t0[c] = -1;
            rate_t1[c] = -1;
            rate_starved[c] = 1'b0;
            steady_armed[c] = 1'b0;
            steady_first[c] = 0;
            steady_last[c] = 0;
            steady_spacing[c] = 0;
            steady_previous[c] = -1;
            gap_index[c] = -1;
            gap_seen[c] = 1'b0;
        end
        load_total = 0;
        watchdog_limit = 0;
        load_count = 0;
        load_limit = 0;
        load_mode = 0;
        load_probability = 256;
        load_offer = 1'b0;
        load_fire = 1'b0;
        staged_load_limit = -1;
        dq_mode = 0;
        dq_probability = 256;
        dq_hold_left = 0;
        dq_fire = 1'b0;
        dq_seen_valid = 1'b0;
        dq_seen_llr = '0;
        dq_seen_tag = '0;
        core_reset_request = 0;
        core_reset_left = 0;
        core_reset_edges = 0;
        core_reset_done = 1'b0;
        in_block = 1'b0;
        block_streaming = 1'b0;
        block_carrier = 0;
        block_index = 0;
        block_offset = 0;
        holds = 0;
        apb_synced = 1'b0;

        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        verbose = $test$plusargs("verbose");
        core_random = 32'h9E3779B9 ^ (seed * 32'h01000193);
        apb_random = 32'h85EBCA6B ^ (seed * 32'h0100_0193 + 1);
        if (core_random == 0)
            core_random = 1;
        if (apb_random == 0)
            apb_random = 1;

        folder = {case_root(), test, "/"};
        foreach (case_files[k])
            if (!readable({folder, case_files[k]}))
                fail({"no file ", folder, case_files[k]});
        for (int k = 0; k < MAX_SCRIPT; k++)
            script_mem[k] = '0;
        $readmemh({folder, "script.hex"}, script_mem);
        $readmemh({folder, "re_a.hex"}, re_a_mem);
        $readmemh({folder, "re_b.hex"}, re_b_mem);
        $readmemh({folder, "loads.hex"}, load_mem);
        $readmemh({folder, "blocks_a.hex"}, block_a_mem);
        $readmemh({folder, "blocks_b.hex"}, block_b_mem);
        $readmemh({folder, "beats_a.hex"}, beat_a_mem);
        $readmemh({folder, "beats_b.hex"}, beat_b_mem);
        $readmemh({folder, "pairs_a.hex"}, pair_a_mem);
        $readmemh({folder, "pairs_b.hex"}, pair_b_mem);
        for (int k = 0; k < MAX_SCRIPT; k++) begin
            word = script_mem[k];
            if (word[95:88] == SIZE[7:0])
                case (int'(word[87:64]))
                    0: re_total[0] = int'(word[63:32]);
                    1: re_total[1] = int'(word[63:32]);
                    2: load_total = int'(word[63:32]);
                    3: block_total[0] = int'(word[63:32]);
                    4: block_total[1] = int'(word[63:32]);
                    5: beat_total[0] = int'(word[63:32]);
                    6: beat_total[1] = int'(word[63:32]);
                    7: watchdog_limit = longint'(word[63:32]);
                    8: pair_total[0] = int'(word[63:32]);
                    9: pair_total[1] = int'(word[63:32]);
                    default: ;
                endcase
        end
        if (script_mem[0][95:88] != SIZE[7:0])
            fail({"no script for test ", test, " in ", folder});

        // both resets at the start
        started = 1'b1;
        core_reset_request = 24;
        apb_sync();
        apb_presetn = 1'b0;
        repeat (4) @(negedge apb_pclk);
        apb_presetn = 1'b1;
        repeat (2) @(negedge apb_pclk);
        while (!core_reset_done)
            core_wait();

        for (int k = 0; k < MAX_SCRIPT && !stopped; k++)
            run_command(k);
        if (!stopped)
            fail("the script has no end");
    end

endmodule
