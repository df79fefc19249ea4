Synthesis size and the radix-2² transforms
==========================================

The first full synthesis, with the flow's settings in ``flow/config.mk`` (flat, ``SYNTH_ARGS = -noabc``, LVT, RVT and SLVT at SS), mapped the block to far more cells than the 50,000 that the plan assumed:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - EQ_TAPS
     - Cells
     - Area with macros (µm²)
   * - first synthesis
     - radix-2 transforms
     - 9
     - 194,388
     - 30,272
   * - second synthesis
     - radix-2 transforms
     - 7
     - 189,498
     - 29,640

``EQ_TAPS`` was set to 7, the smallest accepted value, since every count lies above the plan. The equalizer alone is not what makes the block large. A hierarchical Yosys synthesis (``synth -booth``, ABC, RVT at SS) of the same RTL gave 144,687 cells, of which the forward transform took 68,271 and the inverse transform 35,269. Each general complex multiplier of 18 by 16 bits, pipelined over five stages, maps to about 5,500 cells, and the radix-2 transforms had ten in the forward lanes and four in the inverse.

The transforms were therefore changed to radix 2². The butterflies and scaling stay the same, and each odd stage keeps only its factor of -j (forward) or +j (inverse), so general multipliers are needed only at stages 2, 4 and 6. The specification gives the new rounding points, and the model checks its exact form against the DFT.

.. list-table::
   :header-rows: 1

   * - Unit (Yosys, hierarchical)
     - Radix 2 cells
     - Radix 2² cells
     - Radix 2 flops
     - Radix 2² flops
   * - ``tic_fft``
     - 68,271
     - 46,423
     - 8,581
     - 6,750
   * - ``tic_ifft``
     - 35,269
     - 22,008
     - 4,858
     - 3,664

The bench passes all nine runs on the new RTL, with the latency down from 425 to 401 cycles. The block is still about twice the planned size. The correction unit's fold (about 15,000 cells for eight real multiplies) and the remaining six forward and two inverse complex multipliers account for most of it. Narrower twiddles or data would cut further but change the precision, and have not been tried.
