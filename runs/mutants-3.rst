Survivors in release 1.1's logic on release 1.2 (mutants-3)
============================================================

The mutation check of the ECO configuration (``signoff/auckland_tic_eco.toml``) on release 1.2's RTL caught 26 of the 30 mutants drawn over all modules, with the new saturation logic's mutant 21 caught by ``odd_halves`` of ``eco/out_saturated_tb.v``. The four survivors lie in logic that release 1.1 already had, and they are examined here. Their rows in ``mutants/mutants.csv`` of that check are:

.. code-block:: text

   0,all,survived,,.../eco/rtl/tic_dsp_sdf.v:61: u_fft.g_stage[1].u_stage.u_sdf1.g_round.diff_re_limit[0] stuck at 0
   1,all,survived,,".../eco/rtl/tic_correction_fold.v:228: bit 7 of 'first_low_sum + second_low_sum' inverted in 'first_low_sum + second_low_sum + 29'sd8192', in the logic of u_correction.u_fold.low_im_sum (Yosys's $add, pin A, bit 7 of 29)"
   17,all,survived,,".../eco/rtl/tic_output.v:177: bit 1 of a constant inverted in 'if (!rst_n) begin', in the logic of u_output.even_frame (Yosys's $mux, pin A, bit 1 of 2)"
   27,all,survived,,".../eco/rtl/tic_intake_scale.v:35: u_intake.u_scale.tag_a_q[2] stuck at 1 (Yosys's $dff, pin Q, bit 2 of 3)"

Three of them change no output for any input. The fourth, the reset value of the even-sample frame number, changes ``out_d0`` in cycles with ``out_vld`` low before the first frame of a stream reaches the output, where the specification gives ``out_d0`` no value. No testbench check was added, so ``eco/survivors_tb.diff`` was not written and the testbench's run time is unchanged.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reached from the ports
     - Evidence
   * - 0
     - forward stage 1, lane 1: the positive limit of the real difference becomes 0x1fffe
     - no, the limit is never selected
     - bound from the operand widths, SAT proof
   * - 1
     - bit 7 of the fold's imaginary low sum inverted
     - no, the bit is never read
     - SAT proof of the sum
   * - 17
     - ``even_frame`` resets to 2 instead of 0
     - at ``out_d0`` alone, with ``out_vld`` low, after a core reset with a late stream start
     - output traces, mutated copy passes every run
   * - 27
     - the intake marks every frame valid, also the first one after a start
     - no, the equalizer clears that frame's valid bit by its own rule
     - bounded proof over 300 cycles, output traces

Forward stage 1 difference limit (0)
------------------------------------

