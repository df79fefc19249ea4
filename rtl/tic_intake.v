module tic_intake (
    input         clk_adc,
    input         clk_core,
    input         adc_rst_n,
    input         core_rst_n,
    input         core_rst_in_adc_n,
    input         adc_rst_in_core_n,
    input         phase_rst_n,
    input  [9:0]  adc_d0,
    input  [9:0]  adc_d1,
    input  [11:0] cfg_offset0,
    input  [11:0] cfg_offset1,
    output [11:0] in_d0,
    output [11:0] in_d1,
    output [9:0]  raw_d0,
    output [9:0]  raw_d1,
    output        in_sof,
    output [2:0]  in_tag,
    output        streaming,
    output        stream_restart,
    output        overflow_pulse,
    output        underflow_pulse,
    output        phase_falling
);

    wire [4:0]   wr_gray;
    wire [4:0]   wr_gray_fall;
    wire [4:0]   rd_gray;
    wire [319:0] words;
    wire         overflow;
    wire         hold;
    wire         hold_ack;
    wire         toggle;
    wire [19:0]  pair;
    wire         pair_sof;
    wire [2:0]   pair_tag;

    tic_intake_write u_write (
        .clk_adc           (clk_adc),
        .adc_rst_n         (adc_rst_n),
        .core_rst_in_adc_n (core_rst_in_adc_n),
        .adc_d0            (adc_d0),
        .adc_d1            (adc_d1),
        .hold              (hold),
        .rd_gray           (rd_gray),
        .wr_gray           (wr_gray),
        .words             (words),
        .overflow          (overflow),
        .hold_ack          (hold_ack),
        .toggle            (toggle)
    );

    tic_intake_phase u_phase (
        .clk_core      (clk_core),
        .phase_rst_n   (phase_rst_n),
        .toggle        (toggle),
        .wr_gray       (wr_gray),
        .phase_falling (phase_falling),
        .wr_gray_fall  (wr_gray_fall)
    );

    tic_intake_read u_read (
        .clk_core          (clk_core),
        .core_rst_n        (core_rst_n),
        .adc_rst_in_core_n (adc_rst_in_core_n),
        .wr_gray           (wr_gray),
        .wr_gray_fall      (wr_gray_fall),
        .words             (words),
        .overflow          (overflow),
        .hold_ack          (hold_ack),
        .phase_falling     (phase_falling),
        .rd_gray           (rd_gray),
        .hold              (hold),
        .pair              (pair),
        .pair_sof          (pair_sof),
        .pair_tag          (pair_tag),
        .streaming         (streaming),
        .stream_restart    (stream_restart),
        .overflow_pulse    (overflow_pulse),
        .underflow_pulse   (underflow_pulse)
    );

    tic_intake_scale u_scale (
        .clk_core    (clk_core),
        .core_rst_n  (core_rst_n),
        .pair        (pair),
        .pair_sof    (pair_sof),
        .pair_tag    (pair_tag),
        .cfg_offset0 (cfg_offset0),
        .cfg_offset1 (cfg_offset1),
        .in_d0       (in_d0),
        .in_d1       (in_d1),
        .raw_d0      (raw_d0),
        .raw_d1      (raw_d1),
        .in_sof      (in_sof),
        .in_tag      (in_tag)
    );

endmodule
