Release run route-3
===================

Route-3 is route-2's routed database (``5_route.odb``, the committed flow of 300425a at seven
threads) taken through the ECO stages that this run added: three ECO rounds (functional,
functional, capture) and an electrical sizing stage, then ``make signoff THREADS=7`` on commit
c3451d6 (01:45 to 02:55, checks included): the final database, GDS, views, the whole ``signoff`` run with
``--record`` and ``make -k checks``. The rounds ran under ``make eco`` on the same flow (00:29 to
01:39); the sizing stage ran inside ``make signoff``.

Why the ECO rounds had failed on route-2
----------------------------------------

On route-2 a functional round left 19 clock nets open, all with the clock trunk's non-default
rule (trunk, macro clock and scan clock route nets), and a capture round stopped with DRT-0206
on the same nets. The nets' pins and cells had not changed (compared net by net between
``5_route.odb`` and the round's result), so the router had cut wires it was not asked to
route. Two variants of one functional round on route-2 were judged by sign-off's ``routing``
and ``antenna`` checks alone:

.. list-table::
   :header-rows: 1

   * - Variant
     - Routing
     - Antenna
   * - trunk-rule nets' wires destroyed, routed again whole with the rule
     - pass (0 opens)
     - 6 nets over
   * - trunk rule taken off the nets, wires kept
     - 2 opens (``clk_trunk_run_371_3_net``, ``clk_scan_route_50852_run_1_net``), 2 Metal4
       minimum-area markers
     - 5 nets over

The first variant went into ``eco.tcl``, with the routing stage's antenna rounds after the
route (diodes, then the router again, up to three times). Each round now also fails on any
router marker or antenna net that is left.

First sign-off with ECO rounds (route-3a)
-----------------------------------------

Two rounds, functional then capture, with the trunk-rule nets routed again, the antenna rounds,
the clock edits and a fold without the fanout bound, ran on route-2 (23:10 to 23:45) and went
through ``make signoff THREADS=7`` (23:47 to about 01:00, checks included). Sign-off: setup met in every mode and
corner (func +0.017 ns at slow), hold met (capture +0.077 ns at fast), the typical-corner clock
slew met, routing, LVS and DRC (0) passed, and slack and clocks failed only on their stale
pending rows. Electrical got worse::

    fail slew/func/slow_1p08V_125C: 18 pins over; worst gen_lane[0].u_lane.me_sel_q[1]$_DFF_PN0_/D
         2.749 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst fanout14330/X 426.1 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 5 pins over; worst wire13903/X 10 (at most 8), _57288_/Y 9

Diagnosis from the database: ``fanout14330`` was a ``sg13g2_buf_1`` that the round's
``repair_design`` had put in for fanout, driving the four lanes' ``me_sel_q[1]`` inputs. Its new
nets had no parasitics in the round (the round read only the extraction), so neither its
capacitance nor its slew was seen. ``wire13903`` drove seven BIST data pins of one macro, and
the fold had moved three more loads onto it. The fixes: a second functional round on the first
round's extraction, the fold bounded by the fanout limit, and the sizing stage. The scan
capture check passed on lanes 0 to 2 and failed on two nets of lane 3; ``check-clocks``, now on
the final extraction, read 2.922 ns of insertion.

What the ECO stages do
----------------------

- Each round reads its input's own extraction (1.12 and 0.88 times the rules' capacitance for
  the slow and fast corners), locks the unchanged cells, repairs, legalises the changed ones,
  destroys the wires of the nets whose pins changed, routes them and the trunk-rule nets
  again, repairs antennas and fills.
- First round, functional: the clock tree's far sink and full net (``eco_clock.tcl``). The
  tree builder had left ``u_lane_sum.low_sum[0][33]`` 711 um from the driver of a level-6 net
  of ``clk_group[4]`` (173 ps of clock slew at the typical corner): a repeater of the driver's
  size now stands halfway out to that net's four loads beyond 300 um. The root buffer of
  ``u_fbc_norm``'s divided clock drove 16 buffers: its loads now hang on two buffers of eight.
  Then slew, capacitance and fanout repair, setup repair by sizing, hold repair and the bypass
  fold, which now follows the whole repair chain from the macro pin back to the register, up
  to the fanout limit (``eco_fold.tcl``).
- Second round, functional: the same repair on the first round's routed wires.
- Third round, capture: hold repair in the capture mode and the fold.
- Sizing stage (``eco_size.tcl``): the rounds' ``repair_design`` judges a net on its Steiner
  estimate and left the nets that detour around the macro rows over the slew limit. On the
  extracted wires, the driver of each net over the slew or capacitance limit gets the next
  drive of its function, up to four passes, and a buffer where none is larger; then hold
  repair and the route of the changed nets.

