# Windflower-ANC

Windflower-ANC is the adaptive noise and feedback cancellation core of a hearing-aid and
earbud audio chip. Every 384 kHz frame it takes two feedforward reference samples, an
error sample and the hearing-aid forward path, and returns one speaker sample: the
forward path plus the anti-noise of two 256-tap filtered-x LMS control filters. A
128-tap secondary-path model is adapted online against injected LFSR noise, and a
128-tap proportionate NLMS feedback canceller behind a 16-tap prediction-error
prefilter cleans the 48 kHz hearing-aid mic sample. Four lanes, each with three
two-port SRAMs, read, accumulate and write back every tap once a frame. A 32-bit
AHB-Lite slave on its own clock holds the settings and reads coefficients back.

The block is one flat level, `windflower_anc`, in IHP SG13G2 at 140 MHz, with full scan
in 16 chains over six staggered shift groups and memory BIST over all twelve macros.

![routed design](runs/final.png)

The routed design of the clean build clean-4: the four macro rows (reference, coefficient and
filtered bank of each lane) flush with the east edge, the two logic bands between them with
their Metal5 traffic, and the west column with the sequencer, sample path, bus slave and BIST.

## Status

The design is **signed off** by the installed `signoff` command on the clean build clean-4 (run
record clean-4): one `make signoff` on commit 13faaa8, from a clean checkout into an empty build
folder, at the Makefile's default of eight threads, from 23:17 to 03:04. Its sign-off run
(`--record`) ends **SIGNOFF PASS** (30 checks pass; frozen, rebuilt, levels and record do not
apply), and `make checks` passes. `signoff run ... --release` on the same build ends **SIGNOFF
PASS** (31 checks pass, record among them). The pending list is empty. This is release 1.1.
HEAD is not signed off: its flow adds spare cells and has not yet finished a build (below).

Clean-4 repeats clean-3 byte for byte (the flow's reports, the final DEF and the layout picture),
and every sign-off figure but the bench's run time is clean-3's. Clean-3 had been resumed at the
sizing stage on a later commit; clean-4 shows the same result from one commit end to end.

The figures below come from clean-4 (commit 13faaa8) unless another run is named. Commits after
13faaa8 change the sizing stage's lookup of a port endpoint (run record eco-swap; clean-4's
sizing window held no port, so its result is unchanged; c32ff92), write the timing views on an
extraction of their own corner (the views stage only, nothing that sign-off reads; 277486c), make
`make check-clocks` read the extraction at each corner's RC (13884fc; its figures in the table
come from clean-4's database), and the documents.

