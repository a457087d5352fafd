module kd_apb_regs (
    input  wire        apb_pclk,
    input  wire        apb_presetn,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    input  wire [3:0]  apb_pstrb,
    input  wire [2:0]  apb_pprot,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,

    input  wire        clk_core,
    input  wire        rst_core,

    output reg  [1:0]  cfg_a_qm,
    output reg         cfg_a_layers,
    output reg  [30:0] cfg_a_cinit,
    output reg  [6:0]  cfg_a_cb_count,
    output reg  [13:0] cfg_a_e_small,
    output reg  [13:0] cfg_a_e_large,
    output reg  [6:0]  cfg_a_n_small,

    output reg  [1:0]  cfg_b_qm,
    output reg         cfg_b_layers,
    output reg  [30:0] cfg_b_cinit,
    output reg  [6:0]  cfg_b_cb_count,
    output reg  [13:0] cfg_b_e_small,
    output reg  [13:0] cfg_b_e_large,
    output reg  [6:0]  cfg_b_n_small,

    output wire        srst_req_a,
    output wire        srst_req_b,
    input  wire        srst_ack_a,
    input  wire        srst_ack_b,

    input  wire [15:0] blocks_a,
    input  wire [15:0] blocks_b,
    input  wire [15:0] discarded_a,
    input  wire [15:0] dropped_a,
    input  wire [15:0] discarded_b,
    input  wire [15:0] dropped_b,
    input  wire [7:0]  free_pages,
    input  wire        active_a,
    input  wire        active_b,
    input  wire        in_reset_a,
    input  wire        in_reset_b,
    input  wire [2:0]  queued
);

    localparam [31:0] ID_VALUE = 32'h4B44_0100;

    localparam [9:0] WORD_CTRL_A     = 10'h000;
    localparam [9:0] WORD_MOD_A      = 10'h001;
    localparam [9:0] WORD_CINIT_A    = 10'h002;
    localparam [9:0] WORD_CB_SIZE_A  = 10'h003;
    localparam [9:0] WORD_CB_COUNT_A = 10'h004;
    localparam [9:0] WORD_BLOCKS_A   = 10'h008;
    localparam [9:0] WORD_ERRORS_A   = 10'h009;
    localparam [9:0] WORD_CTRL_B     = 10'h010;
    localparam [9:0] WORD_MOD_B      = 10'h011;
    localparam [9:0] WORD_CINIT_B    = 10'h012;
    localparam [9:0] WORD_CB_SIZE_B  = 10'h013;
    localparam [9:0] WORD_CB_COUNT_B = 10'h014;
    localparam [9:0] WORD_BLOCKS_B   = 10'h018;
    localparam [9:0] WORD_ERRORS_B   = 10'h019;
    localparam [9:0] WORD_ID         = 10'h020;
    localparam [9:0] WORD_STATUS     = 10'h021;

    wire [9:0] word_address = apb_paddr[11:2];

    reg         apb_reset;

    reg  [1:0]  shadow_a_qm;
    reg         shadow_a_layers;
    reg  [30:0] shadow_a_cinit;
    reg  [6:0]  shadow_a_cb_count;
    reg  [13:0] shadow_a_e_small;
    reg  [13:0] shadow_a_e_large;
    reg  [6:0]  shadow_a_n_small;

    reg  [1:0]  shadow_b_qm;
    reg         shadow_b_layers;
    reg  [30:0] shadow_b_cinit;
    reg  [6:0]  shadow_b_cb_count;
    reg  [13:0] shadow_b_e_small;
    reg  [13:0] shadow_b_e_large;
    reg  [6:0]  shadow_b_n_small;

    reg         commit_request_a;
    reg         commit_request_b;
    wire        commit_ack_seen_a;
    wire        commit_ack_seen_b;
    wire        commit_pending_a;
    wire        commit_pending_b;
    wire        commit_req_core_a;
    wire        commit_req_core_b;
    reg         commit_ack_core_a;
    reg         commit_ack_core_b;

    reg         soft_pending_a;
    reg         soft_pending_b;
    reg         soft_request_a;
    reg         soft_request_b;
    wire        soft_ack_seen_a;
    wire        soft_ack_seen_b;
    wire        soft_busy_a;
    wire        soft_busy_b;

    reg         snapshot_request;
    wire        snapshot_ack_seen;
    wire        snapshot_req_core;
    reg         snapshot_ack_core;
    reg  [15:0] snapshot_blocks_a;
    reg  [15:0] snapshot_blocks_b;
    reg  [15:0] snapshot_discarded_a;
    reg  [15:0] snapshot_dropped_a;
    reg  [15:0] snapshot_discarded_b;
    reg  [15:0] snapshot_dropped_b;
    reg  [14:0] snapshot_status;

    reg  [31:0] register_value;
    reg         mapped;
    reg         read_only;
    reg         needs_snapshot;
    reg         writable_a;
    reg         writable_b;

    wire        access_error;
    wire        write_held;
    wire        write_done;

    // pclk domain reset
    // The commit requests drop on the pin itself and the shadow sets one pclk cycle
    // later, so a commit that core has already seen still copies settled data.
    always @(posedge apb_pclk) begin
        apb_reset <= ~apb_presetn;
    end

    // address decode and read data
    always @(*) begin
        register_value = 32'd0;
        mapped = 1'b1;
        read_only = 1'b0;
        needs_snapshot = 1'b0;
        writable_a = 1'b0;
        writable_b = 1'b0;
        case (word_address)
            WORD_CTRL_A: begin
                register_value[0] = commit_pending_a;
                register_value[1] = soft_busy_a;
                writable_a = 1'b1;
            end
            WORD_MOD_A: begin
                register_value[1:0] = shadow_a_qm;
                register_value[8] = shadow_a_layers;
                writable_a = 1'b1;
            end
            WORD_CINIT_A: begin
                register_value[30:0] = shadow_a_cinit;
                writable_a = 1'b1;
            end
            WORD_CB_SIZE_A: begin
                register_value[13:0] = shadow_a_e_small;
                register_value[29:16] = shadow_a_e_large;
                writable_a = 1'b1;
            end
            WORD_CB_COUNT_A: begin
                register_value[6:0] = shadow_a_cb_count;
                register_value[22:16] = shadow_a_n_small;
                writable_a = 1'b1;
            end
            WORD_BLOCKS_A: begin
                register_value[15:0] = snapshot_blocks_a;
                read_only = 1'b1;
                needs_snapshot = 1'b1;
            end
            WORD_ERRORS_A: begin
                register_value[15:0] = snapshot_discarded_a;
                register_value[31:16] = snapshot_dropped_a;
                read_only = 1'b1;
                needs_snapshot = 1'b1;
            end
            WORD_CTRL_B: begin
                register_value[0] = commit_pending_b;
                register_value[1] = soft_busy_b;
                writable_b = 1'b1;
            end
            WORD_MOD_B: begin
                register_value[1:0] = shadow_b_qm;
                register_value[8] = shadow_b_layers;
                writable_b = 1'b1;
            end
            WORD_CINIT_B: begin
                register_value[30:0] = shadow_b_cinit;
                writable_b = 1'b1;
            end
            WORD_CB_SIZE_B: begin
                register_value[13:0] = shadow_b_e_small;
                register_value[29:16] = shadow_b_e_large;
                writable_b = 1'b1;
            end
            WORD_CB_COUNT_B: begin
                register_value[6:0] = shadow_b_cb_count;
                register_value[22:16] = shadow_b_n_small;
                writable_b = 1'b1;
            end
            WORD_BLOCKS_B: begin
                register_value[15:0] = snapshot_blocks_b;
                read_only = 1'b1;
                needs_snapshot = 1'b1;
            end
            WORD_ERRORS_B: begin
                register_value[15:0] = snapshot_discarded_b;
                register_value[31:16] = snapshot_dropped_b;
                read_only = 1'b1;
                needs_snapshot = 1'b1;
            end
            WORD_ID: begin
                register_value = ID_VALUE;
                read_only = 1'b1;
            end
            WORD_STATUS: begin
                register_value[14:0] = snapshot_status;
                read_only = 1'b1;
                needs_snapshot = 1'b1;
            end
            default: begin
                mapped = 1'b0;
            end
        endcase
    end

    assign access_error = !mapped || (apb_pwrite && read_only);

    assign write_held = apb_pwrite && ((writable_a && commit_pending_a) || (writable_b && commit_pending_b));

    // apb transfer
    // The response is prepared in the setup cycle, so a transfer without a wait state
    // sees apb_pready high in its first access cycle. Writes land when the transfer ends.
    always @(posedge apb_pclk) begin
        if (apb_reset) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
        end else if (apb_pready) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
        end else if (apb_psel) begin
            if (access_error) begin
                apb_pready <= 1'b1;
                apb_pslverr <= 1'b1;
                apb_prdata <= 32'd0;
            end else if (apb_pwrite) begin
                apb_pready <= !write_held;
                apb_prdata <= 32'd0;
            end else if (!needs_snapshot) begin
                apb_pready <= 1'b1;
                apb_prdata <= register_value;
            end else if (snapshot_request && snapshot_ack_seen) begin
                apb_pready <= 1'b1;
                apb_prdata <= register_value;
            end
        end
    end

    assign write_done = apb_psel && apb_penable && apb_pwrite && apb_pready && !apb_pslverr && !apb_reset;

    // shadow set a
    always @(posedge apb_pclk) begin
        if (apb_reset) begin
            shadow_a_qm <= 2'd0;
            shadow_a_layers <= 1'b0;
            shadow_a_cinit <= 31'd0;
            shadow_a_cb_count <= 7'd0;
            shadow_a_e_small <= 14'd0;
            shadow_a_e_large <= 14'd0;
            shadow_a_n_small <= 7'd0;
        end else if (write_done) begin
            case (word_address)
                WORD_MOD_A: begin
                    if (apb_pstrb[0]) shadow_a_qm <= apb_pwdata[1:0];
                    if (apb_pstrb[1]) shadow_a_layers <= apb_pwdata[8];
                end
                WORD_CINIT_A: begin
                    if (apb_pstrb[0]) shadow_a_cinit[7:0] <= apb_pwdata[7:0];
                    if (apb_pstrb[1]) shadow_a_cinit[15:8] <= apb_pwdata[15:8];
                    if (apb_pstrb[2]) shadow_a_cinit[23:16] <= apb_pwdata[23:16];
                    if (apb_pstrb[3]) shadow_a_cinit[30:24] <= apb_pwdata[30:24];
                end
                WORD_CB_SIZE_A: begin
                    if (apb_pstrb[0]) shadow_a_e_small[7:0] <= apb_pwdata[7:0];
                    if (apb_pstrb[1]) shadow_a_e_small[13:8] <= apb_pwdata[13:8];
                    if (apb_pstrb[2]) shadow_a_e_large[7:0] <= apb_pwdata[23:16];
                    if (apb_pstrb[3]) shadow_a_e_large[13:8] <= apb_pwdata[29:24];
                end
                WORD_CB_COUNT_A: begin
                    if (apb_pstrb[0]) shadow_a_cb_count <= apb_pwdata[6:0];
                    if (apb_pstrb[2]) shadow_a_n_small <= apb_pwdata[22:16];
                end
                default: begin
                end
            endcase
        end
    end

    // shadow set b
    always @(posedge apb_pclk) begin
        if (apb_reset) begin
            shadow_b_qm <= 2'd0;
            shadow_b_layers <= 1'b0;
            shadow_b_cinit <= 31'd0;
            shadow_b_cb_count <= 7'd0;
            shadow_b_e_small <= 14'd0;
            shadow_b_e_large <= 14'd0;
            shadow_b_n_small <= 7'd0;
        end else if (write_done) begin
            case (word_address)
                WORD_MOD_B: begin
                    if (apb_pstrb[0]) shadow_b_qm <= apb_pwdata[1:0];
                    if (apb_pstrb[1]) shadow_b_layers <= apb_pwdata[8];
                end
                WORD_CINIT_B: begin
                    if (apb_pstrb[0]) shadow_b_cinit[7:0] <= apb_pwdata[7:0];
                    if (apb_pstrb[1]) shadow_b_cinit[15:8] <= apb_pwdata[15:8];
                    if (apb_pstrb[2]) shadow_b_cinit[23:16] <= apb_pwdata[23:16];
                    if (apb_pstrb[3]) shadow_b_cinit[30:24] <= apb_pwdata[30:24];
                end
                WORD_CB_SIZE_B: begin
                    if (apb_pstrb[0]) shadow_b_e_small[7:0] <= apb_pwdata[7:0];
                    if (apb_pstrb[1]) shadow_b_e_small[13:8] <= apb_pwdata[13:8];
                    if (apb_pstrb[2]) shadow_b_e_large[7:0] <= apb_pwdata[23:16];
                    if (apb_pstrb[3]) shadow_b_e_large[13:8] <= apb_pwdata[29:24];
                end
                WORD_CB_COUNT_B: begin
                    if (apb_pstrb[0]) shadow_b_cb_count <= apb_pwdata[6:0];
                    if (apb_pstrb[2]) shadow_b_n_small <= apb_pwdata[22:16];
                end
                default: begin
                end
            endcase
        end
    end

    // commit requests
    assign commit_pending_a = commit_request_a | commit_ack_seen_a;
    assign commit_pending_b = commit_request_b | commit_ack_seen_b;

    always @(posedge apb_pclk) begin
        if (!apb_presetn) begin
            commit_request_a <= 1'b0;
            commit_request_b <= 1'b0;
        end else begin
            if (commit_ack_seen_a) begin
                commit_request_a <= 1'b0;
            end else if (write_done && word_address == WORD_CTRL_A && apb_pstrb[0] && apb_pwdata[0]) begin
                commit_request_a <= 1'b1;
            end
            if (commit_ack_seen_b) begin
                commit_request_b <= 1'b0;
            end else if (write_done && word_address == WORD_CTRL_B && apb_pstrb[0] && apb_pwdata[0]) begin
                commit_request_b <= 1'b1;
            end
        end
    end

    // soft reset requests
    assign soft_busy_a = soft_pending_a | soft_request_a | soft_ack_seen_a;
    assign soft_busy_b = soft_pending_b | soft_request_b | soft_ack_seen_b;

    always @(posedge apb_pclk) begin
        if (apb_reset) begin
            soft_pending_a <= 1'b0;
            soft_pending_b <= 1'b0;
            soft_request_a <= 1'b0;
            soft_request_b <= 1'b0;
        end else begin
            if (write_done && word_address == WORD_CTRL_A && apb_pstrb[0] && apb_pwdata[1]) begin
                soft_pending_a <= 1'b1;
            end else if (soft_pending_a && !soft_request_a && !soft_ack_seen_a) begin
                soft_pending_a <= 1'b0;
            end
            if (write_done && word_address == WORD_CTRL_B && apb_pstrb[0] && apb_pwdata[1]) begin
                soft_pending_b <= 1'b1;
            end else if (soft_pending_b && !soft_request_b && !soft_ack_seen_b) begin
                soft_pending_b <= 1'b0;
            end

            if (soft_ack_seen_a) begin
                soft_request_a <= 1'b0;
            end else if (soft_pending_a) begin
                soft_request_a <= 1'b1;
            end
            if (soft_ack_seen_b) begin
                soft_request_b <= 1'b0;
            end else if (soft_pending_b) begin
                soft_request_b <= 1'b1;
            end
        end
    end

    // snapshot request
    always @(posedge apb_pclk) begin
        if (apb_reset) begin
            snapshot_request <= 1'b0;
        end else if (snapshot_request) begin
            snapshot_request <= !snapshot_ack_seen;
        end else if (apb_psel && !apb_pready && !apb_pwrite && needs_snapshot && !snapshot_ack_seen) begin
            snapshot_request <= 1'b1;
        end
    end

    // pclk to core
    kd_sync u_commit_sync_a (
        .clk (clk_core),
        .rst (rst_core),
        .d   (commit_request_a),
        .q   (commit_req_core_a)
    );

    kd_sync u_commit_sync_b (
        .clk (clk_core),
        .rst (rst_core),
        .d   (commit_request_b),
        .q   (commit_req_core_b)
    );

    kd_sync u_soft_sync_a (
        .clk (clk_core),
        .rst (rst_core),
        .d   (soft_request_a),
        .q   (srst_req_a)
    );

    kd_sync u_soft_sync_b (
        .clk (clk_core),
        .rst (rst_core),
        .d   (soft_request_b),
        .q   (srst_req_b)
    );

    // The snapshot handshake is kept out of rst_core, so a status read is answered
    // during a core reset and its data never changes under a capture in pclk.
    kd_sync u_snapshot_sync (
        .clk (clk_core),
        .rst (1'b0),
        .d   (snapshot_request),
        .q   (snapshot_req_core)
    );

    // core to pclk
    kd_sync u_commit_ack_sync_a (
        .clk (apb_pclk),
        .rst (apb_reset),
        .d   (commit_ack_core_a),
        .q   (commit_ack_seen_a)
    );

    kd_sync u_commit_ack_sync_b (
        .clk (apb_pclk),
        .rst (apb_reset),
        .d   (commit_ack_core_b),
        .q   (commit_ack_seen_b)
    );

    kd_sync u_soft_ack_sync_a (
        .clk (apb_pclk),
        .rst (apb_reset),
        .d   (srst_ack_a),
        .q   (soft_ack_seen_a)
    );

    kd_sync u_soft_ack_sync_b (
        .clk (apb_pclk),
        .rst (apb_reset),
        .d   (srst_ack_b),
        .q   (soft_ack_seen_b)
    );

    kd_sync u_snapshot_ack_sync (
        .clk (apb_pclk),
        .rst (apb_reset),
        .d   (snapshot_ack_core),
        .q   (snapshot_ack_seen)
    );

    // committed set a
    always @(posedge clk_core) begin
        if (rst_core) begin
            commit_ack_core_a <= 1'b0;
            cfg_a_qm <= 2'd0;
            cfg_a_layers <= 1'b0;
            cfg_a_cinit <= 31'd0;
            cfg_a_cb_count <= 7'd1;
            cfg_a_e_small <= 14'd2;
            cfg_a_e_large <= 14'd2;
            cfg_a_n_small <= 7'd0;
        end else begin
            commit_ack_core_a <= commit_req_core_a;
            if (commit_req_core_a && !commit_ack_core_a) begin
                cfg_a_qm <= shadow_a_qm;
                cfg_a_layers <= shadow_a_layers;
                cfg_a_cinit <= shadow_a_cinit;
                cfg_a_cb_count <= shadow_a_cb_count;
                cfg_a_e_small <= shadow_a_e_small;
                cfg_a_e_large <= shadow_a_e_large;
                cfg_a_n_small <= shadow_a_n_small;
            end
        end
    end

    // committed set b
    always @(posedge clk_core) begin
        if (rst_core) begin
            commit_ack_core_b <= 1'b0;
            cfg_b_qm <= 2'd0;
            cfg_b_layers <= 1'b0;
            cfg_b_cinit <= 31'd0;
            cfg_b_cb_count <= 7'd1;
            cfg_b_e_small <= 14'd2;
            cfg_b_e_large <= 14'd2;
            cfg_b_n_small <= 7'd0;
        end else begin
            commit_ack_core_b <= commit_req_core_b;
            if (commit_req_core_b && !commit_ack_core_b) begin
                cfg_b_qm <= shadow_b_qm;
                cfg_b_layers <= shadow_b_layers;
                cfg_b_cinit <= shadow_b_cinit;
                cfg_b_cb_count <= shadow_b_cb_count;
                cfg_b_e_small <= shadow_b_e_small;
                cfg_b_e_large <= shadow_b_e_large;
                cfg_b_n_small <= shadow_b_n_small;
            end
        end
    end

    // status snapshot
    always @(posedge clk_core) begin
        snapshot_ack_core <= snapshot_req_core;
        if (snapshot_req_core && !snapshot_ack_core) begin
            snapshot_blocks_a <= blocks_a;
            snapshot_blocks_b <= blocks_b;
            snapshot_discarded_a <= discarded_a;
            snapshot_dropped_a <= dropped_a;
            snapshot_discarded_b <= discarded_b;
            snapshot_dropped_b <= dropped_b;
            snapshot_status <= {queued, in_reset_b, in_reset_a, active_b, active_a, free_pages};
        end
    end

endmodule
