auckland-tic design review
==========================

The plan was reviewed before design work by readers who had no part in it and were given only the requirements, the plan and the limits. Each finding below was shown with a failing case, and the plan was fixed before the RTL was written. A second reading of the plan later added R1 to R4, a review of the change to radix-2² transforms added R5, and a review of the register file after the first full pass added R6. The last column names the testbench run (``+test=NAME``) or flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR1
     - serious
     - ``run`` falls while streaming. The ``out`` region's last edge leaves ``out_vld`` at 1, so a long stop shows one pair many times, and the pair is shown again after the restart.
     - ``out_vld`` is a flop on the ungated east branch, cleared whenever the ``out`` gate is closed.
     - ``workload``: no valid pair while stopped, no pair repeated, latency equal after the restart
   * - DR2
     - serious
     - Power-up with ``run`` low. Every gate is closed during reset, so synchronous resets never act and ``out_vld`` and the snapshot state are unknown.
     - ``run_q`` and the region enables reset to 1, so every gate is open during reset, and ``rst_core_n`` is held for at least four cycles.
     - four-state Icarus reset simulation with ``run`` low; ``reset_core``
   * - DR3
     - serious
     - The first transform after a start reads unwritten frame-delay words, equalizer history or samples from before a stop, and every bin mixes them.
     - The first frame after every start is never valid. ``restart`` clears the valid bit of every frame in flight. The model does the same.
     - ``workload`` (restart, bit-exact after it); gate-level runs from random starts
   * - DR4
     - serious
     - At power-up every coefficient set is undefined, and output weighted by undefined words would be marked valid.
     - A loaded flag for each set, cleared by core reset and set by an apply. Each frame's valid bit takes the flag of the set that weighted it.
     - ``boot``: no valid pair until the apply
   * - DR5
     - serious
     - A toggle handshake with both sides at 1: ``apb_presetn`` alone sends a phantom command, and ``rst_core_n`` alone repeats the last one.
     - Four-phase request and acknowledge, idle at 0. The core acts only on a rising request while its acknowledge is low, and its request history resets to "seen". ``rst_core_n`` is synchronized into ``pclk``, so commands during a core reset get ``apb_pslverr`` at once.
     - ``reset_core``, ``reset_apb``: each reset in the middle of a command, an access in the first cycle after the release
   * - DR6
     - serious
     - A write to an idle set is accepted on the edge where ``run_q`` falls. The ``cor`` gate closes before the access, so the write is lost, or ``apb_pready`` waits for the whole stop.
     - The access is held in ungated control with a four-phase handshake to the region, so a stop delays it and never loses or repeats it. A command that meets the fall of ``run_q`` is refused.
     - ``coef_switch``: command in the cycle ``run`` falls; read-back after the restart
   * - DR7
     - serious
     - ``rst_adc_n`` alone zeroes the write pointer while the read pointer stands elsewhere, so stale words are read as new pairs.
     - Each fast reset is synchronized into the other fast domain. Both pointers are held at zero until both are released, and the stream restarts as after a full reset.
     - ``reset_adc``, ``reset_core``
   * - DR8
     - serious
     - The intake reads a pair in the first cycle that its pointer is visible, so a late pointer update moves latency by a cycle, and the two FIFOs may start a cycle apart.
     - Both FIFOs start together once both hold four words and are then read every cycle. Empty or full afterwards sets a sticky error and restarts the stream.
     - ``fifo``: several phases and a drift; latency equal across resets at each phase
   * - DR9
     - serious
     - Insertion at SS adds up to about 340 ps against 350 ps, where the plan had 240 ps.
     - Budget of 120 ps trunk, 45 ps gate and at most 150 ps local tree. The trunk is on double-width M6 and M7 with large buffers and is timed alone at floorplan. A region needing more than three buffer levels gets a second ICG cell.
     - clock report after floorplan (trunk) and after the tree (every region)
   * - DR10
     - serious
     - Regions of 420 and 2,500 sinks differ by 60 to 75 ps, and one ungated branch serving both ends adds 55 ps. The port registers must sit near the mean.
     - One insertion target for every region, shallow regions padded at the gate output. The ungated branch is split west and east. The ``run`` register is at the east port.
     - clock report per region; sign-off clocks check on the port registers
   * - DR11
     - serious
     - Four copies repeat every 78 µm against a 50 µm bump grid, so one copy has a single bump row for each rail and its drop doubles.
     - IR is judged with the feed points of the worst offset, and the grid is sized to read under 2.5% there.
     - sign-off ``ir`` with those sources
   * - DR12
     - minor
     - Four coefficient RAMs per edge leave 9 µm pin channels that input flops, hold buffers and output flops fill before the pin escapes.
     - Read flops and the 8:1 multiplexer sit in the central channel, and blockages are kept off the hold-buffer rows.
     - congestion map at the first placement
   * - DR13
     - minor
     - ``adc_d1`` at +511 with an offset of -1 LSB gives 2048 quarter LSB, which wraps to -2048.
     - The intake output saturates at 12 bits.
     - ``full_scale``
   * - DR14
     - minor
     - A snapshot capture that meets a stop cannot hold 1,536 consecutive samples.
     - The capture is abandoned and reported in STATUS, and the host arms it again.
     - ``snapshot``: stop during a capture
   * - R1
     - serious
     - With an 8-entry FIFO the pointer synchronizers' delay leaves the overflow check seeing seven or eight words while the FIFO holds about six, so a healthy stream is restarted.
     - Each FIFO has 16 entries with 5-bit Gray pointers, and the start level stays at four words. Latency does not change.
     - ``fifo``: drift in both directions, no false error at steady phases
   * - R2
     - serious
     - A fall of ``run`` during a memory command holds ``apb_pready`` low for the whole stop, and an apply while stopped waits for a frame boundary that cannot come.
     - An APB command transfer ends once the ungated control has accepted or refused it. Progress shows in STATUS.MEM_BUSY. An apply while ``run`` is low is accepted at once and taken at the first frame starts after the restart.
     - ``coef_switch``: command before a stop, apply while stopped
   * - R3
     - serious
     - ``out_vld`` follows the loaded flag of the set in use at the output, so frames weighted by an unwritten set are marked valid after a switch, and good frames are dropped after a switch to an unloaded set.
     - The correction unit samples the loaded flag of the set that weights each frame, and the flag travels with the frame to the output.
     - ``boot``, ``coef_switch``
   * - R4
     - serious
     - With the ``clk_adc`` edge inside the synchronizer's resolving window, latency can differ by one cycle between two resets at the same phase.
     - A phase detector picks the ``clk_core`` edge farther from the write-pointer change for the start decision, and the choice is kept through both fast resets.
     - ``fifo``: a phase jittering around the ``clk_core`` edge, latency equal across resets
   * - R5
     - serious
     - After the change to radix-2² transforms the block was still estimated at about 143,000 cells and 22,400 µm² of cells, and the plan's 314 µm strip, 275 µm trunk, 300 µm ``run`` path and 78 µm copy pitch no longer held. At a 475 µm strip the trunk and gate and tree budgets added up to about 376 ps against 350 ps.
     - Two further bit-exact cuts (a constant sixteenth-turn multiplier at forward stage 6 and a three-product fold) brought synthesis to 128,348 cells and 16,416 µm². The outline (411.8 by 102.9 µm core), the trunk and ``run`` budgets and the bump offsets were derived again from that size.
     - ``runs/synthesis-size.rst``; clock report after the tree; sign-off ``ir``
   * - R6
     - minor
     - STATUS crossed to ``pclk`` through a 22-bit bit-wise synchronizer. A read while ACTIVE_SET changes from 3 to 4 can take bit 0 of the new value and bits 1 and 2 of the old one, and return 7.
     - ACTIVE_SET and the loaded flags cross as one word, held by a four-phase handshake and taken whole at the rise of its request. APPLY_PENDING stays 1 until the word has crossed.
     - ``make status-read`` (200 forced set switches with skewed synchronizer bits: 9 mixed reads on the frozen RTL, none after the change); ``runs/rtl-1.rst``

