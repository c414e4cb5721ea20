Windflower-ANC interface
========================

Besides its clocks and resets, the block ``windflower_anc`` has a sample
interface, a bus slave and test pins. The decimators deliver 16-bit samples with one-cycle valid strobes on
``clk_core`` and take back the speaker sample and the cancelled mic sample.
Software reaches the registers through a 32-bit AHB-Lite slave on ``hclk``,
which is asynchronous to the core. The test pins carry scan and memory BIST.
This document gives what can be observed at these ports. The frame
algorithm, the schedule inside a frame and the exact frame start rules are in
the Windflower-ANC specification.

Ports
-----

Delays are external delays against the port's clock. Outputs are driven from
registers.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 12 42

   * - Port
     - Dir
     - Width
     - Clock
     - Delay
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     -
     - Core clock, 140 MHz (7.142 ns).
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     -
     - Core reset, active low. Asserted asynchronously, released through a
       two-flop synchronizer on ``clk_core``.
   * - ``smp_ref0_data``, ``smp_ref1_data``, ``smp_err_data``,
       ``smp_fwd_data``, ``smp_mic_data``
     - in
     - 16 each
     - ``clk_core``
     - input 3.2 ns
     - Samples, Q1.15 two's complement. A word is taken in the cycle in
       which its valid is high. Read as 0 while ``test_mode`` is high.
   * - ``smp_ref0_valid``, ``smp_ref1_valid``, ``smp_err_valid``,
       ``smp_fwd_valid``, ``smp_mic_valid``
     - in
     - 1 each
     - ``clk_core``
     - input 3.2 ns
     - Strobes. Every cycle with a valid high counts as one strobe, so a
       valid held high for two cycles is a doubled strobe. Read as 0 while
       ``test_mode`` is high.
   * - ``smp_spk_data``
     - out
     - 16
     - ``clk_core``
     - output 3.2 ns
     - Speaker sample, held until the next ``smp_spk_valid``. Zero after the
       core reset.
   * - ``smp_spk_valid``
     - out
     - 1
     - ``clk_core``
     - output 3.2 ns
     - High for one cycle in every frame, at the fixed latency after the
       frame start.
   * - ``smp_fbc_data``
     - out
     - 16
     - ``clk_core``
     - output 3.2 ns
     - Cancelled mic sample, held until the next ``smp_fbc_valid``. Zero after
       the core reset.
   * - ``smp_fbc_valid``
     - out
     - 1
     - ``clk_core``
     - output 3.2 ns
     - High for one cycle in every mic frame.
   * - ``hclk``
     - in
     - 1
     -
     -
     - Bus clock, 50 MHz (20 ns), asynchronous to ``clk_core``.
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - input 9 ns
     - Bus reset, active low. The fabric releases it in step with ``hclk``.
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - ``hclk``
     - input 9 ns
     - AHB-Lite slave inputs.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - 1, 1, 32
     - ``hclk``
     - output 10 ns
     - AHB-Lite slave outputs. ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0
       while ``hresetn`` is low.
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 selects the scan clocks for every group and puts the SRAM wrappers
       in bypass. 0 in the functional and BIST modes.
   * - ``test_se``
     - in
     - 1
     - ``clk_scan5``
     - input 16 ns
     - Scan enable. Held at 1 in shift mode and at 0 in the functional and
       BIST modes. Timed in capture mode.
   * - ``test_si[15:0]``
     - in
     - 16
     - ``clk_scan5``
     - input 16 ns
     - Scan inputs of the 16 chains.
   * - ``test_so[15:0]``
     - out
     - 16
     - ``clk_scan0``
     - output 16 ns
     - Scan outputs. Tied to 0 in the RTL and connected when the chains are
       stitched.
   * - ``clk_scan0`` to ``clk_scan5``
     - in
     - 1 each
     -
     -
     - Scan clocks of groups G0 to G5, 25 MHz (40 ns).
   * - ``test_bist_start``
     - in
     - 1
     - asynchronous
     -
     - BIST start. The level is synchronized into ``clk_core``, and its
       rising edge starts BIST. It must stay high and low for at least 3
       ``clk_core`` cycles each. It is ignored while the core is in reset,
       and a pin that is already high when the reset ends does not start a
       run. An edge starts a run only if the pin was low at the fifth
       ``clk_core`` edge after ``rst_core_n`` rises, or at a later edge
       before the pin rises. In test mode the controller runs on
       ``clk_scan5``, so a run needs ``test_mode`` at 0.
   * - ``test_bist_done``
     - out
     - 1
     - ``clk_core``
     -
     - High from the end of a BIST run until the next run is granted or
       the core is reset.
   * - ``test_bist_fail``
     - out
     - 1
     - ``clk_core``
     -
     - 1 when any macro failed in the last run. Valid while
       ``test_bist_done`` is high, 0 otherwise.

