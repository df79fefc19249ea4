# yosys -q -l build/mutants/fft_stage7_tag.log tests/mutants/fft_stage7_tag.ys   (from the project's root, after evidence.sh wrote the mutated stage)
# Proves over 300 cycles from reset that forward stage 7 with its held tag kept over a restart gives the same sof
# and, with sof, the same tag as the stage itself.
read_verilog rtl/tic_fft_stage.v build/mutants/fft_stage_mutant.v rtl/tic_dsp_sdf.v rtl/tic_dsp_rotate.v rtl/tic_cmul.v rtl/tic_dsp_twiddle.v rtl/tic_dsp_octant.v rtl/tic_dsp_sixteenth.v rtl/tic_mul_csa.v rtl/tic_csa42.v rtl/tic_twiddle_rom.v tests/mutants/fft_stage7_tag.v
hierarchy -top fft_stage7_tag
proc
flatten
opt -full
opt_clean -purge
sat -verify -prove bad 1'b0 -set-init-zero -seq 300 -timeout 600 fft_stage7_tag