Review of the clock and grid redesign
-------------------------------------

After the first full pass the clock structure (``runs/cts-3.rst``) and the grid (``runs/ir-2.rst``) were redesigned, and the two new sections of the specification were reviewed the same way, by a reader who had no part in them and was given the requirements, the limits, the sections and the scripts that build them. No finding misses a limit. The reader worked the insertion and skew budget for the nearest and farthest register, the padding, memory clock loads, clock slews, enable hold and scan, the gated share, the clock layers against the straps, strap widths, spacings and cut pitches against the LEF and the deck, and the feed points, and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - medium
     - The grid section quoted 1.75% and 1.72% and a 5 mV margin, figures of a 16 µm M9 strap that the kit's width rule forbids. The four 2 µm straps built read 2.20% and 2.06%, 2.1 mV from 2.5%.
     - The section gives the built grid's figures and margin.
     - ``runs/ir-2.rst`` trial f; sign-off ``ir`` of full-6b and full-6d, 2.23% and 2.04%
   * - C2
     - medium
     - The drop check feeds ideal M9 points, so drops above M9 are not counted, and no share of the 3% was left to the chip.
     - The block takes 2.5% and leaves 0.5% to the chip, in the specification and the integration notes.
     - documents
   * - C3
     - medium
     - Only one edge was fed for each rail. A mirrored copy, or another origin of the bump grid, feeds VDD from rows at 47.03 and 97.03 µm, so its far edge is the south edge, where the worst VSS register file stands.
     - ``signoff/bumps.py --mirrored`` gives that feed set, and the drop check is run with it on the final database.
     - ``make ir-mirrored`` on full-6b and full-6d: 2.09% on VDD and 2.13% on VSS, against 2.23% and 2.04% at the offset of ``signoff/auckland_tic.toml``
   * - C4
     - low
     - The enable path was said to lose about 65 ps. It loses the gate and both tree levels against a padded launch, about 127 ps by the budget, and the datapath regions have no AND gate, since their region enable is 1.
     - Text corrected; about 720 ps remain.
     - clock report, enable path slack at SS
   * - C5
     - low
     - A padding buffer at a head's output can make the head's registers earlier by 2 to 6 ps, since it takes the head's load, so a head 15 ps short can need a second pad.
     - Not changed in full-6. The loop still ends within 15 ps of its target.
     - tree stage of full-6 (87 pads); clock report of full-6d
   * - C6
     - low
     - The tap row of the budget read 38 to 52 ps against 50 ps.
     - The row is 55 ps and the total 315 ps.
     - documents
   * - C7
     - low
     - The wide rule's 0.064 µm spacing is below the LEF's 0.072 µm for wires wider than 0.033 µm.
     - Not changed in full-6, since the detailed router keeps 0.072 µm anyway and only the global router's count of tracks is low. From commit 7c7a403 the rule asks for 0.072 µm (G2).
     - sign-off ``routing`` of full-6d, 0 markers, with the rule's nets held to the LEF's spacing (``runs/full-6.rst``)
   * - C8
     - low
     - BUFx24 was said to be slower because of its input capacitance, which equals BUFx16f's.
     - Text corrected to the cell's own delay.
     - documents
   * - C9
     - low
     - Each tap's heads are split along the longer side of their spread, not north and south.
     - Text corrected.
     - documents
   * - C10
     - low
     - The outer straps reach 0.5 µm past a pad, so their feed squares fed 14% more than the pad's overlap.
     - The outer feed points stand 0.5 µm inward (``signoff/bumps.py``).
     - sign-off ``ir`` of full-6b and full-6d
   * - C11
     - low
     - The percentages did not name their voltage. They are of the typical 0.7 V, and at 0.63 V the built grid's 15.4 mV is 2.44%.
     - The section names the voltage.
     - documents
   * - C12
     - low
     - The integration notes described the old grid (1.6 µm M9 every 10 µm, 16 and 32 feed points) and gave no tolerance in x.
     - The notes describe the built grid and its tolerance.
     - ``doc/integration.rst``