The test ports are timed only in the scan modes, where every input is timed
against ``clk_scan5`` and every output against ``clk_scan0`` at the pins. In
the functional and BIST modes ``test_bist_start`` is asynchronous and
``test_bist_done`` and ``test_bist_fail`` are static levels for the tester.

Sample ports
------------

Each 384 kHz frame needs one strobe on each of ``smp_ref0_valid``,
``smp_ref1_valid``, ``smp_err_valid`` and ``smp_fwd_valid``. The frame starts
in the cycle after the last of the four. The mic strobe comes every eighth
frame and is held until a frame start takes it, which makes that frame a mic
frame. The bounds on the strobe spread, the time-out, and what late, missing
and doubled strobes and an overrun do are given in the specification
(section Frame start and strobes).

Every frame start produces exactly one ``smp_spk_valid``, at the same latency
after the start for every kind of frame, including the bypass frames that run
while the memories are cleared or under BIST. A strobe set that is discarded
as an overrun produces none. Every mic frame produces one ``smp_fbc_valid``
inside that frame, at a fixed offset from its start. Both cycles are given in
the specification (section Frame schedule). With ``FBC_EN`` at 0, or in a bypass
frame, ``smp_fbc_data`` is the mic sample unchanged.

Strobes sampled while the core is in reset, including the cycles in which the
reset synchronizer still holds it, are ignored.

Bus slave
---------

The slave decodes ``ahb_haddr[11:0]`` and takes a transfer when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are 1 (NONSEQ or SEQ). IDLE and BUSY
transfers get a zero-wait OKAY. Only word transfers are supported.

* Every OKAY transfer completes with zero wait states. Writes take effect at
  the end of the data phase, and reads return the register value in the data
  phase.
* The ERROR response takes two cycles, ``ahb_hreadyout`` low with
  ``ahb_hresp`` high, then both high. ``ahb_hresp`` is 1 only in these two
  cycles. A write that gets ERROR changes nothing.
