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