Flow figures
------------

ECO rounds, at the slow corner on the flow's extraction before each round (setup WNS and TNS
in ns, and pins over the slew and capacitance limits); the tool's own lines from
``eco_timing.txt``::

    func     before   setup_slow_wns  -0.134 tns    -0.178  hold_fast_wns  -0.001 hold_slow_wns   0.000  slew 7 cap 0
    func     before   setup_slow_wns  -0.220 tns    -0.220  hold_fast_wns   0.000 hold_slow_wns   0.000  slew 19 cap 5
    capture  before   setup_slow_wns   0.000 tns     0.000  hold_fast_wns  -0.169 hold_slow_wns  -0.026  slew 17 cap 3

- Round 1 (22 min): 1 far clock pin set behind a repeater, 1 full clock net split; 38 buffers
  on 43 nets for 23 slew, 19 fanout and 2 capacitance misses; 5 cells upsized and 7 pin swaps
  for setup; 14 hold cells; 72 fold loads moved (16 times a full macro pin net kept the rest);
  230 nets and the 145 trunk-rule nets routed again; 0 markers after two antenna rounds.
- Round 2 (29 min): 12 buffers on 28 nets, 3 cells resized, 8 pin swaps; the setup repair
  ended with RSZ-0062 (one endpoint left on the flow's extraction); 1 hold cell; 6 fold loads;
  0 markers after two antenna rounds.
- Round 3 (19 min): capture-mode hold repair of 17 endpoints, from -0.169 to +0.062 ns at
  fast on the flow's extraction; 22 nets routed again; 0 markers after one antenna round.
- Sizing: 18 pins over; six ``sg13g2_buf_1`` repair buffers went to ``buf_2``, which left 3;
  their two drivers (``sg13g2_nor2b_2``, no larger drive, on lane 2's reference-bank write
  word) got ``sg13g2_buf_8`` buffers; functional hold WNS 0 after sizing; 16 nets routed again,
  0 markers, 0 antenna nets.

Sign-off
--------

``signoff run`` with ``--record`` ends SIGNOFF OPEN: 29 checks pass, slack and clocks among
them (DRC 0 violations in 2,146 s, LVS, antennas, routing, parasitics, grid, IR, power,
equivalence, rtl, gatesim, mutants, coverage 98.5% of lines and 95.9% of branches); only
electrical fails, under its row of ``signoff/pending``::

    fail fanout/func/slow_1p08V_125C: 2 pins over; worst _57288_/Y 9 (at most 8), _65727_/Y 9 (at most 8)
    fail capacitance/capture/slow_1p08V_125C: 1 pins over; worst fanout11324/X 341.4 fF (at most 300)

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
     - 0.050
     - 1.889
     - 2.436
     - 0.286
     - 0.175
     - 0.077
   * - bist
     - 0.050
     - 1.889
     - 2.436
     - 0.223
     - 0.180
     - 0.077
   * - shift
     - 0.279
     - 3.242
     - 4.878
     - 0.223
     - 0.175
     - 0.082
   * - capture
     - 13.609
     - 17.329
     - 17.881
     - 0.223
     - 0.175
     - 0.077

Mean clock arrival at the slow corner: ``clk_core`` 2.622 ns, ``hclk`` 2.753 ns; clock skew
0.617 ns, port skew 0.265 ns; clock slew figure 91.9 ps (limit 150 ps at the typical corner). Power
92.5 mW; static IR drop VSS 10.0 mV (0.83%). Cell area 1,058,991 um2 (59.46% of the core);
wire 3.638 m, 472,823 vias.

The project's checks (``make -k checks``): four-state, scan shift (16 chains, 5
lockup latches), hold share (2.47%, 1,600 cells), TopMetal2 spacing and shift IR drop (VSS
5.05 mV, 0.421% at 1.25 times 43.35 mW) pass. ``check-capture`` passes on lanes 0 to 2 (176 of
196, 172 of 192 and 177 of 193 pin nets observed, the rest BIST data branches) and fails on
lane 3, where 2 of 197 pin nets sit on a hold delay cell's branch of their pin register and
the bypass load on a sibling branch (route-2: 3, 13, 13 and 8 nets). ``check-clocks``, now on
the final extraction, reads 2.922 ns of insertion (within 3.0 ns) and fails on skew: 0.776 ns
at the slow corner in func and bist from an SRAM clock pin, advanced by design, and 0.606 ns
over the register clock pins alone.
