Clean build clean-2
===================

Clean-2 is the second build of the design from a clean checkout into an empty build folder, at
the Makefile's eight threads, and the first in which the whole flow and ``make signoff`` ran on
one commit (f0b494c) without a change in between. It started at 12:11 with ``make signoff``,
which runs the flow to the GDS and the hand-off views, the sign-off with ``--record`` and then
``make -k checks``.

It carries three changes against clean-1. The lane sum and each lane's three carry-propagate
additions (now instances of ``wf_add``) are mapped as Brent-Kung carry trees without
synthesis's generic gate mapping, which had turned them into carry chains. The sizing stage
moves hold delay cells that drive only BIST data pins ahead of the fan-out buffer that fed them.
And it buffers the long last net of setup paths within the margin, not only of failing ones.

Synthesis and placement
-----------------------

The band sum's 24-bit addition had run through 30 gates after synthesis (5.9 ns of clean-1's
-0.189 ns path). With the generic mapping left out for those modules, the same RTL gives these
latest register inputs at the slow corner, without wires:

.. list-table::
   :header-rows: 1

   * - Register inputs
     - clean-1 synthesis
     - clean-2 synthesis
   * - lane sum (``high_sum``, ``pair_sum``, ``sum``)
     - 3.78 ns
     - 2.62 ns
   * - lane ``product_s6``
     - 4.22 ns
     - 1.97 ns
   * - lane ``acc_q``
     - 4.45 ns
     - 2.95 ns
   * - lane ``coef_s7``
     - 4.02 ns
     - 2.73 ns

Kogge-Stone trees for the same modules were faster still, but cost 7,000 um2 for the lane sum
and 14,000 um2 a lane, and mapping the lanes whole without the generic step cost 8,000 um2 a
lane. Either would have taken the starting utilization beyond a point over 53%. The chosen
mapping adds 4,800 um2 in all:

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-1
     - clean-2
   * - cells after the floorplan
     - 55,086
     - 55,232
   * - standard-cell area with scan flops
     - 861,728 um2
     - 866,541 um2
   * - utilization at the floorplan
     - 53.45%
     - 53.60%
   * - WNS after placement repair
     - -0.035 ns
     - 0.000 ns
   * - lane sum's worst slack at placement
     - +0.36 ns
     - +2.55 ns

Global route and detailed route
-------------------------------

With the lane sum no longer critical, the global route met setup by its own estimate, where
clean-1 had read -1.366 ns behind 389 chained rebuffer cells. Both sessions together took 13.6
minutes instead of 35::

    overflow_metal 0
    setup_slow_wns_ns 0.000
    setup_slow_tns_ns 0.000

Detailed routing ended with 0 markers after two antenna rounds. The first extraction read
-0.653 ns, on ``u_sequencer.rb_data``: the coefficient readback select ran through a
``sg13g2_o21ai_1`` that drove 167 fF at 2.5 ns of slew, which the first ECO round buffered.

ECO rounds and sizing
---------------------

