Release run route-2
===================

The release run took the committed flow at seven threads from synthesis through the clock
tree under make (18:20 to 18:45, commit 304f8f4 for the RTL and the flow of 7c24c8b), the
global route's second session directly with the committed script (18:58 to 19:03, its input
hash recorded by make), the detailed route under make (19:04 to 19:57), and then
``make signoff THREADS=7`` on commit 300425a (22:00 to 22:30): the final database, GDS,
views, the whole ``signoff`` run with ``--record`` and ``make -k checks``.

What changed since route-1
--------------------------

- RTL: the sample inputs are held at 0 while ``test_mode`` is high (specification, section
  RTL freeze), for the capture-mode hold conflict at those inputs.
- Global route: repair on the final global routes in a second session (run record grt-2).
- Placement: the bus-side ``hresetn`` reset pins behind six fixed delay cells, for
  capture-mode removal; lane-sum pairs at 30% density.
- ECO: no round (``ECO_MODES`` empty); see the ECO attempt below.
- Final stage: the held delay cells are released and tied to the supplies. On the first
  sign-off attempt of this route, the grid check found their 12 supply pins on no net
  (``global_connect`` passes over held cells); that attempt was stopped.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis, floorplan
     - 57,640 cells, 53,857 after the floorplan; 52.91% of the fixed core
   * - scan
     - 16 chains of 420 or 421 flops, groups 958, 951, 951, 951, 1,447, 1,469 (largest
       21.8%), 5 lockup latches
   * - placement
     - setup -0.001 ns (ideal clocks)
   * - tree, closing session
     - setup 0.000 ns, hold 0.000 ns in all four modes
   * - global route, first session
     - repair ended at -0.347 ns
   * - global route, second session
     - 0 overflow, 0 antennas; setup -0.192 ns, TNS -0.664 ns; hold 0.000 ns; 3 slew misses
   * - detailed route
     - 0 router markers; antenna rounds left 39, 10, 1 and then 0 violations (53 minutes)
   * - flow extraction before the ECO (nominal RC)
     - setup 0.000 ns; hold -0.009 ns at the fast corner

Sign-off figures of the first attempt (stopped)
-----------------------------------------------

The stopped attempt on the route before the ECO had written its timing reports. Worst
slack in ns: func setup -0.008 at the slow corner on one endpoint, typical +1.897, fast
+2.440; func hold +0.281, +0.125, +0.018; shift setup +0.274, hold +0.018 at fast;
capture hold +0.012 at slow, -0.104 at typical and -0.141 at fast, at ``test_si`` to the
first flop of a chain and ``rst_core_n`` to the core reset synchronisers (removal, -0.032).
Route-1 had -1.061 ns of functional setup and -1.859 ns of capture hold.

ECO attempt (route-2-eco)
------------------------

One functional round on ``5_route.odb`` (1.12 and 0.88 times the extracted capacitance):
before it, setup -0.134 ns and hold -0.001 ns at fast on the flow's parasitics. Slew and
fanout repair put 27 buffers on 23 nets, setup repair resized 5 cells and swapped 7 pins
(+0.104 ns on those parasitics), hold repair added 16 delay cells, and 90 nets were routed
again with 0 router markers. Sign-off on the result (stopped in DRC) read functional setup
met in every corner, capture hold -0.119 ns at fast (2 endpoints, ``test_si``) and removal
-0.011 ns (``rst_core_n``), and 14 slew, 5 capacitance and 3 fanout pins over. But its
detailed route had left 19 nets open, all of them clock trunk, macro clock and scan clock
route nets with the non-default rule::

    fail opens: 19 of 69801 signal nets open: clk_trunk_run_371_3_net (clk_trunk_pad_11/A on
    Metal1 at 1380.027 519.540 um does not reach clk_trunk_pad_7/A), clk_macro_1_net ...
    fail lvs opens: 19 opens: clk_macro_1_net is in 3 pieces ...

and 5 rerouted nets broke the antenna rule (``net13834`` at ratio 582 on Metal3). A
capture-mode round after it stopped in detailed routing with ``DRT-0206 checkConnectivity
error`` on the same nets. Neither round is run in the release; the router's handling of the
non-default-rule clock nets in an ECO route is the open cause.

Sign-off
--------

``signoff run`` with ``--record`` ends SIGNOFF OPEN: 27 checks pass (DRC 0 violations in
1,969 s, LVS, antennas, routing, parasitics, grid, IR, power, equivalence, rtl, gatesim,
mutants, coverage 98.5% of lines and 95.9% of branches); slack, clocks and electrical fail
under ``signoff/pending``::

    fail setup/func/slow_1p08V_125C: -0.00776 ns (at least 0), u_sequencer.fc[5]$_DFFE_PN0P_/Q
         to u_sequencer.lane0_hand_ref[13]$_DFFE_PN0P_/D; 1 of 13993 endpoints miss
    fail hold/capture/fast_1p32V_m40C: -0.14086 ns (at least 0), test_si[10] to
         u_sequencer.result_sum[4]$_DFF_P_/SCD; 3 of 21537 endpoints miss
    fail removal/capture/fast_1p32V_m40C: -0.032098 ns, rst_core_n to
         u_core_reset_sync.sync_q$_DFF_PN0_/RESET_B; 4 of 2043 endpoints miss
    fail slew/func/slow_1p08V_125C: 7 pins over; worst
         gen_lane[2].u_lane.u_ref_bank.wr_data_q[12]$_DFF_P_/D 2.7 ns (at most 2.507)
    fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_u_fbc_norm.div_clk/X 16
    fail slew/func/typ_1p20V_25C: 172.98 ps (at most 150), u_lane_sum.low_sum[0][33]$_DFF_P_/CLK

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - func
     - -0.008 (1 endpoint)
     - 1.897
     - 2.440
     - 0.280
     - 0.125
     - 0.018
   * - bist
     - -0.008 (1 endpoint)
     - 1.897
     - 2.440
     - 0.206
     - 0.106
     - 0.018
   * - shift
     - 0.274
     - 3.239
     - 4.876
     - 0.206
     - 0.106
     - 0.018
   * - capture
     - 14.181
     - 17.334
     - 17.883
     - 0.012
     - -0.104
     - -0.141 (3 endpoints)

Mean clock arrival at the slow corner: ``clk_core`` 2.619 ns, ``hclk`` 2.748 ns; clock skew
0.618 ns, port skew 0.266 ns. Power 92.5 mW; static IR drop VSS 10.1 mV (0.84%), VDD 6.53 mV.
Cell area 1,057,890 um2; 57,628 cells in the synthesised netlist as sign-off counts them.

The project's checks (``make -k checks``): four-state, scan shift (16 chains, 5 lockup
latches), hold share (2.44%), TopMetal2 spacing and shift IR drop (VSS 5.04 mV, 0.420% at
1.25 times 43.30 mW) pass. ``check-capture`` fails on all four lanes (3, 13, 13 and 8 pin
nets behind repair buffers do not reach their bypass bit). ``check-clocks`` fails at the slow
corner in func and bist: 3.048 ns of insertion at ``u_lane_sum.high_sum[0][39]`` and 0.705 ns
of skew from an SRAM clock pin, with placement-estimate parasitics.
