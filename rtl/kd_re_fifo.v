// RE input FIFO of one carrier.
// Write side on clk_core: the west port is registered at the pins, then each
// RE is stored, dropped (DMRS without a slot flag) or discarded (outside a
// slot: after a reset or after a stored last-of-slot RE, until an RE with the
// first-of-slot flag). Read side on clk_car: an output register holds the
// head. Eight entries of 80 bits in flip-flops; both pointers are binary and
// cross over timed single-cycle paths (carrier edges coincide with core edges).
module kd_re_fifo (
    input  wire        clk_core,
    input  wire        clk_car,
    input  wire        car_rst,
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

    // ---------------------------------------------------------------- core side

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

    // read pointer of the carrier side, seen over a timed path
    reg [3:0]  read_ptr_q;
    reg        out_valid_q;
    reg [79:0] out_data_q;

    wire in_take = re_valid & ready_q;

    wire in_dmrs  = in_data_q[BIT_DMRS];
    wire in_first = in_data_q[BIT_FIRST];
    wire in_last  = in_data_q[BIT_LAST];
    wire in_flag  = in_first | in_last;

    // an RE is stored when a slot is open (or it opens one), unless it is a
    // DMRS RE without a slot flag
    wire in_in_slot = ~seek_q | in_first;
    wire in_store   = in_valid_q & ~car_rst & in_in_slot & (~in_dmrs | in_flag);
    // the write side discards it while looking for the first-of-slot RE, or
    // because the carrier is in reset
    wire in_discard = in_valid_q & (car_rst | ~in_in_slot);
    // after a reset, the first discarded last-of-slot RE ends the weights of
    // the slot that the reset interrupted; after a stored last-of-slot RE a
    // stray one has no effect
    wire in_dropped_last = in_discard & in_last & (car_rst | interrupted_q);

    wire [3:0] write_ptr_next = write_ptr_q + {3'd0, in_store};

    // Occupancy in the worst case: stored entries, the RE in the input
    // register, an RE taken at this edge and one more taken in the next cycle
    // must all fit in eight entries, so ready stays high while the first three
    // add up to at most seven.
    wire [3:0] used_count = write_ptr_q - read_ptr_q;
    wire [4:0] committed  = {1'b0, used_count} + {4'd0, in_valid_q} + {4'd0, ready_q};
    wire       room       = (committed <= 5'd7);

    integer entry_index;

    always @(posedge clk_core) begin
        // the pin register keeps taking during the first cycle of a reset, so
        // that a last-of-slot RE taken then is reported as discarded
        in_valid_q <= in_take;
        if (in_take) begin
            in_data_q <= re_data;
        end
        if (car_rst) begin
            ready_q        <= 1'b0;
            write_ptr_q    <= 4'd0;
            seek_q         <= 1'b1;
            interrupted_q  <= 1'b1;
            last_written_q <= 1'b0;
            last_dropped_q <= in_dropped_last;
            not_empty_q    <= 1'b0;
        end else begin
            ready_q        <= room;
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

    // ------------------------------------------------------------- carrier side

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
