Views of full-4 and their check (views-1)
=========================================

Run ``views-1`` built the hand-off views from the final database of ``full-4`` and checked them, with the scripts of commit cc03ccc. The recipes of ``make views`` and ``make views-check`` were run by hand with the same commands and environment, pointed at the results of ``full-4``, since both targets depend on ``finish`` and would start the flow in a fresh build folder. Each OpenROAD and OpenSTA session ran with 2 threads.

A corner's model session took about 11 minutes, most of it in the seven reads of the SPEF that the output tables need. The abstract, the pin order and the boundary constraints took under a minute, and the check took about 12 minutes for its twelve timing sessions and the comparison.

Views
-----

The GDS, the netlist and the SPEF are copies of the flow's final files, checked equal byte for byte. The kit has one extraction rule set (``rcx_patterns.rules``, one process corner), so the SPEF of SS, TT and FF is one extraction. The flow's final SPEF equals sign-off's own extraction of ``full-4`` apart from its date line, and sign-off's three corners are one file too.

Each model session printed the mean register arrival of each clock, from an ideal edge at the pin, which the boundary constraints use:

.. code-block:: text

   views: clk_core mean register arrival at SS 487.2 ps
   views: clk_adc mean register arrival at SS 87.9 ps
   views: pclk mean register arrival at SS 166.3 ps
   views: wrote build/views/auckland_tic_SS.lib
   views: 91 output arcs measured at 7 loads
   views: wrote build/views/auckland_tic_SS_early.lib

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at SS, TT, FF (ps)
     - Clock tree path in the model, rise, earliest to latest, SS (ps)
   * - ``clk_core``
     - 487.2, 395.1, 344.7
     - 412.2 to 528.4
   * - ``clk_adc``
     - 87.9, 68.1, 57.3
     - 83.7 to 93.2
   * - ``pclk``
     - 166.3, 141.2, 127.3
     - 161.3 to 223.5

Sign-off's mean ``clk_core`` arrival at SS is 510.3 ps, with its ``BUFx4_ASAP7_75t_R`` on the clock pin.

The layout session wrote 167 signal pins (24 on the west edge, 143 on the east edge, all on M4 but ``clk_core`` on M6) and reported the pin layers' tracks:

.. code-block:: text

   views: 167 pins in build/views/auckland_tic.pins
   views: M6 tracks in y from 0.016 um every 0.064 um
   views: M4 tracks in y from 0.012 um every 0.048 um
   views: die 413.964 by 105.030 um

The models as first written
---------------------------

With ``write_timing_model`` alone, from the functional constraints without their ``set_driving_cell``, the models missed the netlist by far more than the check allows. Three causes were found and removed in turn.

The constraints' 5 fF ``set_load`` on every port went into the model. The input pins' capacitances carried it (``apb_penable`` 42.1 fF against 37.1 fF without it), so a chip would count the load twice. The loads are now taken out of the constraints that the model is written from, like the driver.

``write_timing_model`` builds each output table from the driving cell's own table and the arrival at its pin, so the wire behind the driver loses its share of each load. Without the loads, the model read ``scan_out[14]`` 14.2 ps early and the APB read data up to 7.9 ps early, on outputs whose buffers stand far from their pins. It also writes the late delay only, so every early output was up to 35 ps late, which hides hold misses at the chip. Each output table is now measured on the netlist at the seven loads of its axis, late for the model and early for a copy that the chip reads with ``read_liberty -min``, and the output pins' capacitance is 0 since the tables hold the block's own wire. The first measurement read the same delay at every load below the wire's own capacitance, because a load set after the SPEF is timed as if absent until the SPEF is read again, so the session reads the SPEF again after each load.

The reset pins' arcs are the recovery checks at the synchronizers, counted from the clock at the block's pin, while the block bounds each reset to 1.0 ns from the port with clock latency ignored. Under that bound the two differ by the synchronizer's clock latency, 57 to 186 ps. The check therefore compares the recovery checks on both sides, and the integration notes say that the bound is the chip's to time at the port.

.. list-table::
   :header-rows: 1

   * - Largest difference at SS, model less netlist
     - First written
     - Without the loads
     - Measured output tables
   * - Input setup slack, data ports
     - -16.0 ps (``scan_en``)
     - +14.2 ps (``scan_en``)
     - +0.03 ps
   * - Input hold slack
     - +15.5 ps (``scan_en``)
     - -0.5 ps (``scan_en``)
     - -0.10 ps
   * - Reset pins, setup
     - +186.5 ps (``apb_presetn``), under the 1.0 ns bound
     - 0.0 ps, on the recovery checks
     - 0.0 ps, on the recovery checks
   * - Clock to output, late
     - +17.8 ps (``scan_out[3]``)
     - -14.2 ps (``scan_out[14]``)
     - +0.35 ps (``apb_prdata[26]``)
   * - Clock to output, early
     - +35.4 ps (``out_d0[5]``)
     - -16.1 ps (``scan_out[14]``)
     - -0.16 ps (``scan_out[15]``)

Check
-----

The check times every port of both modes at each corner through the models and through the netlist with its SPEF, with the boundary constraints of the mode and with ``scan_en`` and ``test_mode`` free, as the models were written. Every input has a setup and a hold slack and every output a late and an early clock-to-output delay. It fails on any figure more than 2 ps apart, which is a third of the least hold slack at sign-off (+5.9 ps at FF on ``full-4``) and six times the largest difference left by interpolation between the tables' loads (0.35 ps, at 5 fF between the points at 2.88 and 5.76 fF). It also fails on a missing file or a figure on one side only.

