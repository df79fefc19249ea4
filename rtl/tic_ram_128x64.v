module tic_ram_128x64 (
    input         clk,
    input         ce,
    input         we,
    input  [6:0]  addr,
    input  [63:0] wdata,
    output [63:0] rdata
);

    fakeram7_128x64 u_ram (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
