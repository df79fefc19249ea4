module tic_intake_scale (
    input         clk_core,
    input         core_rst_n,
    input  [19:0] pair,
    input         pair_sof,
    input  [2:0]  pair_tag,
    input  [11:0] cfg_offset0,
    input  [11:0] cfg_offset1,
    output [11:0] in_d0,
    output [11:0] in_d1,
    output [9:0]  raw_d0,
    output [9:0]  raw_d1,
    output        in_sof,
    output [2:0]  in_tag
);

    reg  [11:0] offset0_q;
    reg  [11:0] offset1_q;
    reg  [12:0] diff0_q;
    reg  [12:0] diff1_q;
    reg  [19:0] raw_b_q;
    reg  [19:0] raw_c_q;
    reg         sof_b_q;
    reg         sof_c_q;
    reg  [2:0]  tag_b_q;
    reg  [2:0]  tag_c_q;
    reg  [11:0] d0_q;
    reg  [11:0] d1_q;

    // the pair waits a cycle here, so that the offsets are taken from the registered frame start and not from the read decision
    reg  [19:0] pair_a_q;
    reg         sof_a_q;
    reg  [2:0]  tag_a_q;

    always @(posedge clk_core) begin
        pair_a_q <= pair;
        tag_a_q  <= pair_tag;
    end

    // offsets applied from a frame start
    always @(posedge clk_core) begin
        if (pair_sof) begin
            offset0_q <= cfg_offset0;
            offset1_q <= cfg_offset1;
        end
    end

    // subtract
    always @(posedge clk_core) begin
        diff0_q <= {pair_a_q[9], pair_a_q[9:0], 2'b00} - {offset0_q[11], offset0_q};
        diff1_q <= {pair_a_q[19], pair_a_q[19:10], 2'b00} - {offset1_q[11], offset1_q};
        raw_b_q <= pair_a_q;
        tag_b_q <= tag_a_q;
    end

    // saturate
    always @(posedge clk_core) begin
        d0_q    <= sat12(diff0_q);
        d1_q    <= sat12(diff1_q);
        raw_c_q <= raw_b_q;
        tag_c_q <= tag_b_q;
    end

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            sof_a_q <= 1'b0;
            sof_b_q <= 1'b0;
            sof_c_q <= 1'b0;
        end else begin
            sof_a_q <= pair_sof;
            sof_b_q <= sof_a_q;
            sof_c_q <= sof_b_q;
        end
    end

    function [11:0] sat12;
        input [12:0] value;
        begin
            if (value[12] != value[11]) begin
                sat12 = value[12] ? 12'h800 : 12'h7ff;
            end else begin
                sat12 = value[11:0];
            end
        end
    endfunction

    assign in_d0  = d0_q;
    assign in_d1  = d1_q;
    assign raw_d0 = raw_c_q[9:0];
    assign raw_d1 = raw_c_q[19:10];
    assign in_sof = sof_c_q;
    assign in_tag = tag_c_q;

endmodule
