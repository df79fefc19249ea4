Timing at 909 ps through global route (place-9)
===============================================

Release 2.0 runs the fast clocks at 909 ps. The plan estimated about -77 ps of register-to-register slack at SS with release 1.2's RTL, and asked for pipeline stages where placement shows the paths. Two trials were taken through synthesis, floorplan, placement, the clock tree and global routing at 8 threads, side by side, with scan flops, the regional and memory gates, 5% OCV and the specified uncertainty:

- P0 is release 1.2's function with the output-saturation change in ``rtl/`` (commit 7570a34, build ``build/flow``).
- P1 is P0 with one more register stage in ``tic_cmul``. The twelve carry-save product words are registered ahead of the 4:2 compressors, which adds one cycle in forward stages 2 and 4 and in inverse stages 4 and 6, four cycles in all, and takes the latency from 404 to 408 cycles. The bench passed on it. It stands on a trial branch and is not in ``rtl/``.

Slack and repair
----------------

Each stage's repair starts from the worst slack in the first column of its table and ends at the second. The figures are the flow's own, from the logs of each step at SS with the stage's parasitics.

.. list-table:: Setup at SS, before and after each stage's repair
   :header-rows: 1

   * - Stage
     - Release 1.1 at 1000 ps (release-1 rebuild)
     - P0 at 909 ps
     - P1 at 909 ps
   * - placement, before repair
     - -162.5 ps, 418 endpoints
     - -227.0 ps, 1,298 endpoints
     - -281.7 ps, 828 endpoints
   * - placement, after repair
     - +0.4 ps
     - +0.2 ps
     - +0.0 ps
   * - clock tree, before repair
     - -26.2 ps, 51 endpoints
     - -22.2 ps, 154 endpoints
     - -29.4 ps, 220 endpoints
   * - global route, before repair
     - -51.2 ps, 153 endpoints
     - -77.6 ps, 569 endpoints
     - -59.8 ps, 623 endpoints
   * - global route, after repair
     - +0.2 ps
     - +0.1 ps
     - +0.0 ps
   * - global route, total negative slack before repair
     - -821 ps
     - -6,433 ps
     - -8,040 ps
   * - global route overflow
     - 0
     - 0
     - 0

P0's global route, before its repair, reads -77.6 ps, the plan's estimate. The repair then meets 909 ps with 308 resized and 418 inserted cells (0.2% of the area). SLVT stays at 10.5% of the placed cells in P0 (8.2% in P1), against the plan's 25%.

Where the paths are
-------------------

``make timing-report REPORT_STAGE=3_place REPORT_GROUPS=20000 REPORT_SLACK=30`` groups the endpoints within 30 ps of failing by register. In P0 the largest groups are the product stages of the forward transform's complex multipliers (stages 2 and 4, about 300 endpoints), the correction fold's reduced sums (169), the equalizer's tap trees (about 130), the forward butterflies' stores, and the intake read's frame count behind ``rd_bin_q``. P1 removes the multiplier groups, and about 580 endpoints stay within 30 ps against about 1,290 in P0. Its worst paths then lie in forward stage 6's sixteenth-turn rotation, the correction's host read data and memory address, and the butterflies, which placement spreads differently from run to run.

.. code-block:: text

   P0, clock tree stage (placement parasitics)
   group    -66.3 ps      2 endpoints u_intake.u_read.frame_q[*] from u_intake.u_read.rd_bin_q[0]$_SDFFE_PP0P_/QN
   group    -54.3 ps     24 endpoints u_fft.g_stage[*].u_stage.g_twiddle.g_general.u_cmul1.im_hi_sum[*] from ...u_cmul1.coef_diff[9]$_DFF_P_/QN
   group    -44.6 ps     55 endpoints u_fft.g_stage[*].u_stage.u_sdf0.store_im[*] from ...u_cmul0.out_im[1]$_DFF_P_/QN
   group    -31.0 ps     42 endpoints u_equalizer.u_tree_high_even.pair[*] from u_equalizer.coef_use[60]$_SDFFE_PN0P_/QN
   group    -23.7 ps     84 endpoints u_correction.u_fold.reduced_q[*] from u_correction.u_fold.g_product[0].data_sum[6]$_DFF_P_/QN

Decision
--------

P1 halves the endpoints near failing at placement, but at global route, where the paths are judged with routing parasitics, it is 18 ps better on the worst path and worse in total negative slack and in the count of failing endpoints. It also adds 2,020 flops (17,306 against 15,286 after synthesis) and 1.6% of cell area, which cost power in every cycle. Both trials meet 909 ps after the global-route repair with no overflow. P0, without new stages, therefore goes on to detailed routing (full-8), and the latency stays at 404 cycles. The multiplier stage is the first change to make should the routed build's worst paths lie in the multipliers.

Not run
-------

Only one placement of each RTL was made, so the spread between placements of the same RTL is not known, and the difference between P0 and P1 at the clock tree and global route lies within the spread that the worst paths' moves suggest. The timing report reads placement parasitics at every stage, so its groups at the clock tree stage differ from the flow's own slack there.
