Release 1.0
===========

Release 1.0 is commit ce80afd, tagged ``v1.0``. Its build is ``full-6d``: stages 1 to 5 of ``full-6`` (commit eae3e4a, from an empty build folder) and the route ECO of commit 9eda3ef, which routes the block again from its guides (``runs/full-6.rst``). Commit ce80afd differs from 9eda3ef only in ``signoff/pending``, which it empties. Every run below read that commit and the same build folder.

Verdict
-------

The whole run, ``signoff run signoff/auckland_tic.toml --record`` at ten cores, ended in SIGNOFF PASS in about 21 minutes, and wrote ``runs/signoff.csv``.

.. code-block:: text

   figures: bench_out_samples_per_cycle=2 bench_latency_cycles=404 synth_cells=1.2687e+05 die_area_um2=43479 core_area_um2=42362 cell_area_um2=18628 wire_length_um=5.942e+05 power_mw=132.15 period_ns=1 setup_slack_ns=0.005273 hold_slack_ns=0.006574 timed_endpoints=63748 exceptions=24 excepted_endpoints=1314 max_delays_ns=1 latency_spread_cycles=0
   SIGNOFF PASS auckland_tic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/auckland_tic.toml --release`` then ran on the same build with the release bars, into its own folder, at ten cores in 20 minutes. It compared the run's figures with ``runs/signoff.csv`` and passed every check:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS auckland_tic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The team scripts ran on the same final database as ``make`` targets with ``-o finish``, so that the build was not stamped again.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make reset-x``
     - ``reset_x: all passed``
   * - ``make scan-flush``
     - ``scan_flush: all passed``, 16 chains
   * - ``make clock-report``
     - ``clock_report: all passed`` at SS, TT and FF; ``clk_core`` 328.2 ps and 78.8 ps at SS
   * - ``make views-check``
     - ``views_check: all passed``, largest model-to-netlist difference 0.16 ps
   * - ``make ir-mirrored``
     - ``ir`` passes, 2.09% on VDD and 2.13% on VSS
   * - ``make block-picture``
     - ``runs/block.png``

Views
-----

``make views`` wrote the views of the release into ``build/views`` (views-3, ``runs/views-1.rst``). They are not committed, since ``make views`` rebuilds them from the committed files and the build.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - merged layout
     - ``auckland_tic.gds``
   * - abstract
     - ``auckland_tic.lef`` (169 pins)
   * - timing models at SS, TT and FF, each written with only its corner loaded
     - ``auckland_tic_SS.lib``, ``auckland_tic_TT.lib``, ``auckland_tic_FF.lib``, with their ``_early`` copies
   * - netlist and parasitics
     - ``auckland_tic.v``, ``auckland_tic_SS.spef``, ``auckland_tic_TT.spef``, ``auckland_tic_FF.spef``
   * - constraints by mode
     - ``auckland_tic_func.sdc``, ``auckland_tic_shift.sdc``
   * - pin order
     - ``auckland_tic.pins`` (167 signal pins)

What the runs left out
----------------------

The run's own notes stand as printed. The SRAM macros have typical-only views, so their paths, their power and the drop are estimates. The DRC deck ran on 93 of the die's 462 windows. The equivalence and RTL checks compared the outputs with ``scan_en`` and ``test_mode`` at 0, leaving the scan outputs to the scan flush. The nets of the clock's non-default rule were held to the LEF's spacing. Four mutants over all modules and four in control logic survive within their limits. The four in control logic were examined after these runs, with the bench unchanged, and none changes an output that the specification defines (``doc/verification.rst``).
