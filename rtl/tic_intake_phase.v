module tic_intake_phase (
    input        clk_core,
    input        phase_rst_n,
    input        toggle,
    input  [4:0] wr_gray,
    output       phase_falling,
    output [4:0] wr_gray_fall
);

    wire       toggle_sync;
    reg        toggle_last_q;
    reg  [8:0] window_q;
    reg        falling_q;
    reg  [4:0] wr_gray_fall_q;

    // rising-edge samples of the converter toggle
    tic_sync #(.WIDTH(1)) u_toggle_sync (
        .clk (clk_core),
        .d   (toggle),
        .q   (toggle_sync)
    );

    always @(posedge clk_core) begin
        toggle_last_q <= toggle_sync;
    end

    // detection window
    always @(posedge clk_core) begin
        if (!phase_rst_n) begin
            window_q  <= 9'd0;
            falling_q <= 1'b0;
        end else if (!window_q[8]) begin
            window_q <= window_q + 9'd1;
            if (toggle_sync == toggle_last_q) begin
                falling_q <= 1'b1;
            end
        end
    end

    // falling-edge capture of the write pointer, kept out of the scan chains
    always @(negedge clk_core) begin
        wr_gray_fall_q <= wr_gray;
    end

    tic_sync #(.WIDTH(5)) u_fall_sync (
        .clk (clk_core),
        .d   (wr_gray_fall_q),
        .q   (wr_gray_fall)
    );

    assign phase_falling = falling_q;

endmodule
