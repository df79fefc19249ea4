#!/bin/sh
# Evidence for the survivors of the mutation check that doc/verification.rst lists, from the project's root:
#   tests/mutants/evidence.sh [MUTANTS_DIR]
# The proofs need only the RTL. The benches need a mutants folder of a signoff run (default
# build/signoff/function/mutants): its bench0/models.sv holds the macro and clock-gate models, and its
# mutated.v every drawn mutant behind +signoff_mutant=N.
# Everything is written under build/mutants; nothing in rtl/ or tb/ is changed.
set -e
root=$(pwd)
work=$root/build/mutants
mutants=${1:-$root/build/signoff/function/mutants}
mkdir -p $work

# proofs: survivor 0 (forward stage 1 difference limit) and survivor 1 (bit 7 of a low sum in the fold)
yosys -q -l $work/sdf_stage1_limit.log tests/mutants/sdf_stage1_limit.ys
grep -q "no model found: SUCCESS" $work/sdf_stage1_limit.log && echo "proof: stage 1 difference always fits"

# the same proof with a full 18-bit input must fail, at u = 131071 and w = -131072
sed 's/{y_re\[15\], y_re, 1.b0}/{y_re, y_im[1:0]}/' tests/mutants/sdf_stage1_limit.v > $work/sdf_full_input.v
sed "s#tests/mutants/sdf_stage1_limit.v#$work/sdf_full_input.v#" tests/mutants/sdf_stage1_limit.ys > $work/sdf_full_input.ys
if yosys -q -l $work/sdf_full_input.log $work/sdf_full_input.ys > /dev/null 2>&1; then echo "the control proof passed"; exit 1; fi
echo "control: a full 18-bit input needs the limit at $(awk '$1 == 1 && ($2 == "\\u_sdf.back_re" || $2 == "\\u_sdf.in_re") {printf "%s %s ", $2, $3}' $work/sdf_full_input.log)"
sed "228s/first_low_sum + second_low_sum + 29'sd8192/((first_low_sum + second_low_sum) ^ 29'sd128) + 29'sd8192/; s/^module tic_correction_fold/module fold_mutant/" \
  rtl/tic_correction_fold.v > $work/fold_mutant.v
yosys -q -l $work/fold_bit7.log tests/mutants/fold_bit7.ys
test "$(grep -c 'no model found: SUCCESS' $work/fold_bit7.log)" = 2 && echo "proof: the fold with bit 7 inverted equals the fold"

# control survivor 108: restart no longer clears forward stage 7's held tag
sed "54s/else if (restart) begin/else if (1'b0) begin/; s/^module tic_fft_stage #/module tic_fft_stage_mutant #/" rtl/tic_fft_stage.v > $work/fft_stage_mutant.v
grep -q "else if (1'b0) begin" $work/fft_stage_mutant.v
yosys -q -l $work/fft_stage7_tag.log tests/mutants/fft_stage7_tag.ys
grep -q "no model found: SUCCESS" $work/fft_stage7_tag.log && echo "proof: stage 7 gives the same sof, and the same tag with sof, for 300 cycles"

# the same proof with the valid bit also kept on the way into the pipe must fail
sed "72s/{tag_hold\[2\] & ~restart, tag_hold\[1:0\]}/tag_hold/" $work/fft_stage_mutant.v > $work/fft_stage_control.v
sed "s#build/mutants/fft_stage_mutant.v#$work/fft_stage_control.v#" tests/mutants/fft_stage7_tag.ys > $work/fft_stage_control.ys
if yosys -q -l $work/fft_stage_control.log $work/fft_stage_control.ys > /dev/null 2>&1; then echo "the stage 7 control proof passed"; exit 1; fi
grep -q "model found: FAIL" $work/fft_stage_control.log && echo "control: the stage with the valid bit kept differs"

# benches: the bench with an output trace, and the bench with probes inside the RTL
python3 - tb/auckland_tic_tb.v $work <<'PY'
import sys
bench, work = open(sys.argv[1]).read(), sys.argv[2]
end = bench.rindex("endmodule")
for name in ("trace", "probe"):
    open(f"{work}/tb_{name}.v", "w").write(bench[:end] + open(f"tests/mutants/{name}.vh").read() + "\nendmodule\n")
PY
flags="--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --binary -j 4 --x-initial unique --x-assign unique --top-module auckland_tic_tb -o bench"
models=$mutants/bench0/models.sv
test -f $models
echo "building the probe bench"
verilator $flags --Mdir $work/probe $models rtl/*.v $work/tb_probe.v > $work/probe.log 2>&1
runs="workload reset_core reset_adc reset_apb coef_switch boot snapshot fifo full_scale"
for seed in 1 2 3; do
  for run in $runs; do
    $work/probe/bench +verilator+seed+$seed +verilator+rand+reset+2 +test=$run +period_ns=1 > $work/probe_${run}_$seed.log 2>&1
    echo "probe, random start $seed, $run: $(grep '^PROBE' $work/probe_${run}_$seed.log) $(tail -n 20 $work/probe_${run}_$seed.log | grep '^BENCH')"
  done
done
echo "building the trace bench on $mutants/mutated.v"
rest=$(ls rtl/*.v | grep -v 'rtl/auckland_tic.v')
verilator $flags --Mdir $work/trace $models $mutants/rtl0.v $rest $mutants/nets.v $mutants/mutated.v $work/tb_trace.v > $work/trace.log 2>&1
none=$(sed -n 's/.*chosen = \([0-9]*\);.*/\1/p' $mutants/mutated.v | head -n 1)
for mutant in $none ${MUTANTS:-0 1 16 26}; do
  for run in $runs; do
    $work/trace/bench +verilator+seed+1 +verilator+rand+reset+1 +signoff_mutant=$mutant +test=$run +period_ns=1 > $work/trace_${mutant}_$run.log 2>&1
  done
done
for mutant in ${MUTANTS:-0 1 16 26}; do
  for run in $runs; do
    echo "mutant $mutant, $run: $(tail -n 20 $work/trace_${mutant}_$run.log | grep '^BENCH'); outputs $(python3 tests/mutants/cmp_trace.py $work/trace_${none}_$run.log $work/trace_${mutant}_$run.log)"
  done
done
