Writes after a bus reset, and the layout of the mended RTL (clean-10)
=====================================================================

Purpose
-------

The mends of run record mends-1 took each reset into the other clock domain through
``wf_reset_bridge``, whose two flops were reset by the receiving domain's own reset. A bus
reset therefore cleared ``u_cdc_bus.u_core_reset_bus_sync``, and the bus side took the running
core as in reset until the second ``hclk`` edge after ``hresetn`` rose. Writes to ``RB_SEL`` and
``BIST_CTRL`` on the first two edges got ERROR, against the rule that a master may start a
transfer on the first edge after ``hresetn`` rises and have it carried out (interface, Bus
slave). ``u_cdc_bus.u_status_sync`` was cleared the same way, so ``STATUS`` read the core's
clear and BIST levels as 0 on those edges. This record covers the mend (commit c34ca1d), its
tests, a constraint fault that the layout showed, and the layout clean-10 with its sign-off.

The mend
--------

The bridges' flops and the status synchronizer no longer have a reset. They follow the other
domain's reset alone, so a reset of one domain never makes the other look reset. Both clocks
run while either reset is low (specification, Resets), so the flops are known two edges after
power-up. The four-state check, ``check-reset-domains`` and ``check-status-crossing`` pass on
the mended RTL. The synthesis maps each of these flops to a scan flop with its reset pin on a
tie cell.

``test=resets`` now writes ``RB_SEL`` and ``BIST_CTRL`` with the address phase on the first and
on the second ``hclk`` edge after a 20 ns and a 1 us bus reset, and reads ``STATUS`` and
``BIST_RESULT`` on those edges with no BIST since the clear, during a BIST run and after one. On
the RTL of 48ba5fb it fails::

    ERROR @199600 cycle 27947: RB_SEL write (filter 1 tap 61) got ERROR
    ERROR @199660 cycle 27955: RB_SEL write at hclk edge 1 after a 20 ns ahb.hresetn: RB_SEL reads 0x00000000
    ERROR @211960 cycle 29677: BIST_CTRL write at hclk edge 1 after a 20 ns ahb.hresetn got ERROR
    ERROR @218480 cycle 30590: BIST_CTRL write at hclk edge 2 after a 20 ns ahb.hresetn got ERROR
    ERROR @212940 cycle 29815: hclk edge 1 after ahb.hresetn during BIST: STATUS 0x00000000, expected CLEAR_DONE 0 BIST_BUSY 1 BIST_DONE 0 BIST_FAIL 0 RB_READY 0
    ERROR @286980 cycle 40182: hclk edge 2 after ahb.hresetn with BIST ended: BIST_RESULT 0x00000000, expected 0x00010000
    BENCH FAIL (18 errors)

On the mended RTL all twelve bench runs pass (22 of 22 items). With the BIST bridge fault of
``tests/faults`` applied to the mended RTL, the new reads carry ``BIST_FAIL`` and the flags
across the bus reset and raise no error of their own.

A scan path that the constraints left synchronous
-------------------------------------------------

The first start of the layout, on c34ca1d, ended its repair after the clock tree with one
endpoint it could not mend::

    func     repaired       setup_slow_wns  -1.023 tns    -1.023
    final |       0 |      13 |      155 |      0 |    19 |    +0.0% |   -1.023 |      -12.8 |       -1.0 |      1 | u_hreset_core_sync.u_sync.sync_meta_q$_DFF_PN0_/SCD

Scan stitching, which goes by place, had put ``u_cdc_bus.u_rb_answer.data_q[13]``, an ``hclk``
register, ahead of the first stage of ``u_hreset_core_sync`` in chain 14 (clean-9 had a
``clk_core`` register there). The constraints' crossing ends left out every pin of
``u_hreset_core_sync``, since its D pins have their own bound from ``hresetn``, and so its scan
data pins as well. That scan path then had a synchronous check between the two asynchronous
clocks. Since 31f41f0 only the D pins are left out, and the scan data pins are bounded to one
core period like every other scan end (``test_se`` deselects them in func and bist). The run
was stopped in global routing and started again from placement on 31f41f0, with synthesis,
floorplan and global placement kept, as their inputs had not changed. The repair after the
tree then closed every mode at 0.000 ns.

Layout and sign-off
-------------------

clean-10 was one ``make signoff`` on 31f41f0 at eight threads, from 03:45 to 08:26. The flow
stages after global placement took 3 hours 40 minutes (37 minutes of global routing and 18 of its
second session, 45 of detailed routing, 64 for the three ECO rounds and 34 for sizing), the
recorded sign-off 40 minutes and ``make checks`` 25. Global routing ended with no overflow,
detailed routing and every ECO stage with no router marker, and the second functional ECO round
left no antenna violation::

    SIGNOFF PASS windflower_anc: 30 passed; not applicable: frozen, rebuilt, levels, record

The checkout's ``runs/signoff.csv`` took the run's rows, but that checkout was later removed, so
the figures below come from the run's ``report.json``, which the build folder kept. Every check
of ``make checks`` passed (four-state, scan shift with 16 chains and 5 lockup latches, scan
capture on all four lanes, clocks, hold share 2.57%, TopMetal2, shift IR, spares).

The path from ``frame_start`` through ``bist_go`` meets timing, read with
``scripts/path_report.tcl`` on sign-off's database and extraction in func mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, worst path through ``bist_go``
     - Hold
   * - slow
     - +1.878 ns (``u_sample_in.ready`` to ``u_mbist.busy_q``)
     - +1.170 ns (``u_sequencer.bist_grant_q`` to ``u_mbist.guard_q[0]``)
   * - fast
     - +5.207 ns
     - +0.400 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-9 (69cbcef)
     - clean-10 (31f41f0)
   * - Setup, slow, func and bist
     - +0.288 ns
     - +0.070 ns
   * - Setup, slow, shift
     - +0.228 ns
     - +0.078 ns
   * - Hold, fast, worst mode
     - +0.086 ns
     - +0.080 ns
   * - Cells from synthesis
     - 58,862
     - 58,864
   * - Standard-cell area
     - 1,115,125 um2
     - 1,112,686 um2
   * - Wire length
     - 3.787 m
     - 3.800 m
   * - Power, func workload
     - 97.07 mW
     - 97.21 mW

The setup margin in func and bist is smaller than clean-9's, still above the +0.050 ns bar.

clean-10 is superseded by clean-11. Its RTL still lost a ``START`` that waited for its grant
from ``STATUS`` across a bus reset (run record clean-11).
