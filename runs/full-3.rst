Third full pass, without unit guides (full-3)
=============================================

Run ``full-3`` took the netlist and floorplan of ``full-1`` (RTL of commit 6aeef79) through the flow of commit 0b1fd6f, which places without unit guides. The global-routing settings are those of commit 6acfac6.

Placement
---------

The setup repair at the end of placement found fewer failing endpoints than with guides (309 against 993 in ``full-2``):

.. code-block:: text

   [INFO RSZ-0094] Found 309 endpoints with setup violations.
       final |       2 |     102 |        0 |      0 |     0 |    -0.0% |    0.023 |        0.0 |        0.0 |      0 |
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
       final |       0 |       4 |        0 |      0 |     0 |    +0.0% |    0.076 |        0.0 |        0.0 |      0 |

``make timing-report`` on the placed database:

.. code-block:: text

   corner slow max: worst slack 0.1 ps at u_equalizer.u_tree_low_odd.pair[10]$_DFF_P_/D
   corner slow min: worst slack 23.2 ps at u_intake.u_write.sample1_q[5]$_DFF_P_/D
   corner fast min: worst slack -14.1 ps at u_fft.g_stage[2].u_stage.u_sdf0.genblk3.genblk1.g_rf32.u_delay.u_rf/wdata_in[26]
   tns max 0.0

Cell area over free area in 10 µm columns of the placed database, highest column and the columns where the guided runs overflowed:

.. list-table::
   :header-rows: 1

   * - Column
     - full-1
     - full-2
     - full-3
   * - highest
     - 0.91
     - 0.83
     - 0.62
   * - x 90 µm
     - 0.88
     - 0.83
     - 0.60
   * - x 360 µm
     - 0.91
     - 0.64
     - 0.51

``signoff run --early`` on the placed database passed lock, placement, constrained, exceptions and sdc, and ``flow/check_floorplan.tcl`` passed.

Clock tree
----------

Without guides the snapshot unit's registers lie further from their gate, and the regions' mean insertion before padding ranged from 353 to 500 ps (snapshot) at SS with placement parasitics, against 312 to 435 ps in ``full-2``. Eight rounds of padding (75 buffers) left them at 472 to 505 ps. After the tree, setup repair ended at +0.1 ps and hold repair at FF added 10,478 buffers (3.2% of the area):

.. code-block:: text

       final |       0 |      46 |       24 |      0 |     0 |    +0.0% |    0.145 |        0.0 |        0.0 |      0 |
       final |       0 |   10478 |            0 |    +3.2% |  15.000 |   0.000 |

Global routing
--------------

Global routing finished without overflow and with 58% of the wire length of ``full-2``:

.. code-block:: text

   Total          5707326       1022582           17.92%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 805021 um
       final |       3 |      96 |      79 |      2 |     2 |    +0.0% |    0.263 |        0.0 |        0.0 |      0 |
       final |       0 |     839 |            0 |    +0.2% |  15.008 |   0.000 |

The detailed router was started at 7 threads and restarted at 14 once ``full-2`` was stopped, so its result repeats only at 14 threads.

Detailed routing
----------------

Detailed routing was still running when the session's work was handed in. Its first two iterations read:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 34404.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 50% with 25573 violations.

Each iteration took about 20 minutes at 14 threads. The ECO stage, fill, the GDS, the clock report on the routed database, the scan flush of the final netlist and the whole sign-off run have not been run on this pass.
