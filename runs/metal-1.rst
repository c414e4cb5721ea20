Release 1.3 on the rebuilt release 1.2 layout (rebuild-12, metal-1, metal-2)
==========================================================================

Purpose
-------

Release 1.3 holds the adaptation of ``w0``, ``w1`` and ``s`` in the frame after one whose set
closed on the time-out without its error strobe (specification, section Reused error sample),
built in the metal layers of release 1.2 from its spare cells (section Metal-only change). This
record covers the rebuild of the release 1.2 layout on this machine, the bench and CI runs of
the patched sources, and the two runs of the metal-only stage on that layout. It is not the
release build of release 1.3, which is one ``make signoff`` from a clean checkout and has not
run yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, start
     - Threads
     - What it ran
   * - rebuild-12
     - 9d3ab0d (release 1.2), fresh clone into an empty build folder, 03:41
     - 8
     - ``make gds views``, then ``signoff run signoff/windflower_anc.toml`` (not recorded)
   * - metal-1
     - the stage of 7e7e953 with the first version of ``change.tcl`` (no commit), on rebuild-12's ``final.odb``
     - 8
     - the metal stage and the final stage, stopped on the flow's timing report
   * - metal-2
     - 7e7e953 (change as committed) on rebuild-12's ``final.odb``
     - 8
     - the metal stage, final stage, GDS, views, the change's sign-off run and ``make release13-checks``
   * - metal-3
     - the stage with the list of routed nets written out, on the same start
     - 8
     - the metal stage alone, to see that it repeats metal-2

The machine was a new one, so clean-8's build folder was gone and the start is rebuild-12's
database, not clean-8's.

Rebuild of release 1.2 (rebuild-12)
-----------------------------------

The flow took 3 hours 13 minutes of stage time (clean-8: 2 hours 15 minutes), beside CI trials
and mutant runs for part of it: global route 1,433 + 867 s, detailed route 3,471 s, ECO rounds
1,185, 1,155 and 456 s, sizing 948 and 477 s. The result repeats clean-8 exactly as far as its
files show: ``final.gds`` has clean-8's 78,900,368 bytes and ``final.v`` its 8,854,300 bytes.
The DEF of the final database has the SHA-256 checksum
``cdd22625a1501c53002a6c265d24c6d1cfe20b7e203e2d6b3fba63b3bf61641f``, committed as
``eco/release13/start.sha256``. The stage writes the start database as DEF and compares; on
the global-route database of the same build (a wrong start) it stopped with::

    FLOW-ERROR: metal change: the start /tmp/ecotest/5_1_grt.odb has DEF checksum b3392bf4...,
    the change was drawn on 0000

The patched sources
-------------------

The patch (``eco/release13/changes.patch``) adds ``ready_err_missing`` to ``wf_sample_in``
(set in the cycle after a set closes on the time-out without the error strobe) and
``hold_adapt`` to ``wf_sequencer`` (taken at each accepted frame start), and gates ``ADAPT_C``
and ``ADAPT_S`` as the sequencer copies them into the frame's settings. The model gets the same
rule, and the bench a run ``test=errhold``. The released bench also gained ``test=readback``
(review row 50).

.. list-table::
   :header-rows: 1

   * - Run
     - Released RTL, new model
     - Patched RTL
   * - ``test=errhold``
     - fails: ``BENCH FAIL errhold: w0 tap 3 moved from 0x8000006a to 0x80000149 in frame n+1,
       after a reused error sample``
     - passes
   * - ``test=strobes``
     - fails (its one set without the error strobe now holds frame 85; speaker sample of frame 86,
       design 13198, model 13199)
     - passes
   * - ``test=readback``
     - passes (released model)
     - passes
   * - the other seven runs
     - pass
     - pass

Seven faults were put by hand into copies of the patched RTL and run with ``test=errhold`` and
``test=strobes``. Six failed at once (any time-out sets the hold, the hold never taken, only
``ADAPT_C`` held, only ``ADAPT_S`` held, a sticky hold, a hold taken without a frame start).
One survived: taking the error strobe as missing when it comes in the cycle in which its set
closes on the time-out (``timed_out & ~got[2]`` in place of ``~got_next[2]``). The bench then
got two directed sets, the error strobe at t0+47 (the set has it, the next frame adapts) and
at t0+48 (it opens the next set, which is discarded, and the hold reaches the frame after),
and the fault failed with ``BENCH FAIL errhold, error strobe at t0+47: w0 did not move in frame
n+1, although frame n had its own error sample (taps 3, 17, 40 and 101)``. That fault and the
``ADAPT_C``-only one are now planted faults of the change's configuration
(``tests/faults/release13_*.patch``), beside the BIST bridge moved onto the copy; ``signoff run
... --only faults`` caught all three (191 s). The bench's own directed readback check was also
made to judge four taps a filter, because one tap whose history word is near zero did not
move in 10 of 40 seeds.

