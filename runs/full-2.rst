Second full pass (full-2)
=========================

Run ``full-2`` took the netlist and floorplan of ``full-1`` (RTL of commit 6aeef79) through the flow of commit bd01314. Its placement inputs equal those of commit 0a21d78. The unit guides are those of commit 3348d35, near the floorplan table's ranges with both transforms widened into the correction's range.

Placement
---------

Global placement converged in 965 iterations. The two setup repair rounds at the end of placement read:

.. code-block:: text

   [INFO RSZ-0094] Found 993 endpoints with setup violations.
       final |       9 |     560 |       29 |      5 |    13 |    +0.0% |    0.289 |        0.0 |        0.0 |      0 |
   [INFO RSZ-0094] Found 25 endpoints with setup violations.
       final |       0 |      16 |        1 |      0 |     2 |    +0.0% |    0.139 |        0.0 |        0.0 |      0 |

``make timing-report`` on the placed database, at SS and FF with the flow's constraints (scan flops, clock gates, 5% OCV and the uncertainty in, placement parasitics, ideal clocks):

.. code-block:: text

   corner slow max: worst slack 0.1 ps at u_fft.g_stage[6].u_stage.g_twiddle.g_sixteenth.u_sixteenth1.rest_re[31]$_DFF_P_/D
   corner slow min: worst slack 28.2 ps at u_output.u_buffer.u_rf/wdata_in[0]
   corner fast min: worst slack -14.3 ps at u_output.u_buffer.u_rf/wdata_in[0]
   tns max 0.0

``signoff run --early`` on the placed database passed lock, placement, constrained, exceptions and sdc, and ``flow/check_floorplan.tcl`` passed (utilization at the floorplan 52.2%, die aspect 3.94, 16 chains). Cell area over free area at global placement, in 10 µm columns, fell where ``full-1`` had overflowed:

.. list-table::
   :header-rows: 1

   * - x (µm)
     - full-1
     - full-2
   * - 90
     - 0.83
     - 0.75
   * - 100
     - 1.03
     - 0.90
   * - 360
     - 0.87
     - 0.53

Clock tree
----------

The trunk has two buffer levels, at the pin and at the middle of the strip, and the tree builder no longer repeats its nets. The forward transform's gate was split into four and the inverse transform's into two, each with about 1,700 to 1,900 registers. Timed at SS on the tree stage's database with the trunk estimated on M6 at the minimum width (the routed trunk is 0.16 µm wide):

.. code-block:: text

   clk_core_pre_root_buffer/Y                 49.4 slew  23.6
   clk_core_middle_buffer/A                   89.7 slew 124.4
   clk_core_middle_buffer/Y                  135.0 slew  50.2
   clk_core_tap1_buffer/Y                    204.4 slew  24.6
   clk_core_tap7_buffer/Y                    205.4 slew  28.8
   u_clock_ctrl.u_gate_ifft.u_icg/GCLK       246.1 slew  23.8

Mean insertion of each region head before padding ranged from 312 ps (west branch) to 435 ps (inverse transform), and after eight rounds of padding (54 buffers) from 422 to 450 ps, against the limit of 350 ps. The trees below the gates take about 200 ps at SS, which is the larger part of the miss.

After the tree, setup repair with the constraints sourced again ended at -17.2 ps on three endpoints, all on the bounded crossing from the APB register file into the core control's write data. Hold repair at FF added 8,124 buffers (2.4% of the area), most of them on scan shift paths, and ended with no violation at its 15 ps margin.

Global routing
--------------

Global routing overflowed again, but far less than in ``full-1``:

.. code-block:: text

   congestion-5.rpt: 2,387 congested cells, total overflow 4,310 tracks (3,897 horizontal)

.. list-table::
   :header-rows: 1

   * - x (µm)
     - Overflow, full-1
     - Overflow, full-2
   * - 80 to 110
     - 56,569
     - 1,470
   * - 110 to 140
     - 11,071
     - 58
   * - 220 to 240
     - 0
     - 210
   * - 360 to 390
     - 7,131
     - 2,570

Global routing stops after ten extra rounds (commit bd01314) and leaves the rest to the detailed router.

With ``-allow_congestion`` the router, after its ten rounds, dropped the soft non-default rule of one congested clock net (``clk_core_pre_root`` first) and started all ten rounds again, as ``full-1`` had done three times over. The tree builder had put such a rule on 44 nets. Global routing was stopped in its second cycle and run again from the tree's database with the rules taken off before it (``flow/route_ndr.tcl``, commit 6acfac6), except the trunk's own, and with five rounds.

Global routing then ended with overflow left to the detailed router:

.. code-block:: text

   Total          5707368       1907838           33.43%            16 / 11 / 2039
   [INFO GRT-0018] Total wirelength: 1391163 um
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [INFO RSZ-0034] Found 323 slew violations.
   [INFO RSZ-0038] Inserted 674 buffers in 331 nets.

The run was stopped in the incremental global routing after that repair, once ``full-3`` had routed without overflow and with 58% of the wire length. Setup on global-routing parasitics was not read.
