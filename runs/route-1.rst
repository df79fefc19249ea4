Global routing of full-1, stopped
=================================

Run ``full-1`` (RTL of commit 6aeef79, flow of commit 1fd529e) went through the clock stage and into global routing. After the tree, the setup repair ended at +0.07 ps with 268 buffers and 489 resized cells, and hold repair added 4,852 buffers (2.1% of the area). Global routing then found overflow that it could not remove:

.. code-block:: text

   M2         Horizontal    1318637        947860          28.12%
   M6         Horizontal    1114741        753543          32.40%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   congestion-5.rpt: 13,888 congested cells, total overflow 74,780 tracks (62,135 horizontal)

The extra iterations took about 2.5 minutes each, and the run was stopped at the ninth of 30. The overflow lay in two places only, which the picture (``congestion-full-1.png``, overflow in white over the placed cells) and the x histogram show:

.. list-table::
   :header-rows: 1

   * - x (µm)
     - Overflow (tracks)
     - Cell area over free area, placed
   * - 70 to 90
     - 18,871
     - 0.40 to 0.72
   * - 90 to 110
     - 37,698
     - 0.85 to 0.88
   * - 110 to 140
     - 11,071
     - 0.66 to 0.85
   * - 140 to 350
     - 1
     - 0.20 to 0.71
   * - 360 to 390
     - 7,131
     - 0.80 to 0.91

The coefficient RAM channels (x 210 to 317 µm) have no overflow, so DR12's channels and blockages serve. The cause is the unit guides. The floorplan table's x ranges gave the forward transform, which holds 45% of the cell area, 27% of the strip, and the inverse transform (24% of the cells) 13%. Both transforms were packed at 85 to 91% of the free area next to the frame-delay macro and the output macros, while the west end held the intake and snapshot at under 10%. Commit b80d39f sizes each guide to hold its unit at about half the free area, and is judged in the next run.

The trunk was also timed on the tree stage's database at SS. The tree builder's ``-repair_clock_nets`` had put two repeaters into the pre-root and middle nets, so the taps stood at 191 to 210 ps instead of the two buffer levels planned. Commit b80d39f leaves that option out.

.. code-block:: text

   clk_core_pre_root_buffer/Y     47.6
   clk_core_middle_buffer/Y      129.4
   clk_core_tap1_buffer/Y        210.2
   clk_core_tap5_buffer/Y        191.4
