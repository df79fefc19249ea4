Placement with 4:2 compressors
==============================

The fifth placement (run ``full-1``) took the RTL of commit 6aeef79, where a 4:2 compressor reduces each pair of carry-save products in the product stage, through the flow of commit 1fd529e. Synthesis gave 125,411 cells, against 128,010 for the RTL of commit b9417ae in a run that was stopped after global placement. The setup repair at the end of placement reached a WNS of +0.05 ps before its own legalisation:

.. code-block:: text

   [INFO RSZ-0094] Found 995 endpoints with setup violations.
       final |      14 |     768 |       25 |      2 |    36 |    +0.0% |    0.053 |        0.0 |        0.0 |      0 |
   [INFO RSZ-0051] Resized 768 instances: 164 up, 0 up match, 0 down, 604 VT
   legalized HPWL         783701.0 u      delta HPWL                    2 %

``make timing-report`` read the placed database at SS with the flow's constraints (scan flops, clock gates, 5% OCV and the uncertainty in, placement parasitics, ideal clocks):

.. code-block:: text

   corner slow max: worst slack -66.7 ps at u_fft.g_stage[2].u_stage.g_twiddle.g_general.u_cmul0.re_lo_sum[23]$_DFF_P_/D
   corner fast min: worst slack -14.1 ps at u_correction.g_set[1].u_set.u_ram/addr_in[4]
   tns max -437.9

The 42 failing endpoints all lay behind cells that the legalisation moved after the repair. The worst starts at a weak coefficient flop (``SDFHx1``, 212 ps slew into a fan-out of 12) that drives the Booth selects. A second repair on the placed database found 42 endpoints and closed them with 35 resized cells and 2 buffers. ``flow/place_repair.tcl`` now runs that second round and legalises again (commit 56c6b43).

Placement on the same netlist with the second round (run ``place-6``, from the global placement of ``full-1``):

.. list-table::
   :header-rows: 1

   * - Figure, placed at SS
     - place-4 (commit b7583ec)
     - full-1, one round
     - place-6, two rounds
   * - Setup WNS (ps)
     - -159.6 (flow's figure)
     - -66.7
     - -40.1
   * - Setup TNS (ps)
     - -59,600
     - -437.9
     - -136.0
   * - Hold WNS at FF before hold repair (ps)
     - not noted
     - -14.1
     - -14.1

Every unit but the forward transform is within 1 ps of the period or better after the second round. The forward transform's worst path is still the stage-2 multiplier's product stage, from the coefficient sum through the Booth selects and the 4:2 compressor (-40.1 ps). ``signoff run --early`` on the placed database of ``full-1`` passed lock, placement, constrained, exceptions and sdc.
