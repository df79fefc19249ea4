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

The draws stalled at 363, 369 and 370 distinct windows. To find where the rest lie, ``flow/drc_windows.py --def`` places every drawn window on the die cut into 42 by 11 windows of 9.86 by 9.55 µm, which is how the drawn windows line up, and sorts the windows never drawn by the share that the 19 macros cover (from eco-1's DEF and the macros' LEF sizes). The 370 drawn windows fall into 364 of those cells, so the count of windows never drawn reads 98 this way rather than 92.

.. list-table:: Windows never drawn on eco-1 (``flow/drc_windows.py --def`` on the sign-off draw and the 14 seeded draws)
   :header-rows: 1

   * - Where
     - On the die edge
     - Inside
   * - half or more over macros
     - 18
     - 25
   * - partly over macros
     - 13
     - 11
   * - clear of macros
     - 20
     - 11

Only 9 of the 364 drawn cells are half or more over macros, against 43 of the 98 never drawn. The draw therefore seldom picks a window over the macros along the north and south edges, or on the die's edge rows and columns, and more seeded draws of the same kind would not reach them.

Not checked
-----------

- The ECO's memory peak was not lowered. It is set by the router's first round (``runs/eco-1.rst``), and the script was left unchanged so that the ECO repeats eco-1.
- The clone was made at commit 2c5c066 for the rebuild and brought to 18cd0e7 before ``make signoff``. The files that changed between them are the testbench patch, the Makefile's ECO and sign-off targets, documents and test cases, none of them an input of the rebuild.

Targets and results at release 1.2
----------------------------------