Review of release 1.0 for release 1.1
--------------------------------------

Release 1.0 was read again, with its records, constraints, flow scripts, pictures and the memories' Liberty, and ``make signoff`` was repeated from a clean checkout. The findings below set the scope of release 1.1 beside its power goal.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious (power)
     - Every coefficient memory's clock pin draws 1.345 pJ on each rise and fall whatever ``ce_in`` is, so the seven idle sets draw about 19 mW of the block's 132 mW while data streams.
     - A clock gate on each set and on the write and read clocks of the output buffer and the even-sample delay, in the specification before the RTL (commit 7c7a403).
     - sign-off ``power`` at most 115 mW on the release 1.1 build; ``make memory-gates``
   * - G2
     - low
     - The trunk's non-default rule asks for 0.064 µm spacing, below the LEF's 0.072 µm for wide wires (C7).
     - The rule asks for 0.072 µm from commit 7c7a403.
     - sign-off ``routing`` of the release 1.1 build
   * - G3
     - low
     - ``runs/layout.png`` showed full-4's GDS, two builds before release 1.0.
     - Drawn again from the release 1.1 GDS, with its build in the caption.
     - ``make layout-picture``
   * - G4
     - low
     - The DRC deck checks a fifth of the die's windows on each draw.
     - Four more draws with ``--seed`` on the release 1.1 build. The fourth found a grid via with cuts 4 nm outside its M8 strap (V7.AUX.1) at the north edge of ``u_snapshot.u_ram0``, which the finish ECO removes from full-7c.
     - ``make drc-draws`` on full-7b and full-7c, 279 of 462 windows (``runs/release-1.1.rst``)

