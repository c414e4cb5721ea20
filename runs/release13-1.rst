Release build of release 1.3 (release13-1)
==========================================

Release 1.3 is a metal-only change on release 1.2's layout (run record metal-1). Its release
build is one ``make signoff`` on 84c49a0 from a clean checkout into an empty build folder, at
eight threads (19:16 to 00:27, beside the layout clean-9). At that commit ``make signoff``
rebuilds release 1.2, signs it off, builds the change from the spares and signs the change off
with its own configuration, then runs ``make checks`` on release 1.2's layout and ``make
release13-checks`` on the changed one.

Results
-------

Release 1.2's rebuild signed off::

    SIGNOFF PASS windflower_anc: 30 passed; not applicable: frozen, rebuilt, levels, record

The change's sign-off failed only ``record``, because at 84c49a0 release 1.3 had no row in
``runs/signoff.csv`` yet (its pending row said so)::

    SIGNOFF FAIL windflower_anc-release13 (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

Both sets of project checks passed. With the pending row taken out of that checkout, as main
has had it since, ``signoff run signoff/windflower_anc_release13.toml --record`` on the same
build ended SIGNOFF PASS with 31 checks and wrote the 16 ``windflower_anc-release13`` rows of
``runs/signoff.csv``. ``--release`` into its own folder then passed 32 checks, ``record`` among
them (18 of 18 items)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS windflower_anc-release13: 32 passed; not applicable: rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - metal-2
     - release13-1
   * - Setup, slow, worst mode
     - +0.197 ns (shift output)
     - +0.197 ns
   * - Hold, worst mode and corner
     - +0.074 ns
     - +0.074 ns
   * - Power, func workload
     - 97.07 mW
     - 97.07 mW
   * - Cells from the patched synthesis
     - 58,775
     - 58,775

Not done: the hand-off of release 1.3 (``make handoff`` from the changed layout) has not been
collected.
