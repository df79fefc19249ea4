Full run with the redesigned clock structure and grid (full-6)
==============================================================

``full-6`` is the first full build of the RTL with the STATUS handshake (``rtl-1``), the clock structure of ``runs/cts-3.rst``, the grid of ``runs/ir-2.rst`` with four 2 µm M9 straps under each bump column, the port buffers at their pins and the buffered scan outputs (``runs/place-8.rst``). It was built from an empty build folder at commit eae3e4a with ``make finish`` at 12 threads. Its route ECO was stopped in its second detailed-routing round, once the routed clock had been read, and the fill step was run again with the clock balancing of commit b236c4b (``full-6b`` below). Stages 1 to 5 of the two are the same files. Two more route ECOs ran on the same routed database, full-6c (commit d815769) and full-6d (commit 9eda3ef), and full-6d passed the whole sign-off run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 8 min
     - 126,890 cells
   * - floorplan and placement
     - 20 min
     - utilization 52.5% at the floorplan
   * - tree
     - 8 min
     - 53 heads, 706 leaf buffers, 87 padding buffers, 8,388 hold buffers, setup +3.6 ps
   * - global routing
     - 18 min
     - no overflow, 801,162 µm, setup +0.7 ps, 509 hold buffers
   * - detailed routing
     - 64 min
     - 35,230, 3,828, 2,240, 99, 2, 2 and 0 violations, peak 41.8 GB

.. code-block:: text

   [INFO FLW-0964] trunk: 53 heads, 706 leaf buffers below them
   [INFO FLW-0967] trunk: head inputs at 164.2 to 176.4 ps
   [INFO FLW-0973] post_cts: 87 padding buffers
   [INFO RSZ-0032] Inserted 8388 hold buffers.
   Total          5643903       1024974           18.16%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 801162 um
   [INFO DRT-0267] cpu time = 09:28:34, elapsed time = 00:56:17, memory = 38292.62 (MB), peak = 41764.67 (MB)

At the tree stage the clock read 299.2 ps of latest insertion and 65.9 ps of skew at SS with placement estimates. The placed database passed ``signoff run --early`` (lock, placement, sdc, exceptions, constrained) and the floorplan check.

Routed clock
------------

``flow/clock_report.tcl`` read ``5_2_route.odb`` with the route ECO's extraction at SS:

.. code-block:: text

   pass clk_core insertion at SS 327.3 ps, limit 350
   FAIL clk_core skew at SS 89.6 ps, limit 80
     clk_core cor: 1547 sinks, insertion 291.0 to 317.4 ps
     clk_core eq: 1128 sinks, insertion 281.9 to 311.0 ps
     clk_core fft: 6819 sinks, insertion 284.0 to 325.0 ps
     clk_core ifft: 3824 sinks, insertion 303.7 to 324.0 ps
     clk_core out: 352 sinks, insertion 295.9 to 322.8 ps
     clk_core snap: 320 sinks, insertion 273.8 to 327.3 ps
     clk_core ungated: 645 sinks, insertion 294.1 to 313.8 ps
     enable path into 47 gates: worst setup slack at SS 339.2 ps at u_clock_ctrl.u_gate_fft.u_icg_copy1/ENA
   pass gated share of clk_core sinks 95.6% (13990 of 14635), at least 90%
   pass slvt share 13.2 %, limit 32

The routed trunk on M6 and M7 took the insertion from 483.2 ps (``full-5``) to 327.3 ps, under the limit. Skew fell from 131.8 to 89.6 ps and still missed 80 ps. A read of every leaf buffer's registers showed where: leaf means lie between 273.9 and 327.3 ps, the 5th to 95th percentiles between 288.7 and 321.9 ps, and the earliest early arrivals (237.7 and 239.8 ps) are two small leaves of one snapshot head, whose late neighbour under the same middle buffer is a memory clock pin. The latest sink is the clock pin of a snapshot memory on a leaf of its own (327.3 ps).

Clock balancing in the route ECO
--------------------------------

``flow/clock_balance.tcl`` runs inside the route ECO, in a session of its own with only SS loaded, on the routed database and its extraction. For every register earlier than the latest one less 74 ps it swaps the head, the middle buffer and the leaf above it to their LVT or RVT twins (about 4 and 11 ps more at SS), twice over, and leaves a head or middle buffer alone where that would make one of its registers the latest. The twins keep the footprint, so the wires and the extraction stand, and the ECO's hold repair and detailed routing follow as before. The swaps stand in ``5_2_route_swaps.txt``.

.. code-block:: text

   [INFO FLW-0990] clock balance: latest 327.3 ps, earliest 237.7 ps, 89.6 ps apart
   [INFO FLW-0991] clock balance: 46 buffers swapped, latest 327.3 ps, earliest 249.1 ps, 78.2 ps apart

