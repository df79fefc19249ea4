Placement with setup repair
===========================

The fourth placement took the RTL of commit b7583ec (carry-save byte products, host access registered beside the units, intake offsets from the registered frame start) through the flow of commit 3799cc5, whose placement stage now ends with setup repair at SS and FF (``flow/place_repair.tcl``). Synthesis gave 126,959 cells. The run's database was lost with the machine it ran on, so only the figures noted at the time remain, and no picture or report excerpt was kept.

.. list-table::
   :header-rows: 1

   * - Figure at SS, placement parasitics
     - place-3, before repair
     - place-4, after repair
   * - Setup WNS (ps)
     - -750.7
     - -159.6
   * - Setup TNS (ps)
     - -458,736
     - -59,600
   * - Failing endpoints
     - not counted
     - 1,058

The worst paths left after repair, read by a separate timing run on the repaired database with the sign-off derates, were all adds of four carry-save words in one stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slack (ps)
   * - forward transform complex multiplier, cross sums (30 cell levels)
     - -288
   * - equalizer tree, first level
     - -180
   * - inverse transform complex multiplier, cross sums
     - -154
   * - correction fold, sums over both weights
     - -114

The fix is in the RTL (commit 6aeef79). A 4:2 compressor now reduces each pair of products to two words in the product stage, so the next stage is a single two-word add. The latency is unchanged and the bench is bit-exact. It is judged on the next placement.