.. list-table::
   :header-rows: 1

   * - Point (flow's extraction, slow corner)
     - clean-1
     - clean-2
   * - before the first functional round
     - -1.373 ns
     - -0.653 ns
   * - before the second functional round
     - -0.777 ns
     - -1.243 ns
   * - before sizing
     - -1.148 ns
     - -1.299 ns
   * - after setup sizing
     - -0.543 ns
     - -0.329 ns

The rounds' buffers again came out weak on the extraction (-1.299 ns before sizing), and the
sizing stage's setup sizing took that to -0.329 ns. After it only the two registers of
``u_hreset_core_sync`` failed by the flow's extraction, and every other endpoint kept at
least the 0.1 ns margin (``eco_size_func_setup.rpt``).

The sizing stage moved three BIST data hold cells ahead of their fan-out buffers in its
functional session (two on lane 0's reference bank, as in clean-1, and one more), and none
in its capture session::

    BIST data hold chain of 1 delay cells moved ahead of fanout10057: net10040 now drives 1 more pins
    BIST data hold chain of 1 delay cells moved ahead of fanout10054: net10037 now drives 1 more pins
    BIST data hold chain of 1 delay cells moved ahead of wire9661: net9644 now drives 1 more pins
    3 BIST data hold chains moved ahead of their fan-out buffer, 0 left in place

Fault found during the build
----------------------------

The first try of the sizing stage stopped in its functional session::

    [ERROR ODB-0359] Attempt to change the origin of LOCKED instance hold12710

The stage locks every cell that it does not resize, and the move of a BIST data hold cell
set its location before it released the lock. The try on clean-1's database had run on an
unlocked copy. Commit 5a37ebb releases the lock first, and was tried on a locked copy of
clean-1's sized database. The checkout was brought forward to 5a37ebb (which also holds the
bench change of 6d639a3) and ``make signoff`` was started again at 15:07. Make found every
stage up to the ECO rounds current by its input hashes and redid the sizing stage onward,
so the flow through the ECO rounds ran on f0b494c and the rest, the sign-off and the checks
on 5a37ebb. The two commits differ only in the sizing script and the bench.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - clean-1 (minutes)
     - clean-2 (minutes)
   * - synthesis to placement
     - 4.9
     - 5.0
   * - clock tree and per-mode repair
     - 13.1
     - 12.1
   * - global route, two sessions
     - 35.0
     - 13.6
   * - detailed route
     - 56.9
     - 52.7
   * - ECO rounds (func, func, capture)
     - 52.2
     - 71.2
   * - sizing (clean-2: the stopped try, then the stage)
     - 26.4
     - 19 and 21.6
   * - final, GDS, views and mode SDCs
     - 4.0
     - 3.6

Sign-off
--------

``signoff run --record`` (15:32 to 16:07) ends SIGNOFF FAIL::

    OPEN  slack        76 of 78 items passed, 351 s
          fail recovery/func/slow_1p08V_125C: -0.88011 ns (at least 0), hresetn to
          u_hreset_core_sync.sync_q$_DFF_PN0_/RESET_B; 64 of 2047 endpoints miss, by 14.54 ns in all
          fail recovery/bist/slow_1p08V_125C: the same path
    FAIL  clocks       52 of 56 items passed, 494 s
          fail slew/func/typ_1p20V_25C: 162.92 ps (at most 150), u_sequencer.coef_wr_addr[6]$_DFF_PN0_/CLK;
          1 of 6800 pins over
          (the same in shift, capture and bist)
    SIGNOFF FAIL windflower_anc (not signed off): 28 passed; failed: clocks; open: slack

The slack check was open only because the pending list still held clean-1's row for the lane
sum; the miss it found is a different one. Setup between registers meets timing in every mode,
at +0.197 ns at the slow corner in func and bist (``gen_lane[2]``'s reference-bank write data
from ``lane_clear``), +0.024 ns in shift and +12.68 ns in capture. The lane sum and the lanes'
``product_s6`` are not among the worst paths any more.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - clean-1
     - clean-2
   * - setup, func and bist, slow
     - -0.189 ns (lane sum)
     - -0.880 ns (``hresetn`` recovery); +0.197 ns between registers
   * - hold, worst of all modes
     - +0.082 ns
     - +0.070 ns
   * - cells from synthesis
     - 58,954
     - 58,783
   * - cell area at sign-off
     - 1,086,049 um2 (60.47%)
     - 1,098,532 um2 (60.86%)
   * - power, functional workload
     - 94.2 mW
     - 94.9 mW
   * - IR drop, functional
     - 6.85 mV
     - 6.35 mV
   * - clock mean arrival, ``clk_core`` and ``hclk``, slow
     - 2.613 and 2.755 ns
     - 2.926 and 3.239 ns
   * - DRC run time
     - 2,773 s
     - 2,033 s

The recovery miss comes from a conflict between two modes on ``hresetn``. In capture mode the
tester may move ``hresetn`` at the scan clock edge (specification, section Scan, mode table),
and the removal check at the synchroniser asks for about 1.4 ns of path at the fast corner.
After the ECO rounds the port had five ``sg13g2_dlygate4sd3_1`` cells and removal stood at
+0.062 ns at the fast corner. The functional sizing session then sized the port buffer up
(``sg13g2_buf_2`` to ``sg13g2_buf_8``), which made the path faster, and the capture session's
hold repair added a sixth cell.
At the slow corner the six cells take 3.5 ns, and the functional budget, counted from the bus
clock's mean arrival (3.36 ns at the reference register) plus the fabric's 9 ns, leaves about
3.4 ns. On clean-1 five cells and a mean arrival of 2.90 ns had left +0.176 ns. The clean fix
holds ``hresetn`` and ``rst_core_n`` at 1 in capture, or gates ``hresetn`` in test mode as the
sample inputs are. Either is a change of the specification's mode table, so it was not made in
this build.

The clock slew miss is a single register of the sequencer, ``coef_wr_addr[6]``, 340 um below
the leaf buffer ``clkbuf_6_58__f_clk_group[4]`` that drives it and three other sinks.

Project checks
--------------

``make -k checks`` (16:07 to 16:33) on the final database and extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - clean-1
     - clean-2
   * - ``check-capture``
     - lane 0: 2 nets not seen; lanes 1 to 3 pass
     - pass on all four lanes (182 of 200, 176 of 194, 176 of 192 and 179 of
       196 observed; 18, 18, 16 and 17 BIST data branches left to BIST)
   * - ``check-clocks``, ``clk_core`` at slow, every sink
     - skew 0.477 ns, insertion 2.755 ns, pass
     - skew 1.029 ns, insertion 3.476 ns, **fail**
   * - ``check-clocks``, shift groups at slow
     - 0.215 to 0.340 ns
     - 0.118 to 0.679 ns, G3 (0.679) and G4 (0.642) **fail**
   * - ``check-hold``
     - 3.07% (2,038 cells)
     - 3.56% (2,392 cells)
   * - ``check-scan``, ``check-x``, ``check-tm2``
     - pass
     - pass (16 chains of 424 or 425 flops)
   * - ``check-ir``, shift at 1.25 times power
     - VDD 3.44 mV, VSS 2.78 mV (43.71 mW)
     - VDD 3.31 mV, VSS 2.93 mV (43.94 mW)

The clock report's worst lines::

    clock slow  func    clk_core    6300     3.476   1.029     1.029   4475     0.583  miss
    miss slow func clk_core: insertion 3.476 ns at u_sequencer.uwn_q[13]$_DFFE_PN0P_/CLK
    miss slow func clk_core: skew 1.029 ns from scan_lockup_6_2/GATE_N to u_sequencer.uwn_q[13]$_DFFE_PN0P_/CLK
    miss slow shift G3: skew 0.679 ns from gen_lane[3].u_lane.fast_step_s5$_DFF_PN0_/CLK to gen_lane[3].u_lane.acc_q[40]$_DFFE_PP_/CLK

The tree stage's own report already had the latest register of group 4 at 3.233 ns (placement
estimate, slow corner), against 2.896 ns on clean-1, and every group mux 0.3 to 0.7 ns later
than there. The latest sink sits 36 um from its leaf buffer, so the delay lies in the trunk,
the pads and the upper levels. This has not been traced yet. The tree stage does not stop when
its estimate is over the insertion target, and it should.

No ``--release`` run and no hand-off folder were made from clean-2, since its sign-off run fails.

What is left
------------

The lane-sum and multiplier setup misses and the lane 0 capture miss of clean-1 are closed on
this build. Open are the ``hresetn`` recovery conflict (a change of the capture-mode constraints
or of the test-mode reset path, both in the specification), the clock tree's insertion and skew,
and the one far clock sink. Each needs the flow run again from the tree stage at least.
