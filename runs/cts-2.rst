Regional gates moved by the tree builder, and the trunk changed to suit (cts-2)
==============================================================================

The regions of ``full-3`` and ``full-4`` reached 353 to 500 ps of mean insertion at SS before padding, and the padding took every region to the snapshot's 500 ps. To find where the time goes, the tree step was repeated alone on the placed database of ``full-4`` (``load_design 3_place.odb``, ``flow/trunk.tcl``, ``clock_tree_synthesis`` with the flow's arguments), at one thread, and each region head's mean insertion was read at SS with placement parasitics, as ``flow/post_cts.tcl`` reads it. These trials wrote no database.

Cause
-----

The placement puts each regional gate at its tap (``flow/clock.tcl``), but the tree builder moves every gate, and the two ungated branch buffers, to the middle of the registers it drives. Before and after ``clock_tree_synthesis``:

.. code-block:: text

   before: cor.u_icg=257.6 eq.u_icg=53.5 fft.u_icg=156.1 ifft.u_icg=360.4 out.u_icg=361.4 snap.u_icg=53.2
   cts: ... cor.u_icg=218.3 eq.u_icg=168.8 fft.u_icg=45.6 ifft.u_icg=334.4 out.u_icg=357.5 snap.u_icg=129.1

Without unit guides the regions no longer lie where the tap table of ``flow/clock.tcl`` expects them (the equalizer's registers lie between 131 and 207 µm, not near the 1/8 tap), so some gates hang on a far tap by a long wire. The snapshot's 320 registers spread over 229 µm and the correction's over 199 µm, so their trees are one or two levels deeper than the others. The clock path of the worst snapshot register shows the third cause, the wrapper's ICGx2 in RVT, which takes 118 ps into the root of the tree:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        1    8.0   38.9   16.9   16.9 ^ clk_core (in)
        1   38.2   23.6   32.4   49.3 ^ clk_core_pre_root_buffer/Y (BUFx24_ASAP7_75t_SL)
        4   63.9   50.2   85.6  134.9 ^ clk_core_middle_buffer/Y (BUFx24_ASAP7_75t_SL)
        3   30.5   27.5   70.0  204.9 ^ clk_core_tap1_buffer/Y (BUFx24_ASAP7_75t_SL)
        2   20.0  158.9  118.0  322.9 ^ u_clock_ctrl.u_gate_snap.u_icg/GCLK (ICGx2_ASAP7_75t_R)
        1    1.2   20.8   41.5  364.4 ^ clkbuf_regs_4_/Y (BUFx8_ASAP7_75t_SL)
        2   17.0   31.5   32.8  397.2 ^ clkbuf_0_gclk_snap_regs/Y (BUFx8_ASAP7_75t_SL)
        2    7.6   14.0   24.2  421.4 ^ clkbuf_1_0_0_gclk_snap_regs/Y (BUFx12f_ASAP7_75t_SL)
        9   19.9   37.1   32.9  454.3 ^ clkbuf_2_1__f_gclk_snap_regs/Y (BUFx8_ASAP7_75t_SL)
       10    7.5   19.5   41.1  495.5 ^ clkbuf_leaf_6_gclk_snap_regs/Y (BUFx8_ASAP7_75t_SL)

Trials
------

.. list-table:: Mean insertion at SS before padding, placement parasitics
   :header-rows: 1

   * - Trial
     - Change
     - Deepest region (ps)
     - Shallowest (ps)
   * - e0
     - the flow of ``full-4``
     - 499.6 (``snap``)
     - 353.3
   * - e1
     - gates kept at their taps during the tree
     - 481.7 (``snap``)
     - 351.4
   * - e3
     - every gate ICGx5 in SLVT
     - 432.1 (``snap``)
     - 353.5
   * - e4
     - e3, and a second middle buffer for the east taps
     - 429.3 (``snap``)
     - 350.0
   * - e5
     - e3, and a gate copy for each 100 µm of a region's spread
     - 404.0 (``snap`` copy)
     - 327.6
   * - e7
     - e5, and each gate on the tap nearest the middle of its registers
     - 390.6 (``cor``)
     - 295.1
   * - e9
     - e7 as written into ``flow/trunk.tcl``
     - 386.1 (``cor``)
     - 290.8

Keeping the gates at their taps (e1) made the regions whose registers lie away from the tap slower, so the move itself is kept. A second middle buffer gained 3 ps and was left out. The trunk to the gate inputs takes 190 to 210 ps in every trial, against 150 ps in the specification's budget.

Change
------

``flow/trunk.tcl`` now splits a gate into copies for each 2,000 registers or each 100 µm of spread, whichever gives more, swaps every gate to ICGx5 in SLVT, and hangs each gate and ungated branch on the tap nearest the middle of its registers. The function is unchanged, and ``flow/clock.tcl`` (placement) is left as it was, so the placed database of ``full-4`` stays valid.

The tree stage of the flow with this change (run ``full-5``, from the placed database of ``full-4``) padded the regions to 398 to 413 ps, against 472 to 505 ps in ``full-4``, with 52 padding buffers instead of 75 and 9,830 hold buffers instead of 10,478:

.. code-block:: text

   [INFO FLW-0973] post_cts: 52 padding buffers
       final |       0 |      35 |       20 |      0 |     0 |    +0.0% |    0.188 |        0.0 |        0.0 |      0 |
   [INFO RSZ-0032] Inserted 9830 hold buffers.

Insertion stays above the 350 ps limit. ``full-5`` was stopped once in global routing to give the memory to the route ECO of ``full-4``, and its global routing was then run again on its own. It ended without overflow and with the flow's setup slack at +0.5 ps:

.. code-block:: text

   Total          5707320       1022172           17.91%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 804337 um
       final |       3 |     109 |       66 |      2 |     2 |    +0.0% |    0.465 |        0.0 |        0.0 |      0 |
   [INFO RSZ-0032] Inserted 575 hold buffers.

Detailed routing of ``full-5`` then converged in seven rounds (34,394, 3,548, 2,232, 66, 3, 3 and 0 violations, 51 minutes), and the run was stopped ahead of its route ECO. ``flow/route_eco_rc.tcl`` extracted ``5_2_route.odb``, and ``flow/clock_report.tcl`` read it with those parasitics:

.. code-block:: text

   FAIL clk_core insertion at SS 483.2 ps, limit 350
   FAIL clk_core skew at SS 131.8 ps, limit 80
     clk_core cor: 1547 sinks, insertion 397.6 to 479.8 ps
     clk_core eq: 1128 sinks, insertion 440.0 to 448.9 ps
     clk_core fft: 6819 sinks, insertion 417.3 to 483.2 ps
     clk_core ifft: 3824 sinks, insertion 419.2 to 466.4 ps
     clk_core out: 352 sinks, insertion 423.0 to 466.1 ps
     clk_core snap: 320 sinks, insertion 405.0 to 460.8 ps
     clk_core ungated: 632 sinks, insertion 430.4 to 454.6 ps

.. list-table:: Routed ``clk_core`` figures of the clock report
   :header-rows: 1

   * - Corner
     - ``full-4`` insertion
     - ``full-5`` insertion
     - ``full-4`` skew
     - ``full-5`` skew
   * - SS
     - 579.8 ps
     - 483.2 ps
     - 166.9 ps
     - 131.8 ps
   * - TT
     - 471.1 ps
     - 401.3 ps
     - 140.4 ps
     - 115.2 ps
   * - FF
     - 413.4 ps
     - 358.5 ps
     - 127.1 ps
     - 106.9 ps

The changes took about 100 ps off the routed insertion at SS, and both figures still miss their limits. The widest spreads are now inside the forward transform (66 ps) and the correction (82 ps), whose registers lie over the most width. These ``full-5`` figures come before its route ECO, fill and sign-off, which have not been run.
