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
