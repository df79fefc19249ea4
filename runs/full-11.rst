Release 2.0 build with the layout-rule repairs (full-11)
=========================================================

full-11 is the head's RTL and scripts taken from synthesis through the route ECO and the finish stage to GDS at 909 ps, in one ``make finish`` at 8 threads (commit 062c3f0 for the flow; the finish stage, the route ECO and every earlier script are those of eco-2 but for the two changes below). It carries all three repairs of release 2.0, as full-10 and eco-2 do, and replaces eco-2, whose GDS breaks two families of the kit's rules (``doc/design_review.rst``, Layout faults of eco-2).

Changes
-------

- ``clk_core`` pin. ``flow/io.tcl`` drew it 0.4 × 0.064 µm on M6. 64 nm is twice M6's minimum width, which M6.W.3 forbids (ASAP7 design rule manual, section 3.16). The pin is now 0.4 × 0.032 µm, the width of the M6 wire that leaves it on the same track at y = 52.560 µm. Every other signal pin was already one track tall: 0.069 × 0.032 µm on M6 (150 pins) and 0.084 × 0.024 µm on M4 (16 pins), read from the floorplan database.
- End-of-line spacing on M1 to M3. The manual sets the spacing of two M1, M2 or M3 edges by their lengths: 18 nm between two edges longer than 36 nm, 25 nm between an edge of at most 36 nm and a longer one, and 27 to 31 nm between two short ones (section 3.12, table 3.12.1). The kit's technology LEF gives the router 18 nm from a tip narrower than 25 nm on M2 and M3 and no end-of-line rule on M1. ``flow/tech_lef.py`` writes a run-time copy of the LEF into the build folder with ``SPACING 0.025 ENDOFLINE 0.037 WITHIN 0.0 ENDTOEND 0.031`` on the three layers in place of the kit's end-of-line rules, and ``flow/config.mk`` names it as ``TECH_LEF``, so every stage from synthesis reads it.

Before the build the LEF change was tried on the platform's ``gcd`` example (trial eol-1, 4 threads, nothing of it committed), measured with ``flow/die_rules.py``:

.. list-table::
   :header-rows: 1

   * - gcd, judged gaps
     - M1 S.2
     - M1 S.4
     - M1 S.5
     - M2
     - M3 S.2
     - router's last count
   * - the kit's LEF
     - 82
     - 19
     - 10
     - 0
     - 8
     - 0 violations
   * - the run-time LEF
     - 7
     - 0
     - 10
     - 0
     - 0
     - 0 violations

A second trial with a notch rule (``SPACING 0.031 NOTCHLENGTH 0.037``) added on the three layers gave the same counts as the first: the 17 gaps left in gcd are notches between a via's pad and the cell pin that it stands on, which the router does not change.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory of one process
   * - synthesis to placement
     - 23 min
     - 2.4 GB
   * - clock tree
     - 5.7 min
     - 2.4 GB
   * - global route with its repair and the trunk hook
     - 17.8 min
     - 3.8 GB
   * - detailed route (5_2)
     - 71.9 min
     - 41.4 GB
   * - route ECO with its second detailed route (5_3)
     - 76.1 min
     - 44.5 GB
   * - final report with the finish ECO (6_report)
     - 45.6 min
     - 45.5 GB

The whole flow took 4.0 hours. The detailed route took 71.9 min against full-10's 82.4 with the kit's LEF. Pin access for every instance of the placed database, run alone beforehand with the run-time LEF at 4 threads, found an access point for every pin.

Global route, detailed route and ECOs
-------------------------------------

At global route the repair took setup from 755 failing endpoints to +0.05 ps and inserted 426 hold buffers (full-10: 755 and 320). The global router dropped the wide rule of 16 clock nets (GRT-0273), and the trunk hook routed one padding net again (``u_clock_ctrl.u_gate_eq.u_icg_copy1_pad91``, 25.1 µm below M6). The detailed router's counts of violations by round were 37,690, 6,045, 4,462, 140 and 0.

