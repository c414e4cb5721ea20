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

clean-8: the release build
--------------------------

``make signoff`` on 9d3ab0d, from a fresh clone into an empty build folder (a link to a new
folder under ``/var/cache``), at the Makefile's default of eight threads, started at 16:31:18.
Beside it ran dev12's sign-off and checks and one CI trial, at six and four threads.

The flow up to detailed routing repeats clean-5 and clean-7: global route -1.007 ns (TNS
-1.389 ns), 0 overflow, and ``5_route.odb`` byte for byte equal to clean-7's. The ECO stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - first functional round
     - 1,087 s
     - -0.468 ns before it; 23 merged nets given new global routes; 0 markers; antenna round 2
       routed ``net14367`` and ``net14390`` again whole, then 0 antenna nets
   * - second functional round
     - 797 s
     - -1.258 ns (TNS -28.473 ns) before it; 0 markers, one antenna round, 0 nets left
   * - third round (capture)
     - 339 s
     - hold before it -0.215 ns at fast, -0.126 ns at slow; 0 markers, no antenna round
   * - sizing, functional
     - 662 s
     - -0.516 ns before sizing, 0.000 ns after; one antenna round, 0 nets left
   * - sizing, capture
     - 325 s
     - 0 markers, no antenna round

Stage times: synthesis 43 s, floorplan 14 s, global placement 46 s, placement 110 s, tree 221 s,
tree repair by mode 229 s, tree close 53 s, global route 1,018 s and 462 s, detailed route
2,475 s, the three ECO rounds 2,223 s, sizing 1,017 s, final, GDS, views and mode constraints
201 s: 2 hours 15 minutes to 18:46:47. The recorded sign-off run then took 36 minutes (DRC
1,874 s of it) and ended **SIGNOFF PASS**: 30 checks pass; frozen, rebuilt, levels and record
do not apply.

Figures of the recorded run (``runs/signoff.csv``): setup at the slow corner +0.233 ns in func
and bist (``u_mbist.bist_bg_q[0]`` to lane 2's coefficient-bank ``bist_bg_q[0]``, the BIST
background net that the ECO rounds route without Metal1), +1.718 typical, +2.449 fast; shift
+0.189 (output to ``ahb_hrdata[15]``), +3.154, +4.807; capture +15.189, +17.420, +17.962. Hold
at slow, typical and fast: func +0.242, +0.170, +0.088; bist +0.239, +0.148, +0.081; shift and
capture +0.239, +0.148, +0.074. Power 97.08 mW on the workload (clock network 41.28 mW,
registers 31.90 mW), IR drop VDD 8.35 mV (0.70%), VSS 5.48 mV (0.46%). 58,783 cells from
synthesis, 55,181 logic cells, 73,943 placed cells, 1,115,023 um2 of cells, 61.38% of the core
with the macros. Clock slew 95.8 ps, sign-off's clock skew figure 0.441 ns, port skew 0.189
ns. DRC 0, LVS, antennas and routing pass.

``signoff run signoff/windflower_anc.toml --release`` on the same build, into its own folder,
19:23 to 19:35: **SIGNOFF PASS**, 31 checks pass (record among them); frozen, rebuilt and
levels do not apply. ``make checks`` then passed (19:23 to 19:41)::

    FOUR-STATE PASS
    SCAN-SHIFT PASS: 16 chains, 5 lockup latches
    SCAN-CAPTURE PASS: lane 0, capture on G0, 182 of 200 forced macro pin nets observed
    SCAN-CAPTURE PASS: lane 1, capture on G1, 179 of 195 forced macro pin nets observed
    SCAN-CAPTURE PASS: lane 2, capture on G2, 179 of 194 forced macro pin nets observed
    SCAN-CAPTURE PASS: lane 3, capture on G3, 181 of 197 forced macro pin nets observed
    CLOCK PASS: insertion of clk_core within 3.0 ns, skew within 0.6 ns
    HOLD PASS: 3.10% of the cell area
    TM2 PASS
    IR-SHIFT PASS: shift-mode drop within 2.0% on VDD and VSS at 1.25 times 44.10 mW
    SPARES PASS: 1480 spares as planned in build/windflower_anc/final.odb

``make check-clocks`` at the corners' RC: ``clk_core`` 2.780 ns of insertion and 0.430 ns of
skew at slow (func and bist), 1.764 and 0.276 typical, 1.205 and 0.195 fast; ``hclk`` 2.732 and
0.160 at slow. Shift groups at slow, insertion and skew: G0 2.521 and 0.228, G1 2.595 and 0.203,
G2 2.525 and 0.240, G3 2.614 and 0.272, G4 2.768 and 0.214, G5 2.633 and 0.250 ns; at fast skew
0.102 to 0.132 ns, at typical 0.140 to 0.175 ns. The capture-mode scan clocks read the same.
Hold cells: 2,108 ``sg13g2_dlygate4sd3_1``, 34,423 um2. Shift IR at 1.25 times 44.10 mW: VDD
3.78 mV, VSS 2.79 mV. ``make check-spares``: 1,480 of 1,480 spares as planned, 21 groups in
each band and 32 in the west column, 1.96% of 1,115,023 um2, largest distance 137.2 um off the
channel rows and 250.8 um on them.

``make handoff HANDOFF_RUN=clean-8 HANDOFF_COMMIT=9d3ab0d``, 19:42 to 19:50: HANDOFF PASS, 19
files (README, section Release 1.2). Its Liberty revision table reads setup at slow +0.160 ns
under 0.1.4 and +0.233 ns under 0.1.3, hold at fast +0.064 and +0.088 ns; its functional IR
report at 1.25 times power VDD 10.52 mV and VSS 6.94 mV.
