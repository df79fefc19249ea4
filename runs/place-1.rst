First placement
===============

The first run through global placement used the radix-2 RTL of 05:46 (189,479 cells after synthesis, 227,460 after repair) in a core of 475.8 by 118.8 µm, with scan swapped and stitched. It stopped being useful at the first timing report, since three kinds of path hid the data path:

.. code-block:: text

   worst slack max -4247.0
   tns max -209316.5
   worst slack min -14.4

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ps)
     - Cause
   * - ``u_core_ctrl.cmd_refused`` (``clk_core``)
     - ``apb_pslverr``
     - -4247
     - response combinational from a core flop, so the 1.0 ns crossing bound met the 5.0 ns output delay
   * - ``scan_in`` (chain 14 head)
     - ``u_intake.u_write.toggle_q`` SI
     - -4186
     - case analysis on ``scan_en`` does not block the scan flop's SI pin, so the scan-in ports were timed at 1 GHz
   * - ``apb_paddr``
     - ``apb_prdata[10]``
     - -502
     - read multiplexer combinational between the 4.5 ns input and 5.0 ns output budgets

The APB response is now registered in the RTL (one wait state a transfer), and each chain head takes ``scan_in`` through an AND gate with ``scan_en``, so that functional mode holds it at 0. Global placement took 1,598 s and ended with "Routability finished… could not reach target" at a congestion of 1.03. The picture showed units away from their floorplan columns (the equalizer mid-strip, the forward transform over the west half), so the next run guides each unit to its x range.

The floorplan timing of the radix-2² RTL with the registered APB response, before placement, was -8.6 ps (TNS -183 ps over 81 endpoints, all in forward-transform twiddle paths). That run was stopped in global placement because its core had been sized for the old RTL.

Not measured in this run: congestion by global route, hold at FF after repair, and the clock tree.
