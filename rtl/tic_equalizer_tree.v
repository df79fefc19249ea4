module tic_equalizer_tree (
    input                clk,
    input  [46*8-1:0]    terms,
    output signed [24:0] sum
);

    genvar j;

    // the products arrive unregistered, each in carry-save form
    // each pair's four words are reduced to two in the product stage and registered there
    reg [46*4-1:0] pair;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_pair
            wire [45:0] a = terms[46*(2*j)+:46];
            wire [45:0] b = terms[46*(2*j+1)+:46];
            wire [22:0] reduced_sum;
            wire [22:0] reduced_carry;

            tic_csa42 #(.WIDTH(23)) u_reduce (
                .a     (a[22:0]),
                .b     (a[45:23]),
                .c     (b[22:0]),
                .d     (b[45:23]),
                .sum   (reduced_sum),
                .carry (reduced_carry)
            );

            always @(posedge clk) begin
                pair[46*j+:46] <= {reduced_carry, reduced_sum};
            end
        end
    endgenerate

    // level 1, each pair summed modulo 2 ** 23, which holds the sum
    reg [23*4-1:0] level1;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_level1
            always @(posedge clk) begin
                level1[23*j+:23] <= pair[46*j+:23] + pair[46*j+23+:23];
            end
        end
    endgenerate

    // level 2
    reg [24*2-1:0] level2;

    generate
        for (j = 0; j < 2; j = j + 1) begin : g_level2
            wire signed [22:0] a = level1[23*(2*j)+:23];
            wire signed [22:0] b = level1[23*(2*j+1)+:23];

            always @(posedge clk) begin
                level2[24*j+:24] <= a + b;
            end
        end
    endgenerate

    // level 3
    wire signed [23:0] half_a = level2[23:0];
    wire signed [23:0] half_b = level2[47:24];

    reg signed [24:0] total;

    always @(posedge clk) begin
        total <= half_a + half_b;
    end

    assign sum = total;

endmodule
