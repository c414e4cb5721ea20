Four RTL faults and the crossing entries (mends-1)
==================================================

Purpose
-------

Release 1.2's RTL, and release 1.3's patched copy of it, had four faults that the bench and
sign-off did not see: reserved readback codes 5 to 7 read an unused word, a BIST grant in a
frame start cycle made that frame a bypass frame, ``STATUS`` could read ``BIST_DONE`` without
``BIST_FAIL``, and a bus reset at a readback's issue edge could stop every later readback. Two
crossing entries in the sign-off configuration and the crossing ends in the constraints were
wide enough to take the faulty crossings as legal. This record covers the tests and checks that
show each fault, the mends, and the narrowed entries. The RTL now also carries release 1.3's
change (specification, section Reused error sample). The layout of the mended RTL is run
clean-9.

Every run below was made on the RTL before the mends (release 1.3's patched copy of 84c49a0)
and on the mended RTL of commit 8cacc7c, with the bench and checks of 3d5c319 and 76fcecc.

Readback codes 5 to 7
---------------------

The sequencer took the tap index and lane for the prefilter with ``rb_filter == 3'd4``, while its
address case sent codes 5 to 7 to the prefilter by default. Codes 5 to 7 were then indexed as a
128-tap filter, and tap field 4 fell on the unused coefficient address 0xC4. Both places now test
``rb_filter[2]``. ``test=rbreserved`` adapts every filter for 300 frames, stops the frames and
reads codes 4 to 7 at 13 tap fields from 0 to 255 against code 4 and the model::

    ERROR @791640 cycle 110842: rbreserved: readback code 5 tap field 4 is 0x80000000, model 0x800139f5 (spec)
    ERROR @791640 cycle 110842: rbreserved: code 5 tap field 4 reads 0x80000000, code 4 reads 0x800139f5
    rbreserved: codes 4 to 7 at 13 tap fields, 27 words of codes 5 to 7 unlike code 4
    BENCH FAIL (54 errors)

On the mended RTL it reads 0 words unlike code 4 and passes.

BIST grant against a frame start
--------------------------------

The sequencer decided the grant from ``idle`` in the cycle before a frame start and registered
it, so ``bist_go`` and ``bist_active`` were 1 in the frame start cycle and that frame ran as a
bypass frame. The grant is still decided a cycle ahead, which keeps the 5 cycles from an idle pin
edge to the grant, but a frame start in the cycle of ``bist_go`` now withdraws it and the request
waits. ``test=bistgrant`` sweeps the pin edge from F-7 to F-3 around a frame start F::

    ERROR @634638 cycle 88860: bistgrant: pin edge at F-5: speaker sample of the frame at F (cycle 88475) is 12790, the bypass value sat16(fwd + v), expected 12805 from the frame, which starts before the grant
    ERROR @634638 cycle 88860: bistgrant: pin edge at F-5: core.test_bist_done fell at F+1, inside the busy window of the frame at F (254 cycles), expected from F+255 on
    BENCH FAIL (3 errors)

On the mended RTL the frame of F matches the model and the grant comes after its busy window.
The run prints that the grant comes one cycle after the first idle cycle (F+247 after a 246-cycle
window), because ``bist_go`` follows the cycle in which the grant is decided; the specification
(section Memory BIST) now says so.

BIST result against BIST_DONE
-----------------------------

``wf_cdc_bus`` took the BIST busy, done and fail levels and the fail flags through one
``wf_sync`` chain each, so a read could pair a new done with an old fail. The bus side now takes
the fail level and flags once, on the ``hclk`` edge after the synchronized done level rises, and
masks done while busy is seen. ``check-status-crossing`` is a timed Icarus simulation of
``wf_cdc_bus`` and ``wf_regs`` that sweeps the core edge's lead on ``hclk`` and the done, fail and
busy wire delays from 0 to 7 ns in 0.25 ns steps and reads ``STATUS`` and ``BIST_RESULT`` in every
``hclk`` cycle::

    status_crossing: first failing run 1684: lead 0.25 ns, done wire 0.00 ns, fail wire 0.25 ns, busy wire 0.00 ns, failing run
    status_crossing: 48778 runs, 12180 failing, 12180 bad reads (8120 BIST_DONE with BIST_BUSY, 8120 BIST_DONE without the run's result)
    STATUS-CROSSING FAIL

On the mended RTL all 48,778 runs pass. With the busy mask taken out of the mended RTL it fails
44,717 runs. The bench's ``test=bist`` and ``test=testmode`` had read ``BIST_RESULT`` in the cycle
in which ``test_bist_done`` rose, a free outcome by the interface, and now poll ``STATUS.BIST_DONE``
as software does (at most two reads were needed).

Bus reset at a readback's issue edge
------------------------------------

``rb_queued_q`` was cleared by the synchronized bus reset, which asserted at once, while
``rb_busy_q`` and ``rb_req_q``, on the core reset alone, sampled ``rb_issue`` from it. A bus reset
near the edge could leave ``rb_busy_q`` at 1 and ``rb_req_q`` at 0, and no readback was served
again until a core reset. Each reset now reaches the other domain through ``wf_reset_bridge``, a
two-flop synchronizer on the receiving clock that asserts and releases on its edges, so every
register on one clock sees the other domain's reset as a synchronous clear. ``check-reset-domains``
elaborates the RTL with Yosys (``test_mode`` at 0), traces each register's asynchronous reset to
the reset pins that can assert it without a clock edge, and fails where a register samples, on the
same clock, one that a reset outside its own set clears::

    VIOLATION u_cdc_bus.rb_busy_q (clk_core, reset rst_core_n) samples u_cdc_bus.rb_queued_q (reset hresetn rst_core_n): extra reset hresetn
    VIOLATION u_cdc_bus.u_settings.data_q (clk_core, reset rst_core_n) samples u_cdc_bus.u_settings.u_req_sync.sync_q (reset hresetn rst_core_n): extra reset hresetn
    VIOLATION u_regs.sticky_q (hclk, reset hresetn) samples u_cdc_bus.u_events.pulse_q (reset hresetn rst_core_n): extra reset rst_core_n
    RESET-DOMAINS FAIL: 15 pairs sample a register cleared by another reset

On the mended RTL it examines 945 registers (652 with an asynchronous reset, 1,496 sampling pairs)
and passes. Registers without a reset are outside the check.

Because the other side now enters its reset on its own clock's edges, both clocks must run while
a reset is low, and ``rst_core_n`` must stay low for 60 ns so that the bus side has entered its
reset before the core side of the crossings leaves it (specification, section Resets). A shorter
core reset could let the core side take a request again that the bus side is about to reset, for
example a ``BIST_CTRL`` start that has already run. The bench applies the core reset at nine
cycles (64.3 ns) where it used one.

Crossing entries
----------------

The ``qualified`` entry from ``u_*`` to ``u_cdc_*`` and the ``synchroniser`` entry from ``u_*`` to
``*sync_meta_q*`` now name the registers of their reasons: the request and acknowledge toggles,
the status levels, the two reset bridges, the held settings and readback words, and the BIST
result. The constraints' crossing ends are narrowed the same way. The narrowed configuration was
run (``--only crossings``) on the placed database of release 1.2, rebuilt from 84c49a0 in this
session's release build of release 1.3::

    FAIL  crossings    9 of 14 items passed, 30 s
            fail unlisted/func: 15 crossings with no [[crossing]] entry: hresetn (hclk) to u_hreset_core_sync.sync_q (clk_core), u_mbist.fail_level_q (clk_core) to u_cdc_bus.u_status_sync.sync_meta_q[3] (hclk), u_mbist.fail_q[5] (clk_core) to u_cdc_bus.u_status_sync.sync_meta_q[9] (hclk). ...

The fail level and flags, each through its own chain, are no longer taken as independent
synchronised bits. On the mended design's placed database the same configuration passes 14 of 14
items, and the early constraint check passes (exceptions 3 of 3, constrained 33 of 33).

Not checked
-----------

- Crossings and reset domains are checked on the RTL and the netlist; metastability settling and
  the runt that a flop-driven asynchronous clear can leave on a toggle are argued, not simulated.
- A core reset in the 40 ns between the BIST done level rising and the bus side taking the result
  makes the bus side take the cleared fail level, so up to two reads can show ``BIST_DONE`` 1 and
  ``BIST_FAIL`` 0 before the bus side sees the core reset. The capture flop can also go
  metastable there, since the core reset clears its input asynchronously.
