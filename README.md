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

The routed design of clean-11: the four macro rows (reference, coefficient and filtered bank of
each lane) flush with the east edge, the two logic bands between them with their Metal5
traffic, and the west column with the sequencer, sample path, bus slave and BIST.

## Status

The RTL of this commit is release 1.2's with release 1.3's rule in it (specification, section
Reused error sample) and six faults mended: reserved readback codes 5 to 7, a BIST grant in a
frame start cycle, the BIST result crossing against `BIST_DONE` and the resets that crossed
between the clocks without a clock edge (run record mends-1), a bus reset that made the running
core look reset (run record clean-10), and a `START` waiting for its grant that a bus reset hid
from `STATUS` (run record clean-11).

Its layout is the clean build clean-11, one `make signoff` from a clean checkout, and it is
**signed off** by the installed `signoff` command: the recorded sign-off run ends SIGNOFF PASS
(the `windflower_anc` rows of `runs/signoff.csv`), `--release` into its own folder ends SIGNOFF
PASS, and `make checks` passes. Its flow ran on commit e15a9a7, and its sign-off run and checks
on 6bc6064, which adds the bench case of clean-11, documents and the default of twelve threads
at which the flow ran, and changes no flow input. Later commits change documents and run
records only. The figures below are clean-11's unless another
run is named. This commit is not a release. Release 1.2 (clean-8, commit 9d3ab0d) is the last
release with a hand-off, and release 1.3 (commit 84c49a0) is signed off without one.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at slow, 1.08 V, 125 C, 5% OCV | WNS >= 0, four modes, three corners; +0.050 ns in func and bist (release 1.1's bar) | met: func and bist +0.351 ns at slow (recovery, `gen_group_reset[4].u_reset_pipe.sync_q` to a sequencer reset pin; worst setup +0.378, `u_mbist.done_q` to `u_sequencer.u_sum[8]`), +1.988 typical, +2.601 fast; shift +0.257 (output, `u_ahb_slave.addr_q[6]` to `ahb_hrdata[18]`), +3.237, +4.861; capture +15.257, +17.516, +17.984 | clean-11 |
| Path from `frame_start` through `bist_go` | meets timing | setup +0.984 ns at slow (`u_sequencer.busy_q` to `u_mbist.fail_level_q`), +4.907 fast; hold +1.264 slow, +0.416 fast | clean-11, `scripts/path_report.tcl` on sign-off's database and extraction |
| Hold and removal | >= 0 | met: func +0.261, +0.158, +0.076 ns (slow, typical, fast); bist +0.247, +0.157, +0.084; shift and capture +0.247, +0.157, +0.076 | clean-11 |
| Cells | about 31,000 (estimate; locked ceiling 62,000) | 58,797 from synthesis (sign-off's count), 55,171 logic cells after the floorplan, 12 macros; 73,760 placed cells with the tree, repair, ECO cells and the 1,480 spares | clean-11 |
| Lane count | 4 or 5 | 4 (5 would be about 61,000 cells) | place-1 |
| Outline, 3:2 at 53% | die and core 3:2, 53% | die 2,222.40 x 1,481.76 um (3,293,063 um2), core 2,188.80 x 1,459.08 um; 53% within a point at global placement without the spares (`scripts/check_floorplan.py`); 61.22% with the tree, repair, ECO cells and spares at sign-off | clean-11 |
| Spare cells | about 1% to 2% of the standard-cell area, no site over about 150 um from a group | 1,480 cells in 74 groups of 20, 21,885 um2, 1.97% of 1,109,794 um2; largest distance to a group 137.2 um off the channel rows (250.8 um on the 20 um channel rows between the middle macro rows); spare flops G0 26, G1 18, G2 18, G3 20, G4 30, G5 36 | clean-11, `make check-spares` |
| Frame work | <= 260 of 364 cycles | 254 (frame after a mic frame) | clean-11 (bench) |
| Speaker latency | <= 160 cycles | 145 | clean-11 (bench) |
| Canceller convergence | 20 dB within 2,515 periods with the prefilter held (specification, section Step sizes) | 1,260 periods | clean-11 (bench) |
| Scan chains | 16, within 5% | 16 chains of 423 or 424 flops (6,782 scan flops); the 148 spare flops are on no chain | clean-11 |
| Shift groups | >= 4, none over 25% | 6 groups of 975, 968, 968, 968, 1,449 and 1,454 flops; largest 21.4% (G5) | clean-11 |
| Scan shift with staggered clocks | every chain | 16 of 16 chains pass, 5 lockup latches | clean-11, `make check-scan` |
| Scan capture through the SRAM bypass | every macro input net | met on all four lanes: 181 of 201, 175 of 192, 173 of 192 and 181 of 197 forced pin nets observed; the other 20, 17, 19 and 16 are BIST data branches behind fan-out buffers, left to BIST | clean-11, `make check-capture` |
| Hold buffers | < 8% of cell area | 2.79% (1,893 cells, 30,912 um2) | clean-11, `make check-hold` |
| Core clock insertion | <= 3.0 ns | met: 2.821 ns at the latest sink at the slow corner (capacitance times 1.12), func and bist; 1.833 typical, 1.284 fast (times 0.88); sign-off's mean arrival 2.511 ns (`clk_core`) and 2.682 ns (`hclk`) | clean-11, `make check-clocks` at corner RC |
| Clock skew | <= 0.6 ns, every sink, every mode, each shift group | met: 0.521 ns at the slow corner over every sink (func, bist), 0.372 typical, 0.296 fast; shift groups at slow G0 0.217, G1 0.204, G2 0.240, G3 0.306, G4 0.429, G5 0.275 ns (fast 0.114 to 0.260, typical 0.146 to 0.327) | clean-11, `make check-clocks` at corner RC |
| Clock slew | sign-off's clock slew limit (150 ps at typical) | met: 104.0 ps at the worst clock pin; sign-off's clock skew figure 0.524 ns, port skew 0.261 ns | clean-11 |
| Static IR drop, func | <= 1.6% at the measured power (2% at 1.25 x) | VDD 7.11 mV (0.59%), VSS 5.49 mV (0.46%) at 95.95 mW by sign-off | clean-11 |
| Static IR drop, shift | <= 2% at 1.25 x power | VDD 3.54 mV (0.30%), VSS 2.82 mV (0.24%) at 1.25 x 44.18 mW | clean-11, `make check-ir` |
| TopMetal2 spacing | 5 um beside wide lines | pass, 32 wide TopMetal2 shapes, no pair closer than 5 um over 50 um | clean-11, `make check-tm2` |
| BIST on the final netlist | passes | gate-level bench, all runs on the synthesised and final netlists, pass (24 of 24) | clean-11 (`gatesim`) |
| Routing | no overflow, no DRC | global route 0 overflow; 0 router markers after detailed routing and every ECO stage; sign-off DRC 0 (2,413 s; macros as the kit's black boxes, density not checked), LVS, antennas and routing pass | clean-11 |
| Electrical | slew, capacitance, fanout within the Liberty limits | met in every mode and corner | clean-11 |
| Coverage | 90% of lines and branches | 98.8% of lines, 97.0% of branches | clean-11 |
| Mutants | 85% of 30, 70% of 20 in control logic | 29 of 30, 20 of 20 | clean-11 |

## Tests

The test command, run by CI, is

    make ci

It runs `signoff run signoff/windflower_anc.toml --only lock,design,bench,mutants,coverage,faults`,
then the project's two crossing checks of the RTL (`make check-reset-domains check-status-crossing`),
the flow through global placement with its checks (`make ci-place`: constraints that match
nothing, unconstrained endpoints, illegal macros, unconnected supplies), the early
constraint check `signoff run ... --early` on the placed database, and
`scripts/check_floorplan.py`, which holds the placed design to the floorplan and scan
targets, the 3:2 ratio of die and core among them. It took 12 minutes on 84a446e (a trial of
`.ci/run` from a clean clone with an empty HOME).

The two crossing checks cover what sign-off's crossing check leaves to the project:

| Check | Target | What it does |
|---|---|---|
| reset domains | `check-reset-domains` | elaborates the RTL with Yosys (`test_mode` at 0) and fails where a register samples, on its own clock, a register that a reset outside its own set can clear without a clock edge |
| BIST status crossing | `check-status-crossing` | timed Icarus simulation of `wf_cdc_bus` and `wf_regs` that sweeps the phase of the core edge and the delays of the BIST done, fail and busy wires over one core period, with busy falling a core cycle after done as the sequencer drives it, and fails on any `STATUS` or `BIST_RESULT` read that shows `BIST_DONE` without its run's result or together with `BIST_BUSY` |

Both failed on the RTL before the mends of run record mends-1 (15 register pairs, and 12,180 of
48,778 timed runs) and pass on the present RTL. `CROSSING_DESIGN=<design.json>` points them at
another tree.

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

The bench has twelve runs (`test=strobes`, `ahb`, `resets`, `testmode`, `workload`, `impulse`,
`bist`, `canceller`, `readback`, `errhold`, `rbreserved`, `bistgrant`), each checked against the
reference model bit for bit, also on the synthesised and final netlists. `test=readback` puts a
frame start in every cycle of a coefficient readback, `test=errhold` checks the held adaptation
after a set without its error strobe (specification, section Reused error sample),
`test=rbreserved` reads the reserved readback codes 5 to 7 against code 4, and `test=bistgrant`
puts a BIST pin edge five cycles before a frame start and checks that frame and the grant after
its busy window. `test=resets` applies each reset at 1 us and at its minimum length, writes
`RB_SEL` and `BIST_CTRL` and reads `STATUS` and `BIST_RESULT` on the first two `hclk` edges after
a bus reset, and pulls `hresetn` low while a `START` waits for its grant and while BIST runs,
polling `STATUS` and `BIST_RESULT` until the run ends. The runs take about 100 s in all, over the 40 s that sign-off suggests, because
the canceller's convergence run alone takes about 49 s. `test=impulse` puts the control-filter
sum just above and then just below a rounding boundary for 12 frames each, so that a lane sum off
by 8 or more moves the speaker sample. The one surviving mutant (lane 2's reset stage released
one edge early while the sequencer is still in reset) is argued in run record mutants. Three
planted faults must make the bench fail, and they do: a bridge between two data bits of one
macro (`tests/faults/bist_bridge.patch`, `test=bist`), and an error strobe in the last cycle of a
timed-out set taken as missing or a hold on `ADAPT_C` only (`tests/faults/errhold_*.patch`,
`test=errhold`).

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
| `scripts/` | the project's own checks (scan shift and capture, four-state reset, clocks, hold share, TopMetal2 spacing, IR drop, floorplan, reset domains), the hand-off scripts, a report of the worst paths through one net on a sign-off run (`path_report.tcl`) and the canceller's convergence study over random feedback paths (`canceller_paths.sh`, specification, section Step sizes) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table, run records, the sign-off record `signoff.csv` and the layout pictures |
| `tests/faults/` | faults that sign-off plants in a copy of the project |
| `eco/` | release 1.3's metal-only change on release 1.2's layout: the patch to the RTL, model and bench, the change's connections, the start's checksum and its make rules, which run at commit 84c49a0 and are outside the build and CI since |

`make place`, `make global_route`, `make route`, `make eco`, `make final`, `make gds` and
`make views` rebuild the design up to that stage from a clean checkout, and `make signoff`
does it all. Every stage keeps a hash of its inputs and is redone only when their content
changes. The routed database goes through ECO rounds (`ECO_MODES`, by default functional,
functional and capture) and a sizing stage before the final stage; `ECO_MODES=` (empty) skips
both. At twelve threads clean-11 took 4 minutes to placement, 12 for the clock tree, 37 for
the two global-route sessions, 41 for detailed routing, 49 for the three ECO rounds, 27 for the
sizing stage and 5 for the final stage, GDS, views and mode constraints (2 hours 56 minutes to
the GDS), then 45 minutes for the sign-off run, most of it DRC (2,413 s), and 37 minutes for the
project's checks: 4 hours 16 minutes in all, with a CI trial and a `--release` run beside it.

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

## Release 1.3

Release 1.3 adds one rule (specification, section Reused error sample): the frame that runs next
after a frame whose strobe set closed on the time-out without an error strobe holds the
adaptation of `w0`, `w1` and `s`, so one error sample is never applied twice. It is built as a
metal-only change on release 1.2's final layout (specification, section Metal-only change). At
commit 84c49a0 the RTL and flow are release 1.2's, the RTL, model and bench change is
`eco/release13/changes.patch`, which `make` applies to a copy in `build/release13/src`, and the
stage `flow/windflower_anc/eco_metal.tcl` builds `eco/release13/change.tcl` from the spares of
the plan. There `make signoff` builds and signs off both layouts: the change's flow runs beside
release 1.2's sign-off run, then `signoff run signoff/windflower_anc_release13.toml --record` and
`make release13-checks` follow. Later commits carry the rule in the RTL, so these scripts, the
change's configuration and its planted faults stay in the tree outside the build and CI, and run
only at 84c49a0.

The change uses 9 of the 1,480 spares, all in the west column, and adds, removes, moves or
resizes no cell:

| Spare | Group, place (um) | Use |
|---|---|---|
| `spare_g08_nor2`, `spare_g08_and2` | g08, (74.9, 468.7), (76.8, 468.7) | no error strobe in the closing set, and the set closing on the time-out without it |
| `spare_g08_dff_1` | g08, (83.0, 464.9) | `u_sample_in.ready_err_missing`, on `u_clk_mux_bist` and the sample path's reset, chain 12 |
| `spare_g14_dff_0` | g14, (343.7, 646.4) | `u_sequencer.hold_adapt`, on group 4's clock mux and the sequencer's reset, chain 10 |
| `spare_g13_mux2`, `spare_g13_inv_1` | g13, (226.1, 650.2), (209.8, 650.2) | the hold taken at each frame start, and its inverse |
| `spare_g23_and2`, `spare_g19_and2` | g23, (493.4, 1013.0); g19, (493.4, 831.6) | `ADAPT_C` and `ADAPT_S` gated as the sequencer loads them |
| `spare_g19_diode_0` | g19, (518.4, 827.8) | antenna diode on the inverse hold net |

Run metal-2 (run record metal-1), on rebuild-12's database, is the change as committed. Its
stage took 1,015 s at eight threads and routed 28 nets again with 0 markers and 0 antenna nets
after one diode; metal-3 repeated it exactly (same DEF). The change's sign-off run passes 31
checks: frozen (0 changes to base layers, pins, pin order, outline, TopVia1, TopMetal1, TopVia2
and TopMetal2; 0 cells added, removed, resized or moved; 180 nets rerouted, against a bound of
224), equiv and rtl against the patched RTL and its synthesis with no new entry, bench and gatesim
with `test=errhold`, mutants, coverage and the planted faults, timing, DRC, LVS, antennas, IR, and
failed only `record`, since release 1.3 had no row yet. `make release13-checks` passes on the
changed layout.

| Target | Release 1.3 change (metal-2) | Release 1.2 (clean-8) |
|---|---|---|
| Setup, slow, func and bist | +0.229 ns (same BIST background path); typ +1.592, fast +2.379 | +0.233 |
| Setup, shift and capture, slow | shift +0.197 (output to `ahb_hrdata[15]`), capture +15.197 | +0.189, +15.189 |
| Hold, fast | func +0.088, bist +0.084, shift and capture +0.074 ns | +0.088, +0.081, +0.074 |
| Hold, slow | func +0.245, bist +0.242, shift and capture +0.242 ns | +0.242, +0.239, +0.239 |
| `clk_core` insertion and skew, slow (func, bist) | 2.776 and 0.435 ns; typ 1.761 and 0.279, fast 1.204 and 0.197 | 2.780 and 0.430 |
| Shift groups, slow | skew G0 0.228, G1 0.202, G2 0.240, G3 0.269, G4 0.214, G5 0.253 ns | 0.228 to 0.272 |
| Scan | 16 chains of 424 to 426 flops, 6,797 scan flops, check-scan passes | 424 or 425, 6,795 |
| Capture, lanes 0 to 3 | 182 of 200, 179 of 195, 179 of 194, 181 of 197 | same |
| Hold share | 3.10% | 3.10% |
| IR, func (sign-off) | VDD 8.35 mV, VSS 5.48 mV at 97.07 mW | 8.35, 5.48 mV at 97.08 mW |
| IR, shift at 1.25 x | VDD 3.76 mV, VSS 2.78 mV at 1.25 x 43.89 mW | 3.78, 2.79 mV |
| Spares left | 1,471 (and2 71, mux2 73, nor2 73, inv_2 147, flops 146, diodes 147) | 1,480 |

The release build, release13-1 (run record release13-1), was one `make signoff` on 84c49a0 from
a clean checkout into an empty build folder at eight threads. Release 1.2's rebuild ended SIGNOFF
PASS, and `make checks` and `make release13-checks` passed. The change's recorded sign-off run
ended SIGNOFF PASS (the `windflower_anc-release13` rows of `runs/signoff.csv`), and `--release`
into its own folder ended SIGNOFF PASS with 32 checks, `record` among them. Its figures equal
metal-2's: setup +0.197 ns (shift output), hold +0.074 ns, 97.07 mW, 58,775 cells from the
patched synthesis. Release 1.3 is signed off. Its hand-off (`make handoff` from the changed
layout) has not been collected.

## Release 1.2

Release 1.2 is commit 9d3ab0d with the clean build clean-8, and it is **signed off**: the
recorded sign-off run (18:47 to 19:23) and `signoff run signoff/windflower_anc.toml --release`
(19:23 to 19:35, into its own folder) both end SIGNOFF PASS, and `make checks` passes (run record
clean-7). `make handoff HANDOFF_RUN=clean-8 HANDOFF_COMMIT=9d3ab0d` (19:42 to 19:50, HANDOFF PASS,
19 files) collected:

| File | Contents | Bytes |
|---|---|---|
| `windflower_anc.gds` | layout | 78,900,368 |
| `windflower_anc.lef` | abstract | 417,021 |
| `windflower_anc.v` | netlist without fill cells | 8,854,300 |
| `windflower_anc.spef` | parasitics, nominal | 67,421,289 |
| `windflower_anc_slow.spef`, `_fast.spef` | parasitics with the capacitance times 1.12 (slow) and 0.88 (fast), as sign-off takes them | 67,404,912, 67,444,287 |
| `windflower_anc_slow.lib`, `_fast.lib` | timing models, each written on its own corner's extraction | 178,849, 178,850 |
| `windflower_anc_{func,shift,capture,bist}.sdc` | standalone constraints by mode | 1,325,451, 1,010,362, 78,329, 1,325,331 |
| `windflower_anc_pin_order.cfg`, `_pins.csv` | pin order and pin table | 1,055, 12,259 |
| `windflower_anc_ir_func.txt`, `_ir_shift.txt` | IR reports at 1.25 times power (func: VDD 10.52 mV, VSS 6.94 mV; shift: VDD 3.78 mV, VSS 2.79 mV) | 1,401, 1,087 |
| `windflower_anc_lib_revisions.txt` | worst setup (slow) and hold (fast) endpoints under Liberty 0.1.4 and 0.1.3: setup +0.160 against +0.233 ns, no endpoint below zero under either; hold +0.064 against +0.088 ns | 3,882 |
| `windflower_anc_lef_gds.txt` | the abstract LEF compared with the GDS: LEF-GDS PASS | 1,215 |
| `windflower_anc_spares.csv` | spare table read from the final layout, 1,480 cells | 80,195 |

Spares: 74 groups of 20 cells (two `sg13g2_inv_2`, `nand2_1`, `nor2_1`, `and2_1`, `or2_1`,
`xor2_1`, `mux2_1`, `a21oi_1`, `o21ai_1`, `buf_8`, two `sg13g2_sdfrbpq_1`, two `antennanp`, four
`tielo`, one `tiehi`): 21 groups in each logic band and 32 in the west column, 1,480 cells,
21,885 um2 (1.96% of the standard-cell area), no site farther than 137.2 um from a group off the
channel rows. The 148 spare flops hang on the trees of shift groups G0 26, G1 18, G2 18, G3 18,
G4 30 and G5 38. The procedure for a metal-only change is in the specification (section Spare
cells); no such change is part of this release.

What release 1.2 still lacks is listed under Open items: the routing stage runs Metal1 along
the macro halos, and the frame after a set without its error strobe adapts on the reused sample
(release 1.3). Since the release, the integration notes name the run of every figure and bring
them to clean-8 where a record gives them, and `test=readback` checks the readback window.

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

- The global router counts Metal1 as a routing layer, and the macro halos, which hold no
  cells, leave it free: clean-5's routed database has 54,574 um of Metal1 in the halos, in runs
  of up to 616 um. Such runs make antenna violations that diodes joined through higher metal do
  not mend. The ECO stages route such a net again without Metal1 (clean-8: two nets in the
  first round); the routing stage still uses the halos (review row 53).
- The spares cost the tree 0.13 ns of insertion (2.780 ns at slow against clean-4's 2.653 ns)
  and 0.04 ns of skew (0.430 against 0.392 ns), within the limits, and 2.2 mW of clock power
  (41.3 against 39.1 mW); hold cells rose from 2.80% to 3.10% of the cell area.
- Power on the workload is 95.95 mW on clean-11 (clean-4: 93.94 mW), of which the clock network
  takes 40.2 mW and the registers 31.9 mW; not worked on.
- The core clock's skew over every sink is 0.521 ns at the slow corner on clean-11, against
  0.346 ns on clean-10 and a limit of 0.6 ns, and shift group G4's is 0.429 ns; the cause of the
  rise has not been traced.
- Global route's final session swings by more than a nanosecond between runs whose inputs differ
  little (-0.194, -1.059, -1.007 and -1.962 ns), while the extraction after routing read clean-5
  0.06 ns better than clean-4. The readback multiplexers across the middle macro rows are the
  worst paths there.
- Release 1.3's hand-off (`make handoff` from the changed layout at 84c49a0) is not collected.
- Clean-11 is not a release and has no hand-off. Its sign-off and checks ran on 6bc6064 with the
  flow of e15a9a7; the two commits differ in the bench and documents only.
- A `START` written less than 100 ns before `hresetn` falls may be dropped or carried out, and if
  carried out, reads can show `BIST_BUSY` 0 and the last run's result until the busy level has
  crossed, about 170 ns after the write (interface, `hresetn` during an AHB transfer). That window
  is reasoned from the crossing's cycle counts and not simulated.
- `test=resets` tries the bus reset during a waiting `START` at two times (about 160 and 440 ns
  after the write) and two lengths (20 and 300 ns), after a mic frame only, with no readback
  waiting and no pin start; it does not check `CLEAR_DONE` in those reads. The earlier bus-reset
  reads do not place the release late in an `hclk` period, a BIST done level rising during the
  bus reset, or a bus reset during the memory clear after BIST.
- Review row 65 (a core reset in the 40 ns before the bus side takes a BIST result) is argued,
  not simulated.
- The canceller's 2,515-period bound holds with the prefilter held. With the prefilter adapting
  the study `scripts/canceller_paths.sh 150 1` reached 20 dB within 2,515 periods on 136 of 150
  random feedback paths, the slowest after 16,251 periods, so no bound is given for that case;
  the study draws Gaussian paths and runs on Verilator only.
- The metal change's detailed route rerouted 152 nets beside the 28 that the change touched
  (180 in all); only their Metal1 to Metal5 wires changed.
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
  sign-off reads the flow platform's copy (revision 0.1.3). On the release 1.2 layout the kit's
  revision reads the worst setup endpoint 0.073 ns slower (+0.160 against +0.233 ns; the ten
  worst differ by -0.073 to -0.220 ns) and the worst fast hold endpoint 0.024 ns tighter (+0.064
  against +0.088 ns), with no endpoint below zero under either (hand-off,
  `windflower_anc_lib_revisions.txt`). On the release 1.1 layout the kit's revision read -0.077
  ns on 16 endpoints.
- The ECO rounds judge the buffers that they insert without parasitics, so the sizing stage
  repairs after them on the extracted wires (clean-8: -0.516 ns before sizing, after -1.258 ns
  on the first round's extraction; clean-4: -0.185 ns before sizing).
- The integration notes keep run clean-1's figures where no later record gives them (pin
  centres, per-chain table, fast-corner mean clock arrival, places of the worst IR terminals),
  and say so.
- The bench runs take 65 to 111 s, over sign-off's suggested 40 s. The canceller's convergence
  run takes about 49 s of it and BIST about 14 s.
- Global route takes 24 to 28 minutes (clean-3, clean-4) against 14 on clean-2; the cause is not
  traced.
- Left alone: the scan-out buffer nets' names with brackets that the ECO rounds' extraction
  does not match (STA-1650; the final stage renames them), and `sta::max_fanout_violation_count`,
  which crashes OpenROAD and so stays out of the ECO report.
