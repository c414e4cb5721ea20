Global-route repair, runs grt-2a to grt-2e
==========================================

The release run route-1 read -1.070 ns of setup at global route and -1.061 ns at sign-off.
These runs found why and changed the global-route stage. All figures are the flow's own, at
the slow corner on the global routes, unless a line says otherwise.

Diagnosis on route-1
--------------------

The worst sign-off path, ``u_sequencer.lane_clear`` to lane 2's filtered-bank write word,
ended in one gate with a long wire::

     1  349.0853    4.4374    3.2925    9.4971 ^ _67382_/Y (sg13g2_nor2b_1)
                    4.4635    0.2929    9.7900 ^ gen_lane[2].u_lane.u_filt_bank.wr_data_q[12]$_DFF_P_/D

``_67382_`` stood at (1,532.6, 570.8) um in band A and its load at (1,730.4, 918.5) um in band
B, so the wire went round the macro rows of lanes 1 and 2. The same net on the saved global
routes (``5_1_grt.odb``) read 3.66 ns of slew against the 2.51 ns limit: no repair had seen
it. The stage repaired on its first routes, then routed the whole design again from scratch
to clear the last gcells of overflow, and that route detoured nets differently. The readback
path to ``u_sequencer.rb_data`` had the same fault (``_98975_``, 0.64 mm, 2.9 ns of slew).

A trial session on route-1's ``5_1_grt.odb`` (grt-2a) ran slew and capacitance repair and
then setup repair on those routes: 219 nets repaired, and setup went from -1.070 to
-0.226 ns. What was left was a lane-sum bit behind 40 single-load rebuffer cells (4 ns)
that the first repair had strung.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - grt-2a
     - route-1's global routes, repair on them in a new session
     - -1.070 to -0.226 ns
   * - grt-2b
     - rebuffer chains removed in the same session, after the global routes
     - crash: signal 11 in ``grt::GlobalRouter::removeNet`` under ``remove_buffers``
   * - grt-2c
     - two sessions; the second removes the chains (177 cells), routes from scratch and
       repairs by sizing only
     - -2.298 before repair, -0.953 after; with buffering allowed, -0.683. The first session
       had ended at -0.410, so the chains stay.
   * - grt-2d
     - the second session repairs (buffering allowed, chains kept) and routes from scratch
       once more to read the overflow
     - overflow 31 on Metal2 to Metal4 over lane-sum pair 0 (x 690 to 810 um, y 280 to
       316 um), where both lanes' accumulator words meet. With the pairs at 30% density
       instead of 40%, overflow 0, but that last route detoured lane 2's write word again
       (3.0 ns on one wire) and setup read -0.793 ns.
   * - grt-2e
     - the repaired nets keep their incremental routes; a route from scratch follows only
       if the incremental route ends congested (GRT-0115)
     - 0 overflow, 0 antennas, setup -0.192 ns, TNS -0.664 ns, hold 0.000 ns; 3 slew and
       0 capacitance misses left. This is the committed stage.

The stage now runs as ``global_route.tcl`` (first routes, repair, ``5_1_grt_repair.odb``) and
``global_route_final.tcl`` (route from scratch, slew, capacitance, setup and hold repair on
it, ``5_1_grt.odb``). The first session's setup repair no longer takes buffers out, so that
the hold cells of the scan-mode sessions stay.

Synthesis without the generic ABC pass in the lanes, lane sum and sequencer (grt-2f)
-------------------------------------------------------------------------------------

Beside grt-2d, a synthesis that skipped Yosys's generic ABC pass in ``wf_lane``,
``wf_lane_sum`` and ``wf_sequencer`` gave 64,387 cells for 57,640 (6.1% more cell area). Its
first session ended at +0.011 ns against -0.410 ns, since the carry trees of the adds
survive. Its global routes overflowed by 21 and then 13 to 18, and the readback word
``u_sequencer.rb_data[19]`` stayed at -1.837 ns after repair. It was not taken further in
this form.

A narrower form (grt-2g) kept the generic pass everywhere except the cells of the product,
accumulator and gain adds of the lanes (``wf_lane.sv`` lines 355, 357 and 403) and of the
lane-sum adds (``wf_lane_sum.sv`` lines 27, 28 and 39), picked by their source attribute:
58,195 cells and 0.2% more cell area. Its first session ended at -0.316 ns (-0.347 ns for the
committed synthesis on the same flow), and the committed stage ended at -0.663 ns with
25 slew misses, against -0.192 ns. Synthesis stays as it was.
