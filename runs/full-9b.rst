Route ECO with clock padding (full-9b)
=====================================

full-9b is full-9's detailed route (``5_2_route.odb``, commit 86f1403) with the route ECO and the final stage of commit 716596d. Every step ran at 8 threads. It is the build of the head's scripts, since no input of the earlier stages changed.

Changes to the route ECO
------------------------

full-9 missed three items after its route ECO (``runs/full-9.rst``): ``clk_core`` skew (91.2 ps at SS against 80), setup at 1.1 GHz (-10.5 ps on a snapshot path through a chain of six fanout buffers) and slew (six loads of one net 2 ps over 320 ps). The route ECO now does the following:

- The clock balance, after its threshold-voltage swaps, puts a BUFx4f padding buffer at the clock input of each leaf buffer or memory gate whose registers still come more than 70 ps before the latest one. The swaps' target moved from 74 to 70 ps as well. The padding buffer takes its SLVT, LVT or RVT twin, the one that brings the registers up without making any of them the latest. Padding at the input keeps the leaf's own output net and its extracted wire.
- Setup is repaired to a margin of 20 ps (5 ps before), with buffering allowed, since sizing cannot shorten a chain that is already at the largest buffer.
- The design repair works to a slew margin of 20% and a capacitance margin of 10%.

Run on full-9's routed database in a session of its own, the balance read:

.. code-block:: text

   clock balance: latest 342.1 ps, earliest 230.1 ps, 112.0 ps apart
   clock balance: latest registers below u_clock_ctrl.u_gate_cor.u_icg_copy4_leaf6_buffer, 343.5 ps
   clock balance: 501 buffers swapped, 254 leaves padded, latest 343.5 ps, earliest 271.5 ps, 72.0 ps apart

Two trials on the same database came first. With BUFx12f padding at the leaf's input and a target of 74 ps, 96 leaves were padded and the spread read 76.0 ps. Padding a memory gate at its output moved the wire to its macros onto the new net, whose placement estimate put the memory pins about 30 ps after the latest register, so memory gates are now padded at their clock input.

Route ECO and final stage
-------------------------

.. code-block:: text

   worst slack max -7.1
   worst slack min -19.4
   [INFO RSZ-0034] Found 95 slew violations.
   [INFO RSZ-0038] Inserted 131 buffers in 68 nets.
   [INFO RSZ-0094] Found 154 endpoints with setup violations.
   [INFO RSZ-0051] Resized 161 instances: 41 up, 0 up match, 0 down, 120 VT
   [INFO RSZ-0046] Found 848 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 18 hold buffers.
   worst slack max 20.1
   worst slack min 10.0
   [INFO FLW-0980] route_eco: 1216 cells added, resized or moved; 97 swapped to a twin

The second detailed route ended with no violations. The route ECO took 88.8 min at a peak of 45.4 GB (detailed route 72.0 min of it), and the final report 6.1 min.

Clock
-----

