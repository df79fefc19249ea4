module tic_reset_sync (
    input  clk,
    input  rst_in_n,
    input  test_mode,
    output rst_out_n
);

    wire clear_n;
    reg  meta_q;
    reg  sync_q;

    // test_mode also blocks the asynchronous clear so that scan controls every flop
    assign clear_n = rst_in_n | test_mode;

    always @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            meta_q <= 1'b0;
            sync_q <= 1'b0;
        end else begin
            meta_q <= 1'b1;
            sync_q <= meta_q;
        end
    end

    assign rst_out_n = sync_q | test_mode;

endmodule
