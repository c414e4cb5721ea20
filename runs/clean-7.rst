ECO rounds with the spares (dev10, dev11, clean-7, dev12)
=========================================================

Purpose
-------

Clean-5 (run record clean-5) stopped in its first ECO round on 28 Metal5 shorts between the
readback select ``_047123_`` and the supply straps over the coefficient banks of lanes 1 and 2.
This record gives the cause, the two changes to the ECO stages that followed from it (83b6293
and 9d3ab0d), and the runs that showed them. All runs are on this machine; each had its own
checkout and build folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, start
     - Threads
     - What it ran
   * - dev10
     - 83b6293; clean-5's routed database
     - 6
     - the ECO rounds (``make eco``)
   * - dev11
     - 83b6293 with the antenna report written out (no commit); dev10's first round
     - 6
     - the second functional round again, with its antenna reports
   * - clean-7
     - 83b6293, ``make signoff`` from a clean checkout into an empty build folder, 14:27
     - 8
     - up to the second ECO round; stopped at 16:30
   * - dev12
     - 9d3ab0d; clean-7's first round
     - 6
     - the second and third rounds, the sizing stage and the final database

The guides of the first round (83b6293)
---------------------------------------

The first round takes the rebuffer chains out before its incremental global route starts. The
incremental route reroutes a net only where its pins moved after that start (the global
router's ``updateDirtyNets`` compares each changed net's pins with those it read when the
route started), so the merged nets kept the guides of their old loads. Written out with
``write_guides`` after the round's global route, ``_047123_`` had guides only from its
driver in the channel crossing at (1023, 748) um down to band A (y 561 to 590 um), while it
now drove eight pins: the two loads that its removed rebuffer cells had driven (``fanout8907``
and ``fanout8895`` in band B, at y 918 and 930 um), ``_098299_`` at (978, 945) and
``_100629_`` at (1409, 563) um among them. Disconnecting a pin and connecting it again inside
the incremental route changed nothing, since the pins had not moved.

Since 83b6293 one load of each merged net is held off it while the incremental route starts
and is connected again inside it. The net then got guides to all eight pins, down the channel
on Metal4 at x 1030 to 1037 um and up it at x 1008 to 1015 um. In dev10 the round reported
``23 merged nets given new global routes, 0 with fewer than three pins kept their guides``,
and its detailed route ended with 0 markers (422, 33, 21, 2, 2, 0 over the iterations), then
0 after each of its two antenna rounds (24 and 3 diodes). Clean-7 at eight threads gave the
same round: 0 markers, two antenna rounds, and -1.259 ns (TNS -28.495 ns) on the extraction
after it, equal to dev10's.

The antenna rounds (9d3ab0d)
----------------------------

In dev10 the second functional round then failed::

    eco: 0 routing markers, 3 antenna rounds, 1 antenna nets left
    FLOW-ERROR: the func round leaves 0 routing markers and 1 antenna nets

dev11 ran that round again with the antenna reports written out. The round's
``repair_design`` had made ``net14423``, a ``sg13g2_buf_1`` (``wire14440`` at (1370, 571)
um) to the BIST background registers ``bist_bg_q[0]`` of five banks. Its detailed route ran
102 um of Metal1 along the halo above lane 2's coefficient bank (y 891.6 um) and up on Metal2
to that bank's register at (1595, 911) um, which read 315.07 against 200 (cumulative area at
Metal2, no diode in reach). Each of the three rounds put one diode beside it, at (1595, 956),
(1595, 968) and (1595, 983) um, the nearest free sites in the same column, and the router
joined them through Metal3; the register read 314.64 and 315.81 after them.

On dev11's last database (kept out of the flow), the net was routed again whole with a fresh
global route: 303.39, still over. With the global router given no Metal1 capacity for it, it
had no violation. The global router counts Metal1 as a routing layer, and the macro halos hold
no cells, so the Metal1 there is all free: clean-5's routed database has 1,532 Metal1 shapes,
54,574 um, in the halos, runs of up to 616 um (``net13831``).

Since 9d3ab0d the antenna rounds of the ECO rounds and of the sizing stage share
``flow/windflower_anc/eco_antennas.tcl``: a net that still breaks the rule after a round gave
it diodes is given a new global route with no Metal1 capacity (the adjustment is put back
after) and routed again whole. Up to four rounds, and the stage still fails on any net left.
The routing stage is unchanged.

dev12
-----

dev12 took clean-7's first round (83b6293 at eight threads, stopped after it) and ran the
second and third rounds, the sizing stage and the final database on 9d3ab0d at six threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - second functional round
     - 1,454 s
     - 0 markers; antenna round 1 put diodes on 4 nets, round 2 gave ``net14423`` its diodes and
       routed it again whole, then 0 antenna nets
   * - third round (capture)
     - 484 s
     - hold before it -0.215 ns at fast, -0.126 ns at slow; 0 markers, 0 antenna nets
   * - sizing, functional
     - 983 s
     - -0.681 ns before sizing, 0.000 ns after (on its own extraction)
   * - sizing, capture
     - 419 s
     - hold 0.000 ns after sizing at both corners
   * - final
     - 53 s
     -

``signoff run ... --only slack,clocks,electrical`` on dev12's final database (not a sign-off;
7 minutes): PASS. Setup at the slow corner +0.412 ns in func and bist
(``u_sequencer.norm_clear`` to ``u_fbc_norm.power_uw[23]``), shift +6.119, capture +16.294;
the run's setup figure, +0.189 ns, is shift mode's output to ``ahb_hrdata[15]``. Hold at fast
+0.087 ns (func), +0.088 (bist), +0.074 (shift and capture); at slow +0.222 ns. Clock slew
95.8 ps at the worst pin; port skew within its limits in every mode. These are dev12's figures,
not the release build's.

clean-8
-------

Filled in below as the run ends.