Release 1.2 is not reached yet. Since cde030f the block carries 74 groups of spare cells for
metal-only changes (specification, section Spare cells; ce1ee26, checked by `make
check-spares`), and the hand-off carries parasitics at each corner's RC, a table of the worst
paths under both standard-cell Liberty revisions, a comparison of the abstract LEF with the GDS
and the spare table (8a733b1). None of this is in clean-4. The clean build clean-5 on 8a733b1
stopped in its first ECO round on 28 shorts of the readback select net against the Metal5
straps (run record clean-5). Its cause was the round's own guides: the round took out the
rebuffer chains before its incremental global route started, so the merged nets kept their
old guides (83b6293 gives them new ones). The second round then failed on one antenna net that
the router ran along a macro halo on Metal1 (9d3ab0d routes such a net again whole without
Metal1). On dev12 (clean-7's first ECO round, then 9d3ab0d) sign-off's timing checks pass with
+0.412 ns of setup in func and bist and every project check passes; those are not a release
build's figures (run record clean-7). The release build clean-8, one `make signoff` on 9d3ab0d
from a clean checkout into an empty build folder at eight threads, started at 16:31 and is not
finished at this commit. The targets table still gives clean-4's figures.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at slow, 1.08 V, 125 C, 5% OCV | WNS >= 0, four modes, three corners | met: func and bist +0.068 ns at slow (`u_mbist.done_q` to `u_sequencer.u_sum[9]`), +1.799 typical, +2.493 fast; shift +0.176, +3.143, +4.804; capture +15.176, +17.485, +17.990 | clean-4 |
| Hold and removal | >= 0 | met: func +0.276, +0.151, +0.079 ns (slow, typical, fast); bist +0.254, +0.139, +0.084; shift and capture +0.254, +0.139, +0.079 | clean-4 |
| Cells | about 31,000 (estimate; locked ceiling 62,000) | 58,783 from synthesis (sign-off's count), 55,181 logic cells after the floorplan, 12 macros | clean-4 |
| Lane count | 4 or 5 | 4 (5 would be about 61,000 cells) | place-1 |
| Outline, 3:2 at 53% | die and core 3:2, 53% | die 2,222.40 x 1,481.76 um (3,293,063 um2), core 2,188.80 x 1,459.08 um; 53.60% at the floorplan on this synthesis; 60.48% with the tree, repair and ECO cells at sign-off | clean-4 |
| Frame work | <= 260 of 364 cycles | 254 (frame after a mic frame) | clean-4 (bench) |
| Speaker latency | <= 160 cycles | 145 | clean-4 (bench) |
| Canceller convergence | 20 dB within 2,515 periods (specification, section Step sizes) | 1,260 periods | clean-4 (bench) |
| Scan chains | 16, within 5% | 16 chains of 424 or 425 flops (6,795 scan flops) | clean-4 |
| Shift groups | >= 4, none over 25% | 6 groups of 975, 968, 968, 968, 1,447 and 1,469 flops; largest 21.6% (G5) | clean-4 |
| Scan shift with staggered clocks | every chain | 16 of 16 chains pass, 5 lockup latches | clean-4, `make check-scan` |
| Scan capture through the SRAM bypass | every macro input net | met on all four lanes: 182 of 200, 176 of 194, 179 of 194 and 180 of 196 forced pin nets observed; the other 18, 18, 15 and 16 are BIST data branches behind fan-out buffers, left to BIST | clean-4, `make check-capture` |
| Hold buffers | < 8% of cell area | 2.80% (1,861 cells, 30,389 um2) | clean-4, `make check-hold` |
| Core clock insertion | <= 3.0 ns | met: 2.653 ns at the latest sink at the slow corner (capacitance times 1.12), func and bist; 1.673 typical, 1.143 fast (times 0.88); sign-off's mean arrival 2.475 ns (`clk_core`) and 2.683 ns (`hclk`) | clean-4, `make check-clocks` at corner RC (run record clean-4) |
| Clock skew | <= 0.6 ns, every sink, every mode, each shift group | met: 0.392 ns at the slow corner over every sink (func, bist), 0.247 typical, 0.174 fast; shift groups at slow G0 0.228, G1 0.102, G2 0.255, G3 0.258, G4 0.192, G5 0.181 ns | clean-4, `make check-clocks` at corner RC (run record clean-4) |
| Clock slew | sign-off's clock slew limit (150 ps at typical) | met: 125.5 ps at the worst clock pin; sign-off's clock skew figure 0.432 ns, port skew 0.179 ns | clean-4 |
| Static IR drop, func | <= 1.6% at the measured power (2% at 1.25 x) | 6.30 mV (0.52%) at 93.9 mW by sign-off | clean-4 |
| Static IR drop, shift | <= 2% at 1.25 x power | VDD 3.30 mV (0.28%), VSS 2.90 mV (0.24%) at 1.25 x 43.46 mW | clean-4, `make check-ir` |
| TopMetal2 spacing | 5 um beside wide lines | pass, 32 wide TopMetal2 shapes, no pair closer than 5 um over 50 um | clean-4, `make check-tm2` |
| BIST on the final netlist | passes | gate-level bench, all runs on the synthesised and final netlists, pass | clean-4 (`gatesim`) |
| Routing | no overflow, no DRC | global route 0 overflow; 0 router markers after detailed routing and every ECO stage; sign-off DRC 0 (2,637 s; macros as the kit's black boxes, density not checked), LVS, antennas and routing pass | clean-4 |
| Electrical | slew, capacitance, fanout within the Liberty limits | met in every mode and corner | clean-4 |
| Coverage | 90% of lines and branches | 98.8% of lines, 96.9% of branches | clean-4 |
| Mutants | 85% of 30, 70% of 20 in control logic | 29 of 30, 20 of 20 | clean-4 |

## Tests

The test command, run by CI, is

    make ci

It runs `signoff run signoff/windflower_anc.toml --only lock,design,bench,mutants,coverage,faults`,
the flow through global placement with its checks (`make ci-place`: constraints that match
nothing, unconstrained endpoints, illegal macros, unconnected supplies), the early
constraint check `signoff run ... --early` on the placed database, and
`scripts/check_floorplan.py`, which holds the placed design to the floorplan and scan
targets, the 3:2 ratio of die and core among them. It took 13 minutes on 6d639a3.

`make signoff` runs outside CI. It rebuilds every result from a clean checkout to the GDS
and the hand-off views, runs the whole sign-off with `--record` (into `runs/signoff.csv`)
and then the project's own checks (`make checks`):

| Check | Target | What it does |
|---|---|---|
| scan shift | `check-scan` | shifts through all 16 chains of the final netlist with staggered clocks, and writes the shift-mode activity |
| scan capture | `check-capture` | loads the chains, pulses one lane's group clock, unloads, and shows that each macro input net of the lane is seen through its wrapper's bypass |
| four-state reset | `check-x` | Icarus simulation in which no control output is unknown after reset |
| clocks | `check-clocks` | insertion, skew and tree slew at every corner and mode, every sink counted, on the final extraction with the capacitance times 1.12 at slow and 0.88 at fast |
| hold share | `check-hold` | hold-repair cells as a share of the cell area |
| TopMetal2 spacing | `check-tm2` | 5 um beside TopMetal2 lines wider than 5 um that run side by side for over 50 um, on the GDS |
| shift IR drop | `check-ir` | static drop of the shift workload at the chip's taps, at 1.25 times its power |
| spare cells | `check-spares` | every planned spare present, of its cell, at its place and fixed, inputs on its group's tie nets, outputs open, spare flops on their recorded group's tree; count, share and largest distance to a group, and the spare table |

All eight bench runs (`test=strobes`, `ahb`, `resets`, `testmode`, `workload`, `impulse`,
`bist`, `canceller`) pass against the reference model bit for bit, also on the synthesised
and final netlists. Together they took 65 s in clean-4's sign-off run (111 s in clean-3's, beside other runs), over
the 40 s that sign-off suggests, because the canceller's convergence run alone takes about 49 s.
`test=impulse` puts the control-filter sum just above and then just below a rounding boundary
for 12 frames each, so that a lane sum off by 8 or more moves the speaker sample. The one
surviving mutant (lane 2's reset stage released one edge early while the sequencer is still in
reset) is argued in run record mutants. A planted bridge between two data bits of one macro
(`tests/faults/bist_bridge.patch`) must make `test=bist` fail, and it does.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), Yosys with its built-in `read_slang`, OpenROAD, OpenSTA, KLayout,
Verilator 5, Icarus Verilog and the IHP SG13G2 PDK under `$PDK_ROOT`. `.ci/run`
installs the Debian packages it uses.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the reference model and the self-checking testbench |
| `constraints/` | SDC by mode (func, shift, capture, bist) |
| `flow/` | the Tcl flow library and the block's stage scripts, driven by make |
| `scripts/` | the project's own checks (scan shift and capture, four-state reset, clocks, hold share, TopMetal2 spacing, IR drop, floorplan) and the hand-off scripts |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table, run records, the sign-off record `signoff.csv` and the layout pictures |
| `tests/faults/` | faults that sign-off plants in a copy of the project |

`make place`, `make global_route`, `make route`, `make eco`, `make final`, `make gds` and
`make views` rebuild the design up to that stage from a clean checkout, and `make signoff`
does it all. Every stage keeps a hash of its inputs and is redone only when their content
changes. The routed database goes through ECO rounds (`ECO_MODES`, by default functional,
functional and capture) and a sizing stage before the final stage; `ECO_MODES=` (empty) skips
both. At eight threads clean-4 took 4 minutes to placement, 9 for the clock tree, 24 for the
two global-route sessions, 47 for detailed routing, 43 for the three ECO rounds, 22 for the
sizing stage and 3 for the final stage, GDS, views and mode constraints (2 hours 32 minutes
to the GDS), then 45 minutes for the sign-off run, most of it DRC (2,637 s), and 30 minutes for
the project's checks: 3 hours 47 minutes in all.

## Hand-off

`make handoff HANDOFF_RUN=<run> HANDOFF_COMMIT=<commit>` collects, from the final database
of the build, the GDS, the abstract LEF, Liberty models at the slow and fast corners (each
written on its own corner's extraction), the netlist without fill cells, the SPEF at nominal
RC and at each corner's RC as sign-off takes it (capacitance times 1.12 at slow and 0.88 at
fast), one standalone SDC for each mode, the pin order file, a pin table read from the layout
(`scripts/pin_table.tcl`), both IR reports at 1.25 times their measured power (`check-ir-func`
for the functional workload, on the activity that the sign-off run recorded, and `check-ir`
for the shift workload), the worst setup and hold paths under both standard-cell Liberty
revisions (`scripts/lib_revisions.tcl`), the abstract LEF compared with the GDS
(`make check-lef-gds`, `scripts/check_lef_gds.py`) and the spare table (`make check-spares`),
with a generated manifest, into `build/handoff`. The integration notes (`doc/integration.rst`)
describe each item.

## Release 1.2

Release 1.2 is to add the spare cells and hand-off views true to their corners (the
parasitics at each corner's RC, models written on them, the Liberty revision table, the
abstract checked against the GDS and the spare table). It is not released at this commit:
clean-5 (8a733b1) stopped in its first ECO round, clean-7 (83b6293) was stopped when its
second round was shown to fail as dev10's had (run record clean-7), and the release build
clean-8 (9d3ab0d) is running. Release 1.1 stays the signed-off release.

## Release 1.1

Release 1.1 is commit 13faaa8 with the clean build clean-4, and it is **signed off**: the
recorded sign-off run and `signoff run signoff/windflower_anc.toml --release` (02:39 to 02:57,
into its own folder) both end SIGNOFF PASS, and `make checks` passes. `make handoff
HANDOFF_RUN=clean-4 HANDOFF_COMMIT=13faaa8` (HANDOFF PASS, 14 files) collected:

| File | Contents | Bytes |
|---|---|---|
| `windflower_anc.gds` | layout | 77,903,856 |
| `windflower_anc.lef` | abstract | 392,663 |
| `windflower_anc.v` | netlist without fill cells | 8,698,846 |
| `windflower_anc.spef` | parasitics (nominal) | 66,449,994 |
| `windflower_anc_slow.lib`, `_fast.lib` | timing models, slow and fast | 178,848, 178,849 |
| `windflower_anc_{func,shift,capture,bist}.sdc` | standalone constraints by mode | 1,307,517, 997,634, 78,329, 1,307,397 |
| `windflower_anc_pin_order.cfg`, `_pins.csv` | pin order and pin table | 1,055, 12,259 |
| `windflower_anc_ir_func.txt`, `_ir_shift.txt` | IR reports at 1.25 times power (func: VDD 7.89 mV, VSS 7.10 mV; shift: VDD 3.30 mV, VSS 2.90 mV) | 1,384, 1,085 |

Release 1.1 has no spare cells, so any logic change after the masks needs every layer again.
Its Liberty models were written on the nominal extraction, which makes the slow corner's
clock-to-output arcs 0.060 to 0.315 ns faster than sign-off's extraction reads them. Its SPEF
is the nominal extraction only, and its abstract LEF was never compared with the GDS.

Release 1.0 (commit 98b3122, clean build clean-1) was not signed off: its sign-off run ended
SIGNOFF OPEN and its `--release` run SIGNOFF FAIL on setup slack.

## Open items

- Release 1.2: the flow with the spare cells failed in its ECO rounds on 8a733b1 (shorts of a
  merged net with stale guides, run record clean-5) and on 83b6293 (one antenna net on Metal1
  along a macro halo, run record clean-7); both are fixed in 9d3ab0d, whose stages from the
  second ECO round on ran on dev12 only. The release build clean-8 on 9d3ab0d is not finished at
  this commit.
- The global router counts Metal1 as a routing layer, and the macro halos, which hold no
  cells, leave it free: clean-5's routed database has 54,574 um of Metal1 in the halos, in runs
  of up to 616 um. Such runs make antenna violations that diodes joined through higher metal do
  not mend. The ECO stages now route such a net again without Metal1; the routing stage still
  uses the halos (review row 53).
- `make handoff` with its new steps has not run end to end. Its corner parasitics, Liberty
  revision table and SDC checks ran in a scratch folder on the release 1.1 layout with the
  newer views; `make check-lef-gds` passed on that layout (and failed on a moved pin, a missing
  pin and a shrunk obstruction); `make check-spares` passed on dev12's final database (1,480
  spares as planned).
