power-1: workload power of release 1.0 and of the memory clock gates
===================================================================

Release 1.0 was rebuilt from an empty build folder at its commit ce80afd (``make finish`` at 12 threads), and ``signoff run signoff/auckland_tic.toml --only power`` read it. It gave the release figure again:

::

   figures: power_mw=132.15
   note: the power of fakeram7_128x64, fakeregfile_64x64, fakeregfile_32x46, fakeregfile_128x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

Of the 132.15 mW, 10.5 mW is the specification's macro power for the drop analysis and 121.65 mW the Liberty power of the instances. ``flow/power_split.py`` splits the tool's ``power/instances.tsv`` by kind of instance. Each of the eight coefficient sets drew 2.78 mW while only one was read, because every rise and fall of a macro clock pin costs 1.345 pJ whatever its enables are. Each register file drew 5.4 mW for its two running clock pins. The output buffer writes and reads in half the cycles each, and the even-sample delay in a quarter.

.. list-table:: Split of the Liberty power (mW, TT, workload run)
   :header-rows: 1

   * - Kind
     - Instances
     - Release 1.0 (full-6d rebuilt)
     - full-7
   * - register files
     - 9
     - 48.85
     - 42.22
   * - coefficient sets
     - 8
     - 22.22 (2.78 each)
     - 3.69 (set 0 2.30, set 1 0.62, six idle sets 0.13 each)
   * - flip-flops and latches
     - 15,295
     - 21.43
     - 21.41
   * - clock tree buffers (trunk, branches, middle, leaf, padding)
     - 1,032 and 1,002
     - 13.14
     - 12.73
   * - other logic
     - 247,453 and 248,039
     - 11.55
     - 11.16
   * - buffers and inverters (repair and hold)
     - 28,305 and 28,028
     - 3.97
     - 4.00
   * - snapshot memories
     - 2
     - 0.27
     - 0.27
   * - clock gates
     - 47 and 58
     - 0.24
     - 0.29
   * - total, of which leakage
     -
     - 121.65, 2.76
     - 95.77, 2.68

The tool's ``power/instances.tsv`` lists every instance of the final database, physical cells included, so the rows add up to 292,441 instances of full-7 against its 133,952 cells. "Other logic" is everything that the rows above it do not take: on full-7 (and full-7c, which has the same cells) 89,569 logic cells besides the flip-flops, clock tree buffers, repair buffers and clock gates, and 158,470 physical cells of no power, namely 76,301 fillers, 76,177 decaps and 5,992 taps. The 133,952 cells, which leave out the 19 macros, are 15,295 flip-flops and latches, 1,002 clock tree buffers, 28,028 repair buffers and inverters, 58 clock gates and those 89,569 logic cells. The split was read from the whole sign-off run of full-7c at commit 698581d.

Leakage at TT is 2.8 mW, 2.4 mW of it in the macros and 0.25 mW in SLVT cells, so Vt recovery could save well under 1 mW and was not taken. The flip-flops' share is mostly their clock pins, which the regional gates already stop with the run. The memory clock gates of the specification's clocking section were therefore the one change (commit 7c7a403).

full-7
------

full-7 is the build of commit 7c7a403 from an empty build folder (``make finish`` at 8 threads), with the twelve memory gates and the trunk's non-default spacing at the LEF's 0.072 µm. The tree stage left the gates on the head nets (51 heads, 697 leaf buffers, against 53 and 706 in release 1.0) and padded 65 heads where release 1.0 padded 87. Detailed routing and the route ECO ended with 0 violations. The ECO added, resized or moved 275 cells and estimated the worst hold slack at -22.3 ps, which sign-off has not yet judged.

::

   figures: power_mw=106.27
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 98.3
   worst slack min -22.3

The clock report at SS on the routed database (``flow/clock_report.tcl`` with the final SPEF) passed:

::

   pass clk_core insertion at SS 321.9 ps, limit 350
   pass clk_core skew at SS 76.6 ps, limit 80
     enable path into 46 regional gates: worst setup slack at SS 323.9 ps at u_clock_ctrl.u_gate_fft.u_icg_copy5/ENA
     enable path into 12 memory gates: worst setup slack at SS 702.9 ps at u_output.u_buffer_write_gate.u_icg/ENA
     clk_core memory pins behind memory gates: 12 sinks, insertion 285.9 to 295.4 ps
   pass gated share of clk_core sinks 95.6% (13990 of 14635), at least 90%
   pass slvt share 8.5 %, limit 32

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - full-7
   * - workload power at TT
     - 132.15 mW
     - 106.27 mW (goal 115)
   * - macro power (with the 10.5 mW stated)
     - 81.83 mW
     - 56.68 mW
   * - ``clk_core`` insertion and skew at SS
     - 328.2 and 78.8 ps
     - 321.9 and 76.6 ps
   * - routed cells
     - 134,255
     - 133,952

The idle sets' 0.13 mW is their leakage. Set 1 is loaded and applied during the workload run, so its 0.62 mW is those accesses.

Not run on full-7: the whole sign-off run (timing, hold among it, after the ECO's -22.3 ps estimate), the team scripts other than the clock report at SS, the clock report at TT and FF, the views and the four extra DRC draws. A clock report run on the tree stage's database with the platform's placement estimates read 544.9 ps where the same script reads about 290 ps on the routed database, and on release 1.0's tree stage it read 564.8 ps and 200.0 ps of skew, where that build's routed tree passed. The script estimates the clock wires with the platform's default resistance there, so it does not judge a tree before routing.
