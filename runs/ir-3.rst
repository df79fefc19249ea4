Supply grid for the 1.1 GHz grade (ir-3)
========================================

The 1.1 GHz grade has a workload power goal of 126.5 mW. The static drop scales with power, and release 1.2 read 2.18% on VDD and 1.79% on VSS at 106.3 mW at the worst bump offset (run ``release-1``), which becomes about 2.59% on VDD at the new goal, over the block's share of 2.5% per rail. The trial databases below draw about 106 mW, so the grid must read at most 2.5 × 106.3 / 126.5 = 2.10% on each rail there, at the worst offset and for a copy mirrored about x, and 1.95% or less leaves room for the flops that the new grade adds. The grid was changed in two places. The core's M7 straps stand 4.0 µm apart instead of 10.0 µm, and the memories' halo is 2.2 µm above and below each macro instead of 1.0 µm, which stops ``pdngen`` from making the faulty V7 via of full-7b.

Where the drop lies
-------------------

``signoff/ir_network.tcl`` and ``signoff/ir_split.py`` split release 1.2's worst drops by layer and via level, from the tables of the ``ir`` check of the whole run and of ``make ir-mirrored`` on ``release-1``. M1 to V3 are the cell rails and the via stacks up to M5.

.. list-table:: Worst drop of release 1.2 by level, mV (``ir_split.py`` on ``release-1``)
   :header-rows: 1

   * - Level
     - VDD, worst offset
     - VSS, worst offset
     - VDD, mirrored
     - VSS, mirrored
   * - M1 to V3
     - 2.97
     - 2.41
     - 2.76
     - 0.00
   * - M4 and V4
     - 0.17
     - 0.14
     - 0.14
     - 2.19
   * - M5 and V5
     - 3.94
     - 1.13
     - 4.00
     - 0.64
   * - M6 and V6
     - 0.50
     - 0.52
     - 0.57
     - 0.37
   * - M7 and V7
     - 2.30
     - 3.90
     - 4.34
     - 1.93
   * - M8 and V8
     - 1.53
     - 0.55
     - 1.22
     - 2.38
   * - M9
     - 3.70
     - 3.62
     - 1.23
     - 7.02
   * - Counted
     - 15.11 of 15.25
     - 12.27 of 12.52
     - 14.26 of 14.64
     - 14.53 of 14.54

Since ir-2 the worst points have moved. Three of the four are clock-gate buffers of ``u_clock_ctrl.u_gate_fft`` at x = 137.5 µm, 2 µm east of the two register files of ``u_fft.g_stage[1]``, at the north or south edge of the strip and about 40 µm from the centre of their rail's nearest bump row. The fourth (VSS, mirrored) is the register file ``u_fft.g_stage[2].u_stage.u_sdf0.genblk3.genblk1.g_rf32.u_delay.u_rf`` at the north edge. M8 and V8 now take 4% to 16% of a drop, and M9 takes the largest part only at the register file. The largest parts elsewhere are M5 and M7, which carry the current of the buffers' rails along the strip's height toward the bump rows, together with the M9 straps.

Only M5, M7 and M9 run north to south. M8 is already at its maximum width (2.0 µm) and the pitch that its spacing rule allows, and the M9 straps are the block's supply pins and are fixed by the bump arrangement. M5 straps each take a via stack through M3 and M4 at every rail. M7 carries little signal wiring (3,669 of 594,675 µm in release 1.2's whole run), so the added metal went to M7.

Candidates
----------

Every candidate was built by ``flow/grid_trial.tcl``, which removes the VDD and VSS wires and pins from a copy of release 1.1's rebuilt final database (``r12``, ``base/6_final.odb``) and builds the grid again with the candidate's script. ``signoff/ir_estimate.py`` then solves the candidate's network (``ir_network.tcl``) with each instance drawing the power that release 1.2's check gave it over 0.7 V, at its terminal's place in the check's table, and with the nodes under release 1.2's feed boxes held at the supply. On release 1.2's own networks the estimate gives the check's four worst drops exactly. On release 1.1's database, c0 below, it gives the same four figures, with the terminals of 105 cells of the ECO (0.015 mA) not found. The terminal currents were at first rebuilt from the voltage table, as ir-2 did, but the table's 1 µV step across a terminal's short resistors moved up to 0.7 mA between neighbouring cells, and the mirrored VSS estimate read a false 21.2 mV. The estimate stops when more than 0.5% of the current finds no terminal, or when an instance with power has no row in the table.

