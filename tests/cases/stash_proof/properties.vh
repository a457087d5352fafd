`ifdef FORMAL
    reg reset_seen = 1'b0;

    always @(posedge clk_car)
        if (car_rst)
            reset_seen <= 1'b1;

    wire busy_without_stash = block_open_q | flush_q | drop_before_q | drop_after_q | (pending_push != 8'd0);

    // a stash is raised only by a symbol that keeps its block open, so block_open_q covers it
    always @(*)
        if (reset_seen) begin
`ifdef FALSE_PROPERTY
            // false on purpose: leaves block_open_q out, so a stash must be found with only the open block
            assert (pending_stash == 9'd0 || flush_q || drop_before_q || drop_after_q || pending_push != 8'd0);
`else
            assert (pending_stash == 9'd0 || block_open_q);
            assert (busy == busy_without_stash);
`endif
        end
`endif