* ERROR is given for an address not in the register map, for
  ``ahb_hsize`` other than word (``3'b010``), for ``ahb_haddr[1:0]`` other than
  0, for a write to a read-only register, and for a write to ``RB_SEL`` or
  ``BIST_CTRL`` while the core is in reset. The check against the core's
  reset is made in the address phase.
* A master may start a transfer on the first ``hclk`` edge after
  ``hresetn`` rises, and it is carried out.
* ``ahb_hrdata`` is 0 outside the data phase of an OKAY read.

Registers
---------

Reserved bits read as 0 and writes to them are ignored. Settings are held in
``hclk`` registers, so they read back at once after a write, and they keep
their values through a core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 14 54

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5746_4131
     - Block identifier.
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - Filter and adaptation enables (below).
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - Core state and sticky events (below).
   * - 0x010
     - ``MU_C``
     - RW
     - 0
     - Step size of the control filters. [15:0] mantissa, [19:16] shift.
   * - 0x014
     - ``MU_S``
     - RW
     - 0
     - Step size of the secondary-path model, same fields.
   * - 0x018
     - ``MU_B``
     - RW
     - 0
     - Step size of the feedback canceller, same fields.
   * - 0x01C
     - ``MU_P``
     - RW
     - 0
     - Step size of the prefilter, same fields.
   * - 0x020
     - ``NOISE``
     - RW
     - 0xF
     - [3:0] noise shift. The level is ``lfsr16 >>> shift``.
   * - 0x030
     - ``TAPEN_C0``
     - RW
     - 0xFFFF_FFFF
     - Bit t enables taps 8t to 8t+7 of ``w0``.
   * - 0x034
     - ``TAPEN_C1``
     - RW
     - 0xFFFF_FFFF
     - Bit t enables taps 8t to 8t+7 of ``w1``.
   * - 0x038
     - ``TAPEN_S``
     - RW
     - 0xFFFF
     - [15:0], bit t enables taps 8t to 8t+7 of ``s``.
   * - 0x03C
     - ``TAPEN_B``
     - RW
     - 0xFFFF
     - [15:0], bit t enables taps 8t to 8t+7 of ``b``.
   * - 0x040
     - ``TAPEN_P``
     - RW
     - 0xFFFF
     - [15:0], bit i-1 enables prefilter tap a\ :sub:`i`.
   * - 0x050
     - ``RB_SEL``
     - RW
     - 0
     - [2:0] filter, [15:8] tap. A write requests a readback.
   * - 0x054
     - ``RB_DATA``
     - RO
     - 0
     - Read-back word, [31:24] gain and [23:0] coefficient.
   * - 0x060
     - ``BIST_CTRL``
     - WO
     - 0
     - [0] ``START``. Writing 1 requests a BIST run, and writing 0 does
       nothing. Reads return 0 with OKAY.
   * - 0x064
     - ``BIST_RESULT``
     - RO
     - 0
     - [14:0] fail flag per macro, [16] ``DONE``.

``CTRL`` fields:

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Bit
     - Name
     - When 1
   * - 0
     - ``ANC_EN``
     - The anti-noise ``y`` is subtracted from the forward path. At 0 the
       control filters still run but neither act nor adapt.
   * - 1
     - ``ADAPT_C``
     - The control filters ``w0`` and ``w1`` adapt (also needs ``ANC_EN``).
       From release 1.3 the frame after one that reused its error sample
       does not adapt them, whatever this bit holds.
   * - 2
     - ``ADAPT_S``
     - The secondary-path model ``s`` adapts. From release 1.3 the frame
       after one that reused its error sample does not adapt it.
   * - 3
     - ``FBC_EN``
     - The canceller output is subtracted from the mic sample.
   * - 4
     - ``ADAPT_B``
     - The canceller ``b`` adapts (also needs ``FBC_EN``).
   * - 5
     - ``ADAPT_P``
     - The prefilter ``a`` adapts.
   * - 6
     - ``NOISE_EN``
     - The LFSR noise ``v`` is added to the speaker sample and drives the
       model's adaptation.

``STATUS`` fields:

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 64

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - ``CLEAR_DONE``
     - RO
     - The memory clear after the last core reset or BIST run has finished.
       0 during the core reset, BIST and the clear.
   * - 1
     - ``BIST_BUSY``
     - RO
     - A BIST run is requested or running. It reads 1 from the first read
       after an accepted ``START`` write until the March test ends. Until the
       core reports the run as started, ``BIST_DONE``, ``BIST_FAIL`` and
       ``BIST_RESULT`` read as cleared. A start that the core reset drops
       reads 0.
   * - 2
     - ``BIST_DONE``
     - RO
     - The last BIST run has ended, and ``BIST_FAIL`` and the flags of
       ``BIST_RESULT`` hold its result. The bus side takes the result once,
       as the done level arrives, so this bit reads 1 a few ``hclk`` cycles
       after ``test_bist_done`` rises, never before the result, and never
       together with ``BIST_BUSY``. Cleared by the next ``START`` write or
       pin start and by the core reset. Same as ``BIST_RESULT.DONE``.
   * - 3
     - ``BIST_FAIL``
     - RO
     - OR of the fail flags in ``BIST_RESULT``, valid with ``BIST_DONE``.
   * - 4
     - ``RB_READY``
     - RO
     - ``RB_DATA`` holds the word for the last written ``RB_SEL``. It reads
       0 from a core reset until ``RB_SEL`` is written again, while
       ``RB_DATA`` keeps its word.
   * - 8
     - ``DOUBLE``
     - W1C
     - A strobe came twice for one frame, or the mic strobe came twice
       before a frame took it.
   * - 9
     - ``MISSING``
     - W1C
     - A frame started on the time-out with at least one strobe missing.
       From release 1.3, when the error strobe was among them, the next
       frame holds ``w0``, ``w1`` and ``s`` (specification, section Reused
       error sample). ``CTRL`` still reads back as written.
   * - 10
     - ``OVERRUN``
     - W1C
     - A strobe set was discarded because the previous frame was still busy.

Writing 1 to bit 8, 9 or 10 clears it. Other bits of a write to ``STATUS``
are ignored and the write gets OKAY. The sticky bits are held on the
``hclk`` side, so a core reset leaves them alone and ``hresetn`` clears them.
An event sets its bit within 300 ns. Events that arrive while an earlier one
of the same kind is still crossing to the bus side are merged with it. Events
in flight when ``hresetn`` falls, during the bus reset and in the 2
``clk_core`` cycles after it may be lost.

Step sizes. A step register holds an unsigned mantissa and a shift and
means ``mant * 2^-(16+shift)``. For example 0x4_8000 is 2^-5. A zero mantissa
stops the filter's adaptation. The arithmetic that uses it is given in the
specification (section Number formats).

``BIST_RESULT``. Bit 3j is the coefficient bank of lane j, bit 3j+1 its
reference bank and bit 3j+2 its filtered bank. At four lanes bits 12 to 14
read 0. The flags and ``DONE`` are cleared at the start of a run and by the
core reset, and are held from the end of a run until the next start.

Readback
~~~~~~~~

Software writes ``RB_SEL`` with the filter and tap, polls ``STATUS.RB_READY``
and reads ``RB_DATA``. For example, to read tap 200 of ``w1``, write
0x0000_C801 to 0x050, wait for bit 4 of 0x008, then read 0x054.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Code
     - Filter
     - Tap field
   * - 0
     - ``w0``
     - tap 0 to 255
   * - 1
     - ``w1``
     - tap 0 to 255
   * - 2
     - ``s``
     - tap modulo 128
   * - 3
     - ``b``
     - tap modulo 128, gain byte is the proportionate gain
   * - 4
     - ``a``
     - tap t modulo 16 reads a\ :sub:`t+1`
   * - 5 to 7
     - reserved
     - read as code 4

The word is the tap's coefficient and gain byte as stored. A tap that is
disabled in its ``TAPEN`` register reads back like any other. The core serves
the request in its first idle cycle, with no frame, clear, BIST run or frame
start in it, and has the word 4 cycles after the read. Outside BIST and the
memory clear, ``RB_READY`` therefore rises within 2.6 us (one frame period)
after the data phase of the ``RB_SEL`` write. During BIST and the memory
clear the request waits until the clear has finished.

BIST from the bus
~~~~~~~~~~~~~~~~~

Software writes 1 to ``BIST_CTRL``, polls ``STATUS.BIST_DONE`` and reads
``BIST_RESULT``. The run and the clear that follows take the time given in the
specification (section Memory BIST), and the filters start again from the
cleared state when ``CLEAR_DONE`` returns to 1.

Resets at the ports
-------------------

``rst_core_n`` and ``hresetn`` can be asserted alone or together, in any
order, and both clocks must run while either is low. What each one resets,
and its minimum length, is given in the specification (section Resets). At
the ports this means:

* While the core is in reset, strobes are ignored, ``smp_spk_valid``,
  ``smp_fbc_valid``, ``test_bist_done`` and ``test_bist_fail`` are 0, and
  writes to ``RB_SEL`` and ``BIST_CTRL`` get ERROR once the ``hclk`` side
  sees the reset (specification, section Resets). Every other register
  access behaves as usual. The core state bits of ``STATUS`` and
  ``BIST_RESULT`` read 0.
* After the core reset, the current settings are sent to the core again, so
  the core uses the register values that software reads back.
* While ``hresetn`` is low the core keeps running frames. After it, every
  register holds its reset value, and the core takes these values at a frame
  start in the same way as a written setting. The exceptions are bits 0 to 3
  of ``STATUS`` and ``BIST_RESULT``. ``CLEAR_DONE`` and ``BIST_BUSY`` follow
  the core across the bus reset. ``BIST_DONE``, ``BIST_FAIL`` and the flags are
  taken again on the first ``hclk`` edge after ``hresetn`` rises, so a read
  from that edge on shows the result of a BIST run that continued or ended
  across the bus reset.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource. "Free" means either outcome is correct, and the testbench must
accept both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - AHB write of a setting against a frame start
     - A write whose data phase ends at least 64 ``clk_core`` cycles before a
       frame start is in effect for that frame. Inside the 64 cycles the order
       is free, so the setting applies to this frame or the next. Fields
       written by one AHB write always take effect together. Two writes to
       different registers can take effect in different frames unless the
       first ends 64 cycles before the frame start. A later write never takes
       effect before an earlier one.
   * - Readback against a pass
     - The coefficient bank is read for a readback only between frames, after
       the busy window. ``RB_DATA`` is the word as left by the last frame
       whose busy window ended before the read, never a word in the middle of
       its update. Which of the frames between the ``RB_SEL`` write and
       ``RB_READY`` that is, is free.
   * - ``RB_SEL`` written again before ``RB_READY``
     - The last write wins. ``RB_READY`` stays 0 until ``RB_DATA`` holds the
       word of the last written selection, and words for earlier selections
       are never shown with ``RB_READY`` at 1. The bound is 5.2 us (two frame
       periods) after the last write.
   * - Read of ``RB_DATA`` while ``RB_READY`` is 0
     - OKAY. The value is not specified.
   * - BIST start against a frame
     - BIST is granted only in an idle cycle of the sequencer in which no
       frame starts. A frame that has started, or starts in the same cycle as
       the grant would, runs to the end of its busy window first. From the
       grant until the clear after BIST has finished every frame is a bypass
       frame. A readback that is already waiting is served first and delays
       the grant by 5 cycles. A ``START`` or ``RB_SEL`` write reaches the
       core within 100 ns of the end of its data phase (for ``RB_SEL``, of
       the answer to the readback before it). The grant comes at most one
       frame period after the request reaches the core.
   * - BIST start while BIST runs or while the memory clear runs
     - A start while ``BIST_BUSY`` is 1 is ignored (OKAY). A start during
       the clear waits until the clear has finished.
   * - ``test_bist_start`` edge and ``BIST_CTRL`` write together
     - One BIST run.
   * - Two strobes in one cycle
     - Strobes of different inputs in one cycle are all taken, in no order.
       A 384 kHz strobe in the cycle in which a frame starts belongs to the
       next frame. A mic strobe before the frame start cycle is taken
       by that frame if the mic spacing rule allows. A mic strobe in the
       frame start cycle waits for the next frame.
   * - ``hresetn`` during an AHB transfer
     - The transfer is abandoned and a write in its data phase is not done.
       A readback in flight is dropped, and ``RB_READY`` and ``RB_DATA``
       read 0 afterwards. A BIST run continues, and so does a start that
       waits for its grant, with ``BIST_BUSY`` at 1 from the first edge
       after the release. A ``START`` written less than 100 ns before
       ``hresetn`` falls may be dropped or carried out. If it is carried
       out, reads can show ``BIST_BUSY`` 0 and the last run's result until
       the core's busy level has crossed, about 170 ns after the write. A
       setting written less than 64 ``clk_core`` cycles before ``hresetn``
       falls may never take effect.
   * - ``rst_core_n`` during a frame or a transfer between the clocks
     - The frame is abandoned without a speaker sample. A readback or BIST
       request in flight is dropped, so ``RB_READY`` stays 0 until
       ``RB_SEL`` is written again. A running BIST stops and its result is
       lost. A settings transfer in flight is replaced by the full set that
       is sent again after the reset.
   * - ``RB_SEL`` or ``BIST_CTRL`` write close to an edge of ``rst_core_n``
     - A write whose address phase comes while the ``hclk`` side sees the
       core in reset gets ERROR. The ``hclk`` side sees the core reset from
       the second or third ``hclk`` edge after ``rst_core_n`` falls, and a
       write before that gets OKAY with the request dropped. Near each edge
       there is one ``hclk`` edge, given in the specification (section
       Resets), at which the outcome is free. After the falling edge it is
       ERROR or OKAY with the request dropped, and after the release ERROR
       or OKAY with the request carried out.
   * - W1C write against a new event in the same cycle
     - The event wins and the bit stays 1. Events of different kinds in one
       cycle set all their bits.
   * - Read of ``STATUS`` against a change of a bit
     - The read returns the value before or after the change (free).
   * - Setting written while the core is in reset
     - OKAY. It is sent to the core after the reset and applied at a frame
       start like any other write.
