Clean build clean-4
===================

Clean-4 is one ``make signoff`` on one commit, 13faaa8, from a clean clone into an empty build
folder, at the Makefile's default of eight threads, with nothing else run in that checkout or build
folder between its start and its end. It started at 23:17:46 and reached the GDS, the hand-off
views and the mode constraints at 01:49:33. The sign-off run (``--record``) took 01:49 to 02:34 and
ends SIGNOFF PASS; ``make checks`` then ran from 02:34 to 03:04 and passes; make printed no error, so ``make signoff`` ended with status 0.

The flow repeats clean-3 exactly: the flow's reports (``eco_timing.txt``,
``eco_size_func.txt``, ``eco_size_capture.txt``, ``final_paths.txt``), the scan chain list, the
synthesis statistics and the final DEF are byte for byte those of clean-3, and so is the layout
picture. Every sign-off figure equals clean-3's except the bench's run time. Clean-3 had run the flow
through the ECO rounds on e9f7fde and the rest on 5e84981; the commits between e9f7fde and 13faaa8
change only the sizing script, the sign-off configuration's crossing list, the bench and the
documents, and clean-4 shows that the resumed build gave what one build on one commit gives.

Sign-off
--------

``signoff run signoff/windflower_anc.toml --record`` ends::

    PASS  drc          3 of 3 items passed, 2637 s
    SIGNOFF PASS windflower_anc: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless a check is named)
     - clean-4
   * - setup, func and bist, slow / typical / fast
     - +0.068 / +1.799 / +2.493 ns (``u_mbist.done_q`` to ``u_sequencer.u_sum[9]``)
   * - setup, shift, slow / typical / fast
     - +0.176 / +3.143 / +4.804 ns
   * - setup, capture, slow / typical / fast
     - +15.176 / +17.485 / +17.990 ns
   * - TNS
     - 0 in every mode and corner
   * - hold, func, slow / typical / fast
     - +0.276 / +0.151 / +0.079 ns
   * - hold, bist
     - +0.254 / +0.139 / +0.084 ns
   * - hold, shift and capture
     - +0.254 / +0.139 / +0.079 ns
   * - clock slew at typical, worst pin; clock skew figure; port skew
     - 125.5 ps; 0.432 ns; 0.179 ns
   * - mean clock arrival at slow, ``clk_core`` and ``hclk``
     - 2.475 and 2.683 ns
   * - cells
     - 58,783 from synthesis, 55,181 logic cells after the floorplan, 72,130 placed with fill and taps
   * - die and core
     - 2,222.40 x 1,481.76 um (3,293,063 um2); core 2,188.80 x 1,459.08 um
   * - utilization, cell area
     - 60.48%, 1,086,399 um2
   * - power and IR drop, functional
     - 93.9 mW, 6.30 mV (0.52%)
   * - coverage, mutants
     - 98.8% of lines, 96.9% of branches; 29 of 30, 20 of 20
   * - bench
     - frame 254 cycles, latency 145 cycles, canceller 20 dB in 1,260 periods; 65 s for all eight
       runs (clean-3: 111 s, with other runs on the machine)
   * - DRC, LVS, antennas, routing
     - 0 violations (2,637 s), pass, pass, pass

The project's checks
--------------------

``make checks`` (02:34 to 03:04) on the final database and extraction; every report equals clean-3's:

