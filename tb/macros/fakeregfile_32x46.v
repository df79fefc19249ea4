module fakeregfile_32x46 (
    input             rclk,
    input             wclk,
    input             ren_in,
    input             wen_in,
    input      [4:0]  raddr_in,
    input      [4:0]  waddr_in,
    input      [45:0] wdata_in,
    input      [45:0] wmask_in,
    output reg [45:0] rdata_out
);

    reg [45:0] mem [0:31];

    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // a read of the address written in the same cycle gives unknown data, which the bench sees if it is ever used;
    // a warning, not an error, since from a random start both addresses can meet before reset has acted
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
            if (wen_in && raddr_in == waddr_in) begin
                rdata_out <= {46{1'bx}};
                $warning("fakeregfile_32x46: read and write of address %0d in the same cycle", raddr_in);
            end
        end
    end

endmodule
