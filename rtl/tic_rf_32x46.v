module tic_rf_32x46 (
    input         clk,
    input         wen,
    input  [4:0]  waddr,
    input  [45:0] wdata,
    input         ren,
    input  [4:0]  raddr,
    output [45:0] rdata
);

    fakeregfile_32x46 u_rf (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (ren),
        .wen_in    (wen),
        .raddr_in  (raddr),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({46{1'b1}}),
        .rdata_out (rdata)
    );

endmodule
