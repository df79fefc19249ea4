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
     - set switches, idle-set rewrites and read-back while streaming, refused commands, a command in the cycle ``run`` falls, memory registers rewritten while an accepted command is held over the stop, an apply during a pending switch
   * - ``boot``
     - streaming before any set is loaded; no valid pair until the apply
   * - ``snapshot``
     - capture, read-back against the driven samples, arm during a capture, a stop during a capture
   * - ``fifo``
     - several ``clk_adc`` phases, a phase jittering around the ``clk_core`` edge, latency equal across resets at each phase, drift to overflow and to underflow
   * - ``full_scale``
     - full-scale and saturating inputs and offsets, then two saturating frames that the bench generates

Every streaming run prints ``FIGURE latency_cycles`` and fails if the latency changes within the run. The latency is counted in ``clk_core`` cycles from the ``clk_adc`` edge at which a pair is sampled to the ``clk_core`` edge after which it stands at the output.

Saturating frames
-----------------

No case drives the fold or the inverse transform into saturation, so ``full_scale`` goes on after its last case pair with a stimulus that the bench generates. It applies the unit equalizer, zero offsets and set 1 with word 16 set to 0x8000_8000_8000_8000 and word 80 to 0x7FFF_8000_8000_8000. Transform frame k then carries a square wave of ±511 with a period of 16 samples, which moves a quarter period later at the start of frame A, and frame k+2 carries the same wave negated. Bin 16 clips in the fold, and the eighth-turn product of the difference of bins 16 and 80 clips ahead of inverse stage 2.

Rounding half up and the saturation range are symmetric except for one step, so the odd samples that the two frames give at each position of their centre halves must sum to between -1 and 1. The model gives a largest sum of 1 for this stimulus, and a wrong clip value in that product breaks the bound by about 2048.

Mutation check
--------------

Some mutants change nothing that a port or register can show, and they remain as survivors of the mutation check.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - difference limit of forward stage 1 (``tic_dsp_sdf``)
     - The stage's inputs are 2·y with y of 16 bits, and its delayed operand is 18 bits at most, so the difference plus the rounding half stays below 2^18 and the limit is never selected.
   * - bit 7 of the low imaginary sum in ``tic_correction_fold``
     - The constant added to that sum has no bits below bit 13, so bit 7 cannot carry into the bits from 8 up, which are the only ones used.
   * - reset value of ``even_frame`` in ``tic_output``
     - It only moves the even-delay words written before the first even frame start after core reset. Each pair's frame writes its own words before they are read, so only ``out_d0`` before the first pair of the stream reaches the output changes.
   * - ``run_q`` held at 1 on the ``ifft`` gate
     - The inverse transform runs on during a stop, but ``restart`` clears every tag in flight and the unit frames again on the next ``sof``. Only ``out_d0`` and ``out_d1`` in the invalid frames after the restart change, and those hold words from before the stop.
   * - valid bit of the intake tag held at 1 (``tic_intake_scale``)
     - The intake pulses ``restart`` two cycles before its first frame start reaches the equalizer, and the equalizer marks the first frame after every restart invalid.
   * - ``snap`` region enable held at 1 (``tic_clock_ctrl``)
     - The snapshot unit takes no action while idle, so the extra edges change no state that is later used.
   * - release of the intake pointer hold one cycle early (``tic_intake_read``)
     - The stream after a FIFO error starts one pair earlier at the same latency. Which pair starts it depends on the hold handshake and is not fixed by the specification.
   * - read during a late phase decision (``tic_intake_read``)
     - The extra read happens in the cycle in which the stream stops and both pointers are then held at zero. Only ``out_d1`` in invalid frames changes.
   * - restart clearing the held tag of forward stage 7 (``tic_fft_stage``)
     - With a delay of one cycle the held tag is taken in the cycle after it is loaded, and a ``restart`` in that cycle already clears the tag where it is taken.
