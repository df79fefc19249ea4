`timescale 1ns/1ps
module scan_flush_tb;
    reg clk_core = 1'b1;
    reg clk_adc = 1'b1;
    reg pclk = 1'b1;
    reg [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;
    wire [11:0] out_d0;
    wire [11:0] out_d1;
    wire out_vld;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;

    reg [15:0] chain_table [0:63];
    reg [8*256-1:0] table_file;
    reg [31:0] sent [0:15];
    reg [31:0] expected [0:15];
    integer length [0:15];
    integer parity [0:15];
    integer checked [0:15];
    integer wrong [0:15];
    integer first_wrong [0:15];
    integer longest;
    integer chain;
    integer cycle;
    integer failures;

    // shift mode: all three clocks at 100 MHz
    always #5 clk_core = ~clk_core;
    always #5 clk_adc = ~clk_adc;
    always #5 pclk = ~pclk;

    auckland_tic dut (
        .clk_core    (clk_core),
        .clk_adc     (clk_adc),
        .pclk        (pclk),
        .rst_core_n  (1'b1),
        .rst_adc_n   (1'b1),
        .apb_presetn (1'b1),
        .adc_d0      (10'd0),
        .adc_d1      (10'd0),
        .out_d0      (out_d0),
        .out_d1      (out_d1),
        .out_vld     (out_vld),
        .run         (1'b0),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    function [31:0] advance;
        input [31:0] state;
        begin
            advance = {1'b0, state[31:1]} ^ (state[0] ? 32'h80200003 : 32'h0);
        end
    endfunction

    function [8*8-1:0] clock_name;
        input [15:0] index;
        begin
            case (index)
                16'd0: clock_name = "clk_core";
                16'd1: clock_name = "clk_adc";
                16'd2: clock_name = "pclk";
                default: clock_name = "unknown";
            endcase
        end
    endfunction

    initial begin
        failures = 0;

        // chain table: number, length, clock, inverting flops
        if (!$value$plusargs("table=%s", table_file)) table_file = "build/scan_flush/scan_chains.hex";
        for (chain = 0; chain < 64; chain = chain + 1) chain_table[chain] = 16'hffff;
        $readmemh(table_file, chain_table);
        longest = 0;
        for (chain = 0; chain < 16; chain = chain + 1) begin
            length[chain] = chain_table[4 * chain + 1];
            parity[chain] = chain_table[4 * chain + 3] % 2;
            sent[chain] = 32'h1d872b41 ^ (chain * 32'h9e3779b9);
            expected[chain] = sent[chain];
            checked[chain] = 0;
            wrong[chain] = 0;
            first_wrong[chain] = -1;
            if (chain_table[4 * chain] != chain || length[chain] == 0 || length[chain] == 16'hffff) begin
                $display("FAIL chain %0d: no entry in %0s", chain, table_file);
                failures = failures + 1;
                length[chain] = 0;
            end
            if (length[chain] > longest) longest = length[chain];
        end

        // shift
        // after cycle rising edges, scan_out shows the bit sent length cycles earlier
        for (cycle = 0; cycle < longest + 256; cycle = cycle + 1) begin
            @(negedge clk_core);
            for (chain = 0; chain < 16; chain = chain + 1) begin
                if (length[chain] > 0 && cycle >= length[chain]) begin
                    if (scan_out[chain] !== (expected[chain][0] ^ parity[chain])) begin
                        if (wrong[chain] == 0) first_wrong[chain] = cycle;
                        wrong[chain] = wrong[chain] + 1;
                    end
                    checked[chain] = checked[chain] + 1;
                    expected[chain] = advance(expected[chain]);
                end
                scan_in[chain] = sent[chain][0];
                sent[chain] = advance(sent[chain]);
            end
        end

        // report
        for (chain = 0; chain < 16; chain = chain + 1) begin
            if (length[chain] > 0 && wrong[chain] == 0) begin
                $display("pass chain %0d, %0s, length %0d, %0s, %0d bits", chain, clock_name(chain_table[4 * chain + 2]),
                         length[chain], parity[chain] ? "inverted" : "true", checked[chain]);
            end else if (length[chain] > 0) begin
                $display("FAIL chain %0d, %0s, length %0d, %0s, %0d of %0d bits wrong, first at shift %0d", chain,
                         clock_name(chain_table[4 * chain + 2]), length[chain], parity[chain] ? "inverted" : "true",
                         wrong[chain], checked[chain], first_wrong[chain]);
                failures = failures + 1;
            end
        end
        if (failures) $display("scan_flush: %0d failures", failures);
        else $display("scan_flush: all passed");
        $finish;
    end
endmodule
