module kahala_demap #(
    parameter EQ_CMULT = 2
) (
    input  wire         clk_core,
    input  wire         rst_core_n,

    input  wire         re_a_valid,
    output wire         re_a_ready,
    input  wire [79:0]  re_a_data,

    input  wire         re_b_valid,
    output wire         re_b_ready,
    input  wire [79:0]  re_b_data,

    input  wire         wl_valid,
    output wire         wl_ready,
    input  wire         wl_carrier,
    input  wire         wl_first,
    input  wire [7:0]   wl_addr,
    input  wire [127:0] wl_data,

    output wire         dq_valid,
    input  wire         dq_ready,
    output wire [127:0] dq_llr,
    output wire [15:0]  dq_tag,

    input  wire         apb_pclk,
    input  wire         apb_presetn,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    input  wire [3:0]   apb_pstrb,
    input  wire [2:0]   apb_pprot,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // clocks and resets
    wire          rst_core;
    wire          car_rst_a;
    wire          car_rst_b;
    wire          car_rst_next_a;
    wire          car_rst_next_b;
    wire          clk_car_a;
    wire          clk_car_b;
    wire          act_a;
    wire          act_b;
    wire          active_a;
    wire          active_b;
    wire          srst_req_a;
    wire          srst_req_b;
    wire          srst_ack_a;
    wire          srst_ack_b;

    // committed configuration
    wire [1:0]    cfg_a_qm;
    wire          cfg_a_layers;
    wire [30:0]   cfg_a_cinit;
    wire [6:0]    cfg_a_cb_count;
    wire [13:0]   cfg_a_e_small;
    wire [13:0]   cfg_a_e_large;
    wire [6:0]    cfg_a_n_small;
    wire [1:0]    cfg_b_qm;
    wire          cfg_b_layers;
    wire [30:0]   cfg_b_cinit;
    wire [6:0]    cfg_b_cb_count;
    wire [13:0]   cfg_b_e_small;
    wire [13:0]   cfg_b_e_large;
    wire [6:0]    cfg_b_n_small;

    // slot sets
    wire [1:0]    set0_a_qm;
    wire          set0_a_layers;
    wire [30:0]   set0_a_cinit;
    wire [6:0]    set0_a_cb_count;
    wire [13:0]   set0_a_e_small;
    wire [13:0]   set0_a_e_large;
    wire [6:0]    set0_a_n_small;
    wire [1:0]    set1_a_qm;
    wire          set1_a_layers;
    wire [30:0]   set1_a_cinit;
    wire [6:0]    set1_a_cb_count;
    wire [13:0]   set1_a_e_small;
    wire [13:0]   set1_a_e_large;
    wire [6:0]    set1_a_n_small;
    wire [1:0]    set0_b_qm;
    wire          set0_b_layers;
    wire [30:0]   set0_b_cinit;
    wire [6:0]    set0_b_cb_count;
    wire [13:0]   set0_b_e_small;
    wire [13:0]   set0_b_e_large;
    wire [6:0]    set0_b_n_small;
    wire [1:0]    set1_b_qm;
    wire          set1_b_layers;
    wire [30:0]   set1_b_cinit;
    wire [6:0]    set1_b_cb_count;
    wire [13:0]   set1_b_e_small;
    wire [13:0]   set1_b_e_large;
    wire [6:0]    set1_b_n_small;

    // re fifo outputs
    wire          fifo_a_valid;
    wire [79:0]   fifo_a_data;
    wire          fifo_a_ready;
    wire          fifo_a_not_empty;
    wire          last_written_a;
    wire          last_dropped_a;
    wire          fifo_b_valid;
    wire [79:0]   fifo_b_data;
    wire          fifo_b_ready;
    wire          fifo_b_not_empty;
    wire          last_written_b;
    wire          last_dropped_b;

    // weight fetch
    wire          wt_a_req;
    wire [7:0]    wt_a_row;
    wire          wt_a_pass;
    wire          wt_a_ack;
    wire [127:0]  wt_a_data;
    wire          slot_open_a;
    wire          wt_b_req;
    wire [7:0]    wt_b_row;
    wire          wt_b_pass;
    wire          wt_b_ack;
    wire [127:0]  wt_b_data;
    wire          slot_open_b;

    // equalizer to demapper
    wire          eq_a_valid;
    wire          eq_a_sym;
    wire          eq_a_first;
    wire          eq_a_end;
    wire          eq_a_parity;
    wire [15:0]   eq_a_i;
    wire [15:0]   eq_a_q;
    wire [15:0]   eq_a_scale;
    wire          eq_a_ready;
    wire          eq_a_busy;
    wire          eq_b_valid;
    wire          eq_b_sym;
    wire          eq_b_first;
    wire          eq_b_end;
    wire          eq_b_parity;
    wire [15:0]   eq_b_i;
    wire [15:0]   eq_b_q;
    wire [15:0]   eq_b_scale;
    wire          eq_b_ready;
    wire          eq_b_busy;

    // demapper to descrambler
    wire          dm_a_valid;
    wire          dm_a_sym;
    wire          dm_a_first;
    wire          dm_a_end;
    wire          dm_a_parity;
    wire [63:0]   dm_a_llr;
    wire          dm_a_ready;
    wire [1:0]    dm_a_holds;
    wire          dm_a_busy;
    wire          dm_b_valid;
    wire          dm_b_sym;
    wire          dm_b_first;
    wire          dm_b_end;
    wire          dm_b_parity;
    wire [63:0]   dm_b_llr;
    wire          dm_b_ready;
    wire [1:0]    dm_b_holds;
    wire          dm_b_busy;

    // descrambler to staging
    wire          ds_a_valid;
    wire          ds_a_sym;
    wire          ds_a_first;
    wire          ds_a_end;
    wire          ds_a_parity;
    wire [63:0]   ds_a_llr;
    wire          ds_a_ready;
    wire [1:0]    ds_a_holds;
    wire          ds_a_busy;
    wire          ds_b_valid;
    wire          ds_b_sym;
    wire          ds_b_first;
    wire          ds_b_end;
    wire          ds_b_parity;
    wire [63:0]   ds_b_llr;
    wire          ds_b_ready;
    wire [1:0]    ds_b_holds;
    wire          ds_b_busy;

    // staging to bank controller
    wire          st_a_valid;
    wire [127:0]  st_a_word;
    wire [9:0]    st_a_index;
    wire          st_a_last;
    wire          st_a_drop;
    wire [6:0]    st_a_cb;
    wire [9:0]    st_a_words;
    wire [5:0]    st_a_pages;
    wire [4:0]    st_a_tail;
    wire          st_a_parity;
    wire          st_a_ready;
    wire [1:0]    st_a_holds;
    wire          st_a_busy;
    wire          st_a_not_empty;
    wire [15:0]   discarded_a;
    wire [15:0]   dropped_a;
    wire          st_b_valid;
    wire [127:0]  st_b_word;
    wire [9:0]    st_b_index;
    wire          st_b_last;
    wire          st_b_drop;
    wire [6:0]    st_b_cb;
    wire [9:0]    st_b_words;
    wire [5:0]    st_b_pages;
    wire [4:0]    st_b_tail;
    wire          st_b_parity;
    wire          st_b_ready;
    wire [1:0]    st_b_holds;
    wire          st_b_busy;
    wire          st_b_not_empty;
    wire [15:0]   discarded_b;
    wire [15:0]   dropped_b;

    wire [1:0]    down_holds_a;
    wire [1:0]    down_holds_b;

    // banks, queue and drain
    wire          cmp_a_valid;
    wire [1:0]    cmp_a_desc;
    wire          cmp_b_valid;
    wire [1:0]    cmp_b_desc;
    wire [1119:0] desc_pages;
    wire [39:0]   desc_words;
    wire [19:0]   desc_tail;
    wire [27:0]   desc_cb;
    wire [3:0]    desc_carrier;
    wire [3:0]    desc_parity;
    wire          rd_enable;
    wire [2:0]    rd_bank;
    wire [7:0]    rd_row;
    wire [1023:0] bank_rdata;
    wire          free_valid;
    wire [6:0]    free_page;
    wire          release_valid;
    wire [1:0]    release_desc;
    wire [7:0]    free_pages;
    wire          q_valid;
    wire [1:0]    q_desc;
    wire          q_pop;
    wire [2:0]    queued;
    wire [15:0]   blocks_a;
    wire [15:0]   blocks_b;

    // carrier activity
    assign act_a = fifo_a_not_empty | eq_a_busy | dm_a_busy | ds_a_busy | st_a_busy;
    assign act_b = fifo_b_not_empty | eq_b_busy | dm_b_busy | ds_b_busy | st_b_busy;

    assign down_holds_a = dm_a_holds | ds_a_holds | st_a_holds;
    assign down_holds_b = dm_b_holds | ds_b_holds | st_b_holds;

    // scan chains are stitched after placement
    assign scan_out = 16'd0;

    kd_clock_reset u_clock_reset (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .test_mode  (test_mode),
        .act_a      (act_a),
        .act_b      (act_b),
        .srst_req_a (srst_req_a),
        .srst_req_b (srst_req_b),
        .rst_core   (rst_core),
        .car_rst_a  (car_rst_a),
        .car_rst_b  (car_rst_b),
        .car_rst_next_a (car_rst_next_a),
        .car_rst_next_b (car_rst_next_b),
        .clk_car_a  (clk_car_a),
        .clk_car_b  (clk_car_b),
        .srst_ack_a (srst_ack_a),
        .srst_ack_b (srst_ack_b),
        .active_a   (active_a),
        .active_b   (active_b)
    );

    kd_apb_regs u_apb_regs (
        .apb_pclk       (apb_pclk),
        .apb_presetn    (apb_presetn),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_pstrb      (apb_pstrb),
        .apb_pprot      (apb_pprot),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .clk_core       (clk_core),
        .rst_core       (rst_core),
        .cfg_a_qm       (cfg_a_qm),
        .cfg_a_layers   (cfg_a_layers),
        .cfg_a_cinit    (cfg_a_cinit),
        .cfg_a_cb_count (cfg_a_cb_count),
        .cfg_a_e_small  (cfg_a_e_small),
        .cfg_a_e_large  (cfg_a_e_large),
        .cfg_a_n_small  (cfg_a_n_small),
        .cfg_b_qm       (cfg_b_qm),
        .cfg_b_layers   (cfg_b_layers),
        .cfg_b_cinit    (cfg_b_cinit),
        .cfg_b_cb_count (cfg_b_cb_count),
        .cfg_b_e_small  (cfg_b_e_small),
        .cfg_b_e_large  (cfg_b_e_large),
        .cfg_b_n_small  (cfg_b_n_small),
        .srst_req_a     (srst_req_a),
        .srst_req_b     (srst_req_b),
        .srst_ack_a     (srst_ack_a),
        .srst_ack_b     (srst_ack_b),
        .blocks_a       (blocks_a),
        .blocks_b       (blocks_b),
        .discarded_a    (discarded_a),
        .dropped_a      (dropped_a),
        .discarded_b    (discarded_b),
        .dropped_b      (dropped_b),
        .free_pages     (free_pages),
        .active_a       (active_a),
        .active_b       (active_b),
        .in_reset_a     (car_rst_a),
        .in_reset_b     (car_rst_b),
        .queued         (queued)
    );

    // carrier a pipeline
    kd_re_fifo u_re_fifo_a (
        .clk_core     (clk_core),
        .clk_car      (clk_car_a),
        .rst_core     (rst_core),
        .car_rst      (car_rst_a),
        .car_rst_next (car_rst_next_a),
        .re_valid     (re_a_valid),
        .re_data      (re_a_data),
        .re_ready     (re_a_ready),
        .fifo_valid   (fifo_a_valid),
        .fifo_data    (fifo_a_data),
        .fifo_ready   (fifo_a_ready),
        .not_empty    (fifo_a_not_empty),
        .last_written (last_written_a),
        .last_dropped (last_dropped_a)
    );

    kd_equalizer #(
        .EQ_CMULT (EQ_CMULT)
    ) u_equalizer_a (
        .clk_car       (clk_car_a),
        .car_rst       (car_rst_a),
        .fifo_valid    (fifo_a_valid),
        .fifo_data     (fifo_a_data),
        .fifo_ready    (fifo_a_ready),
        .cfg_qm        (cfg_a_qm),
        .cfg_layers    (cfg_a_layers),
        .cfg_cinit     (cfg_a_cinit),
        .cfg_cb_count  (cfg_a_cb_count),
        .cfg_e_small   (cfg_a_e_small),
        .cfg_e_large   (cfg_a_e_large),
        .cfg_n_small   (cfg_a_n_small),
        .set0_qm       (set0_a_qm),
        .set0_layers   (set0_a_layers),
        .set0_cinit    (set0_a_cinit),
        .set0_cb_count (set0_a_cb_count),
        .set0_e_small  (set0_a_e_small),
        .set0_e_large  (set0_a_e_large),
        .set0_n_small  (set0_a_n_small),
        .set1_qm       (set1_a_qm),
        .set1_layers   (set1_a_layers),
        .set1_cinit    (set1_a_cinit),
        .set1_cb_count (set1_a_cb_count),
        .set1_e_small  (set1_a_e_small),
        .set1_e_large  (set1_a_e_large),
        .set1_n_small  (set1_a_n_small),
        .wt_req        (wt_a_req),
        .wt_row        (wt_a_row),
        .wt_pass       (wt_a_pass),
        .wt_ack        (wt_a_ack),
        .wt_data       (wt_a_data),
        .down_holds    (down_holds_a),
        .eq_valid      (eq_a_valid),
        .eq_sym        (eq_a_sym),
        .eq_first      (eq_a_first),
        .eq_end        (eq_a_end),
        .eq_parity     (eq_a_parity),
        .eq_i          (eq_a_i),
        .eq_q          (eq_a_q),
        .eq_scale      (eq_a_scale),
        .eq_ready      (eq_a_ready),
        .busy          (eq_a_busy)
    );

    kd_demapper u_demapper_a (
        .clk_car   (clk_car_a),
        .car_rst   (car_rst_a),
        .eq_valid  (eq_a_valid),
        .eq_sym    (eq_a_sym),
        .eq_first  (eq_a_first),
        .eq_end    (eq_a_end),
        .eq_parity (eq_a_parity),
        .eq_i      (eq_a_i),
        .eq_q      (eq_a_q),
        .eq_scale  (eq_a_scale),
        .set0_qm   (set0_a_qm),
        .set1_qm   (set1_a_qm),
        .eq_ready  (eq_a_ready),
        .dm_valid  (dm_a_valid),
        .dm_sym    (dm_a_sym),
        .dm_first  (dm_a_first),
        .dm_end    (dm_a_end),
        .dm_parity (dm_a_parity),
        .dm_llr    (dm_a_llr),
        .dm_ready  (dm_a_ready),
        .holds     (dm_a_holds),
        .busy      (dm_a_busy)
    );

    kd_descrambler u_descrambler_a (
        .clk_car    (clk_car_a),
        .car_rst    (car_rst_a),
        .dm_valid   (dm_a_valid),
        .dm_sym     (dm_a_sym),
        .dm_first   (dm_a_first),
        .dm_end     (dm_a_end),
        .dm_parity  (dm_a_parity),
        .dm_llr     (dm_a_llr),
        .set0_qm    (set0_a_qm),
        .set1_qm    (set1_a_qm),
        .set0_cinit (set0_a_cinit),
        .set1_cinit (set1_a_cinit),
        .dm_ready   (dm_a_ready),
        .ds_valid   (ds_a_valid),
        .ds_sym     (ds_a_sym),
        .ds_first   (ds_a_first),
        .ds_end     (ds_a_end),
        .ds_parity  (ds_a_parity),
        .ds_llr     (ds_a_llr),
        .ds_ready   (ds_a_ready),
        .holds      (ds_a_holds),
        .busy       (ds_a_busy)
    );

    kd_staging u_staging_a (
        .clk_car         (clk_car_a),
        .clk_core        (clk_core),
        .car_rst         (car_rst_a),
        .ds_valid        (ds_a_valid),
        .ds_sym          (ds_a_sym),
        .ds_first        (ds_a_first),
        .ds_end          (ds_a_end),
        .ds_parity       (ds_a_parity),
        .ds_llr          (ds_a_llr),
        .ds_ready        (ds_a_ready),
        .set0_qm         (set0_a_qm),
        .set0_cb_count   (set0_a_cb_count),
        .set0_e_small    (set0_a_e_small),
        .set0_e_large    (set0_a_e_large),
        .set0_n_small    (set0_a_n_small),
        .set1_qm         (set1_a_qm),
        .set1_cb_count   (set1_a_cb_count),
        .set1_e_small    (set1_a_e_small),
        .set1_e_large    (set1_a_e_large),
        .set1_n_small    (set1_a_n_small),
        .st_valid        (st_a_valid),
        .st_word         (st_a_word),
        .st_index        (st_a_index),
        .st_last         (st_a_last),
        .st_drop         (st_a_drop),
        .st_cb           (st_a_cb),
        .st_words        (st_a_words),
        .st_pages        (st_a_pages),
        .st_tail         (st_a_tail),
        .st_parity       (st_a_parity),
        .st_ready        (st_a_ready),
        .holds           (st_a_holds),
        .busy            (st_a_busy),
        .not_empty       (st_a_not_empty),
        .discarded_count (discarded_a),
        .dropped_count   (dropped_a)
    );

    // carrier b pipeline
    kd_re_fifo u_re_fifo_b (
        .clk_core     (clk_core),
        .clk_car      (clk_car_b),
        .rst_core     (rst_core),
        .car_rst      (car_rst_b),
        .car_rst_next (car_rst_next_b),
        .re_valid     (re_b_valid),
        .re_data      (re_b_data),
        .re_ready     (re_b_ready),
        .fifo_valid   (fifo_b_valid),
        .fifo_data    (fifo_b_data),
        .fifo_ready   (fifo_b_ready),
        .not_empty    (fifo_b_not_empty),
        .last_written (last_written_b),
        .last_dropped (last_dropped_b)
    );

    kd_equalizer #(
        .EQ_CMULT (EQ_CMULT)
    ) u_equalizer_b (
        .clk_car       (clk_car_b),
        .car_rst       (car_rst_b),
        .fifo_valid    (fifo_b_valid),
        .fifo_data     (fifo_b_data),
        .fifo_ready    (fifo_b_ready),
        .cfg_qm        (cfg_b_qm),
        .cfg_layers    (cfg_b_layers),
        .cfg_cinit     (cfg_b_cinit),
        .cfg_cb_count  (cfg_b_cb_count),
        .cfg_e_small   (cfg_b_e_small),
        .cfg_e_large   (cfg_b_e_large),
        .cfg_n_small   (cfg_b_n_small),
        .set0_qm       (set0_b_qm),
        .set0_layers   (set0_b_layers),
        .set0_cinit    (set0_b_cinit),
        .set0_cb_count (set0_b_cb_count),
        .set0_e_small  (set0_b_e_small),
        .set0_e_large  (set0_b_e_large),
        .set0_n_small  (set0_b_n_small),
        .set1_qm       (set1_b_qm),
        .set1_layers   (set1_b_layers),
        .set1_cinit    (set1_b_cinit),
        .set1_cb_count (set1_b_cb_count),
        .set1_e_small  (set1_b_e_small),
        .set1_e_large  (set1_b_e_large),
        .set1_n_small  (set1_b_n_small),
        .wt_req        (wt_b_req),
        .wt_row        (wt_b_row),
        .wt_pass       (wt_b_pass),
        .wt_ack        (wt_b_ack),
        .wt_data       (wt_b_data),
        .down_holds    (down_holds_b),
        .eq_valid      (eq_b_valid),
        .eq_sym        (eq_b_sym),
        .eq_first      (eq_b_first),
        .eq_end        (eq_b_end),
        .eq_parity     (eq_b_parity),
        .eq_i          (eq_b_i),
        .eq_q          (eq_b_q),
        .eq_scale      (eq_b_scale),
        .eq_ready      (eq_b_ready),
        .busy          (eq_b_busy)
    );

    kd_demapper u_demapper_b (
        .clk_car   (clk_car_b),
        .car_rst   (car_rst_b),
        .eq_valid  (eq_b_valid),
        .eq_sym    (eq_b_sym),
        .eq_first  (eq_b_first),
        .eq_end    (eq_b_end),
        .eq_parity (eq_b_parity),
        .eq_i      (eq_b_i),
        .eq_q      (eq_b_q),
        .eq_scale  (eq_b_scale),
        .set0_qm   (set0_b_qm),
        .set1_qm   (set1_b_qm),
        .eq_ready  (eq_b_ready),
        .dm_valid  (dm_b_valid),
        .dm_sym    (dm_b_sym),
        .dm_first  (dm_b_first),
        .dm_end    (dm_b_end),
        .dm_parity (dm_b_parity),
        .dm_llr    (dm_b_llr),
        .dm_ready  (dm_b_ready),
        .holds     (dm_b_holds),
        .busy      (dm_b_busy)
    );

    kd_descrambler u_descrambler_b (
        .clk_car    (clk_car_b),
        .car_rst    (car_rst_b),
        .dm_valid   (dm_b_valid),
        .dm_sym     (dm_b_sym),
        .dm_first   (dm_b_first),
        .dm_end     (dm_b_end),
        .dm_parity  (dm_b_parity),
        .dm_llr     (dm_b_llr),
        .set0_qm    (set0_b_qm),
        .set1_qm    (set1_b_qm),
        .set0_cinit (set0_b_cinit),
        .set1_cinit (set1_b_cinit),
        .dm_ready   (dm_b_ready),
        .ds_valid   (ds_b_valid),
        .ds_sym     (ds_b_sym),
        .ds_first   (ds_b_first),
        .ds_end     (ds_b_end),
        .ds_parity  (ds_b_parity),
        .ds_llr     (ds_b_llr),
        .ds_ready   (ds_b_ready),
        .holds      (ds_b_holds),
        .busy       (ds_b_busy)
    );

    kd_staging u_staging_b (
        .clk_car         (clk_car_b),
        .clk_core        (clk_core),
        .car_rst         (car_rst_b),
        .ds_valid        (ds_b_valid),
        .ds_sym          (ds_b_sym),
        .ds_first        (ds_b_first),
        .ds_end          (ds_b_end),
        .ds_parity       (ds_b_parity),
        .ds_llr          (ds_b_llr),
        .ds_ready        (ds_b_ready),
        .set0_qm         (set0_b_qm),
        .set0_cb_count   (set0_b_cb_count),
        .set0_e_small    (set0_b_e_small),
        .set0_e_large    (set0_b_e_large),
        .set0_n_small    (set0_b_n_small),
        .set1_qm         (set1_b_qm),
        .set1_cb_count   (set1_b_cb_count),
        .set1_e_small    (set1_b_e_small),
        .set1_e_large    (set1_b_e_large),
        .set1_n_small    (set1_b_n_small),
        .st_valid        (st_b_valid),
        .st_word         (st_b_word),
        .st_index        (st_b_index),
        .st_last         (st_b_last),
        .st_drop         (st_b_drop),
        .st_cb           (st_b_cb),
        .st_words        (st_b_words),
        .st_pages        (st_b_pages),
        .st_tail         (st_b_tail),
        .st_parity       (st_b_parity),
        .st_ready        (st_b_ready),
        .holds           (st_b_holds),
        .busy            (st_b_busy),
        .not_empty       (st_b_not_empty),
        .discarded_count (discarded_b),
        .dropped_count   (dropped_b)
    );

    // weights
    kd_weight_ctrl u_weight_ctrl (
        .clk_core       (clk_core),
        .rst_core       (rst_core),
        .car_rst_a      (car_rst_a),
        .car_rst_b      (car_rst_b),
        .wl_valid       (wl_valid),
        .wl_carrier     (wl_carrier),
        .wl_first       (wl_first),
        .wl_addr        (wl_addr),
        .wl_data        (wl_data),
        .wl_ready       (wl_ready),
        .wt_a_req       (wt_a_req),
        .wt_a_row       (wt_a_row),
        .wt_a_pass      (wt_a_pass),
        .wt_a_ack       (wt_a_ack),
        .wt_a_data      (wt_a_data),
        .last_written_a (last_written_a),
        .last_dropped_a (last_dropped_a),
        .slot_open_a    (slot_open_a),
        .wt_b_req       (wt_b_req),
        .wt_b_row       (wt_b_row),
        .wt_b_pass      (wt_b_pass),
        .wt_b_ack       (wt_b_ack),
        .wt_b_data      (wt_b_data),
        .last_written_b (last_written_b),
        .last_dropped_b (last_dropped_b),
        .slot_open_b    (slot_open_b)
    );

    // soft-bit banks, queue and drain
    kd_bank_ctrl u_bank_ctrl (
        .clk_core      (clk_core),
        .rst_core      (rst_core),
        .car_rst_a     (car_rst_a),
        .car_rst_b     (car_rst_b),
        .st_a_valid    (st_a_valid),
        .st_a_word     (st_a_word),
        .st_a_index    (st_a_index),
        .st_a_last     (st_a_last),
        .st_a_drop     (st_a_drop),
        .st_a_cb       (st_a_cb),
        .st_a_words    (st_a_words),
        .st_a_pages    (st_a_pages),
        .st_a_tail     (st_a_tail),
        .st_a_parity   (st_a_parity),
        .st_a_ready    (st_a_ready),
        .st_b_valid    (st_b_valid),
        .st_b_word     (st_b_word),
        .st_b_index    (st_b_index),
        .st_b_last     (st_b_last),
        .st_b_drop     (st_b_drop),
        .st_b_cb       (st_b_cb),
        .st_b_words    (st_b_words),
        .st_b_pages    (st_b_pages),
        .st_b_tail     (st_b_tail),
        .st_b_parity   (st_b_parity),
        .st_b_ready    (st_b_ready),
        .cmp_a_valid   (cmp_a_valid),
        .cmp_a_desc    (cmp_a_desc),
        .cmp_b_valid   (cmp_b_valid),
        .cmp_b_desc    (cmp_b_desc),
        .desc_pages    (desc_pages),
        .desc_words    (desc_words),
        .desc_tail     (desc_tail),
        .desc_cb       (desc_cb),
        .desc_carrier  (desc_carrier),
        .desc_parity   (desc_parity),
        .rd_enable     (rd_enable),
        .rd_bank       (rd_bank),
        .rd_row        (rd_row),
        .bank_rdata    (bank_rdata),
        .free_valid    (free_valid),
        .free_page     (free_page),
        .release_valid (release_valid),
        .release_desc  (release_desc),
        .free_pages    (free_pages)
    );

    kd_cb_arbiter u_cb_arbiter (
        .clk_core    (clk_core),
        .rst_core    (rst_core),
        .cmp_a_valid (cmp_a_valid),
        .cmp_a_desc  (cmp_a_desc),
        .cmp_b_valid (cmp_b_valid),
        .cmp_b_desc  (cmp_b_desc),
        .q_pop       (q_pop),
        .q_valid     (q_valid),
        .q_desc      (q_desc),
        .queued      (queued)
    );

    kd_drain u_drain (
        .clk_core      (clk_core),
        .rst_core      (rst_core),
        .car_rst_a     (car_rst_a),
        .car_rst_b     (car_rst_b),
        .q_valid       (q_valid),
        .q_desc        (q_desc),
        .q_pop         (q_pop),
        .desc_pages    (desc_pages),
        .desc_words    (desc_words),
        .desc_tail     (desc_tail),
        .desc_cb       (desc_cb),
        .desc_carrier  (desc_carrier),
        .desc_parity   (desc_parity),
        .rd_enable     (rd_enable),
        .rd_bank       (rd_bank),
        .rd_row        (rd_row),
        .bank_rdata    (bank_rdata),
        .free_valid    (free_valid),
        .free_page     (free_page),
        .release_valid (release_valid),
        .release_desc  (release_desc),
        .dq_valid      (dq_valid),
        .dq_ready      (dq_ready),
        .dq_llr        (dq_llr),
        .dq_tag        (dq_tag),
        .blocks_a      (blocks_a),
        .blocks_b      (blocks_b)
    );

endmodule
