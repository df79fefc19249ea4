Stock clock tree on the guided placement
========================================

To see what the planned trunk has to beat, the flow's stock tree builder was run on the placed database of place-2 (commit efdd366), with the timing repair after the tree left out, and ``flow/clock_report.tcl`` read the result at SS with placement parasitics. The run also showed that the report's insertion and skew part works on a built tree. Before, on the floorplan database, it had failed as it should, since no tree was built and one clock net drove 6,587 pins.

.. code-block:: text

   FAIL clk_core insertion at SS 632.4 ps, limit 350
   FAIL clk_core skew at SS 176.7 ps, limit 80
     clk_core cor: 1449 sinks, insertion 594.9 to 632.4 ps
     clk_core eq: 1115 sinks, insertion 546.4 to 578.2 ps
     clk_core fft: 6586 sinks, insertion 543.2 to 603.4 ps
     clk_core ifft: 3691 sinks, insertion 537.4 to 579.7 ps
     clk_core out: 351 sinks, insertion 534.0 to 570.4 ps
     clk_core snap: 240 sinks, insertion 525.4 to 553.3 ps
     clk_core ungated: 598 sinks, insertion 567.0 to 593.3 ps
   pass clk_adc insertion at SS 164.6 ps, limit 350
   pass clk_adc skew at SS 28.5 ps, limit 80
   pass gated share of clk_core sinks 95.7% (13432 of 14030), at least 90%
   pass slvt share 11.1 %, limit 32

The stock tree puts about 525 ps before the earliest clk_core sink, nearly twice the 320 ps that the plan budgets, and the regions differ by up to 80 ps at their latest sinks. This is what the planned trunk on M6 and M7 with the gates at their taps has to replace. The tree was not kept. The placement it stands on belongs to the RTL before the reset and intake changes, and timing after the tree was not looked at.
