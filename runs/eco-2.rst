Finish ECO on full-10 (eco-2)
=============================

eco-2 is full-10's routed database (the route ECO's result of commit 4b2806e, ``runs/full-10.rst``) taken through the finish stage of commit 49d083d, at 8 threads. The finish stage now moves clock buffers off rails that the grid does not feed, puts a delay buffer at the first flop of each scan chain, and routes the changed nets again. Synthesis to the route ECO are full-10's and were not run again: the flow's stamps of stages 1 to 5 are unchanged, so ``make finish`` ran only stage 6. eco-2 carries all three repairs of release 2.0.

Static drop at the memories' edges
----------------------------------

full-10 read 2.86% on VSS (2.27% on VDD) at the west branch's head buffer. The voltages of its sign-off drop run put the drop on one rail: the VSS rail at y = 60.48 µm read 15 to 20 mV from x = 38 to 49 µm and 4 to 9 mV at its ends, while the rails two rows below read 2 mV. The rail lies under ``u_snapshot.u_ram1`` (x = 32.6 to 49.3 µm, y from 61.9 µm). The core grid's M5 straps stop at the memory grid's halo, 1.0 µm beside a memory and 2.2 µm above and below it (``flow/pdn.tcl``), so the M2 rails of the rows in that band have no via to a strap over the memory's width plus the halo, and are fed along the rail from the straps beyond. Everywhere else a rail has a via to an M5 strap of its net every 5.4 µm. Of the 0.131 mW that the cells on that rail segment drew, 0.11 mW was in eight clock buffers: the head ``clk_core_west2_branch`` (BUFx16f), its padding buffers ``clock_pad54``, ``clock_pad105`` and ``clock_pad122``, and four leaf buffers.

The distance from each of the 1,187 clock buffers and gates to the nearest via of its two rails, on full-10's final database:

.. code-block:: text

   feed distance (um, floor)   0    1    2    3    4   5   6   7   8   9   10   11
   clock drivers             338  417  383   16   19   4   2   2   1   1    1    3

``flow/finish_rails.tcl`` finds these distances from the grid's M2 vias and moves each clock buffer more than 4 µm from them to the nearest free sites, within 30 rows and 6 µm, whose rails have vias within 2.7 µm. It places the cells itself, since the legaliser put them back on the sites they had left. Of the 33 drivers past 4 µm, 24 moved. The head buffer moved furthest, 5.9 µm south, and now stands 1.4 µm from its rails' vias; the padding buffers moved 1.1 to 3.2 µm south. Clock gates and the buffers that a gate drives stay (9 of the 33, fed from 4.0 to 7.2 µm, none under ``u_ram1``; see Routing below).

Scan chain heads
----------------

Neither the flow nor the route ECO times the shift mode, and full-10 missed hold in shift at FF by up to 5.2 ps on five paths from ``scan_in`` ports to their chains' first flops in the inverse transform. ``flow/finish_scan.tcl`` puts one BUFx2 (RVT) at the SI pin of each of the 16 chains' first flops. The legaliser placed the new buffers with every other cell locked.

Routing
-------

The stage removes the fillers, places the moved and new cells, puts the fillers back and routes globally in the incremental mode, with the clock nets that drive only buffers and gates on M6 and M7 as in the route stage. It takes off the wires of every net of a moved or new cell and of every clock net above the leaves, and runs the detailed router on the routed block, which keeps the other wires. Any violation that the router reports makes the stage route the nets named in it again, twice at most, and then stop.

Four trials came first, each stopped or superseded:

- Trial 1 (commit 068421f, before the repeat of violated nets was added) moved all 33 drivers and routed the 91 nets of the moved and new cells. The router left one M6 spacing violation over ``u_gate_fft.u_icg_copy10``, between the trunk net ``clk_core_tap3_0`` at its CLK pin and its head net ``u_icg_copy10_clock`` at GCLK, 0.4 µm apart, both on the wide rule. Two of the gate's middle buffers had moved, so its head net was routed again. A sign-off run limited to ``slack``, ``power`` and ``ir`` on that database read 2.02% (VDD) and 1.69% (VSS) of drop, passed ``slack`` (hold in shift at FF: the ``scan_in[1]`` path +6.6 ps, the worst path +2.5 ps), and had the same power as full-10 (105.66 mW in the sum over instances). Its ``routing`` check was stopped before it ended. The clock report on it passed at every corner (insertion 306.2 ps at SS, skew 74.4, 67.9 and 67.3 ps at SS, TT and FF).
- Trial 2 (commit 068421f) routed the two nets of that violation again, and the same violation remained after 30 rounds each time. It was stopped before its last route.
- Trial 3 (commit 49d083d) left the gates and the cells they drive in place, moved 24 drivers and routed 69 nets, and the router ended with no violations. The whole run at 1.1 GHz on it passed 20 checks up to ``power`` and ``ir``, ``slack`` and ``electrical`` among them, but ``routing`` found three M6 spacing violations that the router had not counted: narrow wires of moved leaf buffers' nets 0.032 µm from kept 0.16 µm trunk and gate wires, where the LEF's table asks 0.072 µm for wires wider than 0.033 µm. The router, run on a routed block, did not keep that spacing from wires it had not routed itself. The finish stage had also set only the signal layers for global routing, not the clock layers that the route stage uses. The two whole runs were stopped there.

.. code-block:: text

   Metal Spacing/M6: clk_core_tap1_0 and clk_core_west1_branch_middle0 at 34.548 56.880 um
   Metal Spacing/M6: clk_core_tap1_0 and u_clock_ctrl.u_gate_snap.u_icg_middle0 at 26.425 60.272 um
   Metal Spacing/M6: u_clock_ctrl.u_gate_fft.u_icg_copy10_clock and u_clock_ctrl.u_gate_fft.u_icg_copy10_middle1 at 133.212 30.384 um

