// the kit's clock gate, so that tic_clock_ctrl elaborates; its gated clocks are not used here
module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
    assign GCLK = CLK & (ENA | SE);
endmodule

module intake_tag_rule (
    input       clk,
    input       rst_core_n,
    input       rst_adc_n,
    input       run,
    input [4:0] wr_gray,
    input [4:0] wr_gray_fall,
    input       overflow,
    input       hold_ack,
    input       phase_falling,
    output      bad
);
    wire core_rst_n;
    wire adc_rst_in_core_n;
    wire intake_rst_n;
    wire pair_sof;
    wire [2:0] pair_tag;
    wire stream_restart;
    wire in_sof;
    wire [2:0] in_tag;
    wire run_q;
    wire restart;

    tic_reset_sync u_core_sync (.clk(clk), .rst_in_n(rst_core_n), .test_mode(1'b0), .rst_out_n(core_rst_n));
    tic_reset_sync u_adc_sync (.clk(clk), .rst_in_n(rst_adc_n), .test_mode(1'b0), .rst_out_n(adc_rst_in_core_n));
    tic_reset_pipe u_intake_reset (.clk(clk), .rst_in_n(core_rst_n), .rst_out_n(intake_rst_n));

    tic_intake_read u_read (
        .clk_core(clk), .core_rst_n(intake_rst_n), .adc_rst_in_core_n(adc_rst_in_core_n),
        .wr_gray(wr_gray), .wr_gray_fall(wr_gray_fall), .words(320'd0), .overflow(overflow), .hold_ack(hold_ack),
        .phase_falling(phase_falling), .rd_gray(), .hold(), .pair(), .pair_sof(pair_sof), .pair_tag(pair_tag),
        .streaming(), .stream_restart(stream_restart), .overflow_pulse(), .underflow_pulse());

    tic_intake_scale u_scale (
        .clk_core(clk), .core_rst_n(intake_rst_n), .pair(20'd0), .pair_sof(pair_sof), .pair_tag(pair_tag),
        .cfg_offset0(12'd0), .cfg_offset1(12'd0), .in_d0(), .in_d1(), .raw_d0(), .raw_d1(),
        .in_sof(in_sof), .in_tag(in_tag));

    tic_clock_ctrl u_clock_ctrl (
        .clk_core(clk), .core_rst_n(core_rst_n), .run(run), .scan_en(1'b0), .snap_request(1'b0),
        .stream_restart(stream_restart), .gclk_eq(), .gclk_fft(), .gclk_cor(), .gclk_ifft(), .gclk_out(), .gclk_snap(),
        .run_q(run_q), .restart(restart), .out_enable());

    // the equalizer's reset register and frame marks (tic_equalizer.v, 7 taps, 9 stages) on the eq gate, which
    // passes an edge exactly when run_q is high before it; the valid bit is carried as built and with in_tag[2] at 1
    reg       eq_rst_n;
    reg       seen_sof;
    reg [8:0] sof_pipe;
    reg [8:0] valid_built;
    reg [8:0] valid_mutant;

    always @(posedge clk) begin
        if (run_q) begin
            eq_rst_n <= core_rst_n;
            if (!eq_rst_n) begin
                seen_sof <= 1'b0;
            end else if (restart) begin
                seen_sof <= in_sof;
            end else if (in_sof) begin
                seen_sof <= 1'b1;
            end
            if (!eq_rst_n) begin
                sof_pipe <= 9'd0;
                valid_built <= 9'd0;
                valid_mutant <= 9'd0;
            end else begin
                sof_pipe <= {sof_pipe[7:0], in_sof};
                valid_built <= {valid_built[7:0] & {8{~restart}}, in_tag[2] & seen_sof & ~restart};
                valid_mutant <= {valid_mutant[7:0] & {8{~restart}}, seen_sof & ~restart};
            end
        end
    end

    // the units after the equalizer take the tag only with its frame start
    assign bad = sof_pipe[8] && (valid_built[8] != valid_mutant[8]);
endmodule