- The spares cost the tree 0.06 to 0.10 ns of insertion (2.840 ns against clean-4's 2.738 ns in
  the tree report) and 0.06 ns of skew (0.399 against 0.337 ns), within the limits; the final
  figures are not measured.
- Global route's final session swings by more than a nanosecond between runs whose inputs differ
  little (-0.194, -1.059, -1.007 and -1.962 ns), while the extraction after routing read clean-5
  0.06 ns better than clean-4. The readback multiplexers across the middle macro rows are the
  worst paths there.
- Nothing stops a frame start or a memory clear once a readback has started, and whether the
  word that `rb_data` takes four cycles later can then come from another read was not checked
  (review row 50).
- The abstract's one TopMetal2 obstruction covers the 32 supply pin straps on that layer; not
  tried with a chip router (review row 51).

- With the resets held at 1 in capture, scan does not test the reset nets or the
  synchronizer bypass in test mode.
- The sizing stage's `repair_timing` swaps gate inputs on parasitics that were extracted to
  the old pins, and does not see a swap that slows a path. On clean-3's first database it moved
  the readback word's late net from A1 to A2 of an `sg13g2_o21ai_1` and took
  `u_sequencer.rb_data[30]` from +0.152 to -0.152 ns (run record eco-swap); that build then failed
  sign-off by 0.094 ns until the weak-driver buffering of 5e84981. Repair without pin swaps and
  clones was tried on clean-4's routed database: the flow's readings improved, but sign-off read
  +0.013 ns and one register output 0.3 fF over its capacitance limit, so the swaps stay.
