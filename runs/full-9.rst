Release 2.0 build with the repairs (full-9)
===========================================

full-9 is the head's RTL and scripts taken from synthesis to GDS at 909 ps: release 2.0's RTL with the command-handshake and snapshot repairs, the grid of ``runs/ir-3.rst``, and the split clock trunk. Synthesis to global route ran at commit 86f1403. Every step ran at 8 threads.

Repairs in the RTL
------------------

The register file decided a command's outcome from its own view of ``rst_core_n``, a reset synchronizer and one more flop, which follows the port one ``pclk`` edge late at the assertion and two to three edges late at the release. It also raised the request in the cycle of its own response. A command in the first cycles after a core reset was therefore answered as refused and then carried out, and the next command completed at once with the stale result and was lost. A short reset against a command's setup gave the opposite mismatch, a refusal for a command that the core carried out. The register file now refuses for reset only a command that it never sent, a sent command waits for the core's answer, and the core side of the handshake takes only the APB reset and answers every request, refusing one that it takes while in reset.

A snapshot capture took no stream state, so a restart of the intake in mid-capture left 1,536 words of pairs from two streams behind SNAP_DONE. The snapshot now takes the intake's streaming flag, three cycles ahead of the raw pairs, abandons a capture that has begun when the stream stops, and the control reports it as SNAP_ABORTED. A capture that is armed but has not begun still starts at the next stream's first frame start.

The other request and acknowledge pairs that cross a reset were read for the same fault. The status word's handshake takes the APB reset on both sides and the register file takes the word whole, the intake's pointer hold is acknowledged from the write side's own pointer state, and the host-access and snapshot handshakes inside the core take the same core reset on both sides. None decides an outcome from one side's view of the other side's reset.

A review of the repairs (``doc/design_review.rst``, rows L1 to L5) found that the previous-request flop, once on the APB reset, hid a request that rose within one ``clk_core`` cycle before ``apb_presetn`` fell, and that a lost-capture flag frozen by a stop of ``run`` aborted the next arm. Both were fixed before this build. The restart bench (``tests/auckland_tic_restart_tb.v``, twelve runs) fails on the RTL before each fix and passes on this one, and the sign-off faults check repeats that for all four with the patches in ``tests/faults/`` (4 of 4). With the restart bench beside the locked bench the mutation check caught 26 of 30 and 16 of 20, the same draw and survivors as f20-1 (run f20-2).

Clock trunk
-----------

full-8's clock missed both limits at SS (359.4 ps of insertion, 90.4 ps of skew). On a placement of the same design at the tree stage, every head but one had two or three padding buffers. The output assembly's single gate spread over 88 by 85 µm of registers and read 300 ps, 20 ps above every other head, and the padding builds every head up to the deepest. The trunk itself took 172 to 193 ps to the heads' inputs, 56 ps of it in the one middle buffer that drove 630 µm of wide wire to all eight tap buffers. Trials on that placement, with the trunk and both tree levels built and timed at SS with placement estimates, gave the mean insertion of each head:

.. list-table::
   :header-rows: 1

   * - Trunk
     - Heads
     - Mean insertion of the heads
   * - release 1.2's (heads within 110 µm, one middle buffer)
     - 52
     - 234.8 to 299.2 ps
   * - heads within 60 µm
     - 73
     - 224.6 to 288.7 ps
   * - and one middle buffer per tap, tap buffers of at most six heads
     - 73
     - 184.0 to 260.4 ps
   * - and the inner taps' middle buffers LVT (taken)
     - 73
     - 192.4 to 260.3 ps
   * - and the inner taps' middle buffers RVT
     - 73
     - 206.9 to 264.9 ps

The review found that the padding buffer's output net, which carries the head's long wire to its middle buffers, was routed at minimum width while the tree stage estimated it at the wide rule (row L4), which fits full-8's padded west heads coming out latest. ``flow/post_cts.tcl`` now gives that net the wide rule, and the route ECO first swaps the padding buffers above the registers within 5 ps of the latest to their SLVT twins before it slows the earliest.

On full-9 the tree stage built 69 heads, with their inputs at 140.3 to 168.1 ps and their means at 189.7 to 261.5 ps before padding, and added 98 padding buffers (115 on the old trunk).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory of one process
   * - synthesis to placement
     - about 27 min
     - 2.4 GB
   * - clock tree
     - 5.1 min
     - 2.4 GB
   * - global route with its repair
     - 18.3 min
     - 3.7 GB
   * - detailed route (5_2)
     - 76.5 min
     - 42.8 GB
   * - route ECO with its second detailed route (5_3)
     - 79.4 min
     - 45.3 GB
   * - final report (6_report)
     - 6.2 min
     - 4.6 GB