The route ECO read -27.2 ps of setup and -14.0 ps of hold on the extracted route, and +20.0 and +10.0 ps after its repair, with 710 cells added, resized or moved and 78 swapped to a twin. Its clock balance:

.. code-block:: text

   clock balance: latest 301.4 ps, earliest 224.3 ps, 77.1 ps apart
   clock balance: 55 buffers swapped, 0 leaves padded, latest 301.4 ps, earliest 229.4 ps, 72.0 ps apart

Its second detailed route counted 37,590, 6,093, 4,277, 149 and 0 violations. The finish ECO moved 24 clock drivers, buffered the 16 scan chain heads and routed 472 nets, 421 of them clock nets above the leaves, with 809, 94, 36 and 0 violations by round (``finish_eco: routed with no violations``). Nine clock gates and buffers at a gate, fed from 4.5 to 7.2 µm, stay (FLW-1019).

Layout rules over the whole die
-------------------------------

``make die-rules`` (``flow/die_rules.py``) on full-11's GDS, 2.2 min:

.. code-block:: text

   die rules: M1: 1111428 polygons, 8636244 edges; S.1 0 judged (0 within one polygon), 0 in the kit's cells;
     S.2 5790 judged (5790 within one polygon), 1898 in the kit's cells; S.3 0 judged (0 within one polygon), 0 in the
     kit's cells; S.4 1743 judged (1698 within one polygon), 19 in the kit's cells; S.5 1623 judged (1623 within one
     polygon), 0 in the kit's cells
   die rules: M2: 585772 polygons, 2343088 edges; S.1 0 judged ... S.5 0 judged (every class 0)
   die rules: M3: 323856 polygons, 1295424 edges; S.1 0 judged ... S.5 0 judged (every class 0)
   die rules: M4: 59083 polygons; W.3 0 edges across the routing direction at an even multiple of 24 nm
   die rules: M5: 5685 polygons; W.3 0 edges across the routing direction at an even multiple of 24 nm
   die rules: M6: 3112 polygons; W.3 0 edges across the routing direction at an even multiple of 32 nm
   die rules: M7: 1134 polygons; W.3 0 edges across the routing direction at an even multiple of 32 nm
   DIE RULES FAIL: 9156 faults

No M4 to M7 shape has a width of an even multiple of the minimum, the ``clk_core`` pin included, and M2 and M3 have no gap at a short edge. On M1, 9,156 gaps are judged, and every one touches the pad of a V1 via on a standard cell's pin. 9,111 of them are notches of one polygon, formed where the pad joins the pin it stands on and one of its edges faces an edge of that pin closer than the rule (S.2 5,790, S.4 1,698, S.5 1,623). The other 45 (S.4) are between a pad's tip on an ``SDFHx2`` pin and the next shape of the same cell; the six read were 29.5 nm apart where the two overlap by 2.5 nm. The manual's table speaks of two polygons' edges; the script counts notches within one polygon as faults too. These stay as a miss: the router does not move a pad within its pin, and a rule for notches in the LEF did not change them on gcd. The 1,917 gaps that touch only the kit's cells' own metal, or vias and rails that lie on it, are the cells' layouts and their abutment, and are counted, not judged.

eco-2's GDS was not measured with the script, since its build no longer exists on this machine; the gcd trial above shows the change that the LEF makes.