Review of the memory clock gates
--------------------------------

The memory clock gates of commit 7c7a403 were reviewed by a reader who had no part in them and was given the requirements, the specification and the RTL and flow changes. The reader worked the cases by reading the RTL cycle by cycle, ran the nine runs of the locked bench under Verilator with a monitor on every gated pin and compared every output and APB read with the parent commit's, and ran two small Icarus testbenches for scan and reset. The physical database, sign-off timing and the clock report at TT and FF were not part of the review. M14 was found while the memory-gate testbench was written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - none
     - A set switch while data streams: the new set's gate must be open for its first read, and the latency must stay 404 cycles.
     - No fault. The new set's first edge is the first edge after the switching frame start, exactly where the ungated memory sampled ``ce_in`` high, and the old set gets none after its last word.
     - ``make memory-gates`` (set switch); the locked bench with an edge monitor, outputs equal to the parent commit's in every cycle of the nine runs
   * - M2
     - none
     - A host write to an idle set while data streams.
     - No fault. Each access gives its set one edge, and no other idle-set edge occurs.
     - ``make memory-gates`` (host accesses); ``coef_switch`` with the monitor
   * - M3
     - none
     - The APB read-back of an idle set must get its edge, and its word must hold until the host takes it.
     - No fault. The read gets its edge two cycles after the access is accepted, and the gate is closed when the word is taken a cycle later.
     - ``make memory-gates``; ``coef_switch`` read-back
   * - M4
     - none
     - The cycles after each reset ends, and ``run`` low.
     - No fault. Set 0 is clocked from the fourth cycle after ``rst_core_n`` rises, and a stop closes the regions above the memory gates.
     - ``make memory-gates``; ``make reset-x``
   * - M5
     - none
     - Scan shift must open every new gate, with unknown enables too, and capture must follow the enables without a short pulse.
     - No fault. ``scan_en`` opens all twelve gates from power-up.
     - ``make memory-gates`` (shift); ``make scan-flush`` on the release 1.1 netlist
   * - M6
     - open
     - The insertion budget with one more gate on the memories' clock, and whether the clock report measures the macro pins behind the gates.
     - The report counts the twelve pins among its sinks. The claim that each pin arrives within about 10 ps of its head's registers is not shown per head, and the skew margin at SS was 3.4 ps on full-7.
     - ``make clock-report`` at SS, TT and FF on the release 1.1 build
   * - M7
     - none
     - The output buffer's and the even-sample delay's gates: an access without an edge, or a glitch.
     - No fault. Each gate's enable is the register on the pin's own enable, and the pins rise 1 in 2 and 1 in 4.
     - ``make memory-gates`` (gating rule)
   * - M8
     - closed
     - The gate enables must be timed like the regional gates' enables.
     - They are timed endpoints of the ICG cells, with 702.9 ps of setup slack at SS on full-7. The whole sign-off run of full-7c (commit 698581d) read hold at all 1,200 macro input pins at SS, TT and FF, 584 of them on the coefficient sets behind the gates, whose worst was +13.3 ps at FF (``u_correction.g_set[7].u_set.u_ram/addr_in[1]``). The worst of all macro inputs was +6.9 ps at FF, on the frame delay's ``wdata_in[6]``.
     - sign-off ``slack`` on the release 1.1 build; clock report enable slack
   * - M9
     - low
     - The route ECO's balancing skips the memory gates at head level, so a head swap could push a memory pin past the latest sink, and its 4 and 11 ps steps are a buffer's where an ICGx5 moves about twice as far.
     - Not changed in release 1.1, where the memory pins arrive well before the latest sink. The guard and the step per cell remain open.
     - clock report at SS, TT and FF; route ECO log
   * - M10
     - low
     - The heads are split with the memory gates at their placed positions, before the gates move to their macro pins.
     - Not changed in release 1.1. The split could move the gates first.
     - trunk stage log; clock report per region
   * - M11
     - low
     - The power section counted 23 running macro clock pins where 26 ran.
     - Text corrected.
     - documents
   * - M12
     - low
     - The clocking section still gave the trunk rule's 0.064 µm spacing.
     - Text corrected to 0.072 µm.
     - documents
   * - M13
     - low
     - The memory-gate section said the pins are quiet during ``rst_core_n`` and set 0 is enabled at the first frame start. The pins still rise in the first two cycles of a reset, and set 0 is enabled from the first cycle after the release, whether or not data streams.
     - Text corrected to the RTL's cycles, which match the ungated design.
     - ``make memory-gates`` (resets); ``reset_core``
   * - M14
     - low
     - The specification and the interface gave ``EQ_TAPS`` a default of 9 and ID 0x5449_0901, where the RTL's default is 7.
     - Text corrected to 7 taps and 0x5449_0701.
     - documents; ``make memory-gates`` reads the tap count from ID

