Mutants and the bench
=====================

The first mutant run on the passing bench (``build/signoff_mut1``) caught 24 of 30
mutants over all modules (80%, bar 85%) and met the control-logic bar. The survivors
showed where the bench looked too little:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why it survived
     - Check added
   * - ``u_ahb_slave.write_q`` stuck in the read strobe
     - nothing compared ``ahb_hrdata`` outside read data phases
     - ``ahb_hrdata`` is 0 in every cycle that is not an OKAY read data phase, in every run
   * - ``u_lane_sum`` pair sum, bit 6 inverted
     - it moves a sum by 64, which shows only within 64 of a rounding boundary
     - ``test=impulse`` picks reference samples from the model's pair sums so that the anti-noise sum lies 0 to 63 above a boundary
   * - prefilter saturation threshold (``sat16_short``)
     - no run drove the prefilter output into saturation
     - ``test=canceller`` ends with full-scale mic samples and three more periods, then reads back ``a``
   * - ``u_mbist.last_element`` in the guard logic (control)
     - the guard cycles change only the BIST length
     - ``test=bist`` holds a pin start with the sequencer idle to exactly 10,264 cycles to ``test_bist_done``

The new BIST checks also found that ``STATUS.CLEAR_DONE`` read 1 during BIST, against
the interface document, because the sequencer drove it from the clear alone. The RTL
now keeps it low from the grant to the end of the clear after BIST.

The second run (``build/signoff_mut2``, on commit 24bdcb4) caught 27 of 30 and 18 of
20. Four of its five survivors only show in test mode or with a reset pulse that no clock
edge of the flop sees, so we added ``test=testmode``. It raises ``test_mode``, runs the
six scan clocks at 40 ns with group g rising 3g ns into the period, and drives the bus
on ``clk_scan5``, which clocks the bus side in test mode. The core reset pulses it
applies are one ``clk_core`` period long, the specified minimum, and fall between two
``clk_scan5`` edges. The Resets section allows that, since no reset needs a clock edge
while it is low.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Check added to ``test=testmode``
   * - ``u_clk_mux_bist`` with ``clk_scan5`` inverted
     - BIST runs from the pin in test mode, and ``test_bist_done`` and ``test_bist_fail``
       must not move in the second half of a ``clk_scan5`` period
   * - ``u_cdc_bus.u_status_sync`` bit 3 (the BIST fail level) stuck at 0
     - the SRAM wrappers are in bypass in test mode, so that BIST fails, and
       ``STATUS.BIST_FAIL`` and ``BIST_RESULT`` must agree with ``test_bist_fail``
   * - ``u_cdc_bus.u_rb_answer.u_req_sync.sync_q`` never reset
     - a core reset in the data phase of an ``RB_SEL`` write, after an earlier readback
       left the request toggle high, and ``RB_READY`` must stay 0 until ``CLEAR_DONE``
       rises (with the mutant it rises two periods after the write)
   * - ``u_mbist.done_q`` never reset
     - a core reset in the period in which ``test_bist_done`` rises, after which exactly
       258 back-to-back ``STATUS`` reads show ``CLEAR_DONE`` at 0, as measured on the RTL
       (259 with the mutant, because the stale pulse restarts the clear)

The third run (``build/bench_dev/mutants``, with ``test=testmode``) caught 29 of 30
(97%) and 20 of 20, with two more proved equivalent in each set. The one survivor,
``gen_group_reset[2].u_reset_pipe.sync_meta_q`` never reset, cannot be told apart at
the ports. The flop's input is a constant 1, so the
stage releases lane 2 on the third ``clk_core`` edge after ``rst_core_n`` rises instead
of the fourth. At that edge the sequencer is still in reset and sends no valid command,
and the lane's clock gates and loads follow the valid bits, so lane 2 is in its reset
state on the fourth edge either way. In test mode the stage passes the raw reset and
the flop is unused.

The mutants run on the RTL with the ``wf_add`` modules caught 28 of 30 and 20 of 20.
Besides the reset stage above it left one new survivor, bit 3 of the product input of lane
2's accumulator addition (``gen_lane[2].u_lane.u_acc_add.b[3]``) stuck at 1. Every tap of
lane 2 whose product has bit 3 clear then adds 8 too much, so over the 128 taps that the
lane adds in C0 and C1 its accumulator comes out 0 to 1,024 high. The rounding to ``y``
shows this only when the sum lies that close below a boundary. The boundary frames of
``test=impulse`` put the sum just above one, where a sum that is too high rounds the same,
and in the other runs no sum of lane 2 came that close by chance.

``test=impulse`` now follows those 12 frames with 12 more in which ``ref0`` and ``ref1``
put the control-filter sum 1 to 8 below a rounding boundary, with no condition on the lane
pairs. A sum that comes out 8 or more too high in any lane then moves ``y`` up by one LSB,
and the speaker sample down by one. On the RTL all 12 frames reach the window and the run
passes bit for bit with the model. On a copy of the RTL with the bit forced to 1 in lane
2's accumulator addition alone, every one of the 12 frames fails, for example::

    frames with y next to a rounding boundary: 7 of 12
    ERROR @385382 cycle 53960: speaker sample of frame 186 (mic, start 53815): design -183, model -182 (spec)
    frames with y just below a rounding boundary: 12 of 12
    BENCH FAIL (12 errors)

The new frames add about 3,200 cycles to the run. It took 3.4 s in the bench check of
``build/mutant19/bench``, and on a loaded machine its time stays within the spread of
repeated runs (4.3 to 6.1 s, against 4.5 to 6.1 s before). In the mutants run
``build/mutant19/mutants`` the mutant is caught by ``test=impulse``.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - before the below-boundary frames
     - 28 of 30 (1 proved equivalent)
     - 20 of 20 (2 proved equivalent)
     - reset stage of lane 2, lane 2's accumulator bit 3
   * - ``build/mutant19/mutants``
     - 29 of 30 (2 proved equivalent)
     - 20 of 20 (2 proved equivalent)
     - reset stage of lane 2

On the same RTL the two runs drew one mutant differently. Slot 10 of the draw over all
modules was ``u_mbist.state_q[0]`` inverted in ``state_q == FINISH`` (``wf_mbist.sv`` line
248, caught) in the earlier run and ``u_mbist.state_q[0]`` stuck at 0 in the ``ENTER``
decode (line 105) in ``build/mutant19/mutants``. That one was proved equivalent and replaced
by slot 31, bit 1 of the ``PASS_PC`` step-term slot in lane 1, which ``test=strobes``
catches. We have not found why the draw moved.
