`timescale 1ns/1ps
module reset_x_tb;
    reg clk_core = 1'b0;
    reg clk_adc = 1'b0;
    reg pclk = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_adc_n = 1'b0;
    reg apb_presetn = 1'b0;
    reg run = 1'b0;
    reg [9:0] adc_d0 = 10'd0;
    reg [9:0] adc_d1 = 10'd0;
    reg apb_psel = 1'b0;
    reg apb_penable = 1'b0;
    reg [11:0] apb_paddr = 12'd0;
    reg [31:0] status;
    wire [11:0] out_d0;
    wire [11:0] out_d1;
    wire out_vld;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    wire [15:0] scan_out;
    integer failures = 0;

    always #0.5 clk_core = ~clk_core;
    always #5.0 pclk = ~pclk;

    initial begin
        #0.3;
        forever #0.5 clk_adc = ~clk_adc;
    end

    auckland_tic dut (
        .clk_core    (clk_core),
        .clk_adc     (clk_adc),
        .pclk        (pclk),
        .rst_core_n  (rst_core_n),
        .rst_adc_n   (rst_adc_n),
        .apb_presetn (apb_presetn),
        .adc_d0      (adc_d0),
        .adc_d1      (adc_d1),
        .out_d0      (out_d0),
        .out_d1      (out_d1),
        .out_vld     (out_vld),
        .run         (run),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (1'b0),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (16'd0),
        .scan_out    (scan_out)
    );

    // status read, which shows the state of every region and handshake
    task read_status;
        begin
            @(posedge pclk);
            apb_paddr <= 12'h008;
            apb_psel <= 1'b1;
            @(posedge pclk);
            apb_penable <= 1'b1;
            @(posedge pclk);
            while (apb_pready !== 1'b1) @(posedge pclk);
            status = apb_prdata;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
        end
    endtask

    // control outputs after each reset, with run low throughout
    task check;
        input [8*24-1:0] moment;
        begin
            read_status;
            if (^{out_vld, apb_pready, apb_pslverr, scan_out, status} === 1'bx) begin
                $display("FAIL %0s: out_vld %b apb_pready %b apb_pslverr %b scan_out %b status %b", moment, out_vld,
                         apb_pready, apb_pslverr, scan_out, status);
                failures = failures + 1;
            end else begin
                $display("pass %0s, status %h", moment, status);
            end
        end
    endtask

    initial begin
        #40;
        apb_presetn = 1'b1;
        #400;
        check("core in reset");
        rst_core_n = 1'b1;
        #20;
        rst_adc_n = 1'b1;
        #200;
        check("after all resets");
        rst_core_n = 1'b0;
        #10;
        rst_core_n = 1'b1;
        #50;
        check("after rst_core_n alone");
        rst_adc_n = 1'b0;
        #10;
        rst_adc_n = 1'b1;
        #50;
        check("after rst_adc_n alone");
        apb_presetn = 1'b0;
        #40;
        apb_presetn = 1'b1;
        #50;
        check("after apb_presetn alone");
        if (failures) $display("reset_x: %0d failures", failures);
        else $display("reset_x: all passed");
        $finish;
    end
endmodule