.. code-block:: text

   views_check: abstract has 169 pins as the database has them
   views_check: pin order lists 167 pins as the database has them
   views_check: func  SS setup  89 ports, largest difference +0.03 ps at scan_en (model -9483.5, netlist -9483.5)
   views_check: func  SS late   75 ports, largest difference +0.35 ps at apb_prdata[26] (model 404.0, netlist 403.7)
   views_check: all passed

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup (89 ports)
     - Input hold (89 ports)
     - Clock to output, late (75 ports)
     - Clock to output, early (75 ports)
   * - SS
     - +0.03 ps
     - -0.10 ps
     - +0.35 ps
     - -0.16 ps
   * - TT
     - -0.00 ps
     - -0.07 ps
     - +0.26 ps
     - +0.24 ps
   * - FF
     - -0.01 ps
     - -0.06 ps
     - -0.10 ps
     - -0.07 ps

Each cell is the largest difference, model less netlist, and ``shift`` gives the same figures as ``func`` at every corner, since only the periods and budgets differ. The three reset pins have no hold figure on either side.

The check was seen to fail on three bad inputs. An abstract with ``adc_d0[3]`` moved up by one M4 track:

.. code-block:: text

   FAIL abstract: pin adc_d0[3] is {M4 0.000 52.464 0.084 52.488} in the abstract and {M4 0.000 52.416 0.084 52.440} in the database
   views_check: 1 failures

The FF model timed as if it were the SS model:

.. code-block:: text

   FAIL func SS apb_penable setup: model 4860.2 ps, netlist 4686.9 ps, +173.3 ps
   views_check: func  SS late   75 ports, largest difference -273.50 ps at out_vld (model 492.7, netlist 766.2)
   views_check: 317 failures

And one netlist result removed:

.. code-block:: text

   FAIL missing build/fail/missing/netlist_shift_FF.tsv
   views_check: 333 failures

Edge rate at the inputs
-----------------------

The models' input arcs are single values for an ideal edge at the pin. In one further pair of sessions at SS, outside the check, every data input was driven by the specified ``BUFx4_ASAP7_75t_R`` on both sides. The netlist's input setup slack then came out about 10 ps worse than the model's on the converter, ``run`` and scan inputs, and within -19 to +13 ps on the APB inputs, whose buffers stand up to 186 µm from their pins in ``full-4``. Hold moved the other way on most ports, by up to 20 ps. The clock-to-output figures stayed within the check's tolerance except the ``scan_en`` to ``scan_out`` gates (up to 24 ps). The check does not cover this, and the integration notes state it.

Not run or not checked
----------------------

- ``make views`` and ``make views-check`` themselves, whose recipes were run by hand as described above.
- A chip-level read of the views: no flow has placed the abstract, routed to its pins or timed the models in a top.
- The drop of a mirrored copy, whose feed points differ from those of the analysed offset.
- The models' slew dependence at the inputs, beyond the one pair of sessions above.

Views of full-6b (views-2)
--------------------------

``make views-check`` (``-o finish``, three threads) built the views from the final database of ``full-6b`` at commit bbf3cde and checked them. Every port figure of the models agrees with the netlist and its SPEF within 0.14 ps, in both modes at SS, TT and FF, against the 2 ps tolerance, and the abstract and the pin order match the database:

.. code-block:: text

   views: clk_core mean register arrival at SS 262.3 ps
   views: clk_core mean register arrival at TT 215.8 ps
   views: clk_core mean register arrival at FF 192.0 ps
   views_check: abstract has 169 pins as the database has them
   views_check: pin order lists 167 pins as the database has them
   views_check: func  SS late   75 ports, largest difference -0.14 ps at scan_out[13] (model 5075.7, netlist 5075.9)
   views_check: func  SS hold   89 ports, largest difference -0.06 ps at scan_en (model 57.3, netlist 57.4)
   views_check: shift FF early  75 ports, largest difference -0.04 ps at scan_out[13] (model 296.6, netlist 296.6)
   views_check: all passed

These views come from a database that sign-off failed (``runs/full-6.rst``): the open trunk net ``clk_core_tap1s`` has a partial extraction, so the SPEF and the timing of the registers below it rest on the part of the net that was extracted.

Views of full-6d (views-3)
--------------------------

``make views-check`` (``-o finish``, two threads) built the views from the final database of ``full-6d``, the release build, at commit ce80afd and checked them. It ran beside the whole sign-off run and took 27 minutes. The views are the merged GDS, the abstract, the Liberty models at SS, TT and FF (each with its early copy), the netlist, the SPEF at each corner, the SDC of ``func`` and ``shift`` and the pin order. Every port figure of the models agrees with the netlist and its SPEF within 0.16 ps, in both modes at SS, TT and FF, against the 2 ps tolerance, and the abstract and the pin order match the database:

.. code-block:: text

   views: clk_core mean register arrival at SS 263.3 ps
   views: clk_core mean register arrival at TT 216.7 ps
   views: clk_core mean register arrival at FF 192.9 ps
   views_check: abstract has 169 pins as the database has them
   views_check: pin order lists 167 pins as the database has them
   views_check: func  SS late   75 ports, largest difference -0.16 ps at scan_out[1] (model 4960.0, netlist 4960.2)
   views_check: func  SS hold   89 ports, largest difference -0.00 ps at apb_pwdata[2] (model 213.6, netlist 213.6)
   views_check: shift FF hold   89 ports, largest difference +0.00 ps at scan_in[10] (model 69.9, netlist 69.9)
   views_check: all passed

The routing of full-6d has no open net, so unlike views-2 every register's timing rests on a complete extraction. The mean ``clk_core`` arrival is 1.0 ps later at SS than in views-2, which the integration notes take up.