.. list-table:: Worst drop by estimate, mV (%), on release 1.1's rebuilt database
   :header-rows: 1

   * - Candidate
     - Change from release 1.2's grid
     - VDD, worst offset
     - VSS, worst offset
     - VDD, mirrored
     - VSS, mirrored
   * - c0
     - none
     - 15.25 (2.18)
     - 12.52 (1.79)
     - 14.64 (2.09)
     - 14.54 (2.08)
   * - c1
     - memory halo 2.2 µm above and below
     - 15.26 (2.18)
     - 12.53 (1.79)
     - 14.67 (2.10)
     - 14.65 (2.09)
   * - c2
     - c1 and core M7 at a 5.0 µm pitch
     - 13.56 (1.94)
     - 11.18 (1.60)
     - 13.04 (1.86)
     - 13.20 (1.89)
   * - c3
     - c1 and core M6 at a 5.4 µm pitch
     - 15.02 (2.15)
     - 12.19 (1.74)
     - 14.18 (2.03)
     - 14.55 (2.08)
   * - c4
     - c1, core M6 at 5.4 µm and M7 at 5.0 µm
     - 13.36 (1.91)
     - 10.99 (1.57)
     - 12.78 (1.83)
     - 13.11 (1.87)
   * - c5
     - c2 and a fifth M9 strap for each rail, between the bump columns
     - 12.75 (1.82)
     - 10.66 (1.52)
     - 12.32 (1.76)
     - 12.44 (1.78)
   * - c6
     - c4 and the fifth M9 straps
     - 12.63 (1.80)
     - 10.39 (1.48)
     - 12.14 (1.73)
     - 12.36 (1.77)
   * - c7
     - c1 and core M7 at a 4.0 µm pitch
     - 12.83 (1.83)
     - 10.84 (1.55)
     - 12.38 (1.77)
     - 12.96 (1.85)

Halving the M6 pitch takes off 0.1 to 0.5 mV for twice the M6 straps, on the layer that the clock trunks use. The fifth M9 straps would be block pins away from any bump, which changes the pins, so c5 and c6 were not taken. c2 meets 1.95% by 0.01 point at the worst offset on VDD. c7 adds M7 only and meets it by 0.1 point on every rail, and was chosen (``flow/pdn.tcl``).

Sign-off reading
----------------

The grid of ``flow/pdn.tcl`` was built on the same copy by ``flow/grid_trial.tcl`` and read with ``signoff run signoff/auckland_tic.toml --only ir -j 4`` (``ir3-t1``, 806 s) and with ``make ir-mirrored FINAL_TARGET= MIRRORED_CONFIG=signoff/auckland_tic.toml NUM_CORES=4`` (``ir3-t1m``, 720 s, into ``build/signoff/ir_mirrored``). Release 1.2's grid built again on the same copy (``ir3-t0``, 775 s) reads release 1.2's figures to 0.001 point, so the rebuilt copy stands for the flow's own grid.

.. code-block:: text

   ir3-t0   drop/VDD pass 2.1784 % (at most 3), 15.2 mV at u_clock_ctrl.u_gate_fft.u_icg_copy13_leaf17_buffer (137.484, 99.63)
   ir3-t0   drop/VSS pass 1.788 % (at most 3), 12.5 mV at u_clock_ctrl.u_gate_fft.u_icg_copy10_middle0_buffer (137.484, 8.64)
   ir3-t1   drop/VDD pass 1.8334 % (at most 3), 12.8 mV at u_clock_ctrl.u_gate_fft.u_icg_copy13_middle3_buffer (137.538, 92.07)
   ir3-t1   drop/VSS pass 1.5487 % (at most 3), 10.8 mV at u_fft.g_stage[2].u_stage.u_sdf1.genblk3.genblk1.g_rf32.u_delay.u_rf (153.628, 8.88)
   ir3-t1m  drop/VDD pass 1.7564 % (at most 3), 12.3 mV at u_fft.g_stage[2].u_stage.u_sdf1.genblk3.genblk1.g_rf32.u_delay.u_rf (153.628, 9.648)
   ir3-t1m  drop/VSS pass 1.852 % (at most 3), 13 mV at u_fft.g_stage[2].u_stage.u_sdf0.genblk3.genblk1.g_rf32.u_delay.u_rf (153.628, 96.12)

The power that the check drew was 106.27 mW in ``ir3-t0`` and 106.23 mW in ``ir3-t1`` and ``ir3-t1m`` (the sum over ``ir/VDD.tcl``), against 106.29 mW in ``release-1``. The last column scales the new grid's drop by 126.5 / 106.23.

