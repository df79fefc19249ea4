module tic_output_round #(
    parameter WIDTH = 24,
    parameter SHIFT = 4
) (
    input              clk,
    input  [WIDTH-1:0] value,
    output [11:0]      result,
    output             clipped
);

    localparam signed [WIDTH:0] HIGH = (2048 << SHIFT) - 1;
    localparam signed [WIDTH:0] LOW  = -(2048 << SHIFT);
    localparam signed [WIDTH:0] HALF = 1 << (SHIFT - 1);

    // round half up
    reg signed [WIDTH:0] biased;

    always @(posedge clk) begin
        biased <= $signed({value[WIDTH-1], value}) + HALF;
    end

    // saturate before the shift
    reg [11:0] saturated;
    reg        clip;

    always @(posedge clk) begin
        if (biased > HIGH) begin
            saturated <= 12'h7ff;
        end else if (biased < LOW) begin
            saturated <= 12'h800;
        end else begin
            saturated <= biased[SHIFT+11:SHIFT];
        end
    end

    always @(posedge clk) begin
        clip <= (biased > HIGH) | (biased < LOW);
    end

    assign result = saturated;
    assign clipped = clip;

endmodule
