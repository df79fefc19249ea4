Guided placement
================

The second placement (RTL of commit efdd366, 128,367 cells after synthesis) guided each unit to its column of the floorplan table during global placement (``flow/regions.tcl``) and removed the guides before legalization. Two attempts failed before it worked. In the first, the 132 port buffers that the flow adds after the hook belonged to no guide, and global placement keeps such cells out of every region, so they did not converge (overflow 0.97 at iteration 2,680). The hook now inserts and guides them itself. In the second, timing-driven placement kept 31,311 repair buffers outside every guide, and 28,443 of them piled up at the edge of the intake's guide. ``GPL_KEEP_OVERFLOW = 0`` discards them. The third attempt placed the units in order from west to east, as the picture in ``runs/placed.png`` shows.

.. code-block:: text

   [INFO GPL-0056] Minimum observed routing congestion: 1.0563
   [INFO GPL-1014] Final placement area: 19782.06 (+7.52%)
   Design area 24603 um^2 58% utilization.
   worst slack max -1025.0
   tns max -644972.0
   worst slack min -14.3

Every one of the twenty worst setup paths at SS started at the core reset synchronizer (``u_core_reset_sync.sync_q``) and went through 25 levels of the buffer tree that the flow built for its fan-out to every unit's control flops. With that startpoint left out, the worst slack was -650.9 ps, on the intake's start decision: from the pointer multiplexer through the Gray conversion, the level, the start and read decision and the frame count to the enables of the offset registers, 29 levels in one cycle. The equalizer's first byte products followed at -599 ps. Hold at FF was -14.3 ps, on the inputs of the coefficient RAMs and the even delay, before any hold repair.

The RTL now registers the core reset once in each unit, on the unit's own clock and in its own column, and registers the converted write pointer before the start decision. Both are in commit 60733c0, with the bench passing at a latency of 403 cycles. Their effect on placed timing is not measured yet.

.. list-table::
   :header-rows: 1

   * - Figure (this run)
     - Value
   * - Cells by Vt, taps aside
     - RVT 92,364 (71.4%), LVT 22,728 (17.6%), SLVT 14,258 (11.0%)
   * - Scan flops, chains
     - 14,679 in 16 chains, 999 or 1,000 on each clk_core chain, 365 on clk_adc, 323 on pclk
   * - Global route overflow (all layers)
     - 20,372, most on M4 (8,695) and M6 (3,122)
   * - Coefficient-RAM channels
     - no overflow, mean use 48% to 64% (DR12)
   * - ``signoff run --early``
     - PASS lock, placement, constrained (19 of 19), exceptions (3 of 3), sdc (24 of 24)
   * - ``flow/check_floorplan.tcl``
     - all passed

Detailed routing was not started, since global routing overflowed and setup was far from met.
