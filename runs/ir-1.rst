IR drop with wider M9 straps (ir-1)
===================================

Sign-off ``ir`` on ``full-4`` read 8.93% on VDD and 7.28% on VSS with the feed points of the worst bump offset, against 3%. Both worst points lie in register-file macros at the far edge from their rail's bump rows. To see how much of the drop the M9 straps carry, every VDD and VSS strap on M9 of ``6_final.odb`` was widened from 1.6 to 3.2 µm about its centre (``odb::dbSBox_destroy`` and ``odb::dbSBox_create`` on the 82 M9 boxes, same feed points), and ``signoff run --only ir`` read the copy:

.. code-block:: text

   fail drop/VDD: 7.6074 % (at most 3), 53.3 mV at u_fft.g_stage[2].u_stage.u_sdf0.genblk3.genblk1.g_rf32.u_delay.u_rf (153.628, 95.352)
   fail drop/VSS: 6.4914 % (at most 3), 45.4 mV at u_ifft.g_stage[6].u_stage.u_sdf.genblk3.genblk1.g_rf32.u_delay.u_rf (334.612, 8.88)

.. list-table::
   :header-rows: 1

   * - Rail
     - M9 at 1.6 µm (``full-4``)
     - M9 at 3.2 µm
   * - VDD
     - 8.93% (62.5 mV)
     - 7.61% (53.3 mV)
   * - VSS
     - 7.28% (51.0 mV)
     - 6.49% (45.4 mV)

Halving the M9 resistance took off about a seventh of the drop, so most of it lies below M9, in the M5 to M8 straps and vias that carry each macro's current from its M4 pins. The next grid change is to be sought there. The edited database was a trial only, and its layout was not checked against the rules.