.. list-table:: Worst drop before and after
   :header-rows: 1

   * - Configuration
     - Release 1.2 (``release-1``)
     - Old grid (``ir3-t0``)
     - New grid
     - New grid at 126.5 mW
   * - VDD, worst offset
     - 2.18% (15.2 mV)
     - 2.18% (15.2 mV)
     - 1.83% (12.8 mV, ``ir3-t1``)
     - 2.18%
   * - VSS, worst offset
     - 1.79% (12.5 mV)
     - 1.79% (12.5 mV)
     - 1.55% (10.8 mV, ``ir3-t1``)
     - 1.84%
   * - VDD, mirrored
     - 2.09% (14.6 mV)
     - not run
     - 1.76% (12.3 mV, ``ir3-t1m``)
     - 2.09%
   * - VSS, mirrored
     - 2.08% (14.5 mV)
     - not run
     - 1.85% (13.0 mV, ``ir3-t1m``)
     - 2.21%

The check read what the estimate of c7 gave, to 0.1 mV on every rail. Mirrored, the check's worst VDD point is the register file ``u_fft.g_stage[2].u_stage.u_sdf1.genblk3.genblk1.g_rf32.u_delay.u_rf``, and the estimate's, 0.1 mV higher, the clock-gate buffer at (137.484, 8.37) µm.

.. list-table:: Worst drop of the new grid by level, mV (``ir_split.py`` on ``ir3-t1``)
   :header-rows: 1

   * - Level
     - VDD
     - VSS
   * - M1 to V3
     - 2.98
     - 0.00
   * - M4 and V4
     - 0.21
     - 2.08
   * - M5 and V5
     - 4.52
     - 0.51
   * - M6 and V6
     - 0.38
     - 0.35
   * - M7 and V7
     - 3.35
     - 2.14
   * - M8 and V8
     - 1.00
     - 1.96
   * - M9
     - 0.12
     - 3.80
   * - Counted
     - 12.56 of 12.83
     - 10.84 of 10.84

The worst VDD point is again a clock-gate buffer beside the register file. The rows there begin 1.5 µm east of the macro, beyond the VDD M5 strap at 136.57 µm, so the nearest strap that their rails reach is 4.4 µm east of the buffer, and the rails and M5 take about 58% of its drop. An M5 offset that puts a strap on these rows was not tried.

Via at a macro's strap end
--------------------------

``pdngen`` draws a macro grid's M7 strap that ends inside an M8 strap on to the M8 strap's far edge. Where a core M7 strap of the other net starts within that reach, the macro strap stops at the macro edge instead, and the M7 to M8 connection puts a row of 32 nm cuts into whatever overlap is left. At the north edge of ``u_snapshot.u_ram0`` (43.104 µm) a VDD core strap starts at 45.033 µm above a VSS macro strap, and the VSS M8 strap begins at 43.080 µm, which leaves 28 nm. With a halo of 2.2 µm above and below each macro, more than an M8 strap is wide, no core strap starts within that reach, and every VSS macro strap at ``u_snapshot.u_ram0`` runs on to 45.08 µm.

``flow/grid_vias_check.tcl`` (``make grid-vias``) applies the finish ECO's test, a cut of a supply via outside either of its metals, to a database, and the finish ECO now shares the same procedure. ``pdngen`` was run with each script on release 1.1's ``2_3_floorplan_tapcell.odb`` (``ir3-fp0`` and ``ir3-fp1``), as the flow's grid stage does.

.. list-table:: Supply vias with a cut outside their metal
   :header-rows: 1

   * - Database
     - Check
     - Result
   * - release 1.1's ``2_4_floorplan_pdn.odb``
     - ``make grid-vias``
     - fails, 1 via (VSS ``via7_8_288_24_1_4_78_78`` at 15.466, 43.092 µm)
   * - ``ir3-fp0``, old script
     - ``make grid-vias``
     - fails, the same via
   * - ``ir3-fp1``, new script
     - ``make grid-vias``
     - passes
   * - ``ir3-fp1``, new script
     - ``flow/finish_eco.tcl``
     - ``finish_eco: 0 grid vias removed``
   * - ``ir3-t1``, new script on the routed copy
     - ``make grid-vias``
     - passes
   * - full-7b's ``6_final.gds``
     - ``flow/cut_search.py``
     - fails, 4 V7 cuts at 15.333 to 15.599, 43.076 µm (V6 31,143 cuts, V7 311,950, V8 332,928)

