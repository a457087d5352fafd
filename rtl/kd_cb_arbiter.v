module kd_cb_arbiter (
    input  wire       clk_core,
    input  wire       rst_core,
    input  wire       cmp_a_valid,
    input  wire [1:0] cmp_a_desc,
    input  wire       cmp_b_valid,
    input  wire [1:0] cmp_b_desc,
    input  wire       q_pop,
    output wire       q_valid,
    output wire [1:0] q_desc,
    output wire [2:0] queued
);

    // entry 0 is the head, so the outputs come straight from registers
    reg  [3:0] entry_valid;
    reg  [1:0] entry_desc [0:3];
    reg  [2:0] count;

    wire       pop;
    wire [2:0] kept;
    wire [2:0] slot_a;
    wire [2:0] slot_b;
    wire [3:0] write_a;
    wire [3:0] write_b;

    assign pop = q_pop & entry_valid[0];
    assign kept = count - {2'd0, pop};
    assign slot_a = kept;
    assign slot_b = kept + {2'd0, cmp_a_valid};
    assign write_a = {3'd0, cmp_a_valid} << slot_a;
    assign write_b = {3'd0, cmp_b_valid} << slot_b;

    integer entry;
    integer position;

    always @(posedge clk_core) begin
        for (entry = 0; entry < 4; entry = entry + 1) begin
            if (rst_core) begin
                entry_valid[entry] <= 1'b0;
            end else if (write_a[entry]) begin
                entry_valid[entry] <= 1'b1;
            end else if (write_b[entry]) begin
                entry_valid[entry] <= 1'b1;
            end else if (pop) begin
                entry_valid[entry] <= (entry < 3) ? entry_valid[(entry + 1) % 4] : 1'b0;
            end
        end
    end

    always @(posedge clk_core) begin
        for (position = 0; position < 4; position = position + 1) begin
            if (write_a[position]) begin
                entry_desc[position] <= cmp_a_desc;
            end else if (write_b[position]) begin
                entry_desc[position] <= cmp_b_desc;
            end else if (pop & (position < 3)) begin
                entry_desc[position] <= entry_desc[(position + 1) % 4];
            end
        end
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            count <= 3'd0;
        end else begin
            count <= kept + {2'd0, cmp_a_valid} + {2'd0, cmp_b_valid};
        end
    end

    assign q_valid = entry_valid[0];
    assign q_desc = entry_desc[0];
    assign queued = count;

endmodule
