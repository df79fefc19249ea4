eco-1: the output-saturation ECO of release 1.2
===============================================

Release 1.2 adds STATUS.OUT_SATURATED as an ECO on the final database of full-7c, the build of release 1.1, which the frozen scripts of commit 698581d make. ``make eco-rtl`` applies ``eco/out_saturated.patch`` to a copy of ``rtl/`` under ``build/eco/rtl``, and ``make eco-synth`` synthesizes that copy with the flow's own settings (126,438 cells, against 126,822 for release 1.1, since ABC maps the whole flat netlist again). ``make eco`` then runs ``eco/eco.tcl`` on full-7c's ``6_final.odb`` and the flow's final report and GDS stream on its result, as the ``eco`` variant of the flow (``build/flow/results/asap7/auckland_tic/eco``). The locked bench passes unchanged on the patched copy, and the new bench ``eco/out_saturated_tb.v`` passes there and fails on release 1.1's RTL (five of its six runs, ``BENCH FAIL OUT_SATURATED not set``; the ``workload`` run, which never saturates, passes on both).

The cone session read the patched netlist and found ten new registers, 110 gates in their cones and 12 endpoints, among them bit 22 of the read data register and bit 12 of the output buffer's write data. One more register name of the patched netlist is missing from the start, ``u_ifft.g_stage[2].u_stage.g_octant.u_octant.low_re[0]``: synthesis kept that one of two equal registers where release 1.1 kept ``high_re[0]``, so it lies outside the patched units and was not copied. Sign-off's ``equiv`` proves the final netlist against the patched synthesis, this merge included.

::

   [INFO FLW-0944] eco_cones: 10 new registers, 110 cone cells, 12 endpoints
   [INFO FLW-0957] eco: 120 cells added, 4 removed
   [INFO FLW-0967] eco: hold at u_output.u_buffer.u_rf/wdata_in[12] is -17.7 ps; delay buffer eco_hold_buffer0
   [INFO FLW-0967] eco: hold at u_regs.cmd_clear\[5\]$_SDFFE_PN0P_/D is -3.2 ps; delay buffer eco_hold_buffer1
   [INFO FLW-0967] eco: hold at u_output.u_buffer.u_rf/wdata_in[12] is -0.4 ps; delay buffer eco_hold_buffer2
   [INFO FLW-0962] eco: 223 nets routed again

Figures
-------

RESULT_FIGURES

Timing before and after
-----------------------

RESULT_TIMING

Clock report before and after
-----------------------------

RESULT_CLOCKS

What failed on the way
----------------------

The first sessions stopped in the script. The database keeps the netlist's brackets escaped in flat names (``u_regs.cmd_clear\[0\]``), so no cone input was found by its netlist name (FLW-0953) until the script converted between the two forms. ``repair_design`` with every start cell set dont-touch stopped on a net of the forward transform that the ECO had not touched (RSZ-3006), and ``repair_timing -hold`` could not put a buffer ahead of the dont-touch output buffer macro (RSZ-3009). The repair was replaced by delay buffers at the new endpoints alone, so that no start cell or path outside the patch changes.

The first trial that reached routing attached each new flop to the leaf whose buffer lay nearest to where its data put it, which left ``u_core_ctrl.sticky[5]`` 35 µm and ``u_regs.cmd_clear[5]`` 69 µm from their leaf buffers. Each new flop now goes beside the start's flop of its clock that lies nearest to its data and whose leaf drives fewer than 24 registers, and takes that leaf, so no leaf grows a distant sink. The leaves that took new flops now drive 2 to 16 registers each.

In the next trial the router stopped in its third round on a scan input of the inverse transform that the ECO had not touched (DRT-1231, ``u_ifft.g_stage[7].u_stage.u_sdf.genblk3.g_rf64.read_im[0]/SI``). The script took that net's wire off too and routed again, as the flow's route ECO does. The router works over the whole die even though only the touched nets lack wires, so each detailed routing takes about 25 to 36 minutes and peaks at 46.5 GB on this 47 GB machine. After 30 rounds 66 markers were left, 32 of them shorts, nearly all on M2 at pins of new cells that detailed placement had packed against start cells in the dense columns of ``tic_regs``, ``tic_core_ctrl`` and ``tic_output``. The script now pads each new cell with two free sites on each side during its placement, and the next trial routed clean after five rounds (943, 88, 61, 3 and 0 markers).

That trial, sign-off's whole run on it failed ``electrical`` alone: 16 input ports (``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[22]``) met the copied cones with no buffer between. The cones had been joined to the port nets, ahead of the ports' own buffers. The script now joins a cone to the output of the port's buffer, as the start's logic is joined. Its frozen check also listed the four removed gates of the old read-data cone and the ten new clock sinks, which now stand under ``except`` in ``signoff/auckland_tic_eco.toml``. The first run of the corrected script was killed by the kernel for memory while the sign-off run still held 11 GB, and it was run again alone.

DRC
---

RESULT_DRC

Not checked
-----------

RESULT_OPEN
