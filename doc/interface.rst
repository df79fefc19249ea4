auckland-tic interface
======================

This is what is seen at the ports and registers of ``auckland_tic``. The block's function, formats and latency are in the specification (``doc/spec.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     -
     - west
     - 1.0 GHz core clock
   * - ``clk_adc``
     - in
     -
     - west
     - 1.0 GHz converter clock, mesochronous with ``clk_core``
   * - ``pclk``
     - in
     -
     - east
     - 100 MHz APB clock, asynchronous
   * - ``rst_core_n``
     - in
     - async
     - west
     - core reset, active low, held at least four ``clk_core`` cycles
   * - ``rst_adc_n``
     - in
     - async
     - west
     - converter-side reset, active low
   * - ``apb_presetn``
     - in
     - async
     - east
     - APB reset, active low
   * - ``adc_d0[9:0]``
     - in
     - ``clk_adc``
     - west
     - even (reference) sub-converter, two's complement, a sample every cycle
   * - ``adc_d1[9:0]``
     - in
     - ``clk_adc``
     - west
     - odd sub-converter, two's complement
   * - ``out_d0[11:0]``
     - out
     - ``clk_core``
     - east
     - corrected even sample, quarter LSB, the earlier of the pair
   * - ``out_d1[11:0]``
     - out
     - ``clk_core``
     - east
     - corrected odd sample, quarter LSB
   * - ``out_vld``
     - out
     - ``clk_core``
     - east
     - ``out_d0`` and ``out_d1`` hold a valid pair
   * - ``run``
     - in
     - ``clk_core``
     - east
     - acquisition running; low stops every region
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - ``pclk``
     - east
     - APB3 control
   * - ``apb_paddr[11:0]``
     - in
     - ``pclk``
     - east
     - byte address, word aligned
   * - ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - east
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - ``pclk``
     - east
     - read data
   * - ``apb_pready``
     - out
     - ``pclk``
     - east
     - transfer complete
   * - ``apb_pslverr``
     - out
     - ``pclk``
     - east
     - transfer refused
   * - ``scan_en``
     - in
     - test
     - east
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - test
     - east
     - holds the reset synchronizers released
   * - ``scan_in[15:0]``
     - in
     - test
     - east
     - chain inputs
   * - ``scan_out[15:0]``
     - out
     - test
     - east
     - chain outputs, tied low in the RTL until the chains are stitched

``scan_en`` and ``test_mode`` must be 0 in functional operation.

Streams
-------

The converter side presents a pair at every ``clk_adc`` rising edge, with no valid signal. The output side presents a pair with ``out_vld`` in every cycle once the pipeline has filled, one pair per ``clk_core`` cycle (two samples per cycle). The acquisition block has no back-pressure. ``out_vld`` is low during the first transform frame after each start, while ``run`` is low, and for frames weighted by a set that the host has not loaded since core reset.

APB transfers
-------------

The APB is APB3. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are registered, so every transfer has one wait state and completes in the second cycle of its access phase, unless stated below. Unmapped addresses, the write-only registers and EQ_COEF entries above (``EQ_TAPS``-1)/2 read 0. Writes to unmapped addresses, those EQ_COEF entries included, are ignored without an error. Writes to read-only registers are ignored without an error, and unused bits read 0. While ``apb_presetn`` is low ``apb_pready`` is low and no transfer is taken.

