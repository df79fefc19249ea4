First full build at 909 ps (full-8)
===================================

full-8 is release 2.0's RTL (commit 7570a34) taken from synthesis to GDS at 909 ps with release 1.2's flow scripts and grid, from the global-routed database of place-9 P0. It was started before the grid of ``runs/ir-3.rst`` was ready, to learn the routed timing and clock at the new period while the grid was sized, so its drop is that of the old grid. The route ECO ran at commit 1ac8be9, after its first run stopped on a name (below). Every step ran at 8 threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory of one process
   * - synthesis to placement
     - 27 min
     - 2.3 GB
   * - clock tree
     - 6.5 min
     - 2.4 GB
   * - global route with its repair
     - 20.6 min
     - 3.6 GB
   * - detailed route (5_2)
     - 75.2 min
     - 40.5 GB
   * - route ECO with its second detailed route (5_3)
     - 73.0 min
     - 44.1 GB
   * - final report and GDS
     - about 5 min
     - under 5 GB

The route ECO's first run stopped four minutes in. Its clock balancing had swapped the coefficient sets' memory gates to their RVT twins, and the ECO read the swap list as Tcl lists, which dropped the escaped brackets of names such as ``u_correction.g_set\[0\].u_set_gate.u_icg``, so ``findInst`` returned nothing. ``flow/route_eco.tcl`` now splits each line as text and stops on a name that it cannot find. No earlier build had swapped a gate whose name holds brackets.

Timing
------

The route ECO read the routed database at -3.3 ps of setup and -9.8 ps of hold before its repair, and +6.1 and +10.0 ps after it, so the datapath closes at 909 ps without new stages.

The whole sign-off run of ``signoff/auckland_tic_1100.toml`` on the final database (``build/signoff/auckland_tic_1100``, commit 1ac8be9) read +1.5 ps of setup at SS and +7.4 ps of hold, and +203 ps of setup in ``shift``. SLVT is 10.1% of the cells.

Clock
-----

``make clock-report`` on the final database:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` insertion
     - ``clk_core`` skew
     - ``clk_adc`` insertion and skew
     - Port registers from the mean
   * - SS
     - 359.4 ps
     - 90.4 ps
     - 133.7 and 28.3 ps
     - -19.9 to +14.2 ps
   * - TT
     - 294.1 ps
     - 86.0 ps
     - 98.4 and 21.8 ps
     - -14.6 to +8.3 ps
   * - FF
     - 260.4 ps
     - 85.7 ps
     - 79.6 and 18.3 ps
     - -13.8 to +4.1 ps

The limits are 350 ps of insertion and 80 ps of skew, so ``clk_core`` fails both at SS and the skew at TT and FF. The port registers lie within the 45.5 ps window (K3), the ``run`` enable reaches every gate copy with 125.4 ps to spare at SS, the gated share is 95.6% and SLVT is 10.1% of the cells.

.. code-block:: text

   FAIL clk_core insertion at SS 359.4 ps, limit 350
   FAIL clk_core skew at SS 90.4 ps, limit 80
     clk_core snap: 320 sinks, insertion 327.5 to 359.4 ps
     clk_core ungated: 647 sinks, insertion 310.6 to 348.9 ps
   pass clk_core port registers: 25, mean arrival 339.1 ps, offsets -19.9 to +14.2 ps, window 45.5 ps

The latest sinks are at the west end of the die. The snapshot's first gate (``u_gate_snap.u_icg`` at x = 27.6 µm) and the ungated west branch (intake read side, head at x = 40.6 µm) both hang on ``clk_core_tap1n`` at x = 52.3 µm, and each head has a padding buffer that the tree stage added because the head was early there. After routing the same heads are the latest. Against release 1.2's final database, read the same way:

.. list-table:: Arrival at SS of the west-end path, ps (detailed route of full-8 before the ECO, and release 1.2's final database)
   :header-rows: 1

   * - Pin
     - full-8
     - release 1.2
   * - ``clk_core_tap1n_buffer`` input
     - 177.7
     - 163.8
   * - snapshot gate's clock pin
     - 228.2
     - 208.4
   * - snapshot gate's output to its middle buffer's input, through the padding buffer
     - 254.0 to 307.1
     - 233.4 to 273.6
   * - west branch head's output to its middle buffer's input, through the padding buffer
     - 250.7 to 302.4
     - 230.3 to 267.2
   * - latest snapshot sink (``u_snapshot.u_ram0`` clock pin)
     - 359.3
     - 322.0 (block's latest)

The trunk reaches the taps about 14 ps later than in release 1.2, and the padding stretch of the two west heads takes 13 to 15 ps more than there. The route ECO's balancing only slows early heads, by swapping to slower twins, so it cannot take back a padding buffer that routing made too slow. It raised the earliest sinks from 244.2 to 269.5 ps at 5_2 and left the latest at 359.3 ps, 89.8 ps apart.

Two changes follow for the next build, neither of them run yet: the route ECO may also speed up the latest heads, by swapping their padding buffers to faster twins or removing them before its second routing, and the tree stage's padding is checked against the routed arrivals. Why the trunk reaches the taps 14 ps later was not found.

Sign-off at 1.1 GHz
-------------------

.. code-block:: text

   SIGNOFF FAIL auckland_tic_1100 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for auckland_tic_1100: run once with --record, and commit it

.. list-table:: full-8 at 1.1 GHz against release 1.2 at 1.0 GHz (sign-off figures)
   :header-rows: 1

   * - Figure
     - release 1.2 (release-1)
     - full-8
   * - setup and hold slack
     - +13.5 and +5.7 ps
     - +1.5 and +7.4 ps
   * - workload power
     - 106.3 mW
     - 114.8 mW, against 126.5
   * - static drop, worst rail
     - 2.18%
     - 2.35%, release 1.2's grid
   * - placed cells
     - 134,070
     - 134,670
   * - utilization
     - 58.3%
     - 58.7%
   * - DRC and router markers
     - 0 and 0 (93 windows)
     - 0 and 0 (93 windows)
   * - mutants, all and control
     - 26 of 30 and 16 of 20
     - 26 of 30 and 16 of 20
   * - latency
     - 404 cycles
     - 404 cycles

The drop of 2.35% at 114.8 mW is under the 2.5% goal on this build, since the power came in below the 126.5 mW goal. The grid of ``runs/ir-3.rst`` is for the goal's power and goes into the next build.


Sign-off at 1.0 GHz
-------------------

The whole run of ``signoff/auckland_tic.toml`` on the same database (``build/signoff/auckland_tic``, commit 9c7ab5d, whose configuration and constraints equal 1ac8be9's) passed 28 checks, with +92.5 ps of setup, +7.4 ps of hold, 106.0 mW against the 115 mW goal and 2.16% of drop. It failed only ``record``, whose rows are still release 1.2's:

.. code-block:: text

   FAIL  record       16 of 18 items passed, 0 s
           fail excepted_endpoints: 1322, recorded as 1314 (within 0.02)
           fail setup_slack_ns: 0.092545, recorded as 0.013546 (within 0.02)
   SIGNOFF FAIL auckland_tic (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Not run
-------

The release run, the views, the scan flush, the mirrored drop and DRC draws were not run on full-8, which misses the clock limits and carries the old grid. The ECO's global-route estimate after its second routing read +56.5 ps of setup and -28.7 ps of hold, which, as in release 1.2, does not judge the routed block.