The first start of this build ran to detailed routing with the RTL before rows L1 and L2 and was stopped there. A second start resynthesized once more because a file of ``rtl/`` was rewritten with the same content during the run, and the flow's make goes by dates.

Timing
------

At global route the flow read -46.3 ps of setup on 587 endpoints before its repair and +0.1 ps after it, with no overflow. The route ECO read the routed database at -9.3 ps of setup and -21.4 ps of hold before its repair and +5.5 and +10.0 ps after it.

Clock
-----

The route ECO's clock balancing on the extracted routing of 5_2, at SS:

.. code-block:: text

   clock balance: 7 padding buffers above the latest registers hastened, latest now 342.1 ps
   clock balance: latest 342.1 ps, earliest 230.1 ps, 112.0 ps apart
   clock balance: 478 buffers swapped, latest 342.1 ps, earliest 250.9 ps, 91.2 ps apart

The latest register arrives at 342.1 ps, under the 350 ps limit where full-8 read 359.4 ps. The spread counts the latest late arrival against the earliest early one, as the clock report does, and stays at 91.2 ps against 80. The earliest registers are the snapshot's host-access and read-data registers below ``u_gate_snap.u_icg_copy7`` on tap 3 (250.9 ps early, 295.0 ps late), whose padding, middle and leaf buffers are already at their slowest twins, so the balancing by threshold voltage cannot raise them further. The latest are in the inverse transform's stage 6 multiplier (342.1 ps). The late arrivals alone spread 295.0 to 342.1 ps. The next step is for the route ECO to pad the heads whose registers stay below the target after the swaps, as the tree stage does, with the routed arrivals. It is not made.

``make clock-report`` on the final database (commit 86f1403's scripts):

.. code-block:: text

   pass clk_core insertion at SS 342.3 ps, limit 350
   FAIL clk_core skew at SS 91.2 ps, limit 80
   pass clk_core port registers: 25, mean arrival 329.8 ps, offsets -8.9 to +2.8 ps, window 45.5 ps
   pass gated share of clk_core sinks 95.6% (13997 of 14645), at least 90%
   pass slvt share 10.0 %, limit 32
   pass clk_core insertion at TT 289.3 ps, limit 350
   FAIL clk_core skew at TT 91.2 ps, limit 80

The insertion limit is met at SS with 7.7 ps to spare (full-8: 359.4 ps), and the skew is missed at SS and TT. FF was not read before this record was written.

Sign-off
--------

The whole run of ``signoff/auckland_tic_1100.toml`` on full-9, started at commit 1eff00c, ended every check but the last two (faults and record) before the session stopped. All passed except two:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 397 s
           fail slew/func/SS: 6 pins over; worst _146870_/A 0.3219 ns (at most 0.32), _146946_/A 0.3219 ns (at most 0.32)
   FAIL  slack        38 of 39 items passed, 404 s
           fail setup/func/SS: -0.01047 ns (at least 0), u_snapshot.state[1]$_SDFFE_PN0P_/QN to u_snapshot.ram_wdata0[10]$_DFFE_PP_/D; 3 of 31843 endpoints miss, by 0.01694 ns in all

The whole run of ``signoff/auckland_tic.toml`` at 1.0 GHz on the same database, at commit 4912b78, ended:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 446 s
           fail slew/func/SS: 6 pins over; worst _146870_/A 0.3219 ns (at most 0.32), _146946_/A 0.3219 ns (at most 0.32)
   FAIL  record       16 of 18 items passed, 0 s
           fail excepted_endpoints: 1322, recorded as 1314 (within 0.02)
           fail setup_slack_ns: 0.08053, recorded as 0.013546 (within 0.02)
   SIGNOFF FAIL auckland_tic (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels

At 1.0 GHz setup reads +80.5 ps, hold +2.3 ps and power 106.25 mW. The record check compares the figures with release 1.2's rows in ``runs/signoff.csv`` and passes once a run of this release writes its own.

The setup miss at 1.1 GHz is launched from ``u_snapshot.state[1]``, below ``u_gate_snap.u_icg_copy7`` on tap 3 at 312.5 ps (late), and captured below ``u_gate_snap.u_icg`` on tap 1 at 269.8 ps (early). Of its 719 ps of data path, 403 ps are a chain of six BUFx16f fanout buffers in series that the flow's design repair built on the decoded state. The route ECO repaired setup by sizing alone to a margin of 5 ps and read +5.5 ps, and the second detailed route took 16 ps of that. Sizing cannot shorten the chain, which is already at the largest buffer. The six slew misses are the loads of one net, driven by the scan flop ``u_fft.new_d0[9]`` (SDFHx1) with eight loads, 2 ps over the 320 ps limit after the second detailed route, for which the ECO's design repair left no margin.

The release run, the team scripts other than the clock report, the views and the DRC draws were not run on full-9. Its route ECO was run again with padding for the clock and new margins (``runs/full-9b.rst``).