The limit is selected only when the rounded difference u - w + 1, formed in 20 bits, lies outside -2^18 to 2^18 - 1. In stage 1 the input w of lane 1 is ``{new_d1[15], new_d1, 1'b0}``, twice a 16-bit equalizer sample, so it lies between -65536 and 65534. The delayed operand u is any 18-bit word that the delay macro returns, between -131072 and 131071. The difference plus one therefore lies between -196605 and 196608, well inside the range, whatever the macro holds. ``tests/mutants/sdf_stage1_limit.ys`` proves this for the stage with a free delayed word and ended with ``SAT proof finished - no model found: SUCCESS!``. The probe bench (``tests/mutants/probe.vh``) saw the limit selected in no cycle of the nine runs.

Fold low sum (1)
----------------

The mutated sum is ((a + b) XOR 128) + 8192. Adding 8192 changes no bit below bit 13 and takes no carry from them, so the result differs from the built one in bit 7 alone. ``low_im_carry`` reads bits 28 to 8 of ``low_im_sum``, and bit 7 reaches nothing. The lemma ``tests/mutants/fold_bit7_lemma.v``, that the two sums differ by exactly 128 for all 28-bit operands, was proved with ``sat -verify -prove differ 29'd128`` and ended with ``SAT proof finished - no model found: SUCCESS!``.

Even-sample frame number after reset (17)
-----------------------------------------

Until the first ``even_sof_in`` after a core reset, the output assembly writes the equalizer's output into the even delay's words of the reset frame number, frame 0 as built and frame 2 with the mutant. Its read side starts with frame number 0 and reads frame 3's pairs 96 to 127 and frame 0's pairs 0 to 95 in every 128 cycles, until the inverse transform's first frame start arrives. Frame 2's words are written again by the stream's own frame 2 before they are read. After the first frame start both designs write and read the same words, so no pair of the stream and no valid pair differs.

Frame 0's word w is first read about 62 + 4w cycles after the unit leaves reset, and the stream writes it again about 4w + 3 cycles after the first frame start. The mutant therefore shows at ``out_d0`` when the first frame start reaches the output assembly about 60 or more cycles after its reset ends, as in the boot sequence with ``rst_adc_n`` released well after ``rst_core_n``, and when the equalizer's output written in that time differs from the word's older contents. ``out_vld`` is low throughout, since the first frame after a start is never valid.

The specification fixes ``out_d0`` for valid pairs and while the ``out`` region is stopped, and the stop checks add the pairs held in the regions over a stop. In this window the even delay holds either the equalizer's output of an intake that has not started, or words from before the reset, and both are history that a correct design may hold. A check on it would fix behaviour that the specification leaves open, so none was added.

Intake tag (27)
---------------

Only the equalizer reads ``in_tag[2]``, and it takes ``in_tag[2] & seen_sof & ~restart`` at a frame start. Every later unit takes the tag only with its frame start. The intake clears the bit only for the first frame after a start, and the argument below shows that this frame always reaches the equalizer with ``seen_sof`` clear or ``restart`` high.

For a start at edge S the intake registers the frame start and its own restart pulse at S, and the clock control registers ``restart`` at S+1. The equalizer samples ``restart`` at S+2 and the frame start at S+4. The restart sets ``seen_sof`` to the frame start present at S+2, so ``seen_sof`` could be set at S+4 only by an earlier frame start sampled at S+2 or S+3, that is, one registered at S-2 or S-1. Such a frame start needs a read with pair count 0 at S-2 or S-1, after which the stream must stop at S-1 for a start at S to be possible. A stop for an overflow, underflow or late phase raises the hold request, which blocks the start at S. A stop for ``rst_adc_n`` after a read at S-2 keeps the synchronized reset low in the cycle before S as well, since the synchronizer's output stays low for at least two edges, and that also blocks the start. If the equalizer is stopped at S+2, its first edge after ``run_q`` rises carries ``restart``, which clears ``seen_sof`` or the tag taken with it. A core reset opens the gates without ``restart``, and the equalizer may then take the first frame start once before its own reset register falls, but that reset clears the whole tag pipe at the next edge, before the tag leaves the unit.

``tests/mutants/intake_tag_rule.ys`` checks this with the intake's read side, its scale stage, the reset synchronizers and pipe, ``tic_clock_ctrl`` and the equalizer's reset register and frame marks, which it carries on the ``eq`` gate's enable. The converter side's pointers, overflow flag and acknowledge, ``run``, ``rst_adc_n`` and, after the first five cycles, ``rst_core_n`` are free inputs. Over 300 cycles from a core reset it finds no cycle in which the equalizer's output tag with ``eq_sof`` differs between the built bit and a bit held at 1 (``SAT proof finished - no model found: SUCCESS!``, 2 min 9 s). The same check with the equalizer's restart keeping ``seen_sof`` set finds a difference at cycle 47. The probe bench saw 30 first-frame starts at the equalizer in the nine runs (17 of them in ``fifo``), none with ``seen_sof`` set and ``restart`` low.

Mutated copies
--------------

Each copy is ``build/eco/rtl`` with one line changed: ``even_frame <= 2'd2`` in the reset branch of ``tic_output.v`` for 17, and ``tag_b_q <= {1'b1, tag_a_q[1:0]}`` in ``tic_intake_scale.v`` for 27, which is the stuck output of ``tag_a_q[2]`` as its only reader sees it. Each was run with ``signoff run CONFIG --only lock,design,bench -j 2`` on a private configuration in the build folder that includes ``signoff/auckland_tic.limits.toml`` and ``signoff/auckland_tic_common.toml`` and names a design file with the copy and the locked testbench. The same runs were repeated with a scratch copy of the testbench that appends ``tests/mutants/trace.vh``, and each trace was compared with the built RTL's by ``tests/mutants/cmp_trace.py``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Testbench, nine runs
     - Traces against the built RTL
   * - built (``build/eco/rtl``)
     - ``PASS  bench        14 of 14 items passed, 22 s``
     -
   * - mutant 17
     - ``PASS  bench        14 of 14 items passed, 25 s``, ``BENCH PASS`` in every run
     - ``boot`` and ``coef_switch`` differ, the other seven are identical
   * - mutant 27
     - ``PASS  bench        14 of 14 items passed, 25 s``, ``BENCH PASS`` in every run
     - all nine identical

The two runs that differ with mutant 17 both boot with the stream started long after the core reset:

.. code-block:: text

   boot: 1 intervals differ, from 25675.7 to 25675.7 ns, in out_d0; out_vld (as built, mutant) [('0', '0')]; first valid pair at 27626.7 ns; 0 intervals differ after it
   coef_switch: 1 intervals differ, from 69526.7 to 69526.7 ns, in out_d0; out_vld (as built, mutant) [('0', '0')]; first valid pair at 69941.7 ns; 0 intervals differ after it

In ``boot`` the built RTL shows ``out_d0`` 0xe7c for four cycles from 25,675.7 ns where the mutant keeps 0x000, and in ``coef_switch`` 0xf8c for three cycles from 69,526.7 ns. ``reset_core`` does not differ, because its stream starts again soon after each core reset, and the stream rewrites frame 0's words before they are read.

Not checked
-----------

The sign-off tool's mutation check was not run again, and its verdicts are those of the ECO configuration's run. Mutants 0 and 1 were not simulated as copies, since the proofs cover every input. The copies ran the locked testbench's nine runs alone, without ``eco/out_saturated_tb.v``, and no gate-level simulation was run. The probe bench reaches inside the design, so the tool's design check fails on it, and it serves only as evidence. The proof for mutant 27 is bounded at 300 cycles and leaves the converter side's pointers free, which covers more behaviour than the write side can produce.
