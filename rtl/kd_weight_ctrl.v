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

    // load buffer

    reg         ready_q;
    reg         head_valid_q;
    reg         head_carrier_q;
    reg         head_first_q;
    reg [7:0]   head_addr_q;
    reg [127:0] head_data_q;
    reg         skid_valid_q;
    reg         skid_carrier_q;
    reg         skid_first_q;
    reg [7:0]   skid_addr_q;
    reg [127:0] skid_data_q;

    wire        open_now_a;
    wire        open_now_b;
    wire        open_next_a;
    wire        open_next_b;
    wire        first_write_a;
    wire        first_write_b;
    wire        first_skip_a;
    wire        first_skip_b;
    wire        read_go_a;
    wire        read_go_b;
    wire [7:0]  read_addr_a;
    wire [7:0]  read_addr_b;
    wire [127:0] read_data_a;
    wire [127:0] read_data_b;

    wire in_take = wl_valid & ready_q;

    wire head_open        = head_carrier_q ? open_now_b : open_now_a;
    wire head_first_write = head_carrier_q ? first_write_b : first_write_a;
    wire head_first_skip  = head_carrier_q ? first_skip_b : first_skip_a;
    wire head_read_go     = head_carrier_q ? read_go_b : read_go_a;
    // a first row waits while its slot is open, other rows are discarded while it is closed,
    // and a write waits one cycle while the equalizer reads the same sram
    wire head_write   = head_valid_q & (head_first_q ? head_first_write : head_open) & ~head_read_go;
    wire first_skip   = head_valid_q & head_first_q & head_first_skip;
    wire head_discard = (head_valid_q & ~head_first_q & ~head_open) | first_skip;
    wire head_take    = head_write | head_discard;

    wire load_write_a = head_write & ~head_carrier_q;
    wire load_write_b = head_write & head_carrier_q;
    wire load_skip_a  = first_skip & ~head_carrier_q;
    wire load_skip_b  = first_skip & head_carrier_q;

    wire skid_valid_next = skid_valid_q ? ~head_take : (head_valid_q & ~head_take & in_take);

    // ready falls at the edge at which a first row of an open slot enters the port
    // register, so that row is taken and the loads behind it wait at the port
    wire head_refill       = skid_valid_q ? head_take : (~head_valid_q | head_take);
    wire head_valid_next   = head_refill ? (skid_valid_q | in_take) : head_valid_q;
    wire head_first_next   = head_refill ? (skid_valid_q ? skid_first_q : wl_first) : head_first_q;
    wire head_carrier_next = head_refill ? (skid_valid_q ? skid_carrier_q : wl_carrier) : head_carrier_q;
    wire head_held_next    = head_valid_next & head_first_next & (head_carrier_next ? open_next_b : open_next_a);

    always @(posedge clk_core) begin
        if (rst_core) begin
            ready_q      <= 1'b0;
            head_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
        end else begin
            ready_q      <= ~skid_valid_next & ~head_held_next;
            skid_valid_q <= skid_valid_next;
            if (skid_valid_q) begin
                if (head_take) begin
                    head_valid_q <= 1'b1;
                end
            end else if (~head_valid_q | head_take) begin
                head_valid_q <= in_take;
            end
        end
    end

    always @(posedge clk_core) begin
        if (skid_valid_q) begin
            if (head_take) begin
                head_carrier_q <= skid_carrier_q;
                head_first_q   <= skid_first_q;
                head_addr_q    <= skid_addr_q;
                head_data_q    <= skid_data_q;
            end
        end else if (~head_valid_q | head_take) begin
            if (in_take) begin
                head_carrier_q <= wl_carrier;
                head_first_q   <= wl_first;
                head_addr_q    <= wl_addr;
                head_data_q    <= wl_data;
            end
        end else if (in_take) begin
            skid_carrier_q <= wl_carrier;
            skid_first_q   <= wl_first;
            skid_addr_q    <= wl_addr;
            skid_data_q    <= wl_data;
        end
    end

    assign wl_ready = ready_q;

    // carrier rows

    kd_weight_rows #(
        .ROWS (137)
    ) u_rows_a (
        .clk_core     (clk_core),
        .rst_core     (rst_core),
        .car_rst      (car_rst_a),
        .wt_req       (wt_a_req),
        .wt_row       (wt_a_row),
        .wt_pass      (wt_a_pass),
        .last_written (last_written_a),
        .last_dropped (last_dropped_a),
        .load_write   (load_write_a),
        .load_first   (head_first_q),
        .load_addr    (head_addr_q),
        .load_skip    (load_skip_a),
        .open_now     (open_now_a),
        .open_next    (open_next_a),
        .first_write  (first_write_a),
        .first_skip   (first_skip_a),
        .read_go      (read_go_a),
        .read_addr    (read_addr_a),
        .read_data    (read_data_a),
        .wt_ack       (wt_a_ack),
        .wt_data      (wt_a_data),
        .slot_open    (slot_open_a)
    );

    kd_weight_rows #(
        .ROWS (135)
    ) u_rows_b (
        .clk_core     (clk_core),
        .rst_core     (rst_core),
        .car_rst      (car_rst_b),
        .wt_req       (wt_b_req),
        .wt_row       (wt_b_row),
        .wt_pass      (wt_b_pass),
        .last_written (last_written_b),
        .last_dropped (last_dropped_b),
        .load_write   (load_write_b),
        .load_first   (head_first_q),
        .load_addr    (head_addr_q),
        .load_skip    (load_skip_b),
        .open_now     (open_now_b),
        .open_next    (open_next_b),
        .first_write  (first_write_b),
        .first_skip   (first_skip_b),
        .read_go      (read_go_b),
        .read_addr    (read_addr_b),
        .read_data    (read_data_b),
        .wt_ack       (wt_b_ack),
        .wt_data      (wt_b_data),
        .slot_open    (slot_open_b)
    );

    // weight srams

    kd_sram_256x128 u_weight_a (
        .clk        (clk_core),
        .enable     (read_go_a | load_write_a),
        .write      (~read_go_a),
        .address    (read_go_a ? read_addr_a : head_addr_q),
        .write_data (head_data_q),
        .read_data  (read_data_a)
    );

    kd_sram_256x128 u_weight_b (
        .clk        (clk_core),
        .enable     (read_go_b | load_write_b),
        .write      (~read_go_b),
        .address    (read_go_b ? read_addr_b : head_addr_q),
        .write_data (head_data_q),
        .read_data  (read_data_b)
    );

endmodule
