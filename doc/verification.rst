auckland-tic verification
=========================

The bit-accurate reference model in ``model/`` writes each test case's stimulus and expected outputs into ``tests/cases/``. The self-checking testbench ``tb/auckland_tic_tb.v`` drives the ports, reads the case files with ``$readmemh`` and compares every valid output pair. ``make cases`` regenerates the files, and they are committed with the generator.

Case files
----------

Each case is a folder ``tests/cases/NAME/``. Pair index p counts from the first accepted pair after the run's first full reset (pair 0), so the case's framing is fixed.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Content
   * - ``adc.hex``
     - one a pair
     - 5 hex digits, {``adc_d1``, ``adc_d0``}
   * - ``even.hex``
     - one a pair
     - 3 hex digits, expected ``out_d0`` of pair p; framing-free
   * - ``odd_set<S>.hex``
     - one a pair
     - 3 hex digits, expected ``out_d1`` of pair p with the case's set S (``set<S>.hex``) weighting every frame, bit-exact for the case's framing; 0 outside the range that ``info.txt`` gives. S numbers the case's sets, and the bench chooses the hardware set that holds each one.
   * - ``odd_ideal.hex``
     - one a pair
     - 3 hex digits, ``out_d1`` computed in floating point with linear convolution of the case's set 0 response and rounded to 12 bits, for checks after a reset that moves the framing
   * - ``set<S>.hex``
     - 128
     - 16 hex digits, coefficient word k
   * - ``eq.hex``
     - 8
     - 4 hex digits, EQ_COEF[0] upward, unused entries 0; samples before pair 0 are taken as 0 in ``even.hex``
   * - ``offset.hex``
     - 2
     - 3 hex digits, OFFSET0 and OFFSET1
   * - ``info.txt``
     -
     - the case's parameters and, for the workload, the image spur before and after correction

Every case is generated with one offset and equalizer setting throughout, which the bench applies before the first valid frame. Frames are independent, so a frame's odd samples match ``odd_set<S>.hex`` for the set S that weighted it. A bit-exact odd sample of a later framing differs from ``odd_ideal.hex`` by at most 2 in the last place, a bound that the model checks for every case it writes.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - sustained stream with a host-computed set on a converter with gain and timing mismatch, one stop and restart; prints ``FIGURE out_samples_per_cycle`` over the streaming windows after each refill and ``FIGURE latency_cycles``
   * - ``reset_core``, ``reset_adc``, ``reset_apb``
     - each reset alone in mid-traffic and in the middle of a command, with an access in the first cycle after the release
   * - ``coef_switch``
     - set switches, idle-set rewrites and read-back while streaming, refused commands, a command in the cycle ``run`` falls, an apply during a pending switch
   * - ``boot``
     - streaming before any set is loaded; no valid pair until the apply
   * - ``snapshot``
     - capture, read-back against the driven samples, arm during a capture, a stop during a capture
   * - ``fifo``
     - several ``clk_adc`` phases, a phase jittering around the ``clk_core`` edge, latency equal across resets at each phase, drift to overflow and to underflow
   * - ``full_scale``
     - full-scale and saturating inputs and offsets

Every streaming run prints ``FIGURE latency_cycles`` and fails if the latency changes within the run. The latency is counted in ``clk_core`` cycles from the ``clk_adc`` edge at which a pair is sampled to the ``clk_core`` edge after which it stands at the output.
