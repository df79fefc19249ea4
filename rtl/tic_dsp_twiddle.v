module tic_dsp_twiddle (
    input             clk,
    input             clear,
    input      [7:0]  index,
    output reg [15:0] coef_re,
    output reg [15:0] coef_im
);

    // cos and sin of index/256 of a circle, two cycles after the index
    wire [15:0] cos_q14;
    wire [15:0] sin_q14;
    reg  [15:0] table_re;
    reg  [15:0] table_im;
    reg         negate;

    tic_twiddle_rom u_rom (
        .index   (index[6:0]),
        .cos_q14 (cos_q14),
        .sin_q14 (sin_q14)
    );

    // clear loads the unit twiddle into both registers
    always @(posedge clk) begin
        if (clear) begin
            table_re <= 16'h4000;
            table_im <= 16'h0000;
            negate   <= 1'b0;
        end else begin
            table_re <= cos_q14;
            table_im <= sin_q14;
            negate   <= index[7];
        end
    end

    // the table holds the first half circle, the second half is its negative
    always @(posedge clk) begin
        if (clear) begin
            coef_re <= 16'h4000;
            coef_im <= 16'h0000;
        end else if (negate) begin
            coef_re <= 16'd0 - table_re;
            coef_im <= 16'd0 - table_im;
        end else begin
            coef_re <= table_re;
            coef_im <= table_im;
        end
    end

endmodule
