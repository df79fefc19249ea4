Guides sized to cell area, stopped in global placement
======================================================

Run ``place-7`` took the netlist and floorplan of ``full-1`` through the flow of commit b80d39f, whose unit guides were sized to each unit's cell area (equalizer 28 to 55 and forward transform 55 to 160 of the 314 µm table, among others). Global placement did not settle. The equalizer's overflow fell to about 0.5 and then jumped back above 0.8 three times, and after 2,520 iterations it stood at 0.75, where ``full-1`` had ended at 0.10 after 940:

.. code-block:: text

      900 |   0.5138 |  4.747438e+05 |   +0.10% |  2.38e-07 |  (equalizer)
     1000 |   0.8602 |  4.241683e+05 |  -10.65% |  6.16e-09 |  (equalizer)
     2400 |   0.4341 |  4.821352e+05 |   +0.53% |  4.06e-07 |  (equalizer)
     2500 |   0.8212 |  4.532896e+05 |   +6.82% |  9.99e-09 |  (equalizer)

The run was stopped there. The cause was not found in the time taken. The next run (``full-2``, commit 3348d35) keeps the guides near the table's ranges, as in ``full-1``, and moves only the boundaries that the congestion of ``full-1`` calls for: equalizer 37 to 70, forward transform 67 to 165, correction 165 to 232, inverse transform 230 to 290 and the east end 288 to 314.