Commands (a write to APPLY, SNAP_ARM, MEM_COMMAND, or a write to STATUS) cross into the core by a four-phase handshake. Such a transfer waits with ``apb_pready`` low until the core has accepted or refused the command, which takes a few ``pclk`` cycles, and completes with ``apb_pslverr`` high if the core refused it. A command transfer that starts while the previous handshake is still returning to idle also waits for it. The command then goes on in the core without holding the APB, and STATUS shows its progress. A command that the register file sees while the core is in reset completes at once with ``apb_pslverr`` (Resets). Register writes that are not commands never wait and never fail.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5449_0701 for 7 taps
     - [31:16] 0x5449, [15:8] ``EQ_TAPS``, [7:0] version 1
   * - 0x004
     - CONTROL
     - RW
     - 0
     - [2:0] SET, the coefficient set that the next apply selects
   * - 0x008
     - STATUS
     - RO, command on write
     - see below
     - see below
   * - 0x00C
     - OFFSET0
     - RW
     - 0
     - [11:0] offset of sub-converter 0, signed, quarter LSB
   * - 0x010
     - OFFSET1
     - RW
     - 0
     - [11:0] offset of sub-converter 1
   * - 0x014
     - APPLY
     - WO, command
     -
     - any value: apply the values that OFFSET0, OFFSET1, EQ_COEF and CONTROL.SET hold at this write, and mark that set loaded
   * - 0x018
     - SNAP_ARM
     - WO, command
     -
     - any value: arm a snapshot capture
   * - 0x020 + 4j
     - EQ_COEF[j]
     - RW
     - 0x4000 for the centre tap, else 0
     - [15:0] coefficient c(j), Q1.14 signed, j = 0 to (``EQ_TAPS``-1)/2, the last being the centre tap
   * - 0x040
     - MEM_SELECT
     - RW
     - 0
     - [3:0] memory: 0 to 7 coefficient set, 8 snapshot of sub-converter 0, 9 snapshot of sub-converter 1
   * - 0x044
     - MEM_ADDRESS
     - RW
     - 0
     - [7:0] word address (0 to 127 for a set, 0 to 255 for a snapshot)
   * - 0x048
     - MEM_WDATA_LO
     - RW
     - 0
     - word bits 31:0
   * - 0x04C
     - MEM_WDATA_HI
     - RW
     - 0
     - word bits 63:32
   * - 0x050
     - MEM_RDATA_LO
     - RO
     - 0
     - bits 31:0 of the word that the last completed read returned
   * - 0x054
     - MEM_RDATA_HI
     - RO
     - 0
     - bits 63:32 of that word
   * - 0x058
     - MEM_COMMAND
     - WO, command
     -
     - [0] 0 reads, 1 writes the selected memory at MEM_ADDRESS

STATUS fields. Sticky bits are set by the core and cleared by writing 1 to them (a command). The other single bits follow the core's state through synchronizers, a few ``pclk`` cycles late. ACTIVE_SET and LOADED cross as one word that the core holds for a four-phase handshake of its own, and the register file takes the word whole. Every bit reads 0 after core reset, except PHASE_FALLING, which core reset does not change, and the three fields below. After a core reset ACTIVE_SET and LOADED are sent again. Until the register file holds the new word, at most twelve ``pclk`` cycles after ``rst_core_n`` falls, they can read their old value, and after the release APPLY_PENDING reads 1 until then.

A read at the moment of a set switch or an apply returns either the old word or the new one, never a mix of the two (a switch from set 3 to set 4 reads 3 or 4). The register file takes the new word at the third or fourth rising edge of ``pclk`` after the change in the core. A read whose data is registered more than four ``pclk`` cycles after the change therefore returns the new word, and an earlier one may still return the old word. Each word keeps the handshake busy for about seven ``pclk`` cycles, and a change in that time is sent when it is idle again, so it can be seen up to eleven ``pclk`` cycles late. Set switches are at least a frame (128 ``clk_core`` cycles) apart, so this happens only when an apply comes just after a switch. APPLY_PENDING falls only once the register file holds the applied set in ACTIVE_SET, so a read that returns APPLY_PENDING at 0 also returns the set in use. The core decides an apply on its own switch state, which clears a few ``pclk`` cycles before APPLY_PENDING does.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Kind
     - Meaning
   * - 0
     - FIFO_OVERFLOW
     - sticky
     - an intake FIFO was full after the start; the stream restarted
   * - 1
     - FIFO_UNDERFLOW
     - sticky
     - an intake FIFO was empty after the start; the stream restarted
   * - 2
     - CMD_ERROR
     - sticky
     - a command was refused
   * - 3
     - SNAP_DONE
     - sticky
     - a capture completed
   * - 4
     - SNAP_ABORTED
     - sticky
     - a capture was abandoned, at a fall of ``run`` or at a stop of the stream after it began
   * - 5
     - SNAP_BUSY
     - state
     - a capture is armed or in progress
   * - 6
     - MEM_BUSY
     - state
     - an accepted memory command has not completed
   * - 7
     - APPLY_PENDING
     - state
     - an apply has not yet been taken over, or the correction unit does not yet use the applied set
   * - 8
     - CORE_RESET
     - state
     - the core is in reset
   * - 11:9
     - ACTIVE_SET
     - state
     - the set in use by the correction unit
   * - 19:12
     - LOADED
     - state
     - one bit a set, set by an apply of that set, cleared by core reset
   * - 20
     - PHASE_FALLING
     - state
     - the intake start is timed from the falling edge of ``clk_core``
   * - 21
     - STREAMING
     - state
     - the intake has started and is reading
   * - 22
     - OUT_SATURATED
     - sticky
     - a pair presented with ``out_vld`` high had a sample saturated by its rounder

Output saturation
-----------------