The earliest registers after the swaps are those of the snapshot leaves above, whose middle buffer could not be slowed without making the memory pin later still. The figures are those of the balancing session, before the ECO's hold repair.

full-6b
-------

The fill step with the balancing ran from the same ``5_2_route.odb`` (``make finish`` at commit b236c4b, which reran only the fill step and the final stage, since the route ECO now has a stage stamp of its own). After the swaps the ECO's repair resized one cell for setup and added hold buffers at 130 endpoints (98 cells added, resized or moved). Its detailed routing stopped three times on pins without an access point (``DRT-1231`` on the ``SE`` and ``SI`` pins of three intake and inverse-transform flops), and each time the script took those nets' wires off and ran the router again. The fourth round ended its ten iterations with 192 violations:

.. code-block:: text

   [ERROR DRT-1231] Pin u_intake.u_write.fifo_q\[0\]\[4\]$_DFFE_PP_/SI does not have access point
   [INFO DRT-0199]   Number of violations = 404.
   [INFO DRT-0199]   Number of violations = 216.
   ...
   [INFO DRT-0199]   Number of violations = 192.

They are 88 shorts, 55 end-of-line keep-outs, 13 spacing and 36 others, 163 of them on M2 and M3, and 15 minimum-width markers on the wide trunk net ``clk_core_tap1s`` on M7. The first ECO of full-6 had met the same ``DRT-1231`` on the first of these pins before it was stopped. The main detailed routing had converged to 0 with its later tile strategies, which the ECO's ten iterations do not reach.

The clock report on the final database, with its SPEF:

.. code-block:: text

   pass clk_core insertion at SS 324.0 ps, limit 350
   pass clk_core skew at SS 74.9 ps, limit 80
     clk_core snap: 320 sinks, insertion 287.5 to 322.3 ps
     enable path into 47 gates: worst setup slack at SS 336.7 ps at u_clock_ctrl.u_gate_fft.u_icg/ENA
   pass clk_core insertion at TT 263.3 ps, limit 350
   pass clk_core skew at TT 67.0 ps, limit 80
   pass clk_core insertion at FF 233.1 ps, limit 350
   pass clk_core skew at FF 64.7 ps, limit 80
   pass clk_adc insertion at SS 135.5 ps, limit 350
   pass clk_adc skew at SS 30.5 ps, limit 80
   pass gated share of clk_core sinks 95.6% (13990 of 14635), at least 90%
   pass slvt share 13.2 %, limit 32
   utilization 58.2% (cells 18608 um2, macros 6051 um2, core 42362 um2, 134057 cells)
   clock_report: all passed

.. list-table:: ``clk_core`` at SS, clock report
   :header-rows: 1

   * - Run
     - Insertion
     - Skew
   * - full-4
     - 579.8 ps
     - 166.9 ps
   * - full-5 (detailed routing, before its ECO)
     - 483.2 ps
     - 131.8 ps
   * - full-6 (detailed routing, before its ECO)
     - 327.3 ps
     - 89.6 ps
   * - full-6b (final)
     - 324.0 ps
     - 74.9 ps

The four-state reset simulation passed on full-6b's RTL and ``make block-picture`` drew ``runs/block.png`` from its final database.

Whole sign-off run on full-6b
-----------------------------

