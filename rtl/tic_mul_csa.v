module tic_mul_csa #(
    parameter A_WIDTH   = 19,
    parameter B_WIDTH   = 9,
    parameter OUT_WIDTH = 30
) (
    input  signed [A_WIDTH-1:0] a,
    input  signed [B_WIDTH-1:0] b,
    output [OUT_WIDTH-1:0]      sum,
    output [OUT_WIDTH-1:0]      carry
);

    // radix-4 booth digits, at most five, so the partial products and the negation word reduce in three adder levels
    // sum + carry equals a * b modulo 2 ** OUT_WIDTH, and the final add is left to the next stage
    localparam DIGITS = (B_WIDTH + 1) / 2;

    genvar i;

    wire [10:0] b_wide = {{(11-B_WIDTH){b[B_WIDTH-1]}}, b};
    wire [10:0] bits   = {b_wide[9:0], 1'b0};

    wire [OUT_WIDTH-1:0] terms [0:5];
    wire [OUT_WIDTH-1:0] negate;

    generate
        for (i = 0; i < 5; i = i + 1) begin : g_digit
            if (i < DIGITS) begin : g_used
                wire [2:0] triple = bits[2*i+:3];
                wire       one    = triple[1] ^ triple[0];
                wire       two    = (triple == 3'b100) | (triple == 3'b011);

                wire signed [A_WIDTH:0]   a_wide    = {a[A_WIDTH-1], a};
                wire signed [A_WIDTH:0]   magnitude = two ? (a_wide <<< 1) : (one ? a_wide : {(A_WIDTH+1){1'b0}});
                wire signed [A_WIDTH:0]   partial   = triple[2] ? ~magnitude : magnitude;
                wire [OUT_WIDTH-1:0]      extended  = {{(OUT_WIDTH-A_WIDTH-1){partial[A_WIDTH]}}, partial};

                assign terms[i] = extended << (2 * i);
                assign negate[2*i] = triple[2];
            end else begin : g_unused
                assign terms[i] = {OUT_WIDTH{1'b0}};
                assign negate[2*i] = 1'b0;
            end
            assign negate[2*i+1] = 1'b0;
        end
        for (i = 10; i < OUT_WIDTH; i = i + 1) begin : g_top
            assign negate[i] = 1'b0;
        end
    endgenerate

    assign terms[5] = negate;

    // carry-save reduction, six words to two
    wire [OUT_WIDTH-1:0] sum_a   = terms[0] ^ terms[1] ^ terms[2];
    wire [OUT_WIDTH-1:0] carry_a = ((terms[0] & terms[1]) | (terms[0] & terms[2]) | (terms[1] & terms[2])) << 1;
    wire [OUT_WIDTH-1:0] sum_b   = terms[3] ^ terms[4] ^ terms[5];
    wire [OUT_WIDTH-1:0] carry_b = ((terms[3] & terms[4]) | (terms[3] & terms[5]) | (terms[4] & terms[5])) << 1;

    wire [OUT_WIDTH-1:0] sum_c   = sum_a ^ carry_a ^ sum_b;
    wire [OUT_WIDTH-1:0] carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;

    assign sum   = sum_c ^ carry_c ^ carry_b;
    assign carry = ((sum_c & carry_c) | (sum_c & carry_b) | (carry_c & carry_b)) << 1;

endmodule