OUT_SATURATED is set by a pair presented with ``out_vld`` high in which ``out_d0`` or ``out_d1`` was saturated by its rounder, that is, where the rounded value lay above 2047 or below -2048 and the port shows 0x7ff or 0x800 in its place. Either lane sets it, and both lanes in one cycle set it once. A sample that rounds to exactly 0x7ff or 0x800 does not set it, and neither does a saturated sample in a cycle with ``out_vld`` low, such as one of the first frame after a start. The pair presented at the edge at which ``run_q`` falls still has ``out_vld`` high for that cycle and sets the bit if it was saturated. While the ``out`` region is stopped the port keeps showing that pair with ``out_vld`` low, which sets nothing.

The bit is set in the core at the second rising edge of ``clk_core`` after the edge that presents the pair. It crosses to ``pclk`` through a two-flop synchronizer, as the other sticky bits do. A read's data is registered at the first rising edge of ``pclk`` at which ``apb_psel`` and ``apb_penable`` are both high, so a read registered at the fourth rising edge of ``pclk`` after the core sets the bit, or later, returns 1, and one registered at the third may return either value.

Writing STATUS with bit 22 set clears the bit. The write is a command, and the core clears the bit at the same ``clk_core`` edge at which it raises its acknowledge. The acknowledge then passes its own synchronizer and the register file completes the transfer, so the cleared bit has reached the register file's synchronizer output before the next transfer can register its data. A read that starts after the write has completed therefore returns 0 unless a saturated pair has set the bit again. A saturation whose set reaches the core in the cycle in which the clear is taken leaves the bit set.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - OUT_SATURATED
   * - ``rst_core_n``
     - Cleared in the core at the second rising edge of ``clk_core`` after ``rst_core_n`` falls, and held at 0 until the first saturated pair after the release, which comes no sooner than the first valid frame (pair 96 after the stream starts). The ``pclk`` side follows through the synchronizer, as for a set, so a read registered at the fourth rising edge of ``pclk`` after the core clears the bit, or later, returns 0, and one registered at the third may return either value. A read in the first ``pclk`` cycle after the release therefore returns 0 whenever ``rst_core_n`` was low for at least three ``pclk`` cycles and two ``clk_core`` cycles (32 ns). After a shorter reset, such as the shortest allowed one of four ``clk_core`` cycles, that read can still return the value from before the reset.
   * - ``rst_adc_n``
     - Unchanged. The stream restarts, and its first frame is not valid, so saturated samples in it set nothing.
   * - ``apb_presetn``
     - Unchanged in the core, and the synchronizer has no reset. A read in the first ``pclk`` cycle after the release waits until the register file's own reset synchronizer has released, two rising edges of ``pclk`` later, and returns the core's bit as the synchronizer took it two rising edges of ``pclk`` before the read's data is registered.

Commands and their outcomes
---------------------------

The core decides each command when it sees the request, in this order. The first rule that applies decides it, and a refused command changes nothing but CMD_ERROR.

.. list-table::
   :header-rows: 1

   * - Command
     - Refused when
     - Accepted
   * - any
     - the core is in reset (CMD_ERROR is not set, since the reset clears it)
     -
   * - APPLY
     - ``run_q`` is 1 and APPLY_PENDING is 1; or MEM_BUSY is 1
     - LOADED[SET] is set at once. While the intake streams, offsets, equalizer coefficients and set take effect from its next frame start, within 128 cycles, and exactly the two transform frames that begin there and after it are not valid. While the intake does not stream they take effect at once and no frame is lost. ACTIVE_SET shows the set, and APPLY_PENDING falls, when the first frame of the next stream reaches the correction unit, and until then a further apply with ``run`` high is refused. While ``run`` is low an apply is never refused for a pending switch, and the last apply wins.
   * - SNAP_ARM
     - ``run_q`` is 0, SNAP_BUSY is 1, or a snapshot memory command is busy
     - SNAP_BUSY is set. The capture starts at the intake's next frame start.
   * - MEM_COMMAND
     - ``run_q`` is 0; MEM_BUSY is 1; MEM_SELECT above 9; an address above 127 for a set; a set equal to ACTIVE_SET, to the applied set, or to a set used by any of the four latest intake frames (after a switch the previous set is refused until the third intake frame start after the takeover); a snapshot while SNAP_BUSY
     - MEM_BUSY is set until the access completes. A read's word appears in MEM_RDATA_LO and MEM_RDATA_HI when MEM_BUSY falls. A write stores all 64 bits, also in a snapshot memory.
   * - write to STATUS
     - never, outside reset
     - the sticky bits written with 1 are cleared

Where requests meet
-------------------

