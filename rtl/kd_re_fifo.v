module kd_re_fifo (
    input  wire        clk_core,
    input  wire        clk_car,
    input  wire        rst_core,
    input  wire        car_rst,
    input  wire        car_rst_next,
    input  wire        re_valid,
    input  wire [79:0] re_data,
    output wire        re_ready,
    output wire        fifo_valid,
    output wire [79:0] fifo_data,
    input  wire        fifo_ready,
    output wire        not_empty,
    output wire        last_written,
    output wire        last_dropped
);

    localparam BIT_DMRS  = 77;
    localparam BIT_FIRST = 78;
    localparam BIT_LAST  = 79;

    // core side

    reg        ready_q;
    reg        in_valid_q;
    reg [79:0] in_data_q;
    reg [3:0]  write_ptr_q;
    reg        seek_q;
    reg        interrupted_q;
    reg        last_written_q;
    reg        last_dropped_q;
    reg        not_empty_q;
    reg [79:0] entry_q [0:7];

    // the pointers are binary and cross over paths timed at one core cycle, which
    // is safe because every carrier edge coincides with a core edge
    reg [3:0]  read_ptr_q;
    reg        out_valid_q;
    reg [79:0] out_data_q;

    wire in_take = re_valid & ready_q;

    wire in_dmrs  = in_data_q[BIT_DMRS];
    wire in_first = in_data_q[BIT_FIRST];
    wire in_last  = in_data_q[BIT_LAST];
    wire in_flag  = in_first | in_last;

    // DMRS REs without a slot flag are dropped
    wire in_in_slot = ~seek_q | in_first;
    wire in_store   = in_valid_q & ~car_rst & in_in_slot & (~in_dmrs | in_flag);
    // discarded between slots and in reset
    wire in_discard = in_valid_q & (car_rst | ~in_in_slot);
    // a carrier reset interrupts a slot when the write side is inside one or the RE it
    // discards opens one. rst_core empties the weights and interrupts nothing
    wire reset_interrupts = car_rst & ~rst_core & (~seek_q | (in_valid_q & in_first));
    // a discarded last-of-slot RE is reported only for an interrupted slot, until the first
    // store or report after the reset, since it ends that slot's weights and a stray one must not
    wire in_dropped_last = in_discard & in_last & ~rst_core & (reset_interrupts | interrupted_q);

    wire [3:0] write_ptr_next = write_ptr_q + {3'd0, in_store};

    // ready is registered, so the stored entries, the RE in the input register, one
    // taken at this edge and one taken in the next cycle must all fit in eight
    wire [3:0] used_count = write_ptr_q - read_ptr_q;
    wire [4:0] committed  = {1'b0, used_count} + {4'd0, in_valid_q} + {4'd0, ready_q};
    wire       room       = (committed <= 5'd7);

    integer entry_index;

    always @(posedge clk_core) begin
        // the pin register has no reset, so an RE taken at the edge at which car_rst
        // rises is discarded, and reported when it is last-of-slot
        in_valid_q <= in_take;
        if (in_take) begin
            in_data_q <= re_data;
        end
        if (car_rst) begin
            ready_q        <= 1'b0;
            write_ptr_q    <= 4'd0;
            seek_q         <= 1'b1;
            interrupted_q  <= (interrupted_q | reset_interrupts) & ~rst_core & ~in_dropped_last;
            last_written_q <= 1'b0;
            last_dropped_q <= in_dropped_last;
            not_empty_q    <= 1'b0;
        end else begin
            // loaded low a cycle ahead of car_rst, so that ready is low in every cycle of a reset
            ready_q        <= room & ~car_rst_next;
            write_ptr_q    <= write_ptr_next;
            if (in_store & in_last) begin
                seek_q <= 1'b1;
            end else if (in_store & in_first) begin
                seek_q <= 1'b0;
            end
            if (in_store | in_dropped_last) begin
                interrupted_q <= 1'b0;
            end
            last_written_q <= in_store & in_last;
            last_dropped_q <= in_dropped_last;
            not_empty_q    <= (write_ptr_next != read_ptr_q) | in_take | out_valid_q;
        end
    end

    always @(posedge clk_core) begin
        for (entry_index = 0; entry_index < 8; entry_index = entry_index + 1) begin
            if (in_store && (write_ptr_q[2:0] == entry_index[2:0])) begin
                entry_q[entry_index] <= in_data_q;
            end
        end
    end

    assign re_ready     = ready_q;
    assign last_written = last_written_q;
    assign last_dropped = last_dropped_q;
    assign not_empty    = not_empty_q;

    // carrier side

    wire head_present = (write_ptr_q != read_ptr_q);
    wire out_load     = head_present & (~out_valid_q | fifo_ready);

    always @(posedge clk_car) begin
        if (car_rst) begin
            read_ptr_q  <= 4'd0;
            out_valid_q <= 1'b0;
        end else begin
            if (out_load) begin
                read_ptr_q  <= read_ptr_q + 4'd1;
                out_valid_q <= 1'b1;
            end else if (fifo_ready) begin
                out_valid_q <= 1'b0;
            end
        end
    end

    always @(posedge clk_car) begin
        if (out_load) begin
            out_data_q <= entry_q[read_ptr_q[2:0]];
        end
    end

    assign fifo_valid = out_valid_q;
    assign fifo_data  = out_data_q;

endmodule