The stage of commit f110ce9 sets the clock layers and routes all 421 clock nets above the leaves again with the moved cells' nets, so that the wide and narrow clock wires are placed in one route, as in the route ECO's full route:

.. code-block:: text

   [INFO FLW-1008] finish_eco: 24 clock drivers moved, 16 scan heads buffered, 472 nets to route, 421 of them clock nets above the leaves
   [INFO DRT-0199]   Number of violations = 882.
   [INFO DRT-0199]   Number of violations = 115.
   [INFO DRT-0199]   Number of violations = 47.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1018] finish_eco: routed with no violations

The final report (6_report) took 55.3 min, 41.1 min of it in detailed routing, whose first round walks the whole block. The process peaked at 46.8 GB on a machine of 47 GB, so the stage must run alone: one trial beside sign-off runs on full-10 was stopped by the memory limit.

Clock
-----

``make clock-report`` on eco-2 passes every item at every corner. Routing the clock nets above the leaves again moved the figures a few ps from full-10's:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` insertion, full-8
     - full-10
     - eco-2
     - ``clk_core`` skew, full-8
     - full-10
     - eco-2
   * - SS
     - 359.4 ps
     - 305.6 ps
     - 311.2 ps
     - 90.4 ps
     - 72.8 ps
     - 78.0 ps
   * - TT
     - 294.1 ps
     - 252.3 ps
     - 257.5 ps
     - 86.0 ps
     - 67.3 ps
     - 71.9 ps
   * - FF
     - 260.4 ps
     - 226.6 ps
     - 232.1 ps
     - 85.7 ps
     - 66.7 ps
     - 71.8 ps

.. code-block:: text

   pass clk_core port registers: 25, mean arrival 300.8 ps, offsets -4.1 to +4.7 ps, window 45.5 ps
   pass gated share of clk_core sinks 95.5% (13993 of 14649), at least 90%
   pass slvt share 8.6 %, limit 32
   pass trunk layers: 5 trunk nets, most below M6 4.9 of 109.8 um (clk_core_middle1)

Sign-off
--------

The whole runs of both grades with ``--record`` (commit f110ce9's scripts, with ``signoff/pending`` empty), side by side at 6 and 5 cores with the team scripts beside them at 2:

.. code-block:: text

   figures: ... cell_area_um2=18773 wire_length_um=5.993e+05 power_mw=116.17 period_ns=0.909 setup_slack_ns=0.006851 hold_slack_ns=0.001735 ...
   SIGNOFF PASS auckland_tic_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   figures: ... cell_area_um2=18773 wire_length_um=5.993e+05 power_mw=107.23 period_ns=1 setup_slack_ns=0.097851 hold_slack_ns=0.001735 ...
   SIGNOFF PASS auckland_tic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The drop reads 2.02% on VDD and 1.69% on VSS at 1.1 GHz, and 1.85% and 1.55% at 1.0 GHz. The worst VDD node is now a register file's pin, ``u_fft.g_stage[2].u_stage.u_sdf0...u_rf`` at (153.6, 95.4) µm, and no clock buffer is among the worst. Coverage reads 92.2% of lines and 92.3% of branches, the mutants 26 of 30 and 17 of 20, the faults check 5 of 5. The worst hold path is ``u_snapshot.ram_address[5]`` to ``u_snapshot.u_ram1`` at FF in both modes, +1.7 ps; the shift-mode paths from ``scan_in`` no longer bind.

Team scripts on eco-2:

.. code-block:: text

   reset_x: all passed
   memory_gates: all passed
   status_read: all passed
   scan_flush: 15293 of 15293 scan flops in chains
   scan_flush: all passed
   clock_report: all passed (SS, TT and FF)
   views_check: all passed
   drop_share: pass 2.05%, at most 2.5%
   cut_search: all passed
   grid_vias: all passed

The release run (``signoff/auckland_tic_1100.toml --release``, at 10 cores after the whole runs):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS auckland_tic_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The whole runs went side by side, not through ``make signoff``, which runs them one after the other; the clean-checkout release run and the DRC draws were not run.

Against full-8
--------------

eco-2 meets every item that full-8 met at 909 ps and passes the 1.0 GHz whole run. Figures against full-8's (``runs/full-8.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - full-8
     - eco-2
   * - setup slack at 909 ps
     - +1.5 ps
     - +6.9 ps
   * - hold slack
     - +7.4 ps
     - +1.7 ps, worse
   * - static drop at 1.1 GHz
     - 2.35%
     - 2.02%
   * - power at 1.1 GHz and at 1.0 GHz
     - 114.8 and 106.0 mW
     - 116.2 and 107.2 mW, worse
   * - ``clk_core`` insertion at SS
     - 359.4 ps
     - 311.2 ps
   * - ``clk_core`` skew at SS, TT and FF
     - 90.4, 86.0 and 85.7 ps
     - 78.0, 71.9 and 71.8 ps
   * - mutants
     - 26 of 30, 16 of 20
     - 26 of 30, 17 of 20

Two figures are worse, both within their limits. Hold is worst from the snapshot's address register into ``u_ram1``, a memory with a typical timing view only; the finish ECO moved the snapshot gate's leaf buffer ``u_gate_snap.u_icg_copy4_leaf0_buffer``, under ``u_ram1``, 1.9 µm south, and the path read +2.5 ps in trial 1. Its cause was not traced further. The power difference is in full-10's clock tree, which eco-2 keeps: 743 of its 757 leaf buffers are SLVT against 426 of 738 in full-8, and it has 131 padding buffers against 98 (the sum over clock buffers in the sign-off power runs is 14.9 mW against 13.9 mW). Neither was worked on in this build.
