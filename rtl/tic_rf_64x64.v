module tic_rf_64x64 (
    input         clk,
    input         wen,
    input  [5:0]  waddr,
    input  [63:0] wdata,
    input         ren,
    input  [5:0]  raddr,
    output [63:0] rdata
);

    fakeregfile_64x64 u_rf (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (ren),
        .wen_in    (wen),
        .raddr_in  (raddr),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (rdata)
    );

endmodule
