Windflower-ANC design review
============================

This table keeps the result of reviewing the plan against the requirements.
Each fault was shown by working a concrete case through the plan, and the
specification now carries the fix. Bench runs are named by their plusargs
(``test=workload`` and so on), flow runs by their records (place-1, place-7),
and the project's checks by their make targets. Where the covering test or
run does not exist yet, or has not run, the row says so. Rows 13 to 16
come from a second reading of the corrected plan, and rows 54 to 58 from a
reading of the plan for release 1.3. A later change to the
architecture is reviewed the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 4 9 33 30 24

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - 1
     - serious
     - The clear after reset wrote whole zero words, so every gain byte was 0
       and every update (step times error times history times gain) was 0.
       The control filters and the model never moved. BIST, whose last
       March element leaves zeros, did the same.
     - The clear writes zero coefficients with gain 128 for the LMS filters
       and gain 32 for the canceller, and runs again after every BIST run.
     - ``test=workload``, every coefficient matches the model bit for bit
       from the clear on. ``test=impulse``, the secondary-path model moves
       towards a known path. ``test=bist``, the same checks after each BIST
       run.
   * - 2
     - serious
     - The next pass's step term was loaded into the lanes while the last five
       taps of the previous pass were still in the update stages. Taps 27 to
       31 of every lane's ``s`` segment were updated with the canceller's
       term every frame.
     - Each lane keeps one copy of the term per pass (C, A, B, P), chosen by
       a pass tag that travels with each tap. No bubble is added, so the
       frame stays within 260 cycles.
     - ``test=workload``, every coefficient compared with the model,
       including the last taps of each segment. An assertion in each lane,
       active in every bench run, that every write-back carries the tag of
       the pass that read it.
   * - 3
     - serious
     - P's term fell in the middle of an eight-slice window, so the last tap
       of each 4-tap slice needed a word read in the next frame. 8 of the 128
       canceller taps followed their neighbour's gradient and never learned.
     - The 48 kHz histories shift, and P's term is latched, only at the
       boundary between slice 7 and slice 0. All eight slices see one history
       state and one term. The specification draws the period frame by frame.
     - ``test=canceller``, a feedback path with energy at every lag (lags 3,
       7 and so on of each slice included), with periods of 8, 8, 7, 8, 9 and
       8 frames. The design's taps match the model bit for bit and move
       towards the path at every checkpoint.
   * - 4
     - moderate
     - The upstream lane read the handoff word in the same cycle in which the
       downstream lane needed it, so taps 32j and 128+32j used a stale word.
     - The move is made in the tail of frame n-1, after both lanes have read
       their oldest slots. Lane 0's new samples are written at the start of
       frame n, before the pass reads them.
     - ``test=impulse``, an impulse on each reference checked tap by tap
       across every lane boundary.
   * - 5
     - serious
     - A BIST start from the register landed in the middle of a pass.
       ``BIST_EN`` rose while ``MEN`` was high on ports in use, which the
       datasheet forbids, and the next 14 frames accumulated BIST data into
       the output. ``BIST_EN`` has no timing arc, so timing could not catch it.
     - BIST starts only between frames, after the drain. The sequencer stops,
       ``MEN`` and ``BIST_MEN`` stay low a cycle either side of each
       ``BIST_EN`` edge, the memories are cleared afterwards, and
       ``BIST_CLK`` is tied to ``CLK``.
     - ``test=bist``, started from the pin and from the register at every
       cycle around the frame start and the end of the busy window (every
       eighth elsewhere), with the ``BIST_EN`` assertion in each SRAM wrapper.
       BIST on the final netlist has not run, because there is no final
       netlist yet.
   * - 6
     - serious
     - A two-flop synchronizer on ``hresetn`` in the ``hclk`` domain kept the
       slave in reset for two edges after the fabric released it. A NONSEQ
       write on the first edge was dropped with an OKAY response.
     - ``hresetn`` is used directly on the ``hclk`` side, since the fabric
       releases it in step with ``hclk``, and is synchronized only into
       ``clk_core``.
     - ``test=resets`` and ``test=ahb``, a transfer in the first cycle after
       each reset ends.
   * - 7
     - serious
     - ``test_se`` was held by case analysis in both scan modes and cannot be
       timed at 140 MHz in the functional mode, so the scan-enable tree was
       timed in no mode. With staggered clocks a late group could also capture
       functional data on the last shift.
     - ``test_se`` is held only in shift mode and is timed in capture mode
       against the last-clocked group. The specification gives the tester's
       sequence.
     - ``make check-scan``, a shift through all 16 chains with staggered
       clocks, passes on place-7. Capture-mode timing belongs to the sign-off
       run, which has not run yet.
   * - 8
     - moderate
     - The normalization divider was sized to the whole 48 kHz period (2,912
       of 2,916 cycles), so a late strobe or a mic strobe near a frame
       boundary made two divisions overlap.
     - A short serial divider is started and read at fixed points of the
       schedule. The specification bounds the strobe spread and shows the
       margin.
     - ``test=strobes``, strobes at the edges of their allowed spread.
       ``test=canceller``, mic strobes 7 and 9 frames apart.
   * - 9
     - serious
     - The hold budget left out the SRAM input pins. ``DIN`` needs about
       1.0 ns of hold at the slow corner and ``ADDR`` 0.85 ns, against 0.31 ns
       of clock to Q. For about 1,300 pins, delay cells alone came to 7% of
       the cell area before any scan repair, against the 8% limit.
     - Macros are clocked about 0.35 ns ahead of their wrapper registers,
       the BIST data pins hang on delayed background bits, and delay cells
       fix the rest. Above 5% at the first placement the wrapper input
       registers move to the falling edge.
     - place-7, hold estimate of 0.19% (macros clocked early) to 1.09%
       (aligned clocks) at the macro inputs. ``make check-hold`` and sign-off
       hold at both corners need the final layout and have not run.
   * - 10
     - moderate
     - The five-lane fallback did not fit. Five macro rows and two 360 um
       bands exceed the core height, and seven groups on six scan clocks let
       two blocks on one clock pass a quarter of the flops.
     - The five-lane case gets its own outline, and there are lanes + 2 scan
       clocks.
     - place-1, lane count set from the cell counts (48,368 at four lanes,
       about 61,000 at five). place-1 and place-7, group shares from the scan
       stitching.
   * - 11
     - moderate
     - The cell and area estimate was low. 3,900 scan flops alone are
       250,000 um2, and three multipliers a lane without adder cells in the
       kit make about 5,200 cells a lane.
     - The estimate is raised to about 34,000 cells and 540,000 um2, and the
       outline is computed from the first synthesis.
     - place-1 and place-7. The synthesized area (846,597 um2 with 53,575
       cells in place-7) is well above even the raised estimate, and the
       outline is computed from it.
   * - 12
     - moderate
     - The clock insertion budget gave 0.5 ns to the group mux and clock
       gate, which take about 0.66 ns at the slow corner.
     - The budget is now 1.3 ns of trunk, 0.7 ns of mux and gate and 0.9 ns
       of group tree.
     - ``make check-clocks`` on the first clock tree. Not run yet, because no
       clock tree has been built.
   * - 13
     - serious
     - Scan capture relied on the six scan clocks, which come from separate
       tester pins, being aligned within 50 ps. A capture that pulses two
       groups races on the paths between them as soon as the tester skews
       them by more than the hold margin.
     - Pattern rule. Each capture pulses exactly one group's scan clock. The
       capture-mode timing check with aligned clocks stays as a margin.
     - No test yet. ``make check-scan`` simulates shift only, and no capture
       simulation exists. Capture-mode timing belongs to the sign-off run,
       which has not run yet.
   * - 14
     - moderate
     - Neither scan nor BIST tested the functional SRAM input pins. BIST uses
       the BIST port, and the scan bypass took the write-data register ahead
       of the pins, so the address and control nets to the macro and their
       hold cells were never observed.
     - The bypass is taken from the nets at the macro pins, and every
       address and control net is XORed into one bit of the bypassed word.
     - ``make check-capture`` loads the chains, pulses one lane's group clock,
       unloads, and forces each macro input net of the lane in turn. On the
       first route it found 119 of 186 nets of lane 0 unobserved, because hold
       repair had put its cells on the branch to the pin only. The flow now
       moves the fold onto the net at the pin. On route-1 lanes 0 to 2 pass,
       and lane 3 misses one net (``B_BIST_ADDR[2]`` of its coefficient bank,
       on a fan-out branch that the fold cannot see). The 11 to 14 BIST data
       branches a lane behind fan-out buffers are left to BIST.
   * - 15
     - moderate
     - BIST with one background bit per port wrote the same value into every
       bit of a word, so a short between two data bits never showed.
     - Even and odd data bits take separate background bits, and each
       direction has an alternating-data March run.
     - ``test=bist`` passes on fault-free macros. Sign-off's ``faults`` check
       plants a bridge (bits 6 and 7 of lane 1's reference bank shorted to
       their AND in every word BIST writes, ``tests/faults/bist_bridge.patch``)
       and ``test=bist`` then fails with ``BIST_RESULT`` 0x00010010. In a
       scratch bench with the same bridge only the alternating runs flagged it
       (0 of the solid-background reads, 2,560 of the alternating ones).
   * - 16
     - serious
     - The canceller's error term was paired with whitened samples one period
       too new. P whitened the newest ``u`` word, so ``uw`` slot k held the
       sample of tap k-1 of the ``u`` words that had formed ``c``, and the
       canceller converged to a shifted response.
     - P whitens ``u`` delayed by one period, so ``uw`` slot k pairs with
       tap k.
     - ``test=canceller``, bit-exact against the model and moving towards a
       known feedback path.
   * - 17
     - serious
     - Found after RTL freeze by run route1-signoff. In capture mode the
       tester may move ``smp_err_valid`` 0 ns after the scan clock edge at the
       pin, and ``u_sample_in.got[2]`` sees that edge 2.8 ns later: hold
       missed by 1.859 ns at the slow corner. Delay cells that meet it leave
       the sample inputs short of their 3.2 ns functional budget (a trial
       round broke that budget by 2.78 ns).
     - The sample inputs are held at 0 while ``test_mode`` is high, so no
       capture samples them. The bus inputs and ``hresetn`` have room for
       delay cells and keep their scan timing.
     - Sign-off on run route-2: capture-mode hold and removal have no miss at
       the sample inputs or ``hresetn``.
   * - 18
     - serious
     - Found after release run route-4. The die was 2,209.44 x 1,485.54 um, a
       ratio of 1.487, because only the core had been made 3:2 and the die
       margins were 10.08 um in x and 11.34 um in y.
     - Core 2,188.80 x 1,459.08 um (386 rows, 53.06% of the synthesised
       cells with scan flops and the macros) and margins of 16.80 um in x and
       11.34 um in y, so that the die, 2,222.40 x 1,481.76 um, is 3:2 within
       one site and one row. The supply taps keep their fractions of the north
       and east edges.
     - ``scripts/check_floorplan.py`` holds the die ratio as well as the
       core's. It fails on route-4's placement (ratio 1.4873) and passes on
       the new outline. Sign-off's goal ``die_area_um2`` on the clean build.
   * - 19
     - serious
     - Found after release run route-4. At the largest ``MU_B`` one canceller
       update was a normalized NLMS step of about 2^-9 at unit gain and
       2^-11 at the starting gain, a time constant near 10^5 periods
       (about 2 s). An aid's feedback path changes within tens of milliseconds
       when a hand or a phone comes near the ear, and the aid would howl. The
       prefilter had the same fault (2^-12 at the largest ``MU_P``).
     - The canceller and prefilter updates use ``fdelta``, 2^8 times
       ``delta``. The largest ``MU_B`` gives a normalized step of 2^-3 at the
       starting gain and at most 1 at the largest gain, the largest ``MU_P``
       gives 2^-4, and the slowest settings still adapt (specification,
       section Step sizes).
     - ``test=canceller``: a fixed 128-tap path and white input at
       -13.5 dBFS, misalignment down 20 dB in 1,260 periods against the
       2,515 that the specification derives, bit for bit with the model. A
       scratch copy at -50 dBFS failed the check (0.05 dB in 2,515 periods).
   * - 20
     - serious
     - Review of row 19. With ``fdelta`` the prefilter is up to 256 times
       faster and keeps changing the whitening under the canceller. At the
       test's first setting (``MU_P`` = 0x0_8000) the misalignment after
       2,515 periods was -16.0 dB, and -12.0 dB at the largest ``MU_P``.
     - The specification states the bound for ``mu_P`` of 2^-3 or less and
       says why. The convergence run holds the prefilter.
     - ``test=canceller``, convergence phase with ``MU_P`` = 0.
   * - 21
     - moderate
     - Review of row 19. The ``+ 16`` in ``Rb`` is a power floor of 2^-11
       (-33 dBFS), so the bound holds only for loud signals. At -40 dBFS the
       misalignment fell 4.5 dB in 2,515 periods.
     - The specification states the level under which the bound holds and
       why. The reference model on the bench's path put it at -20 dBFS or
       louder, not at the -30 dBFS first stated, because the 16-bit ``me``
       also loses small terms.
     - ``test=canceller`` runs at -13.5 dBFS. Reference model runs at -13.5
       to -30 dBFS, listed in the specification.
   * - 22
     - minor
     - Review of row 19. The first text said the register reached steps of
       about 2^-34, but ``step`` rounds ``me`` to 16 bits before ``fdelta``,
       so any ``mu`` of 2^-16 or less gives ``me = 0``.
     - The specification gives the real floor, about 2^-19 at the starting
       gain.
     - Specification text only.
   * - 23
     - serious
     - Found after release run route-4. ``make check-clocks`` read 0.776 ns of
       ``clk_core`` skew at the slow corner, from an SRAM clock pin advanced by
       0.35 ns on purpose to a G4 register, and 0.606 ns over the register
       clock pins alone. G4's one tree over three regions hung leaf buffers up
       to 790 um from their parents, and the trunk pads stopped short.
     - The macros are clocked with their lane's registers and their input
       hold is repaired with delay cells. A leaf buffer far from its parent
       moves to a nearer buffer of the same depth, and the first pad of a pin
       goes in alone (specification, section Clock tree).
     - ``make check-clocks`` on the final extraction of clean-1: 0.477 ns of
       skew over every sink and 2.755 ns of insertion at the slow corner,
       shift groups 0.215 to 0.340 ns. Tree stage of tree-1.
   * - 24
     - serious
     - Review of row 23. The skew target of 0.45 ns at the tree left too
       little room, because route-4's register skew grew by 0.233 ns from the
       tree to the final extraction. The text also did not say how G4's
       regional trees would be balanced, and quoted the hold share and read
       slack on the wrong basis.
     - Target 0.35 ns at the tree, derived from the growth. The regional trees
       were tried and spread 0.48 to 0.57 ns, so the leaf move took their
       place. Hold share and read slack restated on route-4's figures.
     - Tree stage of tree-1 (0.350 ns register skew on its own report) and
       ``make check-clocks`` on clean-1.
   * - 25
     - serious
     - Found after release run route-4. ``make check-capture`` missed two pin
       nets of lane 3 (``A_MEN[0]`` of the reference bank, ``A_BIST_REN[0]``
       of the coefficient bank). Each register drove two pins through sibling
       branches of its hold repair, and the one fold load sat on the other.
     - The fold follows each pin register's whole repair tree and puts side
       branches that carry macro pins in series behind the deepest one, in
       both global-route sessions, every ECO round and after the sizing
       stage's hold repair.
     - ``make check-capture`` on route-4's database with the new fold
       (capture-1), and on clean-1, where lanes 1 to 3 pass and lane 0 misses
       two BIST data nets behind hold cells (open, run record clean-1).
   * - 26
     - moderate
     - Found after release run route-4. The reference model closed a timed-out
       strobe set one cycle later than the specification and the RTL, and the
       testbench allowed a cycle either way, so no run checked t0+47 or
       t0+48.
     - The model follows the specification and the tolerance is gone.
     - ``test=strobes`` puts the last strobe at t0+46 to t0+49. The old model
       failed it with 8 errors on a scratch copy.
   * - 27
     - moderate
     - Found after release run route-4. Five mutants survived: a lane's reset
       stage released one edge early, the BIST fail level, the BIST group's
       scan clock inverted, and two lost resets.
     - ``test=testmode`` runs BIST in test mode, where the bypass makes it
       fail, checks the BIST pins against the scan clock and resets in a
       readback and at the end of BIST. The lane reset survivor is argued in
       run record mutants.
     - Sign-off's mutants check: 29 of 30 and 20 of 20.
   * - 28
     - serious
     - Found after release run route-4. The signed-off run had been made in a
       second checkout on a copy of an earlier build, at seven threads, with
       the pending list edited between two sign-off runs.
     - One ``make signoff`` at the Makefile's eight threads, from a clean
       checkout into an empty build folder (run record clean-1).
     - Run clean-1: SIGNOFF OPEN, setup slack -0.189 ns open.
   * - 29
     - serious
     - Found in run clean-1. The global route's setup repair strung 389
       rebuffer cells into chains, 35 of them within 60 um on lane 3's path
       into the lane sum, which then read -1.37 ns.
     - The first ECO round takes the chains out before its own repair and
       routes every net of a removed buffer again.
     - Run clean-1, first ECO round (-1.373 ns before, 0 router markers).
   * - 30
     - serious
     - Found in run clean-1. The ECO rounds judge the buffers that they have
       just inserted without parasitics, so they come out too weak, and the
       lane sum's last gates drove 60 fF to their registers. The sizing
       stage's capture session reused a cell name of the functional session
       and stopped.
     - The sizing stage repairs setup by sizing on the extracted wires, puts
       a buffer on a failing path's long last net, splits nets over the
       fanout limit into several groups, and gives every new cell an unused
       name.
     - Run clean-1, sizing stage (run record clean-1).
   * - 31
     - serious
     - Found in run clean-1, sign-off: setup missed by 0.189 ns at the slow
       corner, on the lane sum's first stage (a 24-bit add through 30 gates,
       5.9 ns) and on lane 0's ``product_s6``. Synthesis's generic gate
       mapping had rebuilt the Kogge-Stone carry trees of those additions as
       carry chains.
     - The lane sum, and each lane's three carry-propagate additions as
       instances of a new module ``wf_add``, are mapped as Brent-Kung trees
       without that step (RTL change recorded in the specification, section
       RTL freeze).
     - Run clean-2, sign-off: worst register-to-register setup +0.197 ns at
       the slow corner in func and bist; the lane sum and ``product_s6`` are
       no longer among the worst paths. Equivalence passes.
   * - 32
     - serious
     - Found in run clean-1, ``make check-capture`` on lane 0: hold repair put
       a delay cell of its own on two reference-bank BIST data pins, after
       the fan-out buffer of their background bit, where no fold reaches and
       no fan-out buffer drives.
     - The sizing stage moves each chain of delay cells that drives only BIST
       data pins ahead of the fan-out buffer that fed it, so the delay holds
       for every branch of that buffer (repair ahead of the branch point).
       A chain with no buffer ahead of it stays and is listed.
     - On a copy of clean-1's sized database: both chains moved, bist-mode
       setup on those branches +3.79 ns or more, hold +0.26 ns at the fast
       corner (placement parasitics). Run clean-2: three chains moved,
       ``make check-capture`` passes on all four lanes.
   * - 33
     - moderate
     - Found in run clean-1: lane 0's ``product_s6[38]`` passed the sizing
       stage and failed sign-off by 0.138 ns, its last ``sg13g2_xor2_1``
       driving 73 fF at 0.96 ns of slew. The stage buffered long last nets
       on failing paths only.
     - Paths within the setup margin (0.1 ns) count too.
     - Run clean-2, sizing stage: no such net was left to buffer, and
       ``product_s6`` met timing at sign-off.
   * - 34
     - serious
     - Found in run clean-2, sign-off: recovery missed by 0.880 ns at the slow
       corner in func and bist, from ``hresetn`` to ``u_hreset_core_sync`` and
       the bus registers. Capture mode times ``hresetn`` as a tester input, and
       its removal check there took six delay cells (3.5 ns at the slow
       corner), more than the functional budget leaves.
     - The tester holds both resets at 1 in capture as in shift
       (specification, section Scan), by case analysis in the constraints,
       and the flow's six fixed delay cells on ``hresetn`` go. A later window
       for the resets in capture (8 to 16 ns) was tried in the constraints and
       dropped, since the port limits of the scan modes fix every input's
       earliest change at 0 ns. Scan then leaves the reset nets and the
       synchronizer bypass in test mode untested.
     - Run clean-3, sign-off: no recovery miss; setup +0.068 ns at the
       slow corner in func and bist.
   * - 35
     - moderate
     - Found in run clean-2, sign-off: clock slew 162.9 ps against 150 ps at
       the typical corner on ``u_sequencer.coef_wr_addr[6]``, a register 340 um
       from its leaf buffer.
     - The tree stage moves a register more than 200 um from its leaf buffer
       to the nearest leaf of the same tree and depth that has room, if that
       one is at most half as far (specification, section Clock tree).
     - Run tree-2 (no register that far had a nearer leaf on its tree); run
       clean-3, sign-off: clock slew 125.5 ps at the worst pin.
   * - 36
     - moderate
     - Found in run clean-2: the sizing stage stopped with ODB-0359, since the
       move of a BIST data hold cell set the location of a cell that the stage
       had locked. The earlier try had used an unlocked database.
     - The lock is released before the move (commit 5a37ebb), tried on a locked
       copy of clean-1's sized database.
     - Run clean-2, sizing stage on 5a37ebb.
   * - 37
     - serious
     - Found in run clean-2, ``make check-clocks``: ``clk_core`` insertion
       3.476 ns and skew 1.029 ns at the slow corner, shift groups G3 and G4 at
       0.679 and 0.642 ns. The tree stage's own estimate already had the latest
       register at 3.233 ns, and the stage went on.
     - Traced in run tree-2: G3's mux drove its branches 300 to 500 um away
       itself (0.50 ns), which set every group's trunk padding; lanes 2 and 3
       had their top accumulator bits across the middle macro rows, so their
       gated tree crossed the rows and detoured; and G4's tree nets detoured
       on the global route with Metal4 as their only vertical layer. Each mux
       now drives one ``sg13g2_buf_16``, a lane's registers stay in its band,
       clock nets may use Metal2 to Metal5, and the tree stage stops when its
       estimate is over the insertion or skew limit.
     - Run tree-2: insertion 2.738 ns and skew 0.337 ns at the tree (clean-2:
       3.233 ns). Run clean-3, ``make check-clocks``: insertion 2.594 ns and
       skew 0.383 ns at the slow corner, shift groups 0.090 to 0.250 ns.
   * - 38
     - serious
     - Found in run clean-3, sign-off on the flow of e9f7fde: setup missed by
       0.094 ns at the slow corner in func and bist on the coefficient
       readback word (``u_sequencer.rb_data[30]``), behind two
       ``sg13g2_o21ai_1`` cells that drove 104 and 135 fF alone at 1.1 and
       2.0 ns of slew. The sizing stage buffered only the last net of paths
       within the margin, and its extraction read this path at least 0.19 ns
       faster than sign-off.
     - The sizing stage walks every path within 0.5 ns and buffers each
       driver with no larger drive whose slew is over 0.5 ns and whose net
       spans 80 um or more.
     - Run clean-3, sizing stage onward on 5e84981: 65 such nets buffered,
       setup +0.068 ns at the slow corner at sign-off.
   * - 39
     - moderate
     - Found in run clean-3, sign-off: the crossings check failed on the
       entry that covered both resets in shift and capture, which matched
       nothing once the resets were held at 1 in both scan modes (row 34).
     - The entry goes.
     - Run clean-3, sign-off on 5e84981: crossings pass.
   * - 40
     - moderate
     - Found by tracing row 38 (run eco-swap): the sizing stage's
       ``repair_timing`` swapped the inputs A1 and A2 of the readback word's
       ``sg13g2_o21ai_1`` on parasitics extracted to the old pins, and read
       ``u_sequencer.rb_data[30]`` at +0.06 ns or better; the same database
       read afresh, and after routing, gives -0.152 ns with the flow's
       Liberty (2.016 ns in the cell for 1.667 ns). This is the gap that row
       38 calls unexplained.
     - None landed. Repair without pin swaps and clones from the routed
       database read better in the flow but worse at sign-off (+0.013 ns,
       and one register output 0.3 fF over its capacitance limit), so the
       swaps stay; the weak-driver buffering of row 38 covers the path.
     - Run eco-swap; run clean-4, sign-off: setup +0.068 ns.
   * - 41
     - moderate
     - Found in run eco-swap: the sizing stage stops when an output port
       (``smp_spk_data[15]``, +0.44 ns) is among the endpoints within its
       0.5 ns window, since it looks each endpoint up as a pin. Clean-4's
       window held no port.
     - A name without a slash is looked up as a port.
     - Run eco-swap: the sizing stage ran through with the port in its
       window. Clean-4 ran before the fix, with no port in the window.
   * - 42
     - minor
     - Found in run eco-swap: the flow and the project's checks read the
       kit's standard-cell Liberty (revision 0.1.4), sign-off the flow
       platform's copy (revision 0.1.3). On clean-3's final database with
       sign-off's parasitics the kit's revision reads the worst setup path
       at -0.077 ns against +0.068 ns, and the worst fast hold at +0.061 ns
       against +0.079 ns.
     - None: the flow repairs against the more pessimistic revision on both
       worst paths. Listed as open. The hand-off now carries a table of the
       ten worst setup and hold endpoints under both revisions
       (``scripts/lib_revisions.tcl``): on the clean-4 layout the kit's
       revision reads them 0.145 to 0.146 ns slower in setup and 0.018 to
       0.022 ns tighter in hold.
     - Run eco-swap, and the revision table on the clean-4 layout.
   * - 43
     - serious
     - Found in the review of the spare plan: the metal-only procedure let
       a used spare flop take the scan input of the next chain element,
       wherever it was. A spare of G0, which shifts at 0 ns, put ahead of an
       element of G5 (15 ns) is overwritten in the same cycle, and a metal
       change cannot add a lockup latch. With the nearest register choosing
       the clock, the two flops of six groups were on different groups.
     - A spare flop is spliced only between two elements of its own shift
       group, or after the last one of that group in a chain. Both flops of
       a group take one group, and the flow records it in
       ``spare_clocks.txt`` (specification, section Spare cells).
     - ``make check-spares`` holds each spare flop's clock to its recorded
       group. The splice rule is procedure only, since no metal change is
       part of this release.
   * - 44
     - moderate
     - Found in the same review: the frozen comparison of the procedure
       started from ``build/release/final.odb``, which no make target
       writes.
     - The procedure rebuilds the release commit with
       ``make final FLOW_BUILD=build/release``, which repeats the release
       build exactly at the same thread count (clean-3 and clean-4 were
       byte-identical).
     - Not exercised: no metal change is part of this release.
   * - 45
     - moderate
     - Found in the same review: the procedure left out the reset of new
       state (spare flops have ``RESET_B`` tied high), the clock domain of a
       spare flop (the groups on ``u_clk_mux_bus`` run on ``hclk``), antenna
       repair (a diode is a new cell, which the frozen base layers forbid)
       and the routing layers of the change.
     - The procedure covers all four, and each group carries two tied
       ``sg13g2_antennanp`` diodes that a changed net can take.
     - ``make check-spares`` (diodes present and tied). The procedure itself
       is not exercised in this release.
   * - 46
     - moderate
     - Found in the same review: with each spare flop on the group of its
       nearest chained register, flops in the empty south-west corner of
       the west column hung on lane 0's tree about 350 um from its
       registers. On one placement the tree report read 2.825 ns of
       insertion and 0.361 ns of skew against 2.695 and 0.335 ns without
       spares.
     - A group's flops take the clock that most of the 16 chained
       registers nearest to the group's centre are on.
     - Run record spares-grt: the tree report of the trial with that rule
       against clean-4's.
   * - 47
     - minor
     - Found in the same review: the largest distance of 136.5 um left out
       the rows in the 20 um channels between macros, which reach 251 um
       from a group in the gap between the rows of lanes 1 and 2.
     - None: the channels carry soft blockages, only repair buffers use
       them, and the plan keeps groups out of them. The specification gives
       both figures.
     - ``make check-spares`` reports the distance over every row.
   * - 48
     - minor
     - Found in the same review: the plan gave the spares' share of a cell
       area without spares, and ``spare_plan.py`` was outside the hash of
       the stage that reads its table.
     - The share is given with the spares counted in the cell area, and
       the script is in the stage's hash.
     - ``make check-spares`` on the release build.
   * - 49
     - moderate
     - Found in run spares-grt: the readback select (``u_sequencer.rb_lane_q``
       to ``rb_data``) was timed as one core period, though the RTL gives
       it four. It crosses the middle macro rows to all four lanes and was
       the worst path at global route on every build (clean-4 -0.194 ns,
       both spare trials about -1.0 ns).
     - Tried and not taken. A four-period multicycle path in func and bist,
       proved on ``wf_sequencer`` by k-induction from reset (the five-period
       claim failed with a trace from reset), moved the miss to the readback
       data path, which shares the multiplexers and has one period: clean-6
       read -2.499 ns after routing against clean-5's -0.468 ns without it.
       The select stays a single-cycle path.
     - Run record spares-grt (dev8, clean-6, clean-5).
   * - 50
     - minor
     - Found while writing that proof: the five-period trace shows the
       memory clear starting again while ``rb_count`` runs. Nothing stops a
       frame start or a clear once a readback has started, and whether the
       word that ``rb_data`` takes at ``rb_count`` 4 can then come from
       another read was not checked.
     - None needed. ``test=readback`` sweeps the frame start from 12
       cycles before to 32 cycles after the ``RB_SEL`` write, twice, over 90
       readbacks of all five filters, so that frame starts fall in each of
       the readback's four cycles. Every word is the model's, the previous
       frame's word when the read comes first and the new frame's word when
       the frame starts first, and 84 of the 90 words differ between the
       two. The run was seen to fail when it expected the next tap's word
       (83 failures) or the word from the other side of the frame start
       (84). A clear cannot start in a readback, since only the core reset
       and the end of BIST start it and BIST waits for the readback.
     - ``test=readback`` on the released RTL, and in every sign-off run from
       release 1.3 on.
   * - 51
     - minor
     - Found by ``make check-lef-gds`` on the release 1.1 layout: the
       abstract's one TopMetal2 obstruction, from (16.8, 11.34) to
       (2205.6, 1460.29) um, covers the 32 ``VDD`` and ``VSS`` pin straps on
       that layer. A chip router that honours obstructions over pins may
       take the supply pins as blocked.
     - None in this release. Listed as open, and stated in the integration
       notes (section What was not checked).
     - Not tried with a chip router.
   * - 52
     - serious
     - Found in run clean-5: with the spares in, the first ECO round resizes
       the buffers that the readback select (``_047123_``, after its
       ``sg13g2_inv_16`` in the channel crossing between the rows of lanes 1
       and 2) drives, routes the net again, and the router takes it over two
       coefficient banks on Metal5 against the straps. 28 shorts were left
       after 60 iterations, and the round fails on any marker, so the
       release build cannot finish.
     - Cause found in the round's own guides: the round removes the
       rebuffer chains before its incremental global route starts, and the
       incremental route takes a net as changed only where its pins moved
       after that start. ``_047123_`` had lost two rebuffer cells and taken
       over loads in both bands, and kept guides that reached only its old
       loads in band A (written out and read). Since 83b6293 one load of
       each merged net is held off it while the incremental route starts
       and connected again inside it; the net then gets guides to all eight
       pins. On clean-5's routed database (dev10) the first round's detailed
       route ended with 0 markers, and its two antenna rounds as well. A
       fresh global route for each net with markers (dev9) had made it worse
       (106 to 200 markers).
     - Run records clean-5 and clean-7. Fixed in 83b6293; closed by the
       release build clean-8, whose first round routed with 0 markers.
   * - 53
     - serious
     - Found in run dev10 (clean-5's routed database with 83b6293): the
       second functional ECO round failed on one antenna net. Its repair
       had made ``net14423`` (a repair buffer to the BIST background
       registers of five banks), the router ran it 102 um along the halo of
       lane 2's coefficient bank on Metal1, and that register read 315
       against 200 on Metal2. Three rounds each put a diode 45 to 70 um
       above it, joined through Metal3, which does not protect Metal2. The
       same round on clean-7 (83b6293 at eight threads) had the same inputs
       (-1.259 ns before it, as in dev10).
     - Since 9d3ab0d a net that still breaks the rule after a round gave it
       diodes gets a new global route with no Metal1 capacity and is routed
       again whole (flow, ``eco_antennas.tcl``), in the ECO rounds and the
       sizing stage. Routed again so, the net had no violation; routed
       again with Metal1 it read 303. The global router counts Metal1 as a
       routing layer everywhere, and the macro halos leave it free: the
       routed database holds 54,574 um of Metal1 in them, runs of up to
       616 um. The routing stage itself is unchanged.
     - Run record clean-7. Fixed for the ECO stages (clean-8 routed two
       nets again so in its first round, then 0 antenna nets); the Metal1
       in the halos stays, and is listed as open.
   * - 54
     - serious
     - Release 1.3 plan, first reading: the hold was put on the frame whose
       set missed the error. Updates are delayed LMS (``meC(n)`` from
       ``e(n-1)``, ``meA(n)`` from ``f(n-1)``), so that frame uses
       ``e(n-1)`` for the first time and is right. The repeat comes in frame
       n+1, where ``e(n)`` is ``e(n-1)`` again and ``f(n)`` was formed from
       it. Holding frame n drops the good update and keeps the repeated one,
       and a model written to the same rule agrees with the RTL.
     - The frame that runs next after the one that missed the error holds
       ``w0``, ``w1`` and ``s`` (specification, section Reused error
       sample). A directed bench check reads the coefficients back around
       both frames and judges them from the pairing table, not from the
       model.
     - ``test=errhold``: fails on the released RTL (run record metal-1) and
       passes on the patched RTL and in the change's sign-off run.
   * - 55
     - serious
     - Same reading: the metal-only procedure's ``[frozen]`` table listed
       Metal1 to Metal5 under ``layers``. Sign-off fails every listed layer
       on which a net gained or lost a shape, so every rerouted net fails it
       and there is no SIGNOFF PASS.
     - ``layers`` lists the layers that must not change: ``TopVia1``,
       ``TopMetal1``, ``TopVia2``, ``TopMetal2``. ``keep`` stays
       ``base_layers``, ``pins``, ``pin_order``, ``outline``, and goals
       bound the cells added, removed, moved and resized and the nets
       rerouted. The specification's procedure is corrected.
     - The change's sign-off run (run record metal-1).
   * - 56
     - serious
     - Same reading: taking the nearest spare flop can put the new register
       on another clock mux and reset pipe. ``wf_sample_in`` runs on
       ``u_clk_mux_bist`` and ``wf_sequencer`` on group 4's mux, each with
       its own reset pipe, and equivalence compares each register's clock
       source and reset with ``test_mode`` free.
     - A spare flop is chosen by the group clock mux above its clock pin,
       which must be that of a register of the same module, and takes that
       register's reset net on ``RESET_B`` (``eco_metal.tcl``).
     - Equivalence and the RTL match in the change's sign-off run.
   * - 57
     - moderate
     - Same reading: equivalence compares register by register. An RTL
       change that gated the update terms while the metal change gated the
       frame's copy of the enables would give other next states, and a
       metal change that followed such RTL would need a gate per bit.
     - The RTL change gates the frame's copy of ``ADAPT_C`` and ``ADAPT_S``
       as the sequencer loads it, where the metal change is made.
       ``eco/release13/joined_nets.py`` shows each joined net as one net
       with one driver in the released synthesis.
     - Equivalence in the change's sign-off run; ``joined_nets.py`` on the
       released synthesis (run record metal-1).
   * - 58
     - minor
     - Same reading: a test of a missing error in the first frame after a
       core reset cannot fail, because the error registers reset to 0 and
       those frames fall in the memory clear.
     - Replaced by two frames in a row missing the error. CI also runs
       mutants and coverage on the patched copy.
     - ``test=errhold``; ``make ci`` (``release13-ci``).
   * - 59
     - minor
     - Found while writing the model: the released bench's ``test=strobes``
       leaves the error strobe out of one set, so frame 85 of that run is
       held under the new rule. With the new model it fails on the released
       RTL (speaker sample of frame 86, design 13198, model 13199).
     - None needed. The released bench keeps the released model, and the
       patched copy runs both with the new model.
     - ``test=strobes`` in both CI runs.
   * - 60
     - moderate
     - Reserved readback codes 5 to 7 took the prefilter's address in the
       case but the 128-tap index and lane in the index logic, so tap field
       4 and above read the unused word 0xC4 (0x8000_0000).
     - Both places test ``rb_filter[2]``.
     - ``test=rbreserved`` (54 errors before the mend, run record mends-1).
   * - 61
     - serious
     - A BIST grant decided in the idle cycle before a frame start took
       effect in the frame start cycle, so that frame ran as a bypass frame
       and its filter updates were lost.
     - A frame start in the cycle of ``bist_go`` withdraws the grant, the
       frame runs and the request waits for the next idle cycle.
     - ``test=bistgrant`` (3 errors before the mend).
   * - 62
     - serious
     - The BIST busy, done and fail levels crossed to ``hclk`` through one
       synchronizer chain each, so a read could show ``BIST_DONE`` 1 with
       ``BIST_FAIL`` 0 after a failing run.
     - The bus side takes the fail level and flags once, as the
       synchronized done level rises, and masks done while busy is seen.
     - ``make check-status-crossing``; sign-off's crossings with the
       narrowed entries.
   * - 63
     - serious
     - The synchronized bus reset cleared ``rb_queued_q`` at once while
       ``rb_busy_q`` and ``rb_req_q``, on the core reset alone, sampled
       logic from it. A bus reset at a readback's issue edge could stop all
       later readbacks. The settings word could load half of a write the
       same way.
     - Each reset enters the other domain through ``wf_reset_bridge`` and
       asserts on that domain's clock edges. Both clocks must run during a
       reset, and ``rst_core_n`` is held 60 ns so that the bus side has
       entered its reset before the core side leaves it.
     - ``make check-reset-domains`` (15 pairs before the mend, none after).
   * - 64
     - moderate
     - The ``qualified`` crossing entry from ``u_*`` to ``u_cdc_*``, the
       ``synchroniser`` entry to ``*sync_meta_q*`` and the constraints'
       crossing ends took every ``u_cdc_*`` register, control and reset
       flops among them, so rows 62 and 63 passed the crossing check.
     - Each entry names the registers of its reason.
     - Sign-off's crossings (fails on release 1.2's netlist with the
       narrowed entries, run record mends-1).
   * - 65
     - minor
     - A core reset in the 40 ns between the BIST done level rising and
       the bus side taking the result makes the bus side take the cleared
       fail level, so up to two reads can show ``BIST_DONE`` 1 and
       ``BIST_FAIL`` 0 before the bus side sees the reset, and the capture
       flop can go metastable there.
     - None. The reset ends the run and clears the result, and the window
       is one of the free outcomes at a reset edge.
     - Argued, not simulated.
   * - 66
     - serious
     - The mend of row 63 reset each bridge's flops by the receiving
       domain's reset. A bus reset then cleared
       ``u_cdc_bus.u_core_reset_bus_sync``, so the bus side took the
       running core as in reset until the second ``hclk`` edge after
       ``hresetn`` rose, and writes to ``RB_SEL`` and ``BIST_CTRL`` on the
       first two edges got ERROR. ``u_cdc_bus.u_status_sync``, cleared the
       same way, read ``CLEAR_DONE``, ``BIST_BUSY`` and ``BIST_DONE`` as 0
       on those edges.
     - The bridges' flops and the status synchronizer have no reset and
       follow the other domain alone. Both clocks run during a reset, so
       they are known two edges after power-up.
     - ``test=resets``: writes and ``STATUS`` and ``BIST_RESULT`` reads on
       the first and second edge after a bus reset (18 errors before the
       mend, run record clean-10).
   * - 67
     - moderate
     - The constraints' crossing ends left out every pin of
       ``u_hreset_core_sync``, its scan data pins too. Where scan stitching
       put an ``hclk`` register ahead of its first stage, that scan path
       got a synchronous check between the asynchronous clocks.
     - Only the D pins are left out, and they keep their own bound. The
       scan data pins are crossing ends like every other.
     - The flow's repair after the tree (-1.023 ns, run record clean-10).
   * - 68
     - serious
     - ``BIST_BUSY`` came from ``wf_mbist``'s busy flop, which rises only at
       the grant. Until then only ``bist_start_pending_q`` on the bus side
       knew of a ``START``, and ``hresetn`` cleared it. A bus reset while
       the request waited for the end of a frame's busy window made
       ``STATUS`` read ``BIST_BUSY`` 0 and ``BIST_DONE`` 1 with the last
       run's result, about 136 core cycles before the run started and
       cleared the memories.
     - The sequencer holds ``bist_busy_q`` from the request until the cycle
       after the run ends, through the grant and any withdrawal, and that
       one flop is the busy level that crosses to ``hclk``.
     - ``test=resets``: a bus reset 150 and 430 ns after a ``START`` that
       waits for its grant (12 errors before the mend, run record
       clean-11); ``make check-status-crossing``.

The review also worked through these items and found them sound. The frame
budget was 252 of 260 cycles and the latency about 144 of 160 cycles, and the
RTL gives 254 and 145. The banks hold 196, 192 and 168 of 256 words. Port use
per cycle and the readback window of at least 110 idle cycles a frame were
checked, as were the four-lane floorplan and the pin counts per edge. The SRAM
read path needs 6.24 of 6.93 ns at the slow corner. Two multiplier stages and
one accumulate stage meet timing at the slow corner, lockup latches meet
timing with 3 ns stagger steps, and the quarter rule holds at four lanes. The
first static IR estimate is 10 to 15 mV at 1.25 times power, against 24 mV.