Review of the output-saturation change
--------------------------------------

STATUS.OUT_SATURATED of release 1.2 was reviewed by a reader who had no part in it and was given the requirements, the specification and ``eco/out_saturated.patch``. The reader worked the change cycle by cycle through the patched RTL and ran six small Icarus testbenches of their own: 200,000 cycles of random stops, restarts and invalid tags against the port values, boundary values on both lanes, a clear meeting an event, reset lengths and release phases, and an APB reset read. The ECO database, its timing and the scan flush were not part of the review. The reader found no fault in the RTL. The cases found correct were a saturated sample with ``out_vld`` low (the first frame after a start, a restart, a stop), both lanes in one cycle, frame A's flag through the output buffer (collisions and unwritten words included), values that round to exactly 0x7ff or 0x800, a clear and an event in one core cycle, each reset alone and the read after the APB reset, the cycle counts, the widths and bit positions, the crossing and scan shift.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - document
     - The pair presented at the edge at which ``run_q`` falls has ``out_vld`` high for that cycle and sets the bit if saturated, where the interface and the specification said that a sample at the last edge before a stop sets nothing.
     - Text corrected to the RTL, which matches the request. The port keeps that pair with ``out_vld`` low while stopped, which sets nothing.
     - release 1.2 bench ``+test=even`` (a saturated pair at the edge at which ``run_q`` falls)
   * - S2
     - document
     - The core reset row asked for four ``pclk`` cycles of reset for the first read to return 0. Resets down to about 22 ns already return 0, and the shortest allowed reset does not.
     - Rule given in edges: cleared at the second ``clk_core`` edge, and 0 in every read registered at the fourth ``pclk`` edge after that. A reset of three ``pclk`` and two ``clk_core`` cycles suffices.
     - release 1.2 bench ``+test=reset_core``
   * - S3
     - document
     - The interface said the core clears the bit before it raises its acknowledge. Both change at the same edge.
     - Text corrected. A read after the clear's transfer still returns 0, as the acknowledge passes its own synchronizer first.
     - release 1.2 bench, clear checks of ``odd``, ``odd_halves`` and ``even``
   * - S4
     - document
     - The specification said that the model reports saturated samples, which it did not.
     - The model's output functions give a flag for each saturated sample, and the new test cases carry them.
     - ``model/make_cases.py``, ``tests/cases/out_saturated_*``
   * - S5
     - document
     - The integration notes give chain 15 as 315 inverting flops and 15,276 flops in all. The ECO adds three ``pclk`` flops to chain 15 and seven ``clk_core`` flops to chains 0 to 13, which changes lengths and inversion.
     - Scan table taken from the scan flush of the ECO database.
     - ``make scan-flush`` on the ECO database
   * - S6
     - minor
     - Attaching each new flop to the nearest leaf with no load check could give a leaf 25 registers, where the specification allows 24.
     - The ECO takes the nearest flop whose leaf drives fewer than 24 registers, and no leaf grows past 24.
     - ECO log; clock report
   * - S7
     - minor
     - The ECO configuration named a bench file that did not yet exist.
     - The bench was added.
     - sign-off ``bench`` of the ECO configuration
   * - S8
     - major
     - The output-saturation checks stood in an extra bench, which a release run does not count, so at a release the mutants were judged by the locked bench alone, which cannot test the new bit (25 of 30 caught).
     - Release 1.2 has its own bench, a patch on the locked one that ``eco/design.json`` names, with the extra bench folded in. The locked bench still runs unchanged on the patched RTL (``make locked-bench``).
     - release run ``mutants`` of the ECO configuration
   * - S9
     - minor
     - Four survivors of release 1.2's draw lay in release 1.1's logic and were not examined (the forward transform's rounding limit, the fold's low sum, the even-sample frame number's reset value and the intake's tag register).
     - Examined in ``runs/mutants-3.rst``. Three change no output (two proved, one by a bounded proof of 300 cycles). The frame number's reset value shows only at ``out_d0`` with ``out_vld`` low, where the specification gives no value, so no check was added.
     - proofs in ``tests/mutants``, mutated copies with the locked bench
   * - S10
     - minor
     - The ECO's detailed routing peaks at 44 to 46.5 GB on a 47 GB machine, and one trial was killed for memory.
     - The peak is set by the router's first round, which holds one checkerboard set of tiles over the whole die, not by the thread count or the 223 touched nets, and the router has no option for a region (``runs/eco-1.rst``). The script is unchanged, and nothing large runs beside this step.
     - ECO log of the release build