Routing tracks
--------------

``flow/grid_tracks.tcl`` measures the share of each layer's track length inside the core that the grid takes, each supply shape widened by the layer's spacing (0.072 µm beside wide shapes) and half a wire. It read the grid stage databases ``ir3-fp0`` and ``ir3-fp1``.

.. list-table:: Track length taken by the grid
   :header-rows: 1

   * - Layer
     - Tracks
     - Old grid
     - New grid
   * - M2
     - 2,668
     - 11.5%
     - 11.5%
   * - M3
     - 11,439
     - 2.5%
     - 2.5%
   * - M4
     - 2,143
     - 1.2%
     - 1.2%
   * - M5
     - 8,579
     - 12.9%
     - 12.8%
   * - M6
     - 1,607
     - 11.4%
     - 11.6%
   * - M7
     - 6,435
     - 17.0%
     - 33.7%

The M7 straps take twice the M7 track length, about a third of the layer. M2 to M4 are unchanged, since the M5 straps and their via stacks are. M5 and M6 change by 0.1 and 0.2 points where the core straps now end 2.2 µm from the macros' north and south edges. The rows within 2.2 µm of those edges are fed along their rails from core straps beyond the macro's ends, which c1 shows costs at most 0.11 mV of any worst drop.

Not run
-------

- DRC and the routing checks of the new grid. The trial databases overlap signal wiring and are not layouts, and no GDS was streamed from them. The new M7 straps and their V6 and V7 arrays use the widths, spacings and ``-cut_pitch`` values of the old ones.
- Global and detailed routing, timing and extraction with the new grid. M7 keeps 66% of its track length, and the clock trunks and signals on it were not rerouted.
- A check run of candidates other than c7, which were only estimated.
- Offsets other than the worst and its mirror, and current density, for which ASAP7 gives no limits.
- A full build with the new grid, which the new grade's netlist needs. Its worst points will move with the placement, and the figures here hold for release 1.1's placement.

Specification text
------------------

Proposed replacement for the grid part of "Power grid and IR drop" in ``doc/spec.rst``, from its first paragraph to the end of the layer table, and for the paragraph of results that ends that part.

   The grid has M1 and M2 rails on the cell rows, M5, M6 and M7 straps, and an M8 and M9 mesh with the supply pins on M9. The M7 straps carry the vias from M6 up to the mesh and much of the current along the strip's height. Each macro has a dense M5 to M7 grid of its own that reaches its M4 pin bars and the M8 mesh, and the core's M5 to M7 straps keep 1.0 µm from a macro's east and west edges and 2.2 µm from its north and south edges. The 2.2 µm is more than an M8 strap's width, so that no macro strap is cut short within an M8 strap. VDD and VSS straps alternate on every layer.

   .. list-table::
      :header-rows: 1

      * - Layer
        - Direction
        - Width (µm)
        - Pitch of each rail (µm)
        - Role
      * - M1, M2
        - horizontal
        - 0.018
        - 0.54
        - cell rails
      * - M5
        - vertical
        - 0.12
        - 5.4
        - rails to M6, through via stacks on M3 and M4
      * - M6
        - horizontal
        - 0.288
        - 10.8
        - M5 to M7
      * - M7
        - vertical
        - 0.544
        - 4.0
        - M6 to M8, current along the strip
      * - M8
        - horizontal
        - 2.0
        - 6.0
        - mesh, east and west from the M9 straps
      * - M9
        - vertical
        - 2.0
        - four at 5.0, every 50.0
        - four straps under each bump column, full height
      * - M5 over macros
        - vertical
        - 0.12
        - 1.08
        - macro pin bars (V4)
      * - M6 and M7 over macros
        - horizontal, vertical
        - 0.288
        - 2.16
        - macro grid to M8

   The drop is sized for the 1.1 GHz grade's workload power of 126.5 mW. At the worst bump offset the grid must read at most 2.5% at that power, which is 2.10% at the 106 mW of release 1.1's placement. Built on release 1.1's rebuilt final database, the grid read 1.83% (12.8 mV) on VDD and 1.55% (10.8 mV) on VSS at the worst offset, and 1.76% (12.3 mV) on VDD and 1.85% (13.0 mV) on VSS for the mirrored copy, at 106.2 mW (run ``ir-3``). The M7 straps take 34% of M7's track length, against 17% at the 10 µm pitch of release 1.2, and M2 to M6 are unchanged within 0.2 points.