.. list-table::
   :header-rows: 1

   * - Check
     - clean-4
   * - ``check-x``
     - FOUR-STATE PASS
   * - ``check-scan``
     - SCAN-SHIFT PASS: 16 chains, 5 lockup latches
   * - ``check-capture``
     - PASS on all four lanes: 182 of 200, 176 of 194, 179 of 194 and 180 of 196 forced macro pin
       nets observed; 18, 18, 15 and 16 BIST data branches left to BIST
   * - ``check-clocks``
     - CLOCK PASS. ``clk_core`` in func and bist: insertion 2.594 ns and skew 0.383 ns at slow,
       1.673 and 0.247 typical, 1.172 and 0.182 fast; ``hclk`` 2.686 and 0.158 at slow. Shift
       groups at slow: G0 0.219, G1 0.090, G2 0.244, G3 0.250, G4 0.184, G5 0.176 ns
   * - ``check-hold``
     - HOLD PASS: 2.80% of the cell area (1,861 cells, 30,389 um2)
   * - ``check-tm2``
     - TM2 PASS
   * - ``check-ir``
     - IR-SHIFT PASS: VDD 3.30 mV (0.275%), VSS 2.90 mV (0.242%) at 1.25 times 43.46 mW

Clocks at the corners' RC
-------------------------

Clean-4's own ``make check-clocks`` read the flow's nominal extraction at every corner (the
figures in the table above). Run once by hand first, with ``CLOCK_SPEF`` set to a copy of that
extraction whose capacitance unit is 1.12 pF, and then, once ``scripts/clock_report.tcl`` took the
factor itself (1.12 at slow, 0.88 at fast, 1.0 at typical, as sign-off does), as ``make
check-clocks`` on a copy of clean-4's build (10 minutes, CLOCK PASS), it gives at the slow corner::

    clock slow  func    clk_core    6300     2.653   0.392     0.392   4315     0.239  ok
    clock slow  func    hclk         548     2.735   0.160     0.160    429     0.122  ok
    clock slow  shift   G0           988     2.433   0.228     0.228    579     0.239  ok
    clock slow  shift   G1           981     2.448   0.102     0.102    553     0.165  ok
    clock slow  shift   G2           981     2.530   0.255     0.255    591     0.218  ok
    clock slow  shift   G3           981     2.533   0.258     0.258    595     0.211  ok
    clock slow  shift   G4          1448     2.585   0.192     0.192   1213     0.167  ok
    clock slow  shift   G5          1469     2.616   0.181     0.181   1261     0.142  ok

and at the fast corner ``clk_core`` 1.143 and 0.174 ns, shift groups 0.054 to 0.132 ns; the typical
corner is unchanged (1.673 and 0.247 ns). ``clk_core`` insertion is 2.653 ns (nominal 2.594) and
skew 0.392 ns (nominal 0.383), within 3.0 and 0.6 ns. Given the copy with 1.12 already in its
header, the changed script stops with CLOCK FAIL (no line ``*C_UNIT 1 PF`` to scale).

``signoff run ... --release``
-----------------------------

``signoff run signoff/windflower_anc.toml --release --out build/signoff_release`` on the same
build, 02:39 to 02:57, beside the project's checks, ends::

    PASS  drc          3 of 3 items passed, 980 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS windflower_anc: 31 passed; not applicable: frozen, rebuilt, levels

``make handoff HANDOFF_RUN=clean-4 HANDOFF_COMMIT=13faaa8`` then collected the 14 hand-off files
(HANDOFF PASS, 3 minutes 46 seconds). Its functional IR report reads 6.32 mV on ``VDD`` and 5.68 mV
on ``VSS`` at the recorded power, 7.89 and 7.10 mV at 1.25 times.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - clean-3 (minutes)
     - clean-4 (minutes)
   * - synthesis to placement
     - 5.8
     - 3.7
   * - clock tree and per-mode repair
     - 12.2
     - 9.4
   * - global route, two sessions
     - 28.3
     - 24.2
   * - detailed route
     - 54.2
     - 46.6
   * - ECO rounds (func, func, capture)
     - 47.0
     - 42.7
   * - sizing
     - 22.8 and 24.5
     - 21.6
   * - final, GDS, views and mode SDCs
     - 3.7
     - 3.3
   * - sign-off
     - 39
     - 45
   * - project checks
     - 32
     - 30

From the empty folder to the GDS and views the flow took 2 hours 32 minutes (9,088 s of stages). Clean-3
shared the machine with other runs for most of its flow, and clean-4 with one run of four threads.