``signoff run signoff/windflower_anc_release13.toml --only lock,design,bench,mutants,coverage``
passes: bench 20 of 20, coverage, and mutants with the same survivor as the released RTL (lane
2's reset stage, run record mutants). The draw took no mutant in the new lines, which is why
the hand-made ones above were run. A CI trial of ``.ci/run`` on 29b2a78 from a clean clone with
an empty HOME passed in 23 minutes, beside the rebuild's detailed route at eight threads; the
two sign-off runs then went one after the other, and since 7e7e953 they go side by side.

The joined nets
---------------

``eco/release13/joined_nets.py`` on the released synthesis shows each net that the change
joins as one net with one driver::

    ok   timed_out            net _042460_: driver _094235_ (sg13g2_a21oi_1/Y), 1 loads
    ok   held error strobe    net u_sample_in.got[2]: driver u_sample_in.got[2]$_DFF_PN0_ (sg13g2_dfrbpq_1/Q), 1 loads
    ok   error strobe         net _042557_: driver _094217_ (sg13g2_buf_16/X), 8 loads
    ok   ADAPT_C setting      net cfg_ctrl[1]: driver _086542_ (sg13g2_buf_1/X), 1 loads
    ok   ADAPT_S setting      net cfg_ctrl[2]: driver _086543_ (sg13g2_buf_1/X), 1 loads
    ok   sample path reset    net bist_rst_n: driver _094206_ (sg13g2_nand2_2/Y), 608 loads
    ok   sequencer reset      net gen_group_reset[4].u_reset_pipe.rst_n_out: driver _049456_ (sg13g2_nand2_2/Y), 665 loads
    ok   frame start          net frame_start: driver _094211_ (sg13g2_nor2b_2/Y), 5 loads
    JOINED NETS PASS: 8 nets, 0 failures

On the patched synthesis, where the two ``ctrl`` registers are no longer loaded through a
plain mux, it fails (``the cell driving u_sequencer.ctrl[1]$_DFFE_PP_/D has no pin A0``). The
released netlist loads ``ctrl[1]`` and ``ctrl[2]`` through ``sg13g2_mux2_1`` cells with the
setting on A0 and the register on A1, so the change is: ``nor2`` and ``and2`` for the set's
missing error and a flop on the sample path's clock, a ``mux2`` and a flop for the hold on the
sequencer's clock, an inverter, and one ``and2`` in front of each A0. That is six gates and two
flops. The patched synthesis is not a guide to the count: ABC maps the whole design anew, and
its cell counts differ from the released netlist's in 40 cell types.

metal-1: a long wire on the frame start
---------------------------------------

The first ``change.tcl`` put the hold register and its mux in g23, beside the ``ctrl``
registers. The stage took 468 s and routed 26 nets with 0 markers, but the final stage's
timing read -0.048 ns at the slow corner on ``u_sequencer.busy_q`` to ``pass_q[0]``: the mux's
select pin hung a 580 um wire on ``frame_start``, whose ``sg13g2_nor2b_2`` drives the
sequencer's longest paths through its buffer tree (0.83 ns in that cell). The run was stopped
there. In metal-2 the hold register, its mux and the inverter sit beside the frame start's
driver (g13, g14), and the inverter drives the long wire to the two gates at the ``ctrl``
muxes.

metal-2 and metal-3
-------------------

The stage took 1,015 s. Detailed routing went 61, 7, 5, 0 violations. One net broke the
antenna rule (``eco_r13_adapt_n``, from g13 to g23 and g19), took ``spare_g19_diode_0`` and was
routed again; then 0 markers and 0 antenna nets. The stage routed 28 nets (eight new, ten
functional, ten tie nets). metal-3 ran the same stage with the list of routed nets written out,
and its database has the same DEF checksum as metal-2's
(``0d95b2f5a09c87e3156a0943fc81b6e79e668e34c703bc1cc3630571d8538efa``).

``signoff run signoff/windflower_anc_release13.toml`` on metal-2 (not recorded), beside
rebuild-12's own sign-off run::

    PASS  frozen       8 of 8 items passed, 675 s
    PASS  equiv        6 of 6 items passed, 358 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for windflower_anc-release13: run once with --record, and commit it
    SIGNOFF FAIL windflower_anc-release13 (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuild-12 (release 1.2)
     - metal-2 (release 1.3)
   * - setup, slow, func and bist
     - +0.233 ns
     - +0.229 ns
   * - setup, slow, shift (output)
     - +0.189 ns
     - +0.197 ns
   * - hold, fast, func / bist / shift and capture
     - +0.088 / +0.081 / +0.074 ns
     - +0.088 / +0.084 / +0.074 ns
   * - power, workload
     - 97.08 mW
     - 97.07 mW
   * - IR, VDD and VSS (sign-off)
     - 8.35 and 5.48 mV
     - 8.35 and 5.48 mV
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 180
   * - synthesis cells (the patched RTL's)
     - 58,783
     - 58,775

rebuild-12's run passed 30 checks and failed ``record`` only because the runs/signoff.csv of
9d3ab0d holds clean-4's figures; all 16 of its figures equal the ones that clean-8 recorded.
``make release13-checks`` on metal-2 passes: four-state, scan shift (16 chains of 424 to 426),
capture on all four lanes (182 of 200, 179 of 195, 179 of 194, 181 of 197), clocks
(``clk_core`` 2.776 ns and 0.435 ns at slow), hold share 3.10%, TopMetal2 spacing, shift IR
(VDD 3.76 mV, VSS 2.78 mV at 1.25 x 43.89 mW) and spares (9 used, 1,471 left). The IR report of
the functional workload and the hand-off were not run for metal-2.

A CI trial of ``.ci/run`` on 60b650b from a clean clone with an empty HOME passed in 15 minutes,
with nothing else heavy running beside it.

Not done: the release build of release 1.3 (``make signoff`` from a clean checkout with
``--record``, ``--release`` on both configurations, ``make handoff``). The nets-rerouted bound
of the configuration (224, eight for each net that the stage routes) comes from metal-2's 180.
