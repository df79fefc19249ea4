eco-1: the output-saturation ECO of release 1.2
===============================================

Release 1.2 adds STATUS.OUT_SATURATED as an ECO on the final database of full-7c, the build of release 1.1, which the frozen scripts of commit 698581d make. ``make eco-rtl`` applies ``eco/out_saturated.patch`` to a copy of ``rtl/`` under ``build/eco/rtl``, and ``make eco-synth`` synthesizes that copy with the flow's own settings (126,438 cells, against 126,822 for release 1.1, since ABC maps the whole flat netlist again). ``make eco`` then runs ``eco/eco.tcl`` on full-7c's ``6_final.odb`` and the flow's final report and GDS stream on its result, as the ``eco`` variant of the flow (``build/flow/results/asap7/auckland_tic/eco``). The locked bench passes unchanged on the patched copy, and the new bench ``eco/out_saturated_tb.v`` passes there and fails on release 1.1's RTL (five of its six runs, ``BENCH FAIL OUT_SATURATED not set``; the ``workload`` run, which never saturates, passes on both).

The cone session read the patched netlist and found ten new registers, 110 gates in their cones and 12 endpoints, among them bit 22 of the read data register and bit 12 of the output buffer's write data. One more register name of the patched netlist is missing from the start, ``u_ifft.g_stage[2].u_stage.g_octant.u_octant.low_re[0]``: synthesis kept that one of two equal registers where release 1.1 kept ``high_re[0]``, so it lies outside the patched units and was not copied. Sign-off's ``equiv`` proves the final netlist against the patched synthesis, this merge included.

::

   [INFO FLW-0944] eco_cones: 10 new registers, 110 cone cells, 12 endpoints
   [INFO FLW-0957] eco: 120 cells added, 4 removed
   [INFO FLW-0967] eco: hold at u_output.u_buffer.u_rf/wdata_in[12] is -17.7 ps; delay buffer eco_hold_buffer0
   [INFO FLW-0967] eco: hold at u_output.u_buffer.u_rf/wdata_in[12] is -0.4 ps; delay buffer eco_hold_buffer1
   [INFO FLW-0961] eco: 1157 filler cells removed around the new cells
   [INFO FLW-0962] eco: 223 nets routed again
   [INFO DRT-0199]   Number of violations = 877.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:17:32, elapsed time = 00:27:56, memory = 41733.75 (MB), peak = 44074.20 (MB)

The run that the figures below come from, eco-1, is the fourth trial of the script (below), 46 minutes at 8 threads from the start database to GDS, of which 28 minutes are detailed routing. The flow's final report and GDS stream took 7 minutes more, and the finish ECO found no grid via to remove. The new flops' hold was estimated at -17.7 ps before repair only into the output buffer's ``wdata_in[12]``, which got two delay buffers. Fillers do not count as cells in the frozen check: 1,157 were taken off around the new cells and 1,282 put back into the gaps.

Figures
-------

``frozen`` in the whole sign-off run of eco-1 (commit 80e1901):

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-1
     - Bound
   * - ``cells_added``
     - 122 (10 registers, 110 cone gates, 2 delay buffers)
     - at most 240, twice the estimate of 120
   * - ``cells_removed``
     - 4 (the old read-data cone of STATUS bit 22)
     - listed under ``except``
   * - ``cells_resized``, ``cells_moved``
     - 0, 0
     -
   * - ``nets_rerouted``
     - 308 (the 223 that the script took off, and neighbours that the router moved)
     -
   * - new clock sinks
     - 10, on leaves of 2 to 16 registers
     - listed under ``except``; 24 registers a leaf

Ports, pins, pin order, outline, placement, clock tree and the M8, M9, V7 and V8 shapes are unchanged. The block has 134,070 cells after the ECO, against 133,952.

Timing before and after
-----------------------

Worst slack over every mode and corner, from the whole sign-off runs of full-7c (release 1.1) and of eco-1. The worst paths of the block are those of release 1.1 and lie outside the patch.

::

   full-7c  figures: ... setup_slack_ns=0.013546 hold_slack_ns=0.005747 timed_endpoints=63770 ...
   eco-1    figures: ... setup_slack_ns=0.013543 hold_slack_ns=0.00566 timed_endpoints=63812 ...

On the paths that start or end at a new flop or a changed endpoint, sign-off's ``slack`` listing of eco-1 gives these worst values:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack
     - Endpoint
   * - setup, ``func``, SS
     - +524.7 ps
     - ``u_output.sample_even_clip/D``
   * - setup, ``shift``, SS
     - +721.4 ps
     - ``u_core_ctrl.sticky[5]/D``
   * - hold, ``func`` and ``shift``, FF
     - +12.0 ps
     - ``u_regs.status_synchronizer.meta_q[11]/SI``
   * - hold, ``func``, SS
     - +43.1 ps
     - ``u_output.buffer_waddr[5]/SI``, behind ``u_output.buffered_clip`` in its chain