``signoff run signoff/auckland_tic.toml --record`` read full-6b at commit bbf3cde (the build above, whose flow inputs are those of commit b236c4b), at ten cores, in 25 minutes. The team scripts ran beside it as their ``make`` targets (``make -o finish``, so that the build was not stamped again): the four-state reset simulation, the scan flush and the clock report passed, and ``make block-picture`` drew the README's picture.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1223 s
   PASS  drc          3 of 3 items passed, 1476 s
   PASS  mutants      2 of 2 items passed, 1522 s
   PASS  clocks       22 of 22 items passed, 948 s
   FAIL  lvs          6 of 7 items passed, 495 s
           fail opens: 1 of 135277 nets open: clk_core_tap1s (u_clock_ctrl.u_gate_fft.u_icg_copy5/CLK on V1 at 51.543 74.367 um does not reach clk_core_west_branch/A)
   FAIL  electrical   10 of 13 items passed, 512 s
           fail slew/func/SS: 2 pins over; worst _167902_/A1 0.3584 ns (at most 0.32), _167796_/A1 0.3583 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[15]
   FAIL  parasitics   0 of 3 items passed, 514 s
   FAIL  slack        37 of 39 items passed, 523 s
           fail hold/func/FF: -0.004509 ns (at least 0), u_correction.u_fold.result_re[2]$_SDFF_PN1_/QN to u_ifft.bin_re[2]$_DFF_P_/D; 3 of 31761 endpoints miss, by 0.01117 ns in all
           fail rules/Min_Area/M7: 2 in .../routing/violations.txt: clk_core_tap1s at 51.728 51.856 um, clk_core_tap1s at 51.728 74.192 um
   figures: ... die_area_um2=43479 core_area_um2=42362 cell_area_um2=18608 wire_length_um=5.94e+05 power_mw=132.14 period_ns=1 setup_slack_ns=0.005701 hold_slack_ns=-0.004509 ...
   SIGNOFF FAIL auckland_tic (not signed off): 23 passed; failed: routing, lvs, parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop read 2.23% (15.6 mV) on VDD and 2.04% (14.2 mV) on VSS, and ``make ir-mirrored`` read 2.09% and 2.13% with the feed points of a copy mirrored about x, all under the block's 2.5%. DRC passed with the new grid. Every failure follows from the route ECO's unfinished detailed routing: the open trunk net ``clk_core_tap1s`` (``lvs``, ``routing``, ``parasitics``), and, in the same ECO, a hold repair that stopped within its 5 ps margin but short of 0 at three endpoints, two pins over the slew limit and ``scan_in[15]`` left without its buffer. The clock report's figures above include the heads below ``clk_core_tap1s``, whose extraction is partial, so their arrivals rest on the part of the net that was extracted. ``runs/signoff.csv`` holds this run's figures.

full-6c: the route ECO with more rounds
----------------------------------------

The route ECO of commit d815769 ran on the routed database of full-6 (stages 1 to 5 unchanged). Against full-6b it adds a buffer at the pin of every input port that meets logic directly (``scan_in[15]`` and ``scan_en``), runs ``repair_design`` on the extracted wires, puts a delay buffer at any endpoint that the hold repair leaves short of its margin, and lets the router run its own number of rounds.

.. code-block:: text

   [INFO FLW-0983] route_eco: input port scan_en met logic directly; buffer eco_port_buffer0 at its pin
   [INFO FLW-0983] route_eco: input port scan_in[15] met logic directly; buffer eco_port_buffer1 at its pin
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   worst slack max 5.7
   worst slack min 5.0
   [INFO FLW-0980] route_eco: 112 cells added, resized or moved; 1 swapped to a twin with their wires kept
   [WARNING FLW-0981] route_eco: no access point on u_intake.u_write.fifo_q\[15\]\[3\]$_DFFE_PP_/SE; their nets are routed again
   [WARNING FLW-0981] route_eco: no access point on u_ifft.g_stage\[7\].u_stage.u_sdf.genblk3.g_rf64.read_address\[0\]$_SDFF_PN1_/SE; their nets are routed again
   [WARNING FLW-0981] route_eco: no access point on u_intake.u_write.fifo_q\[0\]\[4\]$_DFFE_PP_/SI; their nets are routed again
   [INFO DRT-0199]   Number of violations = 273.

