Placement of the registered reset and intake
============================================

The third placement took the RTL of commit 60733c0 (per-unit reset registers, registered write pointer in the intake) through the unchanged flow of place-2, from a clean build. Synthesis gave 128,492 cells. The flow's placement stage repairs slew and capacitance only, so the figures below are placed timing before any setup repair, read with ``estimate_parasitics -placement`` at SS.

.. code-block:: text

   wns max -750.70
   tns max -458735.59
   u_correction: worst -750.7 endpoints 298 from u_fft.fft_tag[1] to u_correction.ram_address[18]
   u_equalizer: worst -719.5 endpoints 263 from u_equalizer.coef_use[22] to u_equalizer.g_mul[1].g_used.product_low_even[21]
   u_intake: worst -704.5 endpoints 44 from u_intake.u_read.rd_bin_q[0] to u_intake.u_scale.offset0_q[9]
   u_snapshot: worst -570.9 endpoints 126 from u_snapshot.state[1] to u_snapshot.ram_wdata0[17]
   u_fft: worst -554.7 endpoints 1136 from ...u_cmul0.coef_sum[9] to ...u_cmul0.k3_hi[26]
   u_ifft: worst -535.9 endpoints 498 from u_ifft.g_stage[4].u_stage.u_sdf.out_im[0] to ...u_rotate.out_re[2]
   u_core_ctrl: worst -424.5 endpoints 129 from u_core_ctrl.snap_acc_req to u_core_ctrl.mem_rdata[15]
   u_output: worst -341.1 endpoints 15 from u_output.point_re[4] to u_output.u_round_a.biased[23]

The reset fan-out of place-2 is gone. Two causes stand out among what is left.

The byte products of every multiplier were one-stage array multiplies. At the floorplan, before any wire, the inverse transform's multiplier already missed by 69 ps on 38 cell levels. A synthesis of the complex multiplier alone, with the flow's settings, gave 828 ps on its product stage, and 858 ps with radix-4 Booth partial products summed in the same stage. Registering the Booth products in carry-save form, and leaving the final add to the cross-sum stage, moved the worst stage of the multiplier to 703 ps (the cross sums) with 7,579 cells against 7,925. ``rtl/tic_mul_csa.v`` now forms every byte product of the complex multipliers, the correction fold and the equalizer. The stages and the latency are unchanged, and the bench is bit-exact. The full synthesis went from 128,492 to 126,959 cells.

The host access paths of the snapshot and the correction unit went from the core control at the east end to the unit and back within one cycle. The worst of them crossed the strip through six repeaters each way. The request, its fields and the acknowledge are now registered beside each unit, which the four-phase handshake allows. The bench passes with the same latency.

The path into the correction unit's address from the forward transform's frame tag, the intake's offset enable and the output rounding carry chains are left to the setup repair that placement now runs (``flow/place_repair.tcl``), and are judged on the next placement.
