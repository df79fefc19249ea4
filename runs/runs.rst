Runs
====

Every figure comes from the run named in its row. Slack in ps at SS (setup) and FF (hold) with the flow's SDC, overflow from global routing, area of standard cells in µm².

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area
     - Record
   * - synth-1
     - radix 2, EQ_TAPS 9
     - synthesis
     -
     -
     -
     -
     -
     - 194,388
     -
     - ``synthesis-size.rst``
   * - synth-2
     - radix 2, EQ_TAPS 7
     - synthesis
     -
     -
     -
     -
     -
     - 189,498
     -
     - ``synthesis-size.rst``
   * - place-1
     - radix 2, 05:46
     - global placement
     - -4247
     - -209,317
     - -14.4
     - not run
     - not run
     - 227,460
     - 33,973 with macros
     - ``place-1.rst``
   * - synth-3
     - radix 2², registered APB
     - synthesis
     -
     -
     -
     -
     -
     - 128,348
     - 16,416
     - ``synthesis-size.rst``
   * - place-2
     - radix 2², commit efdd366
     - placement, global route
     - -1025
     - -644,972
     - -14.3
     - 20,372
     - not run
     - 129,350
     - 18,552
     - ``place-2.rst``
   * - cts-0
     - radix 2², commit efdd366
     - stock clock tree on place-2
     - not read
     -
     -
     - not run
     - not run
     - 130,913
     - 18,866
     - ``cts-0.rst``
   * - place-3
     - registered reset and intake, commit 60733c0
     - placement, no setup repair
     - -750.7
     - -458,736
     - not read
     - not run
     - not run
     - 128,492 after synthesis
     - not read
     - ``place-3.rst``
   * - cts-1
     - commit 60733c0, flow of commit ea91a13
     - own trunk and trees on place-3, no repair
     - not read
     -
     -
     - not run
     - not run
     - not read
     - not read
     - ``cts-1.rst``
   * - place-4
     - commit b7583ec, flow of commit 3799cc5
     - placement with setup repair
     - -159.6 (flow's figure)
     - -59,600
     - not noted
     - not run
     - not run
     - 126,959 after synthesis
     - not noted
     - ``place-4.rst``
   * - full-1
     - commit 6aeef79, flow of commit 1fd529e
     - global routing, stopped at the ninth extra iteration
     - -66.7 placed, +0.07 after the tree
     - -437.9 placed
     - -14.1 before hold repair
     - 74,780 at the fifth iteration
     - not run
     - 125,411 after synthesis
     - 16,516 at global placement
     - ``place-5.rst``, ``route-1.rst``
   * - place-6
     - commit 6aeef79, flow of commit 56c6b43, from the global placement of full-1
     - placement
     - -40.1
     - -136.0
     - -14.1 before hold repair
     - not run
     - not run
     - 125,411 after synthesis
     - not read
     - ``place-5.rst``
   * - place-7
     - commit 6aeef79, flow of commit b80d39f, from the floorplan of full-1
     - global placement, stopped without converging
     - not read
     -
     -
     - not run
     - not run
     - 125,411 after synthesis
     - not read
     - ``place-7.rst``
   * - full-2
     - commit 6aeef79, flow of commit bd01314, from the floorplan of full-1
     - global routing, stopped in its incremental pass
     - +0.1 placed, -17.2 after the tree
     - 0.0 placed, -36.4 after the tree
     - -14.3 before hold repair, 0 after
     - 2,039 at the end of global routing
     - not run yet
     - 125,411 after synthesis, 136,188 after the tree
     - not read
     - ``full-2.rst``
   * - full-3
     - commit 6aeef79, flow of commit 0b1fd6f, from the floorplan of full-1
     - detailed routing, second iteration
     - +0.1 placed, +0.1 after the tree, +0.3 at global routing
     - 0.0
     - -14.1 before hold repair, 0 after
     - 0
     - 34,404 after the first iteration
     - 125,411 after synthesis
     - not read
     - ``full-3.rst``
   * - full-4
     - commit 6aeef79, flow of commit 9d1bc65, from a clean build
     - GDS and the whole sign-off run
     - +11.9 at sign-off
     - 0.0
     - +5.9 at sign-off
     - 0
     - 0 at the end of detailed routing, 28 router markers after the ECO; sign-off ``drc`` and ``routing`` pass
     - 125,392 after synthesis, 137,385 placed
     - 18,862
     - ``full-4.rst``
   * - full-5
     - commit 6aeef79, the trunk of ``cts-2.rst``, from the placed database of full-4
     - detailed routing, stopped ahead of the route ECO
     - +0.2 after the tree, +0.5 at global routing
     - 0.0
     - 0 after hold repair
     - 0
     - 0 at the end of detailed routing
     - 125,392 after synthesis
     - not read
     - ``cts-2.rst``
   * - place-8
     - commit 6aeef79, port buffers at their pins and buffered scan outputs, from the netlist of full-4
     - placement
     - +0.05 placed
     - 0.0
     - not read
     - not run
     - not run
     - 125,392 after synthesis
     - not read
     - ``place-8.rst``
   * - ir-1
     - the final database of full-4 with M9 straps at twice the width
     - sign-off ``ir`` only
     -
     -
     -
     -
     -
     -
     -
     - ``ir-1.rst``
   * - rtl-1
     - commit 222a5b7, STATUS word across by handshake
     - lint, reset simulation, bench and the STATUS read test
     -
     -
     -
     -
     -
     -
     -
     - ``rtl-1.rst``
   * - synth-4
     - commit 222a5b7, EQ_TAPS 7, every module kept
     - synthesis, stopped in its database step
     -
     -
     -
     -
     -
     - 151,347 hierarchical
     - 19,314 hierarchical
     - ``synth-4.rst``
   * - mutants-2
     - the RTL of commit c0fe115, testbench with the stop checks
     - sign-off function checks only
     -
     -
     -
     -
     -
     -
     -
     - ``mutants-2.rst``
   * - ir-2
     - the final database of full-4 with the grid of commit f214653 built again on it; the placed database of full-4 with that grid
     - sign-off ``ir`` only; global routing
     -
     -
     -
     - 0 with the new grid on the placed database
     - not run
     -
     -
     - ``ir-2.rst``
   * - views-1
     - the final database of full-4, views of commit cc03ccc
     - hand-off views and their check
     -
     -
     -
     -
     -
     -
     -
     - ``views-1.rst``
   * - cts-3
     - commit 6aeef79, the trunk and two tree levels of commit 0feed3c, from the placed database of place-8
     - tree stage (five trials) and one global routing
     - +0.5 at global routing (t2)
     -
     -
     - 0 (t2)
     -
     -
     -
     - ``cts-3.rst``
   * - full-6
     - commit eae3e4a (RTL with the STATUS handshake, clock of cts-3, grid of ir-2), from an empty build folder
     - detailed routing; route ECO stopped
     - +0.7 at global routing
     -
     - 509 hold buffers at global routing
     - 0
     - 0 after detailed routing
     - 126,890 after synthesis
     -
     - ``full-6.rst``
   * - full-6b
     - full-6 with the clock balancing of commit b236c4b in its route ECO
     - GDS, whole sign-off run
     - +5.7 in the route ECO
     -
     - hold repaired at 130 endpoints in the route ECO
     - 0
     - 192 after the route ECO
     - 134,057 placed
     - 18,608
     - ``full-6.rst``
   * - views-2
     - the final database of full-6b, views of commit bbf3cde
     - hand-off views and their check
     -
     -
     -
     -
     -
     -
     -
     - ``views-1.rst``
   * - full-6c
     - full-6 with the route ECO of commit d815769 (port buffers, repair_design, delay buffers, the router's own number of rounds)
     - GDS
     - +5.7 in the route ECO
     -
     - +5.0 in the route ECO
     - 0
     - 273 after the route ECO
     -
     -
     - ``full-6.rst``
   * - full-6d
     - full-6 with the route ECO of commit 9eda3ef (the block routed again from its guides), whole sign-off run at commit ce80afd
     - GDS, whole sign-off run: SIGNOFF PASS
     - +5.3 at sign-off
     -
     - +6.6 at sign-off
     - 0
     - 0 after the route ECO
     - 134,255 placed
     - 18,628
     - ``full-6.rst``
   * - views-3
     - the final database of full-6d, views of commit ce80afd
     - hand-off views and their check
     -
     -
     -
     -
     -
     -
     -
     - ``views-1.rst``
   * - release-1.0
     - commit ce80afd (tag ``v1.0``), the build of full-6d
     - ``signoff run --release``: SIGNOFF PASS
     - +5.3 at sign-off
     -
     - +6.6 at sign-off
     - 0
     - 0
     - 134,255 placed
     - 18,628
     - ``release-1.0.rst``
   * - full-7
     - memory clock gates (7c7a403)
     - route ECO, power and clock report at SS only
     - not signed off
     -
     - -22.3 (ECO estimate)
     -
     - 0
     - 133,952 routed
     - 18,621
     - ``power-1.rst``
   * - full-7b
     - memory clock gates (7c7a403), built again from an empty build folder at commit 306bd6d, whose flow inputs are 7c7a403's
     - GDS, whole sign-off run at commit cbe8f31: SIGNOFF PASS
     - +13.5 at sign-off
     -
     - +5.7 at sign-off
     - 0
     - 0 after the route ECO
     - 133,952 routed
     - 18,621
     - ``release-1.1.rst``
   * - full-7c
     - full-7b with its final stage run again at commit 698581d (the finish ECO removes one grid via)
     - GDS, whole sign-off run at commit 698581d: SIGNOFF PASS
     - +13.5 at sign-off
     -
     - +5.7 at sign-off
     - 0
     - 0 after the route ECO
     - 133,952 routed
     - 18,621
     - ``release-1.1.rst``
   * - views-4
     - the final database of full-7c, views of commit 698581d
     - hand-off views and their check
     -
     -
     -
     -
     -
     -
     -
     - ``release-1.1.rst``
   * - release-1.1
     - commit 698581d (tag ``v1.1``), the build of full-7c
     - ``signoff run --release``: SIGNOFF PASS
     - +13.5 at sign-off
     -
     - +5.7 at sign-off
     - 0
     - 0
     - 133,952 routed
     - 18,621
     - ``release-1.1.rst``
   * - eco-1a
     - release 1.2's patched RTL, ECO on full-7c's final database
     - detailed routing of the touched nets, stopped after 30 rounds
     -
     -
     -
     -
     - 66 (32 shorts at new cells' pins)
     - 134,071
     -
     - ``eco-1.rst``
   * - eco-1b
     - as eco-1a, new cells padded by two sites
     - GDS, whole sign-off run: ``electrical`` failed on 16 input ports that met the new cones unbuffered
     - +13.5 at sign-off
     -
     - +5.7 at sign-off
     -
     - 0
     - 134,071
     - 18,634
     - ``eco-1.rst``
   * - eco-1
     - as eco-1b, cones joined behind the port buffers (commit 80e1901)
     - GDS, whole sign-off run at 80e1901: 28 checks passed, ``mutants`` failed (25 of 30); at 94e3f65 with ``odd_halves``: SIGNOFF PASS; ``--release`` at 94e3f65: ``mutants`` failed by the locked bench alone
     - +13.5 at sign-off
     -
     - +5.7 at sign-off
     -
     - 0
     - 134,070
     - 18,634
     - ``eco-1.rst``
   * - release-1
     - as eco-1, from a clean checkout: release 1.1 rebuilt at 2c5c066, ``make signoff`` at 18cd0e7 with release 1.2's own bench
     - GDS equal to eco-1's apart from dates; ``--release``: SIGNOFF PASS, mutants 26 of 30 by release 1.2's bench; whole run killed for memory beside it, then run again alone
     - +13.5 at sign-off
     -
     - +5.7 at sign-off
     -
     - 0
     - 134,070
     - 18,634
     - ``release-1.2.rst``
   * - f20-1
     - release 2.0's ``rtl/`` (output saturation folded in), commit 7570a34
     - ``signoff run signoff/auckland_tic_1100.toml --only lock,design,bench,coverage,mutants``: all pass, 26 of 30 and 16 of 20 mutants, latency 404
     -
     -
     -
     -
     -
     -
     -
     - README
   * - place-9 P0
     - as f20-1, at 909 ps
     - global route; -77.6 ps before the repair there
     - +0.1 (global route)
     - 0.0
     - +15.0
     - 0
     -
     - 126,457 synthesized
     -
     - ``place-9.rst``
   * - place-9 P1
     - P0 with a product register in ``tic_cmul`` (trial branch, not in ``rtl/``)
     - global route; -59.8 ps before the repair there
     - +0.0 (global route)
     - 0.0
     - +15.0
     - 0
     -
     - 126,160 synthesized
     -
     - ``place-9.rst``
   * - full-8
     - as place-9 P0, route ECO at commit 1ac8be9, release 1.2's grid
     - GDS; whole runs at 1.1 and 1.0 GHz: 28 passed each, ``record`` failed; clock report misses insertion (359.4 ps) and skew (90.4 ps) at SS
     - +1.5 at sign-off
     -
     - +7.4 at sign-off
     - 0
     - 0
     - 134,670
     - 18,650
     - ``full-8.rst``
   * - f20-2
     - commit 44fedc7, with the command-handshake and snapshot repairs and the restart bench
     - function checks: bench, coverage 92.2% and 92.3%, mutants 26 of 30 and 16 of 20
     -
     -
     -
     -
     -
     -
     -
     - ``full-9.rst``
   * - full-9
     - commit 86f1403: the repairs, the grid of ir-3, the split trunk
     - GDS; sign-off at 1.1 GHz: setup -10.5 ps and slew missed; at 1.0 GHz: slew missed; clock skew 91.2 ps at SS
     - +0.1 at global route, +5.5 after the route ECO's repair, -10.5 at sign-off
     - 0.0 at global route
     - +10.0 after the route ECO's repair
     - 0
     -
     -
     - 18,653 (sign-off)
     - ``full-9.rst``
   * - full-9b
     - full-9's detailed route, route ECO of commit 716596d: clock leaves padded, setup margin 20 ps with buffering
     - GDS; sign-off at 1.1 GHz: setup -6.3 ps and capacitance at FF missed; clock insertion 353.0 ps and skew 86.0 ps at SS
     - +20.1 after the route ECO's repair, -6.3 at sign-off
     -
     - +10.0 after the route ECO's repair, +5.1 at sign-off
     -
     - 0
     -
     - 18,733 (sign-off)
     - ``full-9b.rst``
   * - full-10
     - release 2.0's RTL with the three repairs and the snapshot's registered loads (commit 4b2806e), trunk hook after global routing
     - GDS; sign-off at 1.1 GHz: setup met, hold in shift at FF and static drop missed; clock report passes
     - +15.4 after the route ECO's repair, +6.8 at sign-off
     -
     - +10.0 after the route ECO's repair, -5.2 in shift at FF at sign-off
     -
     - 0
     -
     - 18,772 (sign-off)
     - ``full-10.rst``
   * - eco-2
     - full-10's routed database (commit 4b2806e) through the finish stage of commit f110ce9: clock buffers off starved rails, a delay buffer at each scan chain head, clock nets above the leaves routed again
     - GDS; sign-off passes at 1.1 and 1.0 GHz
     - +6.9 at sign-off
     -
     - +1.7 at sign-off
     -
     - 0
     -
     - 18,773 (sign-off)
     - ``eco-2.rst``
   * - full-11
     - release 2.0's RTL, flow of commit 062c3f0 from synthesis to GDS: ``clk_core`` pin one M6 track tall, run-time technology LEF with the design rule manual's end-of-line spacing on M1 to M3
     - GDS; sign-off passes at 1.1 and 1.0 GHz; ``make die-rules`` fails on 9,156 M1 gaps at V1 pads
     - +20.0 after the route ECO's repair, +16.3 at sign-off
     -
     - +10.0 after the route ECO's repair, +1.6 at sign-off
     -
     - 0
     -
     - 18,778 (sign-off)
     - ``full-11.rst``
   * - full-12
     - full-11's placed and clock-tree database, routed with V1 vias inside M1 pins: flow of commit 7cc6888 through the route ECO, c118d72 for the finish stage
     - GDS; sign-off passes at 1.1 and 1.0 GHz; ``make die-rules`` passes
     - +19.8 after the route ECO's repair, +0.6 at sign-off
     -
     - +10.0 after the route ECO's repair, +3.7 at sign-off
     - 0
     - 0
     -
     - 18,829 (sign-off)
     - ``full-12.rst``
   * - ir-3
     - release 1.1's rebuilt final database (``r12``) with the grid built again by release 1.2's and by the new ``flow/pdn.tcl``; its floorplan database gridded by both
     - sign-off ``ir`` only, worst offset and mirrored
     -
     -
     -
     -
     - not run
     -
     -
     - ``ir-3.rst``