The README's table at release 1.2. eco-1 is release 1.2's build, which release-1 repeats, and the other runs are named in each row.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Run
   * - Sustained throughput
     - at least 2.0 samples per cycle
     - 2.0
     - eco-1 sign-off, bench ``workload``
   * - Latency, port to port
     - at most 520 cycles
     - 404
     - eco-1 sign-off, every bench run
   * - Latency across reset, restart and set switch
     - equal
     - equal, spread 0
     - eco-1 sign-off
   * - Image spur after correction
     - | -87.4 dBc, from -38.8 dBc
     - model, workload case
   * - Output saturation in STATUS
     - set by a saturated valid sample on either lane
     - the twelve runs of release 1.2's bench pass on its RTL; on release 1.1's RTL the seven that see the bit set fail, and ``workload``, whose case never saturates, passes
     - release-1 sign-off ``bench`` at commit 18cd0e7; release 1.1's RTL at commit 7395020
   * - Cells
     - about 125,000 after synthesis at ``EQ_TAPS`` 7 (planned 50,000), at most 150,000
     - 126,438 after synthesis of release 1.2's RTL, 134,070 placed (133,952 in release 1.1)
     - eco-1 sign-off
   * - ECO size
     - at most 240 cells added, twice the specification's estimate
     - 122 added, 4 removed, none resized or moved, 308 nets routed again
     - eco-1 sign-off ``frozen``
   * - Insertion delay, ``clk_core``
     - at most 350 ps
     - 322.0 ps at SS, 261.6 at TT, 230.9 at FF (latest sink, macro clock pins behind their gates included), from 579.8 ps at SS (full-4)
     - eco-1, clock report on the final database
   * - Skew, ``clk_core``
     - at most 80 ps
     - 76.6 ps at SS, 67.1 at TT, 64.8 at FF (latest late arrival less earliest early one), from 166.9 ps at SS (full-4)
     - eco-1, clock report
   * - Insertion delay and skew, ``clk_adc``
     - at most 350 and 80 ps
     - 119.5 and 20.3 ps at SS
     - eco-1, clock report
   * - ``run`` enable into every gate copy
     - one cycle
     - worst setup slack +322.6 ps at SS; the memory gates' enables +702.9 ps
     - eco-1, clock report
   * - ``clk_core`` flops behind a regional gate
     - at least 90%
     - 95.6% (13,995 of 14,642)
     - eco-1, clock report
   * - SLVT share of cells
     - at most 32%
     - 8.5%
     - eco-1, clock report
   * - Utilization
     - 53% at the start
     - 52.5% at the floorplan (full-6), 58.3% routed
     - full-6 floorplan check, eco-1 clock report
   * - Outline
     - 413.964 by 105.030 µm, at most 43,478.7 µm²
     - 43,478.6 µm²
     - eco-1 sign-off ``goals``
   * - Static IR drop, worst bump offset
     - at most 3% per rail, 2.5% for the block
     - VDD 2.18%, VSS 1.79%, from 8.93% and 7.28% (full-4); a copy mirrored about x 2.09% and 2.08%
     - eco-1 sign-off ``ir``, ``make ir-mirrored``
   * - Mutants
     - 26 of 30, 14 of 20 in control logic
     - 26 of 30 and 16 of 20 by release 1.2's bench
     - release-1 ``--release`` run at commit 18cd0e7
   * - Coverage of lines and branches
     - 90%
     - 92.2% and 92.4%
     - eco-1 sign-off ``coverage``
   * - Setup slack, ``func`` and ``shift``
     - 0 ps
     - +13.5 ps (worst over SS, TT and FF); +524.7 ps on the new paths
     - eco-1 sign-off ``slack``
   * - Hold slack, ``func`` and ``shift``
     - 0 ps
     - +5.7 ps (worst over SS, TT and FF); +12.0 ps on the new paths
     - eco-1 sign-off ``slack``
   * - Power, workload
     - at most 115 mW (the project's goal from release 1.1)
     - 106.3 mW (132.2 mW in release 1.0)
     - eco-1 sign-off ``power``
   * - DRC
     - no class beyond a stock block's
     - passes in the sign-off draw and in 14 extra draws, which together covered 370 of the die's 462 windows
     - eco-1 sign-off ``drc``, ``make drc-draws``
   * - Grid cuts outside their metals
     - none
     - none of 31,143 V6, 311,946 V7 and 332,928 V8 cuts
     - eco-1, ``make cut-search``
   * - LVS and routing
     - clean
     - 0 opens of 135,295 nets, 0 rule markers
     - eco-1 sign-off ``lvs`` and ``routing``
   * - Scan chains
     - every chain shifts
     - 16 chains, 15,286 flops, all pass
     - eco-1, ``make scan-flush``
   * - Hand-off views
     - model within tolerance of the netlist with its SPEF
     - within 0.14 ps at SS, TT and FF in both modes, against 2 ps
     - eco-1, ``make views-check``

Open at release 1.2
-------------------

These limits of what was checked, and weaknesses found, stood open at release 1.2.

- The first whole run of release-1 was killed for memory beside the release run and the team scripts, and passed when run again alone. ``make signoff`` now runs the two sign-off runs one after the other, as eco-1's were, and that order was not run again in full.
- Of the five mutants that survive on release 1.2's RTL, four lie in logic that release 1.1 already had (the forward transform's rounding limit, the fold's low sum, the even-sample frame counter's reset value and the intake's tag register). They are examined in ``runs/mutants-3.rst``: three change no output (two proved, one by a bounded proof of 300 cycles), and the frame counter's reset value shows only at ``out_d0`` with ``out_vld`` low, where the specification gives no value.
- The DRC deck runs on 93 of the die's 462 windows in each draw. On eco-1, whose GDS equals release-1's apart from dates, the sign-off draw and 14 extra draws passed, and together they covered 370 of the 462 windows, so 92 were never checked (``runs/eco-1.rst``). The grid script that made the faulty via of release 1.1 is frozen and unchanged, so the finish ECO still removes such vias afterwards. ``make cut-search`` finds no V6 to V8 cut outside its metals in eco-1's GDS, and it fails on full-7b's, which holds the four cuts. Release 1.0, whose grid is the same, is likely to hold the same fault, and its GDS was not searched.
- The sign-off tool once failed to start one of its own bench scripts in the mutation check (``Text file busy``) while the machine was loaded and the check ran at eight cores, so CI runs that check at four.
- The ECO's detailed routing works over the whole die, takes about 28 minutes and peaks at 44 to 46.5 GB on this 47 GB machine, so nothing else can run beside it.
- The SRAM macros have typical-only timing views, so the slack of paths through them, their power and the drop are estimates. The power activity comes from a simulation without cell delays, so glitch power is left out.
- ``clk_core`` skew at SS is 3.4 ps inside its limit, and the ECO left it unchanged, so a change to the tree's routing needs the clock report again.
- The route ECO's last estimate of slack, from global-routing parasitics after its second detailed routing, read -22.3 ps of hold where sign-off reads +5.7 ps, so that estimate does not judge the routed block.
- The claim that each memory clock pin arrives within about 10 ps of its head's registers is not shown head by head (review finding M6). The route ECO's balancing skips the memory gates at head level and takes a buffer's delay step for them, and the heads are split before the memory gates move to their pins (M9, M10). Neither showed in full-7c, whose memory pins arrive 26 ps or more before the latest sink.
- ``make memory-gates`` probes the macros' clock pins by name, so it runs on the RTL only.
- On release 1.1's RTL, four of the 30 mutants and four of the 20 in control logic survive, within their limits, the same as in release 1.0. The four drawn over all modules were examined in ``runs/mutants-2.rst``: two are proved by SAT to change no output, and two change nothing that the specification defines. The four in control logic (``snap_request``, the intake read's ``hold_q`` and ``read``, and the forward transform's ``tag_hold``) were examined by port traces on the mutated design and, for ``tag_hold``, a bounded proof (``tests/mutants/evidence.sh``). None changes an output that the specification defines, so the testbench has no check for them (``doc/verification.rst``).
- The scan stitch connects ``scan_in`` after the flow has buffered the ports, and the route ECO adds the missing port buffers (``scan_in[13]``, ``scan_in[15]``, ``scan_en``).

RTL freeze of release 1.0 to 1.2
--------------------------------

The RTL is frozen at commit 6aeef79, whose ``rtl/`` the whole run of full-4 read. The outline measured on that run is 413.964 µm by 105.030 µm, a die area of 43,478.6 µm², with a core of 411.804 µm by 102.870 µm (42,362.3 µm²). A later RTL change needs a reason from a report, a review or a failing test, recorded in ``runs/``.

Two changes have been made since. For a review finding on the STATUS crossing, ACTIVE_SET and LOADED cross to ``pclk`` as one word held by a handshake (run rtl-1, commit 222a5b7). The bench, the reset simulation and a directed STATUS test pass on it, and full-6 and full-6d are built from it. For the power goal of release 1.1, whose reason is the split in ``runs/power-1.rst``, the memory clock gates were added (commit 7c7a403, review findings G1 and M1 to M14), and full-7, full-7b and full-7c are built from them.
