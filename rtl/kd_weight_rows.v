module kd_weight_rows #(
    parameter ROWS = 137
) (
    input  wire         clk_core,
    input  wire         rst_core,
    input  wire         car_rst,
    input  wire         wt_req,
    input  wire [7:0]   wt_row,
    input  wire         wt_pass,
    input  wire         last_written,
    input  wire         last_dropped,
    input  wire         load_write,
    input  wire         load_first,
    input  wire [7:0]   load_addr,
    input  wire         load_skip,
    output wire         open_now,
    output wire         open_next,
    output wire         first_write,
    output wire         first_skip,
    output wire         read_go,
    output wire [7:0]   read_addr,
    input  wire [127:0] read_data,
    output wire         wt_ack,
    output wire [127:0] wt_data,
    output wire         slot_open
);

    reg [ROWS-1:0] row_valid_q;
    reg            slot_open_q;
    reg [4:0]      credit_q;
    reg [3:0]      pending_last_q;
    reg            pass_seen_q;
    reg            ack_q;
    reg            read_go_q;
    reg            read_capture_q;
    reg [7:0]      read_addr_q;
    reg [127:0]    data_q;

    // slot ends
    wire pass_now = (wt_pass != pass_seen_q) & ~car_rst;
    wire dropped  = last_dropped;
    // a carrier reset clears the written last-of-slot REs that had not passed the
    // fetch, so each ends its slot here, counting one still reported as written
    wire [4:0] reset_ends = car_rst ? ({1'b0, pending_last_q} + {4'd0, last_written}) : 5'd0;
    wire [4:0] ends_now   = reset_ends + {4'd0, pass_now} + {4'd0, dropped};
    wire       close_now  = pass_now | dropped | (car_rst & ((pending_last_q != 4'd0) | last_written));
    // ends beyond the open slot's are owed to later slots, whose first rows are then discarded
    wire [4:0] extra_ends = ends_now - {4'd0, close_now & slot_open_q};

    // other rows written while open
    assign open_now = slot_open_q & ~close_now;
    // slot flag after this edge
    assign open_next = open_now | (load_write & load_first);
    // a first row waits one cycle when a slot end arrives, because that end may be its own
    assign first_write = ~slot_open_q & ~close_now & (credit_q == 5'd0);
    assign first_skip  = ~slot_open_q & (credit_q != 5'd0);

    wire [5:0] credit_sum = {1'b0, credit_q} + {1'b0, extra_ends} - {5'd0, load_skip};

    wire row_in_range = ({1'b0, wt_row} < ROWS);
    wire row_ok       = row_in_range & row_valid_q[wt_row];
    wire request_open = (wt_req != ack_q) & ~read_go_q & ~read_capture_q;
    wire read_start   = request_open & row_ok & ~close_now & ~car_rst;

    wire load_in_range = ({1'b0, load_addr} < ROWS);
    wire [ROWS-1:0] load_bit = {{(ROWS-1){1'b0}}, load_in_range} << load_addr;
    wire [ROWS-1:0] kept_bits = close_now ? {ROWS{1'b0}} : row_valid_q;

    // ends run ahead of the weights only through resets or slots of DMRS markers
    // alone, so the credit count saturates at 31
    always @(posedge clk_core) begin
        if (rst_core) begin
            credit_q <= 5'd0;
        end else if (credit_sum[5]) begin
            credit_q <= 5'd31;
        end else begin
            credit_q <= credit_sum[4:0];
        end
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            row_valid_q <= {ROWS{1'b0}};
            slot_open_q <= 1'b0;
        end else if (load_write & load_first) begin
            row_valid_q <= load_bit;
            slot_open_q <= 1'b1;
        end else if (load_write) begin
            row_valid_q <= kept_bits | load_bit;
        end else begin
            row_valid_q <= kept_bits;
            if (close_now) begin
                slot_open_q <= 1'b0;
            end
        end
    end

    // pending ends and read service
    always @(posedge clk_core) begin
        if (car_rst) begin
            pending_last_q <= 4'd0;
            pass_seen_q    <= 1'b0;
            ack_q          <= 1'b0;
            read_go_q      <= 1'b0;
            read_capture_q <= 1'b0;
        end else begin
            pending_last_q <= pending_last_q + {3'd0, last_written} - {3'd0, pass_now};
            pass_seen_q    <= wt_pass;
            read_go_q      <= read_start;
            read_capture_q <= read_go_q;
            if (read_capture_q) begin
                ack_q <= ~ack_q;
            end
        end
    end

    always @(posedge clk_core) begin
        if (read_start) begin
            read_addr_q <= wt_row;
        end
        if (read_capture_q) begin
            data_q <= read_data;
        end
    end

    assign read_go   = read_go_q;
    assign read_addr = read_addr_q;
    assign wt_ack    = ack_q;
    assign wt_data   = data_q;
    assign slot_open = slot_open_q;

endmodule
