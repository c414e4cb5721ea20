Runs of windflower_anc
======================

Every run that decided something, newest last. Timing is setup at the slow corner
(1.08 V, 125 C) with 5% OCV and 3% uncertainty. Until the clock tree is built the
clocks are ideal. Hold, overflow and DRC are given once the stage that produces them
has run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-1, RTL at dd384fd
     - placement
     - -3.25
     - -471.7
     - not run
     - not run
     - not run
     - 822,957
     - :doc:`place-1`
   * - place-2 to place-6, datapath RTL changes
     - placement
     - -0.42
     - -1.49
     - not run
     - not run
     - not run
     - 846,597
     - :doc:`place-timing`
   * - ci-check-bad, SDC copy without sample output delays
     - global placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`ci-check`
   * - place-7 (08:23), RTL at a494279, read-data registers kept at the macro pins
     - placement
     - -0.005
     - -0.005
     - not run
     - not run
     - not run
     - 846,597
     - :doc:`place-timing`
   * - mutants-1 and mutants-2, bench at 920feff and 24bdcb4
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`mutants`
   * - cts-grt (10:15), RTL at 24bdcb4
     - global route
     - -1.604
     - -5.810
     - -0.036 (fast)
     - 0
     - not run
     - not recorded
     - :doc:`cts-grt`
   * - lane-sum (10:55), flow at the lane-sum commit
     - global route
     - -0.296
     - -4.930
     - -0.015 (fast)
     - 0
     - not run
     - not recorded
     - :doc:`lane-sum`
   * - route (11:17), on the lane-sum global route
     - detailed route
     - not measured
     - not measured
     - not measured
     - 0
     - 0 router markers
     - not recorded
     - :doc:`lane-sum`
   * - route1-signoff (11:27), sign-off of the first detailed route
     - final database and GDS
     - -3.363 (sign-off, extracted)
     - -134.3
     - -2.552 (capture, slow)
     - 0
     - sign-off DRC and LVS pass
     - 991,890
     - :doc:`route1-signoff`
   * - s2_a, s2_b, s2_c (12:00 to 13:00), the fitted RC and the closure fixes
     - global route
     - -1.267 (s2_b), -1.726 (s2_c)
     - -15.45, -13.24
     - 0.000 (fast)
     - 0
     - not run
     - not recorded
     - :doc:`closure`
   * - s2_d (13:42), synthesis without the generic ABC pass
     - global route, stopped
     - not reached
     - not reached
     - not reached
     - 92
     - not run
     - not recorded
     - :doc:`closure`
   * - route-1 (13:18 to 16:30), release run on 7d30889
     - sign-off
     - -1.061 (sign-off, extracted)
     - -10.9
     - -1.859 (capture, slow)
     - 0
     - DRC 0, LVS pass
     - 1,062,119 (sign-off)
     - :doc:`route-1`
   * - grt-2a to grt-2e (17:10 to 19:00), repair on the final global routes
     - global route
     - -0.192 (grt-2e)
     - -0.664
     - 0.000 (fast)
     - 0 (grt-2e)
     - not run
     - not recorded
     - :doc:`grt-2`
   * - grt-2f and grt-2g (17:50 to 19:45), synthesis without the generic ABC pass in the lanes, lane sum and sequencer, or in their adds only
     - global route, stopped
     - -1.837 (grt-2f, repair on the second session's route), -0.663 (grt-2g)
     - -7.249 (grt-2g)
     - not recorded
     - 13 to 18 (grt-2f), 0 (grt-2g)
     - not run
     - not recorded
     - :doc:`grt-2`
   * - route-2 (18:20 to 22:30), release run on 300425a
     - sign-off
     - -0.008 (sign-off, extracted)
     - -0.008
     - -0.141 (capture, fast)
     - 0
     - DRC 0, LVS pass
     - 1,057,890 (sign-off)
     - :doc:`route-2`
   * - route-2-eco, functional ECO round on route-2
     - sign-off, stopped in DRC
     - met
     - 0
     - -0.119 (capture, fast)
     - 0
     - 19 open clock nets (routing, LVS)
     - not recorded
     - :doc:`route-2`
   * - route-2-eco-destroy and route-2-eco-nondr, one functional ECO round on route-2 with the trunk-rule nets routed again whole, or with the rule taken off
     - routing and antenna checks only
     - not recorded
     - not recorded
     - not recorded
     - 0
     - routing pass (whole) or 2 opens (rule off); 6 and 5 antenna nets
     - not recorded
     - :doc:`route-3`
   * - route-3a (23:47 to 00:45), two ECO rounds (func, capture) on route-2, flow before c3451d6
     - sign-off
     - +0.017 (sign-off)
     - 0
     - +0.077 (capture, fast)
     - 0
     - DRC 0, LVS pass
     - 1,058,791 (sign-off)
     - :doc:`route-3`
   * - route-3 (00:29 to 02:55), release run: three ECO rounds and sizing on route-2's layout, c3451d6
     - sign-off
     - +0.050 (sign-off)
     - 0
     - +0.077 (capture and func, fast)
     - 0
     - DRC 0, LVS pass
     - 1,058,991 (sign-off)
     - :doc:`route-3`
   * - route-4 (02:06 to 04:04), release run: route-3 with the sizing stage in both modes, 29e9da2
     - sign-off, SIGNOFF PASS
     - +0.050 (sign-off)
     - 0
     - +0.077 (capture and func, fast)
     - 0
     - DRC 0, LVS pass
     - 1,059,016 (sign-off)
     - :doc:`route-4`
   * - capture-1, the bypass fold over each pin register's whole repair tree, tried on route-4's database and its capture round
     - ECO round and ``make check-capture``
     - unchanged
     - 0
     - unchanged
     - 0
     - 0 router markers
     - not recorded
     - :doc:`capture-1`
   * - tree-1, the tree without the macro advance, with the leaf move and the new padding, on route-4's placement
     - global route
     - 0.000 at the tree; first global-route session -0.403
     - 0 at the tree
     - 0.000 (fast, at the tree)
     - 0
     - not run
     - not recorded
     - :doc:`tree-1`
   * - clean-1 (05:40 to 10:35), ``make signoff`` at eight threads from a clean checkout, flow from 4dacbd7, sign-off on 98b3122
     - sign-off, SIGNOFF OPEN
     - -0.189 (sign-off); global route -1.366
     - -0.642
     - +0.082 (capture, fast)
     - 0
     - DRC 0, LVS pass
     - 1,086,049 (sign-off)
     - :doc:`clean-1`
   * - clean-2 (12:11 to 16:33), ``make signoff`` at eight threads from a clean checkout, flow through the ECO rounds from f0b494c, sizing, sign-off and checks on 5a37ebb
     - sign-off, SIGNOFF FAIL (clocks; slack open)
     - -0.880 (sign-off, ``hresetn`` recovery); register to register +0.197; global route 0.000
     - -14.54 (64 endpoints)
     - +0.070 (shift and capture, fast)
     - 0
     - DRC 0, LVS pass
     - 1,098,532 (sign-off)
     - :doc:`clean-2`
   * - tree-2 (dev2), the clock tree fixes and both resets held in capture, from synthesis at eight threads, detailed route at six
     - detailed route
     - 0.000 at the tree; global route -0.194 (one recovery endpoint)
     - -0.194
     - 0.000 at global route
     - 0
     - 0 router markers
     - not recorded
     - :doc:`tree-2`
   * - clean-3 (18:01 to about 22:55), ``make signoff`` at eight threads from a clean checkout, flow through the ECO rounds from e9f7fde, sizing, sign-off and checks on 5e84981
     - sign-off, SIGNOFF PASS
     - +0.068 (sign-off, slow, func and bist); first sign-off on e9f7fde -0.094
     - 0
     - +0.079 (func, shift and capture, fast)
     - 0
     - DRC 0, LVS pass
     - 1,086,399 (sign-off)
     - :doc:`clean-3`
   * - clean-4 (23:17 to 03:04), one ``make signoff`` on 13faaa8 at eight threads from a clean checkout into an empty build folder; ``--release`` run and hand-off on the same build
     - sign-off, SIGNOFF PASS; ``--release`` SIGNOFF PASS
     - +0.068 (sign-off, slow, func and bist)
     - 0
     - +0.079 (func, shift and capture, fast)
     - 0
     - DRC 0, LVS pass
     - 1,086,399 (sign-off)
     - :doc:`clean-4`
   * - eco-swap (dev2 and a copy of it), trace of clean-3's first setup miss, and ECO rounds and sizing without pin swaps from the routed database at four threads
     - sign-off timing only, SIGNOFF FAIL (electrical)
     - +0.013 (sign-off, slow, func and bist)
     - 0
     - +0.078 (fast)
     - 0
     - not run
     - not recorded
     - :doc:`eco-swap`
   * - spares-grt (dev6, dev7), the spare plan from clean-4's floorplan at eight threads, two rules for the spare flops' clock
     - global route
     - -1.007 (dev7, final global route session); dev6 -1.059
     - -1.389 (dev7)
     - 0.000
     - 0
     - not run
     - not recorded
     - :doc:`spares-grt`
   * - clean-5 (09:30 to 13:02), ``make signoff`` on 8a733b1 at eight threads from a clean checkout into an empty build folder; stopped in the first ECO round
     - first ECO round, 28 routing shorts on ``_047123_``
     - -0.468 (extraction after detailed routing)
     - -2.153
     - 0.000 (global route)
     - 0
     - 0 after detailed routing; 28 in the ECO round
     - not recorded
     - :doc:`clean-5`
   * - clean-6 (10:12 to 12:17), ``make signoff`` on 2cbcaf4 with the four-period readback select; stopped after detailed routing
     - detailed route
     - -2.499 (extraction after detailed routing)
     - -19.832
     - 0.000 (global route)
     - 0
     - 0 after detailed routing
     - not recorded
     - :doc:`clean-5`
   * - dev9, clean-5's routed database, first ECO round with capped detailed routes and a retry of the nets with markers; stopped
     - first ECO round
     - not read
     - not read
     - not read
     - not run
     - 106, then 200 after the retry
     - not recorded
     - :doc:`clean-5`

   * - dev10, clean-5's routed database with 83b6293 (merged nets get new guides), ECO rounds at six threads
     - second ECO round, one antenna net left
     - -1.259 (extraction after the first round)
     - -28.495
     - not read
     - not run
     - 0 in both rounds
     - not recorded
     - :doc:`clean-7`
   * - clean-7 (14:27 to 16:30), ``make signoff`` on 83b6293 at eight threads from a clean checkout into an empty build folder; stopped in the second ECO round
     - first ECO round
     - -1.259 (extraction after the first round), as dev10
     - -28.495
     - 0.000 (global route)
     - 0
     - 0 after detailed routing and the first round
     - not recorded
     - :doc:`clean-7`
   * - dev12, clean-7's first round, then 9d3ab0d (antenna nets routed again without Metal1) at six threads to the final database
     - final database; sign-off timing, clocks and electrical; project checks
     - +0.412 (func and bist, sign-off)
     - 0.000
     - +0.074 (fast, shift and capture)
     - 0
     - 0 after every ECO stage
     - not recorded
     - :doc:`clean-7`
   * - clean-8 (16:31 to 19:41), ``make signoff`` on 9d3ab0d at eight threads from a clean checkout into an empty build folder; the release build of release 1.2
     - sign-off: SIGNOFF PASS (recorded) and SIGNOFF PASS (``--release``); ``make checks`` passes
     - +0.233 (func and bist, sign-off); +0.189 (shift output)
     - 0.000
     - +0.074 (fast, shift and capture)
     - 0
     - 0 (router, every ECO stage; sign-off DRC)
     - 1,115,023
     - :doc:`clean-7`
   * - rebuild-12 (03:41 to 06:51), ``make gds views`` on 9d3ab0d at eight threads, fresh clone on a new machine, then its sign-off run
     - sign-off: 30 checks pass, ``record`` fails on 9d3ab0d's old csv; all 16 figures equal clean-8's
     - +0.233 (func and bist); +0.189 (shift output)
     - 0.000
     - +0.074 (fast, shift and capture)
     - 0
     - 0
     - 1,115,023
     - :doc:`metal-1`
   * - metal-1, release 1.3's metal stage, first ``change.tcl``
     - final stage; stopped on -0.048 ns (flow timing) from a long wire on ``frame_start``
     - -0.048 (flow view)
     - -0.085
     - not run
     - not run
     - 0 (router)
     - 1,115,023
     - :doc:`metal-1`
   * - metal-2, release 1.3's metal stage as committed (metal-3 repeats it)
     - change's sign-off: 31 checks pass, ``record`` has no row yet; ``make release13-checks`` passes
     - +0.229 (func and bist); +0.197 (shift output)
     - 0.000
     - +0.074 (fast, shift and capture)
     - not run
     - 0 (router; sign-off DRC)
     - 1,115,023
     - :doc:`metal-1`
   * - mends-1, the RTL's four mends with their tests and checks (RTL and the placed database only)
     - bench, crossing checks and sign-off's ``crossings`` on the narrowed entries
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`mends-1`
   * - release13-1 (19:16 to 00:27), ``make signoff`` on 84c49a0 at eight threads from a clean checkout into an empty build folder; the release build of release 1.3
     - release 1.2's rebuild: SIGNOFF PASS; the change: 31 checks pass, ``record`` as pending; ``make checks`` and ``make release13-checks`` pass; then the change's recorded run SIGNOFF PASS
     - +0.197 (shift output, the change's sign-off)
     - 0.000
     - +0.074 (fast, shift and capture)
     - 0
     - 0 (sign-off DRC)
     - 1,115,023
     - :doc:`release13-1`
   * - clean-9 (19:40 to 00:02), ``make signoff`` on 69cbcef at eight threads from a clean checkout into an empty build folder
     - sign-off: SIGNOFF PASS (recorded in its own checkout only); ``make checks`` passes; superseded by clean-10, since 69cbcef lacks the bus-reset mend
     - +0.288 (func and bist); +0.228 (shift output)
     - 0.000
     - +0.086 (fast, shift and capture)
     - 0
     - 0 (router, every ECO stage; sign-off DRC)
     - 1,115,125
     - :doc:`clean-10`
   * - clean-10 (03:45 to 08:26), ``make signoff`` on 31f41f0 at eight threads, synthesis, floorplan and global placement kept from a stopped start on c34ca1d
     - sign-off: SIGNOFF PASS (recorded in its own checkout only); ``make checks`` passes; superseded by clean-11, since 31f41f0 lacks the busy level of a waiting ``START``
     - +0.070 (func and bist); +0.078 (shift)
     - 0.000
     - +0.080 (fast, capture)
     - 0
     - 0 (router, every ECO stage; sign-off DRC)
     - 1,112,686
     - :doc:`clean-10`
   * - clean-11 (15:23 to 19:39), ``make signoff`` on e15a9a7 at twelve threads from a clean checkout into an empty build folder, sign-off and checks on 6bc6064
     - sign-off: SIGNOFF PASS, recorded; ``--release`` SIGNOFF PASS; ``make checks`` passes
     - +0.351 (func and bist); +0.257 (shift output)
     - 0.000
     - +0.076 (fast, func, shift and capture)
     - 0
     - 0 (router, every ECO stage; sign-off DRC)
     - 1,109,794
     - :doc:`clean-11`
