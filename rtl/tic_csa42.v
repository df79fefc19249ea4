module tic_csa42 #(
    parameter WIDTH = 30
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    input  [WIDTH-1:0] c,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] sum,
    output [WIDTH-1:0] carry
);

    // two full-adder levels, so that a + b + c + d equals sum + carry modulo 2 ** WIDTH
    wire [WIDTH-1:0] sum_a   = a ^ b ^ c;
    wire [WIDTH-1:0] carry_a = ((a & b) | (a & c) | (b & c)) << 1;

    assign sum   = sum_a ^ carry_a ^ d;
    assign carry = ((sum_a & carry_a) | (sum_a & d) | (carry_a & d)) << 1;

endmodule
