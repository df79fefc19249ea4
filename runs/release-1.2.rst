Release 1.2 from a clean checkout (release-1)
=============================================

Release 1.2 is release 1.1's final database with the output-saturation ECO of ``eco/eco.tcl``, judged by ``signoff/auckland_tic_eco.toml`` with release 1.2's own testbench, ``eco/auckland_tic_tb.patch`` on the locked bench. The run below, release-1, started from a new clone with an empty build folder. Release 1.1 was rebuilt with ``make finish`` at commit 2c5c066, since no input of the flow changed after that, and the clone was then brought to commit 18cd0e7, where ``make signoff SIGNOFF_ARGS=--record`` ran the ECO, the team scripts and the two sign-off runs. Every run used 8 threads for the flow and the ECO.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory of one process
   * - release 1.1 rebuild, synthesis to placement
     - 16 min
     - 2.4 GB
   * - clock tree, global route
     - 15 min
     - 3.6 GB
   * - detailed route (5_2)
     - 56.6 min
     - 41.0 GB
   * - route ECO with its second detailed route (5_3)
     - 62.9 min
     - 43.5 GB
   * - final report and GDS
     - 6 min
     - 4.6 GB
   * - whole rebuild (``make finish``)
     - 2 h 36 min
     - 43.5 GB
   * - patched synthesis and ECO to GDS (``make eco``)
     - 44 min, of which 26 min detailed routing
     - 45.7 GB
   * - team scripts, whole run and release run side by side
     - 46 min
     - 10.8 GB (sign-off's Python)

The rebuild repeats full-7c: all 41 figures of the final report are equal, and ``flow/gds_same.py`` finds the two GDS streams equal apart from their dates. The ECO repeats eco-1 in the same way. Its router went through 877, 74, 44, 3, 1 and 0 markers, as eco-1's did, and the GDS equals eco-1's apart from the dates. ``flow/gds_same.py`` fails on release 1.1's and release 1.2's GDS, which differ.

Verdicts
--------

The release run, ``signoff run signoff/auckland_tic_eco.toml --release``, passed. Mutants are counted by release 1.2's bench alone, which catches 26 of 30 and 16 of 20:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 380 s
   PASS  coverage     3 of 3 items passed, 398 s
   PASS  drc          3 of 3 items passed, 1755 s
   PASS  mutants      2 of 2 items passed, 1916 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS auckland_tic-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone that has no locked copy beside it. The four survivors of the draw over all modules are those examined in ``runs/mutants-3.rst``.

Every team script passed on the ECO build: ``reset_x: all passed``, ``memory_gates: all passed``, ``make locked-bench`` (release 1.1's bench unchanged on the patched RTL, ``PASS  bench  14 of 14 items passed``), ``scan_flush: all passed`` (16 chains), ``clock_report: all passed`` at SS, TT and FF, ``views_check: all passed``, ``make ir-mirrored`` (``PASS  ir  2 of 2 items passed``) and ``cut_search: all passed``.

The whole run that ran beside them was killed by the kernel for memory six minutes in, after ``crossings``, while the release run, its mutation check and the team scripts held the rest of the machine. It was started again alone at 12 cores with ``--record`` on the same build and commit, ended in SIGNOFF PASS in 19 minutes and wrote ``runs/signoff.csv``. ``make signoff`` now runs the whole run and the release run one after the other, with the team scripts beside them, as eco-1's runs were.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 304 s
   PASS  slack        39 of 39 items passed, 319 s
   PASS  drc          3 of 3 items passed, 1079 s
   PASS  mutants      2 of 2 items passed, 1143 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS auckland_tic-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Figures against eco-1
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-1
     - release-1
   * - setup and hold slack
     - +13.5 and +5.7 ps
     - +13.5 and +5.7 ps
   * - ``cells_added``, ``cells_removed``, ``nets_rerouted``
     - 122, 4, 308
     - 122, 4, 308
   * - placed cells
     - 134,070
     - 134,070
   * - power
     - 106.29 mW
     - 106.29 mW
   * - drop
     - 2.18%
     - 2.18%
   * - lines and branches reached
     - 92.2% and 92.4% (both benches)
     - 92.2% and 92.4% (release 1.2's bench)
   * - mutants caught, all and control
     - 25 of 30 and 16 of 20 by the locked bench
     - 26 of 30 and 16 of 20 by release 1.2's bench

DRC
---

The sign-off draw passed on 93 windows. Since the release GDS equals eco-1's apart from dates, the 14 seeded draws made on eco-1 apply to it, and the windows checked stay at 370 of 462. No new seeded draw was run in this session, because the rebuild's and the ECO's detailed routing and then the sign-off runs held the machine, so 92 windows were never checked.

Not checked
-----------

- The ECO's memory peak was not lowered. It is set by the router's first round (``runs/eco-1.rst``), and the script was left unchanged so that the ECO repeats eco-1.
- The clone was made at commit 2c5c066 for the rebuild and brought to 18cd0e7 before ``make signoff``. The files that changed between them are the testbench patch, the Makefile's ECO and sign-off targets, documents and test cases, none of them an input of the rebuild.