Clock report before and after
-----------------------------

``make clock-report`` on full-7c (release 1.1) and on eco-1. The new sinks lie in the ``out`` region (five), on the ungated branch (two) and on ``pclk`` (three). The skew at SS, 3.4 ps inside its limit in release 1.1, is unchanged at 76.6 ps, and the insertion moved by 0.1 ps, so the new sinks did not move the extremes at SS. The per-sink arrivals of the new flops were not listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-7c
     - eco-1
     - Limit
   * - ``clk_core`` insertion, SS / TT / FF
     - 321.9 / 261.5 / 230.8 ps
     - 322.0 / 261.6 / 230.9 ps
     - 350 ps
   * - ``clk_core`` skew, SS / TT / FF
     - 76.6 / 67.5 / 65.1 ps
     - 76.6 / 67.1 / 64.8 ps
     - 80 ps
   * - ``out`` region at FF, sinks and insertion
     - 352, 203.4 to 219.2 ps
     - 357, 203.6 to 219.5 ps
     -
   * - ``clk_adc`` insertion and skew at SS
     - 119.5 and 20.3 ps
     - 119.5 and 20.3 ps
     - 350 and 80 ps
   * - ``run`` enable into the regional gates, worst setup at SS
     - +323.9 ps
     - +322.6 ps
     - one cycle
   * - memory gates' enables, worst setup at SS
     - +702.9 ps
     - +702.9 ps
     -
   * - gated share of ``clk_core`` flops
     - 95.6% (13,990 of 14,635)
     - 95.6% (13,995 of 14,642)
     - at least 90%
   * - SLVT share
     - 8.5%
     - 8.5%
     - at most 32%

What failed on the way
----------------------

The first sessions stopped in the script. The database keeps the netlist's brackets escaped in flat names (``u_regs.cmd_clear\[0\]``), so no cone input was found by its netlist name (FLW-0953) until the script converted between the two forms. ``repair_design`` with every start cell set dont-touch stopped on a net of the forward transform that the ECO had not touched (RSZ-3006), and ``repair_timing -hold`` could not put a buffer ahead of the dont-touch output buffer macro (RSZ-3009). The repair was replaced by delay buffers at the new endpoints alone, so that no start cell or path outside the patch changes.

The first trial that reached routing attached each new flop to the leaf whose buffer lay nearest to where its data put it, which left ``u_core_ctrl.sticky[5]`` 35 µm and ``u_regs.cmd_clear[5]`` 69 µm from their leaf buffers. Each new flop now goes beside the start's flop of its clock that lies nearest to its data and whose leaf drives fewer than 24 registers, and takes that leaf, so no leaf grows a distant sink. The leaves that took new flops now drive 2 to 16 registers each.

In the next trial the router stopped in its third round on a scan input of the inverse transform that the ECO had not touched (DRT-1231, ``u_ifft.g_stage[7].u_stage.u_sdf.genblk3.g_rf64.read_im[0]/SI``). The script took that net's wire off too and routed again, as the flow's route ECO does. The router works over the whole die even though only the touched nets lack wires, so each detailed routing takes about 25 to 36 minutes and peaks at 46.5 GB on this 47 GB machine. After 30 rounds 66 markers were left, 32 of them shorts, nearly all on M2 at pins of new cells that detailed placement had packed against start cells in the dense columns of ``tic_regs``, ``tic_core_ctrl`` and ``tic_output``. The script now pads each new cell with two free sites on each side during its placement, and the next trial routed clean after five rounds (943, 88, 61, 3 and 0 markers).

That trial, sign-off's whole run on it failed ``electrical`` alone: 16 input ports (``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[22]``) met the copied cones with no buffer between. The cones had been joined to the port nets, ahead of the ports' own buffers. The script now joins a cone to the output of the port's buffer, as the start's logic is joined. Its frozen check also listed the four removed gates of the old read-data cone and the ten new clock sinks, which now stand under ``except`` in ``signoff/auckland_tic_eco.toml``. The first run of the corrected script was killed by the kernel for memory while the sign-off run still held 11 GB, and it was run again alone.

Detailed routing and its memory
-------------------------------

The router is given the whole database, with the wires of the 223 touched nets taken off and the global route's guides of every net (1,157,021 guides), at 8 threads and at most 30 rounds. Nets that keep their wires keep them, and track assignment and the first round still cover the whole die. ``detailed_route`` has no option for a region or a batch size, only for layers, rounds and outputs.