Release 1.2's bench is ``eco/auckland_tic_tb.patch`` on the locked ``tb/auckland_tic_tb.v``, since a release counts mutants with the design's own bench alone. The patch changes no line of the locked bench. Its lines go after the declarations, ahead of the case files and of ``main``, and in ``main`` around ``load_case``, in the run dispatch, after it and ahead of the verdict. For ``odd``, ``odd_halves`` and ``even``, ``main`` gives ``load_case`` the folder ``out_saturated_RUN`` in place of the run's name and restores the name afterwards, and the reset runs load ``out_saturated_even`` the same way after their locked steps.

Outcome of DR9 to DR11
----------------------

The first pass to GDS (run ``full-4``, ``runs/full-4.rst``) decided the three budget findings. None of them held on that pass, and each stood in ``signoff/pending`` until the redesign below.

On full-4 DR9 was not met. The clock report on the routed database read 580 ps of ``clk_core`` insertion at SS against 350 ps. The trunk takes about 200 ps to the gate inputs against its budget of 150 ps, the wrapper's RVT ICGx2 takes 100 to 120 ps against 40 ps, and the deepest trees reach 280 ps against 130 ps. The tree builder also moves each gate to the middle of its registers, away from its tap. The trunk changes of ``runs/cts-2.rst`` (ICGx5 in SLVT, a gate copy for each 100 µm of a region's spread, each gate on the tap nearest its registers) cut the padded regions from about 500 ps to about 410 ps at the tree stage and the routed insertion at SS from 580 to 483 ps (run ``full-5``), which is still above the limit.

On full-4 DR10 was met in part. The padding brings every region's mean to within about 30 ps of the deepest one at the tree stage, and sign-off's ``clocks`` check passes the port registers' skew. The spread of single registers is larger, 467 to 580 ps at SS after routing, so the clock report's skew of 167 ps misses 80 ps.

On full-4 DR11 was not met. With the feed points of the worst bump offset, sign-off ``ir`` read 8.9% on VDD and 7.3% on VSS against 3%, above the review's estimate of 4 to 7%. The grid had not been sized for this offset. Twice as wide M9 straps took the drop only to 7.6% and 6.5% (``runs/ir-1.rst``), so the change must go below M9. The split of the drop by layer (``runs/ir-2.rst``) put half of it between the macros' pin bars and M8 and most of the rest in the mesh. A dense grid over each macro and four 2 µm M9 straps under each bump column read 2.20% on VDD and 2.06% on VSS in a trial on the routed database of ``full-4``, and were judged on the next full run.

After the redesign, DR9 and DR10 are met on the final database of ``full-6b`` (``runs/full-6.rst``): the clock report reads 324.0 ps of ``clk_core`` insertion and 74.9 ps of skew at SS, 263.3 and 67.0 ps at TT and 233.1 and 64.7 ps at FF. The trunk on M6 and M7 and the two buffer levels below every gate copy (``runs/cts-3.rst``) took the insertion from 580 to 327 ps after detailed routing, and the route ECO's clock balancing, which slows the buffers above the earliest registers by their LVT and RVT twins, took the skew from 89.6 to 74.9 ps. DR11 is met in a trial: the grid built on the routed database of ``full-4`` reads 2.20% on VDD and 2.06% on VSS (``runs/ir-2.rst``).