The repair now met its hold margin (+5.0 ps in the ECO's own estimate), and the two slew violations were buffered. The router, however, stopped the same three times on the same scan pins as in full-6b, and its last attempt went from 602 violations to 273 by the tenth round and then ran 54 more rounds of under a second each without a change. The violations were spread over the block (shorts and end-of-line spacing on M2 to M4 between new and kept wires, and minimum width on M7 on ``clk_core_tap1s``), and the router did not rework them with the kept wires around them. The stage took 1 h 45 min, most of it in the three restarts. The commit message of d815769 gave the twin swaps as the reason for the open trunk net of full-6b; that was wrong, since the clock balancing's swaps come before the ECO records the routed cells, and the comment was corrected in commit 35c63a2. This build was not signed off.

full-6d: the block routed again from its guides
-----------------------------------------------

The route ECO of commit 9eda3ef keeps the repair of full-6c and then takes the wires of every signal net off, so that the router starts from the guides as the main detailed routing does. The hold margin was raised to 10 ps and the setup margin to 5 ps, to leave room for the new wires. The first 13 minutes (extraction, the clock balancing and the repair) were those of full-6c, with more hold buffers for the larger margin.

.. code-block:: text

   [INFO FLW-0991] clock balance: 46 buffers swapped, latest 327.3 ps, earliest 249.1 ps, 78.2 ps apart
   [INFO RSZ-0046] Found 303 endpoints with hold violations.
   worst slack max 5.7
   worst slack min 10.0
   [INFO FLW-0980] route_eco: 295 cells added, resized or moved; 1 swapped to a twin
   [INFO DRT-0199]   Number of violations = 35685.
   [INFO DRT-0199]   Number of violations = 3690.
   [INFO DRT-0199]   Number of violations = 2185.
   [INFO DRT-0199]   Number of violations = 89.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

Detailed routing took 37 min and found an access point on every pin. The stage took 47 min in all, against 1 h 45 min in full-6c. The final database has 134,255 cells. The clock report on it passes at every corner.

.. code-block:: text

   pass clk_core insertion at SS 328.2 ps, limit 350
   pass clk_core skew at SS 78.8 ps, limit 80
   pass clk_adc insertion at SS 135.6 ps, limit 350
   pass clk_adc skew at SS 30.4 ps, limit 80
     enable path into 47 gates: worst setup slack at SS 339.6 ps at u_clock_ctrl.u_gate_fft.u_icg_copy1/ENA
   pass gated share of clk_core sinks 95.6% (13990 of 14635), at least 90%
   pass slvt share 13.2 %, limit 32
   utilization 58.3% (cells 18628 um2, macros 6051 um2, core 42362 um2, 134255 cells)
   pass clk_core insertion at TT 264.7 ps, limit 350
   pass clk_core skew at TT 68.2 ps, limit 80
   pass clk_core insertion at FF 233.7 ps, limit 350
   pass clk_core skew at FF 65.1 ps, limit 80

The new routing of the tree costs 4.2 ps of insertion and 3.9 ps of skew at SS against full-6b, whose tree kept the main routing's wires. The skew is 1.2 ps inside its limit, so the balancing's aim of 74 ps leaves little for a routing change of the tree.

.. list-table:: full-6b and full-6d, whole sign-off runs
   :header-rows: 1

   * - Item
     - full-6b
     - full-6d
   * - routing and LVS opens
     - 1 (``clk_core_tap1s``)
     - 0 of 135,473 nets
   * - routing rule markers
     - 2 (Min_Area, M7)
     - 0
   * - setup slack, worst over modes and corners
     - +5.7 ps
     - +5.3 ps
   * - hold slack, worst over modes and corners
     - -4.5 ps at FF, 3 endpoints
     - +6.6 ps
   * - pins over the slew limit at SS
     - 2 (0.358 ns)
     - 0 (worst 0.318 ns)
   * - ports without a buffer
     - 1 (``scan_in[15]``)
     - 0
   * - static drop, VDD and VSS
     - 2.23% and 2.04%
     - 2.23% and 2.04%
   * - power, workload at TT
     - 132.1 mW
     - 132.2 mW
   * - ``clk_core`` insertion and skew at SS
     - 324.0 and 74.9 ps
     - 328.2 and 78.8 ps

Whole sign-off run on full-6d
-----------------------------

``signoff run signoff/auckland_tic.toml --record`` read full-6d at commit ce80afd, at ten cores, in about 21 minutes, with ``signoff/pending`` empty. The build's flow inputs are those of commit 9eda3ef, and ce80afd changes only the pending list. The team scripts ran beside it as their ``make`` targets (``make -o finish``): the four-state reset simulation, the scan flush through all 16 chains and the clock report passed, ``make ir-mirrored`` passed, and ``make block-picture`` drew the README's picture.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 371 s
   PASS  parasitics   3 of 3 items passed, 377 s
   PASS  slack        39 of 39 items passed, 384 s
   PASS  lvs          7 of 7 items passed, 415 s
   PASS  clocks       22 of 22 items passed, 1047 s
   PASS  routing      6 of 6 items passed, 1120 s
   PASS  ir           2 of 2 items passed, 1127 s
   PASS  drc          3 of 3 items passed, 1164 s
   PASS  mutants      2 of 2 items passed, 1225 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_out_samples_per_cycle=2 bench_latency_cycles=404 synth_cells=1.2687e+05 die_area_um2=43479 core_area_um2=42362 cell_area_um2=18628 wire_length_um=5.942e+05 power_mw=132.15 period_ns=1 setup_slack_ns=0.005273 hold_slack_ns=0.006574 timed_endpoints=63748 exceptions=24 excepted_endpoints=1314 max_delays_ns=1 latency_spread_cycles=0
   SIGNOFF PASS auckland_tic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop read 2.23% (15.6 mV) on VDD and 2.04% (14.2 mV) on VSS, and ``make ir-mirrored`` read 2.09% and 2.13%. Coverage read 92.1% of lines and 92.0% of branches, and 26 of 30 mutants were caught (16 of 20 in control logic). The run's own notes stand as printed: the SRAM paths and power rest on typical-only views, the deck ran on 93 of the die's 462 windows, and the non-default rule's nets were held to the LEF's spacing. ``runs/signoff.csv`` holds this run's figures.