The peak is set by the first round, as the router's source and this log show. The router cuts the die into tiles of 7 by 7 global-route cells (726 by 184 cells, so about 2,800 tiles) and routes them in four checkerboard sets. Each tile's worker keeps its data until its set ends, so memory grows with the tiles of the first set, whether or not a touched net passes through them, and not with the thread count or the number of nets:

::

   [INFO DRT-0267] cpu time = 00:00:01, elapsed time = 00:00:01, memory = 6838.27 (MB), peak = 6868.04 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
       elapsed time = 00:01:13, memory = 21257.25 (MB).
       elapsed time = 00:02:25, memory = 34730.71 (MB).
       elapsed time = 00:03:46, memory = 42662.60 (MB).
       elapsed time = 00:05:00, memory = 42831.70 (MB).
   [INFO DRT-0199]   Number of violations = 877.

The memory rises by about 50 MB a tile over the first quarter of the round and then stays at 42 to 44 GB for every later round. Fewer threads would route each set more slowly and hold the same tiles, and fewer rounds would not lower a peak that the first round reaches. Neither was tried, and the script keeps 8 threads and 30 rounds, so that a rebuild repeats eco-1 exactly. The rounds after the second cover only the tiles around markers and take under a minute each. Nothing else may run beside this step.

DRC
---

The sign-off draw of the whole run passed on eco-1's GDS (93 windows). ``make drc-draws`` runs 14 more draws with ``--seed`` 1 to 14, each into its own folder, four at a time at two cores each, and ``flow/drc_windows.py`` counts the distinct windows. All 14 draws passed. With the sign-off draw they covered 370 of the die's 462 windows (93, 157, 210, 253, 279, 301, 314, 334, 345, 353, 356, 359, 363, 369 and 370 distinct after each draw), so 92 windows were never checked. Each draw took about 30 minutes at two cores, four at a time beside the sign-off runs. ``make cut-search`` (``flow/cut_search.py``) found no V6, V7 or V8 cut outside the metal below or above it in eco-1's GDS (31,143, 311,946 and 332,928 cuts), and it fails on full-7b's GDS with the four V7 cuts of release 1.1's faulty grid via at (15.333 to 15.599, 43.076) µm. The grid script that made that via is frozen, so the finish ECO still removes such vias after the fact.

Not checked
-----------

- ``mutants`` failed in the whole run: 25 of 30 caught against 26. Survivor 21, ``'biased > HIGH' stuck at 0`` in ``u_output.u_round_b.clip``, lay in the new logic: no run of the new testbench had a positive frame B clip as its first saturation. The run ``odd_halves`` (commit 94e3f65) raises four single odd samples of a quiet tone past full scale, a positive and a negative one in frame B and in frame A, each the first saturation since the last clear. It fails on copies of the patched RTL in which any one of the four compares of the two clip flags is stuck at 0, and ``signoff run --only lock,design,bench,coverage,mutants`` caught 26 of 30 with it (86.7%), survivor 21 among them. The other four survivors (0, 1, 17 and 27) lie in logic that release 1.1 already had and were not examined for this draw.
- The whole run of the ECO configuration at commit 94e3f65, with ``odd_halves``, ended in SIGNOFF PASS (29 checks passed, 5 not applicable) on eco-1, with the same figures as the first:

  ::

     PASS  frozen       11 of 11 items passed, 564 s
     PASS  mutants      2 of 2 items passed, 2498 s
             note: all: 83.3% by the design's own bench alone, which is what binds at a release
     PASS  goals        6 of 6 items passed, 0 s
     SIGNOFF PASS auckland_tic-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- At a release, mutants are judged by the design's own bench alone, the locked bench, which catches 25 of 30 on release 1.2's RTL, since it cannot test the new bit. ``signoff run --release`` on eco-1 at commit 94e3f65 failed on that alone:

  ::

     FAIL  mutants      1 of 2 items passed, 2157 s
             fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
     PASS  record       18 of 18 items passed, 0 s
     SIGNOFF FAIL auckland_tic-eco (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

  The bar can only be met by a change to the locked bench, so release 1.2 is not signed off and release 1.1 stands.
- ``make signoff`` was not run from a clean checkout. eco-1 was made by the script on full-7c's database in the working build folder, and ``make eco`` from an empty folder would first rebuild that database (2 h 50 min in full-7b) and then run the ECO (about 55 minutes).
- The new testbench cannot tell a clear that wins over a set in the same core cycle from one that loses, since the synchronizer never samples a one-cycle drop, so that rule rests on the RTL and the review.
- The per-sink clock arrivals of the ten new flops were not listed. The skew and insertion at SS, TT and FF moved by 0.7 ps at most.