The release build ``full-6d`` (``runs/full-6.rst``) routes the block again in its route ECO, after the clock balancing and the repair, and passed the whole sign-off run. On its final database the clock report reads 328.2 ps of ``clk_core`` insertion and 78.8 ps of skew at SS, 264.7 and 68.2 ps at TT and 233.7 and 65.1 ps at FF, so DR9 and DR10 are met there too, with the skew 1.2 ps inside its limit. DR11 is met at sign-off: ``ir`` reads 2.23% on VDD and 2.04% on VSS, and a copy mirrored about x reads 2.09% and 2.13%.

Review of the 1.1 GHz grade
---------------------------

The plan for release 2.0, with its budgets at 909 ps, was read against the requirements by one reader for about ten minutes. Nothing was run for the review. The reader found the following, and found within limits at 909 ps the register-to-register estimate of about -77 ps before new stages, ``run_q`` to every gate enable (about +231 ps), the memory-gate enables, the reset ports, the memory reads at their 10% derate, the falling-edge flop's half cycle, the latency (at most 461 cycles against 520) and the cell count.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - serious
     - The static drop grows with power. Release 1.2's 2.18% at 106.3 mW becomes about 2.37% at 1.1 GHz with no added stage, 2.52% with 3,000 added flops and 2.59% at the 126.5 mW power goal, against the block's share of 2.5% of the 3% per rail. The plan compared it with 3%.
     - The block keeps its 2.5% share, set as a tighter ``ir`` limit in the configurations. The grid is strengthened, in the same change as the grid script's via fix, before the first full build, to read at most 2.5% at the goal's power.
     - sign-off ``ir`` at the worst bump offset and ``make ir-mirrored``, each at most 2.5%
   * - K2
     - minor
     - The plan gave ``run`` about 600 ps and ``adc_*`` about 540 ps, counting the capture clock's insertion, but the port delays count from the mean clock arrival of the port registers, so the budgets are 329 ps and 429 ps less setup and the register's offset.
     - The budgets restated from the mean arrival in the specification (Timing plan, Speed grades).
     - sign-off ``ports`` and ``slack`` at 909 ps
   * - K3
     - minor
     - Sign-off holds each port register within the larger of 5% of the period and 30 ps of the mean arrival, 45.5 ps at 909 ps against 50 ps at 1.0 GHz. The plan put the ``out_*`` registers on the earliest leaf, which that window punishes, and an early arrival also eats hold margin against the 0 ps minimum output delay.
     - Port registers placed near the mean arrival. The clock report prints each port register's offset against the window and fails outside it.
     - ``make clock-report`` at SS, TT and FF; sign-off ``clocks``

Review of the command-handshake repair and the split trunk
----------------------------------------------------------