- A memory command to the active set, or to the pending set, is refused with ``apb_pslverr``. Idle sets can be written and read while data streams, with no effect on the output.
- A command that the core accepts while ``run_q`` is 1 is held in the ungated control until the region's access logic acknowledges it. If ``run`` falls first, the access is carried out after ``run`` rises again, and MEM_BUSY stays 1 meanwhile. It is never lost or repeated. A command that reaches the core in the cycle in which ``run_q`` falls is refused.
- An apply while a switch is pending and ``run`` is high is refused. While ``run`` is low an apply is accepted at once and replaces any earlier one. The control takes it over at the intake's next frame start, since the intake is never stopped, and the correction unit uses it from the first frames that reach it after ``run`` rises.
- A snapshot arm during a capture is refused. A fall of ``run`` while a capture is armed or in progress abandons it, clears SNAP_BUSY and sets SNAP_ABORTED. So does a stop of the intake's stream once the capture has begun (a reset of either fast domain, a FIFO overflow or underflow), since the rest of the capture would not follow on from its first pairs. SNAP_DONE therefore always stands for 1,536 consecutive pairs. A capture armed while the stream is stopped, or armed and waiting for its frame start when the stream stops, starts at the first frame start of the next stream. The host arms an abandoned capture again.
- Two commands never overlap, because a command transfer waits for the previous handshake to return to idle.
- A status-clear write and a sticky event in the same core cycle leave the bit set.

Resets
------

No port accepts a transfer while the logic behind it is in reset. While ``apb_presetn`` is low the APB takes no transfer. Register writes that are not commands reach the ``pclk`` side during a core reset too. The outcome of a command against ``rst_core_n`` is always what the core did, a command is carried out at most once, and no later command is affected.

- The register file passes a command to the core at the rising edge of ``pclk`` that samples its first access cycle, or at a later one if the previous handshake is still returning to idle. If it sees the core in reset at that edge, the command completes at the next edge with ``apb_pslverr`` and never reaches the core. The register file sees the reset through a synchronizer and one more flop, so a command is refused at the second and every later rising edge of ``pclk`` after ``rst_core_n`` falls, up to and including the third rising edge after it rises. A command whose first access cycle is sampled by one of the first three edges after the release is therefore refused, and at the first edge after the fall the command still goes to the core. Where the fall or the release lies within the synchronizer's resolving window of an edge, that bound can move one edge later.
- A command passed to the core waits for the core's answer, whatever the reset does meanwhile. The core answers every request once. A request that it takes while in reset is refused, changes nothing and completes with ``apb_pslverr``. One that it takes outside reset is decided as in Commands and their outcomes. The request reaches the core two to three ``clk_core`` cycles after it is raised, so a reset that falls in a command's setup or first access cycle can refuse it or, when it is short and ends first, let it be carried out.
- The core takes a request at the third rising edge of ``clk_core`` after the register file raises it, and it is in reset from the first rising edge of ``clk_core`` after ``rst_core_n`` falls until the third after it rises. A reset that falls after the core has taken a command finds it accepted. Such a command completes without ``apb_pslverr``, also when the reset falls in the last cycles of its transfer, and the reset then acts on it as on any accepted command. LOADED and SNAP_BUSY are cleared, and a memory access whose MEM_BUSY had not yet fallen may or may not have reached the memory. The coefficient sets have to be applied again after every core reset, so nothing depends on such a write.

A command in flight when ``apb_presetn`` is asserted has been seen by the core, because the request is held for at least one ``pclk`` cycle, so the core carries it out once, and the host reads the outcome in STATUS. The command handshake takes ``apb_presetn`` alone on both sides, and the request and acknowledge are both 0 after an APB reset.

The handshake that carries ACTIVE_SET and LOADED takes ``apb_presetn`` alone, on both sides, so a core reset never changes the word while the register file may be taking it. After an APB reset the two fields read 0 and APPLY_PENDING reads 1 until the core has sent the word again, within five ``pclk`` cycles of the release.

The effect of each reset alone on the data path is in the specification.

Boot sequence
-------------

1. Release ``apb_presetn``, then ``rst_core_n`` (held at least four ``clk_core`` cycles), then ``rst_adc_n``, at least 300 ``clk_core`` cycles after ``apb_presetn``. ``run`` may be low or high.
2. With ``run`` high, write an idle set (any set other than 0) word by word with MEM_COMMAND, polling MEM_BUSY.
3. Write OFFSET0, OFFSET1, the EQ_COEF registers and CONTROL.SET, then APPLY.
4. ``out_vld`` rises at the fixed latency once frames weighted by the loaded set reach the output. Until the first apply after core reset no frame is valid, since set 0 is in use and not loaded.

To compute coefficients the host arms a snapshot, waits for SNAP_DONE, reads both snapshot memories, computes the offsets and a set from them, writes the set into an idle set and applies it.
