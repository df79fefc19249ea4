module tic_rf_128x64 (
    input         wclk,
    input         rclk,
    input         wen,
    input  [6:0]  waddr,
    input  [63:0] wdata,
    input         ren,
    input  [6:0]  raddr,
    output [63:0] rdata
);

    fakeregfile_128x64 u_rf (
        .rclk      (rclk),
        .wclk      (wclk),
        .ren_in    (ren),
        .wen_in    (wen),
        .raddr_in  (raddr),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (rdata)
    );

endmodule
