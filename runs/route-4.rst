Release run route-4
===================

Route-4 is route-3 with the sizing stage of commit 29e9da2: route-2's routed database and
route-3's three ECO rounds (their inputs unchanged, so make kept their results), then the
sizing stage in the functional and then the capture mode, the final stage, GDS and views
(``make signoff THREADS=7``, 02:06 to 02:45, in a second checkout whose ``build/`` held a copy
of route-3's). That first sign-off passed everything but the electrical row of
``signoff/pending``, under which nothing failed any more; the run was stopped in DRC, the row
was removed, and ``signoff run signoff/windflower_anc.toml --record`` and ``make -k checks`` ran
again on the same database (02:46 to 03:14 for the checks, 03:27 to 04:04 for the recorded sign-off).

What changed since route-3
--------------------------

Route-3 left two logic nets with nine loads (``_57288_/Y``, ``_65727_/Y``), which the rounds'
``repair_design`` passed over, and one scan-enable repair buffer (``fanout11324``,
``sg13g2_buf_1``) at 341 fF against 300 fF in the capture mode only: the functional mode holds
that net constant, so the functional sizing session did not see it. The sizing stage now runs
a session in each mode, and splits nets over the fanout limit, the loads with the most setup
slack going behind a ``sg13g2_buf_2`` at their centre (antenna diodes are not counted, as
sign-off does not count them).

The stage's own report (``eco_size_func.txt``, ``eco_size_capture.txt``)::

    pass 1: 18 pins over slew or capacitance at the slow corner
      ... six sg13g2_buf_1 repair buffers to sg13g2_buf_2
    pass 2: 3 pins over slew or capacitance at the slow corner
      _67676_/Y: sg13g2_buf_8 eco_size_buffer_0 after _67676_ sg13g2_nor2b_2
      gen_lane[2].u_lane.u_ref_bank.wr_data_q[10]$_DFF_P_/D: sg13g2_buf_8 eco_size_buffer_1 after _67678_ sg13g2_nor2b_2
      _08020_: 9 loads, 2 with the most setup slack behind eco_size_split_0
      _16194_: 9 loads, 2 with the most setup slack behind eco_size_split_1
    func hold WNS after sizing: 0.000 ns at the fast corner, 0.000 ns at the slow corner

    pass 1: 1 pins over slew or capacitance at the slow corner
      fanout11324/X: fanout11324 sg13g2_buf_1 to sg13g2_buf_2
    pass 2: 0 pins over slew or capacitance at the slow corner
    capture hold WNS after sizing: 0.000 ns at the fast corner, 0.000 ns at the slow corner

The functional session routed 20 nets again (and the 145 trunk-rule nets), the capture session
2; both ended with 0 router markers and 0 antenna nets (8 and 13 minutes).

Sign-off
--------

``signoff run`` with ``--record`` ends **SIGNOFF PASS**: all 30 checks pass (lock, design,
bench, coverage, mutants, faults, gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, antenna, power, ir, routing, DRC with 0 violations in 2,084 s, LVS, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions, goals), with ``signoff/pending`` empty.
The first attempt, stopped in DRC, had passed every check it reached, with electrical failing
only because its pending row had nothing left under it. A second run from the same checkout,
without the lock folder beside it, passed the other 29 checks with lock not applicable (ended
03:25); the recorded run has the lock in place and passes it.

Worst slack in ns, the same as route-3 to the picosecond, since the sized nets are not on the
critical paths:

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
0.617 ns, port skew 0.265 ns; clock slew figure 91.9 ps. Power 92.5 mW; static IR drop VSS
10.0 mV (0.83%). Cell area 1,059,016 um2 (59.46% of the core); wire 3.638 m, 472,823 vias;
57,628 cells in the synthesised netlist.

The project's checks (``make -k checks``, 02:46 to 03:14): four-state, scan shift (16 chains, 5
lockup latches), hold share (2.48%, 1,601 cells), TopMetal2 spacing and shift IR drop (VSS
5.05 mV, 0.421% at 1.25 times 43.35 mW) pass. ``check-capture`` fails on lane 3 as on route-3
(``A_MEN[0]`` of the reference bank, ``A_BIST_REN[0]`` of the coefficient bank); lanes 0 to 2
pass. ``check-clocks`` reads 2.922 ns of insertion and fails on skew, 0.776 ns at the slow
corner in func and bist (0.606 ns over the register clock pins alone).
