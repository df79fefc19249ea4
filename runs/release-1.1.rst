Release 1.1
===========

Release 1.1 is commit 698581d, tagged ``v1.1``. It is release 1.0 with the memory clock gates of commit 7c7a403 (a gate on each coefficient set and on the write and read clocks of the output buffer and the even-sample delay) and the trunk rule at the LEF's 0.072 µm spacing. Its build is ``full-7c``. ``full-7b`` is the flow of commit 7c7a403 run again on this machine from an empty build folder at 8 threads (``make finish``, 2 h 50 min). No input of stages 1 to 5 changed from 7c7a403 to 698581d, and full-7b repeated every figure of full-7 that was compared: 275 cells changed by the route ECO, 0 violations after its detailed routing, the clock report at SS and the power listing to the last digit. full-7c is full-7b with its final stage run again at commit 698581d, whose finish ECO (``flow/finish_eco.tcl``) removes one grid via that an extra DRC draw of full-7b found (below). Signal nets, cells and wires are those of full-7b.

Verdict
-------

The whole run on full-7c, ``signoff run signoff/auckland_tic.toml --record`` at six cores, ended in SIGNOFF PASS in 32 minutes and wrote ``runs/signoff.csv``. Every figure equals that of the same run on full-7b at commit cbe8f31, which also passed. The power goal of the release is judged among the goals.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 608 s
   PASS  power        5 of 5 items passed, 939 s
   PASS  ir           2 of 2 items passed, 1320 s
   PASS  drc          3 of 3 items passed, 1823 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_out_samples_per_cycle=2 bench_latency_cycles=404 synth_cells=1.2682e+05 die_area_um2=43479 core_area_um2=42362 cell_area_um2=18621 wire_length_um=5.9183e+05 power_mw=106.27 period_ns=1 setup_slack_ns=0.013546 hold_slack_ns=0.005747 timed_endpoints=63770 exceptions=24 excepted_endpoints=1314 max_delays_ns=1 latency_spread_cycles=0
   SIGNOFF PASS auckland_tic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/auckland_tic.toml --release`` then ran on the same build at commit 698581d with the release bars, into its own folder, at eight cores in 22 minutes. It compared the run's figures with ``runs/signoff.csv`` and passed every check, as it had on full-7b at commit cbe8f31:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1315 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS auckland_tic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The team scripts ran on the final database of full-7c as ``make`` targets with ``-o finish``, at two cores beside the sign-off runs. They had also passed on full-7b, with the same figures.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make reset-x``
     - ``reset_x: all passed``
   * - ``make memory-gates``
     - ``memory_gates: all passed``, 41 checks (RTL)
   * - ``make scan-flush``
     - ``scan_flush: all passed``, 16 chains
   * - ``make clock-report``
     - ``clock_report: all passed`` at SS, TT and FF
   * - ``make views-check``
     - ``views_check: all passed``, largest model-to-netlist difference 0.14 ps against 2 ps, abstract with 169 pins and pin order with 167 as the database has them
   * - ``make ir-mirrored``
     - ``ir`` passes, 2.09% on VDD and 2.08% on VSS
   * - ``make layout-picture``, ``make block-picture``
     - ``runs/layout.png`` and ``runs/block.png``, both drawn from full-7c

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 1.0 (full-6d)
     - Release 1.1 (full-7c)
   * - workload power at TT
     - at most 115 mW
     - 132.15 mW
     - 106.27 mW
   * - setup slack, worst over corners and modes
     - 0
     - +5.3 ps
     - +13.5 ps
   * - hold slack, worst over corners and modes
     - 0
     - +6.6 ps
     - +5.7 ps
   * - ``clk_core`` insertion at SS, TT, FF
     - at most 350 ps
     - 328.2, 264.7, 233.7 ps
     - 321.9, 261.5, 230.8 ps
   * - ``clk_core`` skew at SS, TT, FF
     - at most 80 ps
     - 78.8, 68.2, 65.1 ps
     - 76.6, 67.5, 65.1 ps
   * - ``clk_adc`` insertion and skew at SS
     - 350 and 80 ps
     - 135.6 and 30.4 ps
     - 119.5 and 20.3 ps
   * - ``run`` enable into the regional gates, worst setup slack at SS
     -
     - +339.6 ps
     - +323.9 ps
   * - memory gates' enables, worst setup slack at SS, TT, FF
     -
     -
     - +702.9, +782.9, +825.7 ps
   * - memory clock pins behind the gates, insertion at SS
     -
     -
     - 285.9 to 295.4 ps (12 pins)
   * - ``clk_core`` flops behind a regional gate
     - at least 90%
     - 95.6%
     - 95.6%
   * - SLVT share of cells
     - at most 32%
     - 13.2%
     - 8.5%
   * - drop at the worst bump offset, VDD and VSS
     - 2.5% for the block
     - 2.23%, 2.04%
     - 2.18%, 1.79%
   * - drop of a copy mirrored about x
     - 2.5% for the block
     - 2.09%, 2.13%
     - 2.09%, 2.08%
   * - routed cells, cell area
     -
     - 134,255, 18,628 µm²
     - 133,952, 18,621 µm²
   * - latency and spread
     - 520 cycles, spread 0
     - 404, 0
     - 404, 0
   * - mutants, all and control
     - 26 of 30, 14 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - coverage of lines and branches
     - 90%
     - 92.1%, 92.0%
     - 92.1%, 92.0%

