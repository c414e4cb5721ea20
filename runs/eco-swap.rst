ECO repair without pin swaps (eco-swap)
=======================================

Purpose
-------

Clean-3's first sign-off run failed setup by 0.094 ns on ``u_sequencer.rb_data[30]``, while the
sizing stage before it had read that path at +0.06 ns or better. This run traces the gap on the
e9f7fde database of that build (kept as build dev2, whose flow up to the sizing stage is clean-3's)
and tries a fix from the routed database onward.

Trace
-----

Each reading below is one OpenSTA session on the func constraints at the slow corner, with the
standard cells' slow Liberty and the parasitics named.

.. list-table::
   :header-rows: 1

   * - Database, parasitics, Liberty
     - ``rb_data[30]`` slack
   * - after the ECO rounds (``6_eco.odb``), the sizing stage's own extraction, the kit's Liberty
     - +0.152 ns
   * - after the sizing stage's functional session, the same extraction, the kit's Liberty
     - -0.152 ns
   * - final database, its extraction times 1.12, the kit's Liberty
     - -0.152 ns
   * - final database, its extraction times 1.12, the Liberty that sign-off reads
     - -0.094 ns (sign-off: -0.0935 ns)

The sizing stage's ``repair_timing`` swapped the inputs A1 and A2 of the ``sg13g2_o21ai_1``
``_100571_``, so that the late net ``net13510`` went from A1 to A2. With the same load (132 fF)
and input slew (0.234 ns) the cell then took 2.016 ns for 1.667 ns. The stage's own session
judged the swap on parasitics that had been extracted to the old pins and did not see the loss;
read afresh, on the same extraction, the path lost 0.30 ns. On clean-3 (5e84981) and clean-4 the
sizing stage made 4 pin swaps; sign-off passed there.

The same comparison on clean-3's final database found a second, smaller difference, in the other
direction. Sign-off reads the standard cells from the flow platform's Liberty (revision 0.1.3),
the flow and the project's checks from the kit's ``libs.ref`` (revision 0.1.4). On the same
parasitics (the final extraction times 1.12 at slow and 0.88 at fast, as sign-off takes them), the
kit's revision reads the worst functional setup path (``u_mbist.done_q`` to ``u_sum[9]``) at
-0.077 ns against +0.068 ns, and the worst fast-corner hold at +0.061 ns against +0.079 ns. The
flow therefore repairs against a library that is the more pessimistic one on both worst paths.
With nominal capacitance at slow, the kit's revision reads +0.255 ns and sign-off's +0.400 ns.

Trial
-----

The trial ran on a copy of dev2's build from its routed database (``5_route.odb``, identical to
clean-4's), at four threads, beside clean-4: the ECO rounds and the sizing stage with
``repair_timing -skip_pin_swap -skip_gate_cloning`` for setup, then the final stage, then
``signoff run ... --only timing`` (02:29 to 02:36).

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-4 (pin swaps)
     - eco-swap (no pin swaps, no clones)
   * - before the second ECO round, slow setup WNS (flow's reading)
     - -0.188 ns
     - -0.106 ns
   * - before the sizing stage
     - -0.185 ns
     - -0.112 ns
   * - after sizing by ``repair_timing``
     - -0.023 ns
     - -0.112 ns (no move found)
   * - weak drivers buffered by the sizing stage
     - 65
     - 63
   * - sign-off setup, func and bist, slow
     - +0.068 ns
     - +0.013 ns (``u_mbist.done_q`` to ``u_sequencer.u_sum[9]``)
   * - sign-off hold, worst (fast)
     - +0.079 ns
     - +0.078 ns
   * - sign-off electrical
     - pass
     - fail: ``u_lane_sum.low_sum[0][40]`` Q drives 300.3 fF against 300 fF, every mode, slow
   * - sizing stage, func and capture sessions
     - 836 and 427 s (eight threads)
     - 1,744 and 885 s (four threads)

Without pin swaps the flow's own readings were better at every step, but sign-off was worse
(+0.013 ns) and one register output was 0.3 fF over its capacitance limit. The change is
therefore not taken. The pin swaps stay, and the gap that they can open is listed as open in the
README.

The trial's sizing stage also stopped once on an output port among the endpoints within the
window (``smp_spk_data[15]``, +0.44 ns): it looked the endpoint up as a pin. That fault is in the
committed sizing stage too; clean-4's window held no port, so clean-4 did not meet it. The
fix (a port is looked up as a port) was made here, and is committed after clean-4's records.