- The flow and the project's checks read the kit's standard-cell Liberty (revision 0.1.4);
  sign-off reads the flow platform's copy (revision 0.1.3). On the release 1.1 layout with
  sign-off's parasitics the kit's revision reads the ten worst setup endpoints 0.145 to 0.146 ns
  slower and the ten worst fast hold endpoints 0.018 to 0.022 ns tighter
  (`scripts/lib_revisions.tcl`, integration notes, section Standard-cell Liberty revisions), so
  a chip team that times release 1.1 with the kit's revision reads -0.077 ns of setup on 16
  endpoints.
- Release 1.1's timing models were written on the nominal extraction; since 277486c each
  model is written on its corner's extraction (on clean-4's database: slow
  clock-to-output +0.060 to +0.315 ns, fast -0.124 to -0.024 ns), but no clean build has run
  with it yet. `make check-clocks` likewise read the nominal extraction at every corner in
  clean-4's own checks (`clk_core` 2.594 and 0.383 ns at slow); it now takes the capacitance
  times 1.12 at slow and 0.88 at fast, as sign-off does, and on clean-4's database reads the
  figures in the targets table.
- The ECO rounds judge the buffers that they insert without parasitics, so the sizing stage
  repairs after them on the extracted wires (clean-4: -0.185 ns before sizing).
- The bench runs take 65 to 111 s, over sign-off's suggested 40 s. The canceller's convergence
  run takes about 49 s of it and BIST about 14 s.
- Global route takes 24 to 28 minutes (clean-3, clean-4) against 14 on clean-2; the cause is not
  traced.
- Left alone: the scan-out buffer nets' names with brackets that the ECO rounds' extraction
  does not match (STA-1650; the final stage renames them), and `sta::max_fanout_violation_count`,
  which crashes OpenROAD and so stays out of the ECO report.
