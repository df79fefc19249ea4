module tic_reset_pipe (
    input  clk,
    input  rst_in_n,
    output rst_out_n
);

    reg rst_q;

    always @(posedge clk) begin
        rst_q <= rst_in_n;
    end

    assign rst_out_n = rst_q;

endmodule