The worst hold path at FF runs from ``u_equalizer.u_tree_low_odd.level1[18]`` to the scan input of ``u_intake.u_scale.offset1_q[2]``, a shift path that the route ECO's delay buffers brought to its 10 ps margin before the block was routed again. The route ECO's own last estimate, with parasitics from global routing after the second detailed routing, read -22.3 ps of hold and +98.3 ps of setup on full-7 and full-7b alike. Sign-off reads the extracted layout, and the estimate does not judge the routed block, so full-7's -22.3 ps was not a miss.

Power split
-----------

``flow/power_split.py`` on the run's ``power/instances.tsv`` gives the figures of full-7 in ``runs/power-1.rst`` again: register files 42.22 mW, coefficient sets 3.69 mW (set 0 2.30, set 1 0.62 for its host accesses, the six idle sets 0.13 each, their leakage), flip-flops 21.41 mW, clock tree buffers 12.73 mW, other logic 11.16 mW, 95.77 mW of Liberty power in all with 2.68 mW of leakage, and 10.5 mW of stated macro power on top.

DRC draws
---------

The sign-off ``drc`` check runs the kit's deck on 93 of the die's 462 windows, drawn by the run. ``make drc-draws`` ran four more draws with ``--seed`` 1 to 4, each into its own folder, first on the GDS of full-7b at three cores and then on that of full-7c at two. ``flow/drc_windows.py`` counted the windows of the five draws by the centre of each clip, and each seed drew the same windows on both builds.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows not in an earlier draw
     - Distinct so far
     - full-7b
     - full-7c
     - Markers in the 18 or 19 rules that stock blocks break too, not judged (full-7c)
   * - sign-off run
     - 93
     - 93
     - pass
     - pass
     - 88,717
   * - seed 1
     - 64
     - 157
     - pass
     - pass
     - 89,944
   * - seed 2
     - 52
     - 209
     - pass
     - pass
     - 92,756
   * - seed 3
     - 44
     - 253
     - pass
     - pass
     - 88,472
   * - seed 4
     - 26
     - 279
     - fail, 4 markers of V7.AUX.1
     - pass
     - 91,124

The five draws covered 279 of the 462 windows. On full-7b the fourth found one fault that the sign-off draw had not covered:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1336 s
           fail rule/V7.AUX.1: 4 of 'V7 must be inside M7 and M8' at (15.35, 43.08) in auckland_tic, (15.43, 43.08) in auckland_tic, (15.51, 43.08) in auckland_tic and 1 more; stock blocks have none

The four cuts belong to one ``via7_8_288_24_1_4_78_78`` of the grid. The snapshot memory ``u_snapshot.u_ram0`` ends at y = 43.104 µm, its own grid's M7 strap (``VSS``, x = 15.322 to 15.610 µm) ends 4 nm above it, and the block's M8 ``VSS`` strap starts at y = 43.080 µm. The grid generator put a row of 32 nm cuts into the 28 nm overlap, so each cut stands 4 nm below the M8 strap and outside the via's own M8 shape. A search of the whole GDS for V6, V7 and V8 cuts outside their metals (312,258 V7 cuts) found these four and no other. The grid is the same as in release 1.0, whose GDS was not searched for it.

The finish ECO of commit 698581d removes every grid via with a cut outside its own metal before the final database is written. On full-7b it found this via alone:

.. code-block:: text

   [INFO FLW-0975] finish_eco: VSS via via7_8_288_24_1_4_78_78 at (15.466, 43.092) has a cut outside its metal; removed
   [INFO FLW-0976] finish_eco: 1 grid vias removed

The strap keeps its vias to the other M8 ``VSS`` straps that cross the memory, and the drop at the worst offset reads the same 2.18% and 1.79% on full-7c. The same search of full-7c's GDS finds no V6, V7 or V8 cut outside its metals (312,254 V7 cuts), and all five draws pass. The cause stays in the grid script: a macro grid's strap that ends within a cut's width of a block strap's edge still gets a via, which the finish ECO removes afterwards.

Review findings
---------------

The findings G1 to G4 and M1 to M14 are in ``doc/design_review.rst``. G1 is met by the power above and ``make memory-gates``. G2 is met, since the rule asks for 0.072 µm and ``routing`` passes with 0 rule violations. G3 is met by ``runs/layout.png``, drawn from the GDS of full-7c. G4 was run as asked, and the fault that its fourth draw found is removed in full-7c. The clock report at TT and FF on the routed database, open in M6 and M8, passed. The per-head comparison of each memory pin with its head's registers (M6) and the two latent weaknesses of the tree scripts (M9, M10) remain open.

What the runs left out
----------------------

The run's own notes stand as printed. The SRAM macros have typical-only views, so their paths, their power and the drop are estimates. The power activity comes from a run without cell delays, so glitch power is left out. The equivalence and RTL checks compared the outputs with ``scan_en`` and ``test_mode`` at 0, leaving the scan outputs to the scan flush. The nets of the clock's non-default rule were held to the LEF's spacing. ``make memory-gates`` runs on the RTL only, since it probes the macros' clock pins by hierarchical name. Four mutants over all modules and four in control logic survive within their limits, the same survivors as in release 1.0, and none is in the gate logic.