The command handshake was changed so that the core answers every request and the register file refuses for reset only what it never sent, and a capture that has begun is abandoned at a stop of the stream. The trunk was changed to one middle buffer for each tap, tap buffers of at most six heads, and heads within 60 µm. One reader, who had no part in either change, worked cases through both from the specification, the interface specification and the changed scripts and RTL, for about half an hour. Nothing was run for the review. The reader found the rows below. Found within limits were the core-reset handshake (no command carried out twice or lost, no APB hang, the outcome equal to what the core did), the lead of the stream flag over the raw pairs, the consecutive pairs behind SNAP_DONE, the LVT middle buffers across corners (about 2 ps of change from SS to FF in the residual between inner and outer taps), the gated share and the SLVT share.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - serious
     - The register file raises the request at a ``pclk`` edge, and ``apb_presetn`` falls 0.3 ns later, before the next ``clk_core`` edge. The core's previous-request flop, newly on the APB reset, is forced to 1 at the edge at which the synchronized request rises, so the core never sees a rising request and the command is not carried out, where the interface says that it is carried out once.
     - The previous-request flop follows the request through the APB reset too. The acknowledge is still held at 0 by the reset, so a request that rose before the reset is taken once and never twice.
     - restart bench run ``apb_command``
   * - L2
     - minor
     - A capture is lost to a stream stop, and ``run`` falls within four cycles, so the snapshot's lost flag is frozen behind its gate. After ``run`` rises, a SNAP_ARM that the core takes in the first two cycles is aborted before its capture begins.
     - The lost flag aborts a capture only while the core's snapshot request stands, and a new request rises only when the unit is idle with the flag clear.
     - restart bench run ``snap_stop_arm``
   * - L3
     - minor
     - With ``rst_core_n`` falling within the synchronizer's resolving window of a ``pclk`` edge, the register file may first see the reset one edge later than the interface gave, and the release likewise, so the stated edges for an immediate refusal are not exact.
     - The interface states that each bound can move one edge later in that case. The outcome reported is still what the core did.
     - restart bench runs ``first_*`` at three release offsets
   * - L4
     - minor
     - The padding buffer's output net carries the head's long wire to its middle buffers at minimum width, while the tree stage estimates every clock net at the wide rule's resistance. A 60 µm line into five middle buffers reads 2.1 ps estimated and 8.8 ps at minimum width, so a padded head comes out later than the padding aimed for, as full-8's padded west heads did.
     - ``flow/post_cts.tcl`` gives each padding net the head's wide rule.
     - clock report on the routed database (``runs/full-9.rst``)
   * - L5
     - minor
     - The specification's clock budget rows still describe one middle buffer driving eight tap buffers.
     - The rows restated for four middle buffers and the tap buffers that the heads need.
     - the specification (Clocks and regional gates)

Layout faults of eco-2
----------------------

eco-2's GDS, the database that release 2.0 first read SIGNOFF PASS on, breaks two families of the kit's rules that sign-off's ``drc`` did not report. Its deck runs on a sample of the die's 10 µm windows, a fifth on each draw, and, as its rule lines read, its M1 to M3 spacing rules drop a marker that touches an edge of the other length class, so a tip facing a side is not reported in any window. P1 follows from ``flow/io.tcl`` and the ASAP7 design rule manual, and the layout that ``make die-rules-test`` draws repeats it. P2 follows from the kit's technology LEF and the manual, and ``make die-rules`` measures it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - ``flow/io.tcl`` drew the ``clk_core`` pin on M6 0.4 × 0.064 µm at (0, 52.560) µm. 64 nm is twice M6's minimum width, which M6.W.3 forbids (design rule manual, section 3.16); the sign-off draw of eco-2 did not cover that window, and ``--only drc --seed 2`` does.
     - The pin is 0.032 µm tall, the width of the M6 wire that leaves it on the same track.
     - ``make die-rules`` (W.3 on M4 to M7 over the whole die) and ``signoff run --only drc --seed 2`` on full-11
   * - P2
     - serious
     - The kit's technology LEF gives the router 18 nm from a tip narrower than 25 nm to other metal on M2 and M3 and no end-of-line rule on M1, where the manual asks 25 nm between an edge of at most 36 nm and a longer one (S.2) and 27 to 31 nm between two short edges (S.3 to S.5, section 3.12, table 3.12.1). Routed via pads and wire ends stood 18 to 24 nm from the sides of pins and wires.
     - ``flow/tech_lef.py`` writes a run-time copy of the technology LEF with ``SPACING 0.025 ENDOFLINE 0.037 WITHIN 0.0 ENDTOEND 0.031`` on M1, M2 and M3, which the flow reads from synthesis on. The router and both ECOs place V1 vias within the M1 pins of the cells (``flow/settings/route.mk``), since on full-11 every gap left on M1 lay at a V1 pad that jutted out of its pin. ``flow/die_rules.py`` measures every such gap over the whole die.
     - ``make die-rules`` on full-11 and full-12 (``runs/full-11.rst``, ``runs/full-12.rst``)

On full-11 (``runs/full-11.rst``) P1 is met: ``make die-rules`` finds no M4 to M7 shape of an even multiple of the minimum width, and the sign-off ``drc`` draw with ``--seed 2``, which holds the pin, passes. P2 was met there on M2 and M3 and not on M1, where 9,156 gaps lay at the pads of V1 vias on standard cells' pins. On full-12 (``runs/full-12.rst``), routed with vias inside the M1 pins, ``make die-rules`` judges no gap on M1 to M3 and no even width on M4 to M7, and the sign-off ``drc`` draw with ``--seed 2`` passes: P1 and P2 are met. 134 gaps on M1 touch only the kit's cells' own metal and are counted, not judged.
