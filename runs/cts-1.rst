Own clock trunk on the placement of place-3
===========================================

The first tree with the planned trunk (``flow/trunk.tcl``, ``flow/post_cts.tcl``) was built on the placed database of place-3. The trunk runs from the west pin through a repeater at a quarter of the width to the middle, then to the quarters and to the four taps, with BUFx24 SLVT buffers and a 0.16 µm rule on M6 and M7 (the kit's width table has no width between 0.032 and 0.16 µm). The tree builder built only below the six gates, the two ungated branch buffers and the ``clk_adc`` and ``pclk`` ports. The run was an exercise of the stage, so the timing repair after the tree was left out.

The trunk alone, timed at SS with placement estimates before the tree:

.. code-block:: text

   clk_core_pre_root_buffer/A      58.9 slew 113.8
   clk_core_pre_root_buffer/Y      98.5 slew  26.6
   clk_core_middle_buffer/Y       147.7 slew  33.7
   clk_core_quarter_west_buffer/Y 197.6 slew  25.2
   clk_core_tap1_buffer/Y         231.2 slew  15.1
   clk_core_tap7_buffer/Y         230.3 slew  15.2

Mean insertion of each region at SS, before padding and after eight rounds of it (39 buffers):

.. list-table::
   :header-rows: 1

   * - Region head
     - Before padding (ps)
     - After padding (ps)
   * - west branch
     - 342.1
     - 460.2
   * - east branch
     - 345.8
     - 463.8
   * - ``eq``
     - 398.1
     - 490.2
   * - ``fft``
     - 479.9
     - 479.9
   * - ``cor``
     - 434.5
     - 481.7
   * - ``ifft``
     - 447.0
     - 490.7
   * - ``out``
     - 384.8
     - 484.3
   * - ``snap``
     - 407.8
     - 486.2

The trunk takes 230 ps to the taps against the 120 ps of the budget, because the core is 412 µm long where the plan had 314 µm and each buffer level costs about 45 ps at SS. The forward transform's 6,577 registers behind one gate need a local tree of about 200 ps. Inverters in place of the trunk buffers gained about 25 ps in a trial and gave slower edges, so they were not kept. The SLVT tree buffers took the deepest region from 520 to 480 ps. With the regions padded to the deepest one, insertion stands near 490 ps against the limit of 350 ps, and the padding leaves the regions within 31 ps of each other by their means.