``make clock-report`` on the final database:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` insertion, full-9
     - full-9b
     - ``clk_core`` skew, full-9
     - full-9b
   * - SS
     - 342.3 ps
     - 353.0 ps (limit 350)
     - 91.2 ps
     - 86.0 ps (limit 80)
   * - TT
     - 289.3 ps
     - 299.2 ps
     - 91.2 ps
     - 89.2 ps
   * - FF
     - 264.9 ps
     - 274.3 ps
     - 94.9 ps
     - 96.0 ps

The port registers (-9.6 to +3.2 ps against a 45.5 ps window at SS), the gated share (95.6%) and the SLVT share (10.2%) pass, and ``clk_adc`` passes at every corner.

The padding held at SS. The earliest early arrival rose from 251 to 267 ps. The latest register, in the inverse transform's stage 6 multiplier, came 10.7 ps later than in full-9. Its clock path is the same but for one stage, the tap buffer ``clk_core_tap7_1_buffer`` at the east end of the trunk, whose delay with its input wire from ``clk_core_middle3_buffer`` went from 105.7 to 115.6 ps at SS with the same load. The ECO's second detailed route routes every wire again, the trunk too, and that wire came out slower. The balance read the routing of 5_2.

At TT and FF the skew is worse than at SS, because the east taps' regions (inverse transform and output, 258 to 274 ps at FF) arrive after the west ones (210 to 247 ps) by more than at SS. That part of the trunk's delay is wire, which changes little between corners, while the padding that balances the west regions at SS is cells, whose delay falls at FF. Balancing at SS alone cannot meet 80 ps at every corner. The east end of the trunk needs less wire delay, for example a repeater halfway along the wire from ``clk_core_middle3_buffer`` to the east taps, which is a change to the tree stage (``flow/trunk.tcl``) and needs a build from the tree stage on. It has not been tried.

Sign-off
--------

The whole run of ``signoff/auckland_tic_1100.toml`` with ``--record`` (commit 8db4284):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 486 s
           fail capacitance/func/FF: 2 pins over; worst _178743_/Y 24.69 fF (at most 23.04), _181731_/Y 24.28 fF (at most 23.04)
           fail capacitance/shift/FF: 2 pins over; worst _178743_/Y 24.69 fF (at most 23.04), _181731_/Y 24.28 fF (at most 23.04)
   FAIL  slack        38 of 39 items passed, 492 s
           fail setup/func/SS: -0.006266 ns (at least 0), u_snapshot.state[0]$_SDFFE_PN0P_/QN to u_snapshot.ram_wdata1[15]$_DFFE_PP_/D; 2 of 31843 endpoints miss, by 0.01108 ns in all
   figures: ... cell_area_um2=18733 wire_length_um=5.9528e+05 power_mw=115.82 period_ns=0.909 setup_slack_ns=-0.006266 hold_slack_ns=0.0051 ...
   SIGNOFF FAIL auckland_tic_1100 (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record

The run was made in a second checkout of the same commit, where the lock check does not apply, and ``signoff lock`` passes in the main checkout. The static drop read 2.00% on VDD and 1.93% on VSS at 115.8 mW.

The slew misses are gone. The setup miss is on the same snapshot chain as in full-9, 4 ps less. The route ECO repaired it to +20 ps in its own estimate, 26 ps more than sign-off reads (16 ps in full-9). The clock balance padded the launching leaf (``u_icg_copy7_leaf0_buffer``) with the RVT twin, since its registers were among the earliest, and put their earliest arrival at 284.6 ps from the placement estimate of the new nets. At sign-off the launching register's clock comes at 335.1 ps (late), with 31.8 ps in the padding buffer's stage, so the padding made this path's launch later by more than the balance and the repair allowed for. Timing the final database in one session with both corners and the extraction read once, as the route ECO reads it, gives the same -6.3 ps of setup (and 2.1 ps of hold, against 5.1 ps with the extraction read for each corner), so the single read is not the cause of the setup gap.

The two capacitance misses are new. Each is a NAND2x1p5 (SLVT) driving 16 or 17 OAI22x1 inputs, whose input capacitance is about 19% larger at FF than at SS. The route ECO's design repair left both nets, and which corner's capacitances it judged was not read.

The whole run of ``signoff/auckland_tic.toml`` at 1.0 GHz with ``--record`` on the same database:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 468 s
           fail capacitance/func/FF: 2 pins over; worst _178743_/Y 24.69 fF (at most 23.04), _181731_/Y 24.28 fF (at most 23.04)
           fail capacitance/shift/FF: 2 pins over; worst _178743_/Y 24.69 fF (at most 23.04), _181731_/Y 24.28 fF (at most 23.04)
   figures: ... power_mw=106.91 period_ns=1 setup_slack_ns=0.084734 hold_slack_ns=0.0051 ...
   SIGNOFF FAIL auckland_tic (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record

Both runs wrote their figures to ``runs/signoff.csv``. Coverage read 92.1% of lines and 92.2% of branches, and the mutants 26 of 30 and 16 of 20.

The team scripts, run by ``make signoff`` beside the whole runs:

.. code-block:: text

   reset_x: all passed
   memory_gates: all passed
   status_read: all passed
   scan_flush: 15289 of 15289 scan flops in chains
   scan_flush: all passed
   FAIL clk_core insertion at SS 353.0 ps, limit 350
   views_check: all passed
   drop_share: pass 2.04%, at most 2.5%
   cut_search: all passed
   grid_vias: all passed

The restart bench passed its twelve runs on the same RTL (``make restart-bench``).

The release run (``signoff/auckland_tic_1100.toml --release``) after them:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL auckland_tic_1100 (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels

The DRC draws and the clean-checkout release run were not run on full-9b.

Next
----

- Snapshot setup: the state decode feeds the 128 write-data multiplexers through one chain of buffers. Duplicating the decoded select in the RTL, or buffering that net as a tree, removes the chain. The route ECO should read its extraction for each corner, which makes its hold repair see what sign-off sees.
- Capacitance at FF: the route ECO's design repair must judge the fast corner's pin capacitances.
- Clock: a repeater in the trunk's east wire, then the padding of this record chosen from routed arrivals, for example by a threshold-voltage pass on the padding buffers after the second detailed route, which needs no new routing.
