Port buffers at their pins, and buffered scan outputs (place-8)
==============================================================

The whole sign-off run of ``full-4`` failed ``electrical`` on two counts. Twenty APB input buffers had slews up to 0.394 ns at SS against 0.32 ns, and the 16 ``scan_out`` ports met the scan gates with no buffer between. The flow buffers every port before global placement (``buffer_ports``), and the timing-driven placer then pulls each buffer toward its loads, so ``input783`` (``apb_pwdata[20]``) stood 186 µm from its pin and the port's driver drove the whole wire. The scan chains are stitched after that buffering, and each ends on an AND gate on ``scan_en`` wired straight to its port.

Two changes went into the flow. ``flow/ports.tcl``, run from ``flow/clock.tcl`` before the placement repair, puts each of the flow's port buffers beside its pin, so that the repair buffers the long net behind it. ``flow/scan.tcl`` adds a BUFx4 at each ``scan_out`` pin behind the scan gate. ``flow/check_floorplan.tcl`` follows a chain's end through buffers to its own ``scan_out`` port; with the old test every chain failed on the buffered outputs, and with the new one a chain wired to another port's name fails.

Run ``place-8`` took the synthesized netlist of ``full-4`` through floorplan and placement with these changes, at 4 threads. Read with placement parasitics at SS on the placed databases:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full-4``
     - ``place-8``
   * - farthest port buffer from its pin
     - 201.9 µm (``output815``)
     - 3.2 µm (``input807``)
   * - worst slew at an input buffer's pin
     - 319.2 ps
     - 120.8 ps
   * - pins over the slew limit, whole block
     - 393
     - 361
   * - placed setup slack, last repair round
     - +0.08 ps
     - +0.05 ps

.. code-block:: text

   [INFO FLW-0934] ports: 131 port buffers moved beside their pins
   scan_out_0_buffer at 412020 44010
   check_floorplan: all passed

``signoff run --early`` on the placed database passed lock, placement, constrained, exceptions and sdc. The run stopped at placement, so the routed slews and sign-off's ``electrical`` check on these changes are not known yet.