After full-11, a third trial on gcd (trial eol-2) kept the run-time LEF and set the flow's ``VIA_IN_PIN_MIN_LAYER`` and ``VIA_IN_PIN_MAX_LAYER`` to M1, so that the router's access vias on M1 pins stand within the pin. The router ended with 0 violations and ``flow/die_rules.py`` judged no gap on M1 to M3 (one gap in the kit's cells, not judged). Pin access with that setting on full-11's placed database, run alone at 4 threads, found an access point for every pin. It has not been run through routing at full size, and the flow does not set it yet.

Sign-off
--------

The whole runs of both grades with ``--record``, side by side at 6 and 5 cores, with the team scripts beside them at 2 cores (``signoff/pending`` empty):

.. code-block:: text

   figures: ... cell_area_um2=18778 wire_length_um=5.9181e+05 power_mw=116.1 period_ns=0.909 setup_slack_ns=0.016345 hold_slack_ns=0.001615 ...
   SIGNOFF PASS auckland_tic_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   figures: ... cell_area_um2=18778 wire_length_um=5.9181e+05 power_mw=107.16 period_ns=1 setup_slack_ns=0.10734 hold_slack_ns=0.001615 ...
   SIGNOFF PASS auckland_tic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

At 909 ps setup binds at SS from ``u_equalizer.coef_use[27]`` to ``u_equalizer.u_tree_high_odd.pair[9]`` (+16.3 ps), and hold at FF in both modes from ``u_fft.g_stage[2].u_stage.u_sdf0.out_re[0]`` to ``u_fft.g_stage[2].u_stage.g_twiddle.g_general.u_cmul0.data_sum[0]`` (+1.6 ps). The drop reads 2.02% on VDD and 1.69% on VSS at 1.1 GHz and 1.85% and 1.55% at 1.0 GHz, at the register files of the second forward stage. Coverage reads 92.3% of lines and 92.5% of branches, the mutants 26 of 30 and 17 of 20, the faults check 5 of 5. ``drc`` ran its default draw, 93 of the die's 462 windows, with 0 markers in rules that stock blocks do not break (173,221 in the 18 rules that they do, not judged).

Team scripts on full-11:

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
   DIE RULES FAIL: 9156 faults

The clock report:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` insertion, eco-2
     - full-11
     - ``clk_core`` skew, eco-2
     - full-11
   * - SS
     - 311.2 ps
     - 306.2 ps
     - 78.0 ps
     - 77.6 ps
   * - TT
     - 257.5 ps
     - 253.0 ps
     - 71.9 ps
     - 71.5 ps
   * - FF
     - 232.1 ps
     - 227.5 ps
     - 71.8 ps
     - 70.8 ps

.. code-block:: text

   pass clk_core port registers: 25, mean arrival 297.2 ps, offsets -4.5 to +3.9 ps, window 45.5 ps
   pass gated share of clk_core sinks 95.5% (13993 of 14649), at least 90%
   pass slvt share 8.6 %, limit 32
   pass trunk layers: 5 trunk nets, most below M6 2.2 of 212.9 um (clk_core_middle3)

A sign-off ``drc`` run with ``--only drc --seed 2`` draws another 93 of the 462 windows; one of them holds the ``clk_core`` pin, whose M6 shape in that window reads (0, 52.544; 0.5, 52.576) µm:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1453 s
           note: the deck ran on 93 of the die's 462 windows; --seed draws others
           note: 172116 markers lie in 19 rules that stock blocks break too, and are not judged

The release run (``signoff/auckland_tic_1100.toml --release``, at 10 cores after the whole runs):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS auckland_tic_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The whole runs went side by side, not through ``make signoff``, which runs them one after the other; the clean-checkout release run was not run.

Against eco-2 and full-8
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - full-8
     - eco-2
     - full-11
   * - setup slack at 909 ps
     - +1.5 ps
     - +6.9 ps
     - +16.3 ps
   * - hold slack
     - +7.4 ps
     - +1.7 ps
     - +1.6 ps
   * - static drop at 1.1 GHz
     - 2.35%
     - 2.02%
     - 2.02%
   * - power at 1.1 GHz and at 1.0 GHz
     - 114.8 and 106.0 mW
     - 116.2 and 107.2 mW
     - 116.1 and 107.2 mW
   * - ``clk_core`` insertion at SS
     - 359.4 ps
     - 311.2 ps
     - 306.2 ps
   * - mutants
     - 26 of 30, 16 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

Hold and power stay worse than full-8's, both within their limits, as on eco-2; neither was worked on in this build.
