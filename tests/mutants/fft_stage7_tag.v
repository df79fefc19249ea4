module fft_stage7_tag (
    input clk,
    input rst_n,
    input restart,
    input in_sof_next,
    input [2:0] in_tag,
    output bad
);
    // in_sof follows in_sof_next by one cycle, as between the stages' sof pipes
    reg in_sof;
    reg started;
    initial started = 1'b0;
    always @(posedge clk) begin
        in_sof <= in_sof_next;
        started <= started | !rst_n;
    end
    wire sof_a, sof_b, next_a, next_b;
    wire [2:0] tag_a, tag_b;
    wire [17:0] unused [0:7];
    tic_fft_stage #(.STAGE(7)) u_a (
        .clk(clk), .rst_n(rst_n), .restart(restart), .in_sof_next(in_sof_next), .in_sof(in_sof), .in_tag(in_tag),
        .in0_re(18'd0), .in0_im(18'd0), .in1_re(18'd0), .in1_im(18'd0),
        .out_sof_next(next_a), .out_sof(sof_a), .out_tag(tag_a),
        .out0_re(unused[0]), .out0_im(unused[1]), .out1_re(unused[2]), .out1_im(unused[3]));
    tic_fft_stage_mutant #(.STAGE(7)) u_b (
        .clk(clk), .rst_n(rst_n), .restart(restart), .in_sof_next(in_sof_next), .in_sof(in_sof), .in_tag(in_tag),
        .in0_re(18'd0), .in0_im(18'd0), .in1_re(18'd0), .in1_im(18'd0),
        .out_sof_next(next_b), .out_sof(sof_b), .out_tag(tag_b),
        .out0_re(unused[4]), .out0_im(unused[5]), .out1_re(unused[6]), .out1_im(unused[7]));
    // the next stage takes the tag only with sof
    assign bad = started && (sof_a != sof_b || next_a != next_b || (sof_a && tag_a != tag_b));
endmodule
