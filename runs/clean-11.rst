A START waiting for its grant across a bus reset, and the layout clean-11
=========================================================================

Purpose
-------

``BIST_BUSY`` should read 1 from the first read after an accepted ``START`` write until the
March test ends, and follow the core across a bus reset (interface, ``STATUS`` and Resets at the
ports). The busy level that crossed to ``hclk`` was ``wf_mbist``'s ``busy_q``, which rises at the
grant. A ``START`` written just after a frame start waits in the sequencer for the end of the
frame's busy window, about 246 cycles, and until the grant only ``bist_start_pending_q`` in
``wf_regs`` knew of it. ``hresetn`` clears that flop. A bus reset in that window therefore made
``STATUS`` read 0x00000005 (``BIST_BUSY`` 0, ``BIST_DONE`` 1) and ``BIST_RESULT`` the last run's
0x00010000, and software polling ``BIST_DONE`` would take that result for the new run's. This
record covers the mend (commit e15a9a7), its test and the layout clean-11 of the mended RTL.

The mend
--------

The sequencer now computes the next state of ``bist_pending`` and ``bist_running`` in one place
and registers their OR in ``bist_busy_q``. That flop is 1 from the cycle after a request is taken
until the cycle after ``bist_done``, and stays 1 through the grant and through a grant that a
frame start withdraws, so the synchronizer sees one level with no gap or glitch. It replaces
``wf_mbist``'s ``busy_q`` at ``u_cdc_bus.u_status_sync``, and that flop is gone. The crossing entry
of the status synchronizer names ``u_sequencer.bist_busy_q``.

The level now falls one core cycle after the done level rises, where the two fell and rose on
one edge before. The status crossing model in ``tb/status_crossing_tb.sv`` follows that, and
``check-status-crossing`` passes its 48,778 timed runs. ``check-reset-domains`` passes too.

``test=resets`` writes ``START`` in the cycle after a mic frame starts and pulls ``hresetn`` low
for 20 ns or 300 ns, 150 or 430 ns after the write. It reads ``BIST_RESULT`` and ``STATUS`` on the
first two ``hclk`` edges after the release and then polls them until the run ends. A fifth round
puts a 300 ns bus reset 150 ns after the grant. On the RTL before the mend (b87ec0a) it fails::

    ERROR @324980 cycle 45502: 20 ns ahb.hresetn 150 ns after the START write: STATUS 0x00000005 at hclk edge 2 after the release, expected BIST_BUSY 1 with BIST_DONE, BIST_FAIL and RB_READY 0
    ERROR @324980 cycle 45502: 20 ns ahb.hresetn 150 ns after the START write: BIST_RESULT 0x00010000 at hclk edge 1 after the release, expected 0 until the run ends
    ERROR @399740 cycle 55970: 20 ns ahb.hresetn 150 ns after the START write: BIST_RESULT 0x00010000 at 179 ns after the release, expected 0 until the run ends (12 of 623 polls wrong)
    BENCH FAIL (12 errors)

The other three rounds before the grant fail the same way. With the mend the whole bench
passes (22 of 22 items, commit 6bc6064).

Not tested: a ``START`` written less than 100 ns before ``hresetn`` falls, which the interface
leaves free (dropped or carried out, with the old result readable until the busy level has
crossed); resets at every ``hclk`` edge between the write and the grant; a 1 us bus reset that
overlaps the grant; P frames and frames without a B slice; a readback waiting ahead of the
``START``; a pin start with a bus reset; ``CLEAR_DONE`` in the new reads. The new case ran on
the RTL, and on the synthesised and final netlists in the recorded sign-off's ``gatesim``.

Layout and sign-off
-------------------

clean-11 was one ``make signoff THREADS=12`` from a clean checkout of e15a9a7 into an empty build
folder, from 15:23 to 19:39. Before its sign-off run began, the checkout moved to 6bc6064, which
adds the bench case above and changes no flow input, so the recorded sign-off ran the new case
too. Placement repaired to 0.000 ns and the repair after the tree closed every mode at 0.000 ns.
Global routing ended with no overflow at -0.420 ns (clean-10: -1.441 ns), detailed routing with
no marker after two antenna rounds, and the three ECO rounds and the sizing stage left the flow's
timing at 0.000 ns setup and hold with no router marker::

    SIGNOFF PASS windflower_anc: 30 passed; not applicable: frozen, rebuilt, levels, record

The run wrote the ``windflower_anc`` rows of ``runs/signoff.csv``. ``signoff run
signoff/windflower_anc.toml --release`` into its own folder then passed 31 checks, ``record``
among them (18 of 18 items). ``make checks`` passed: four-state, scan shift (16 chains, 5 lockup
latches), scan capture on all four lanes, clocks, hold share 2.79%, TopMetal2, shift IR and
spares. Sign-off's ``crossings`` passed 14 of 14 items with the entry that names
``u_sequencer.bist_busy_q``.

The path from ``frame_start`` through ``bist_go`` meets timing (``scripts/path_report.tcl``, func
mode, on sign-off's database and extraction):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, worst path through ``bist_go``
     - Hold
   * - slow
     - +0.984 ns (``u_sequencer.busy_q`` to ``u_mbist.fail_level_q``)
     - +1.264 ns (``u_sequencer.bist_grant_q`` to ``u_mbist.bist_clr_q``)
   * - fast
     - +4.907 ns
     - +0.416 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-10 (31f41f0)
     - clean-11 (e15a9a7)
   * - Setup, slow, func and bist
     - +0.070 ns
     - +0.351 ns
   * - Setup, slow, shift
     - +0.078 ns
     - +0.257 ns
   * - Hold, fast, worst mode
     - +0.080 ns
     - +0.076 ns
   * - Cells from synthesis
     - 58,864
     - 58,797
   * - Scan flops
     - 6,787
     - 6,782
   * - Standard-cell area
     - 1,112,686 um2
     - 1,109,794 um2
   * - ``clk_core`` skew, slow, every sink
     - 0.346 ns
     - 0.521 ns
   * - Power, func workload
     - 97.21 mW
     - 95.95 mW
   * - Flow to GDS
     - 3 h 40 min after global placement, eight threads
     - 2 h 56 min, twelve threads

The mend itself swaps one flop for another. Synthesis of the new RTL also dropped the five top
bits of ``u_sequencer.step_product`` that clean-10 kept, which accounts for the other scan flops;
sign-off's ``equiv`` passed on the netlist. The clock skew rose by 0.175 ns, within the 0.6 ns
limit, and its cause has not been traced. Not checked: a hand-off, since clean-11 is not a
release.
