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

The routed design (release run route-4): the four macro rows (reference, coefficient and
filtered bank of each lane) flush with the east edge, the two logic bands between them
with their Metal5 traffic, and the west column with the sequencer, sample path, bus slave
and BIST.

## Status

The design is **signed off** by the installed `signoff` command: the release run route-4,
on commit 29e9da2 (route-2's layout through the ECO rounds and the sizing stage), ends
SIGNOFF PASS with all 30 checks passing and `signoff/pending` empty. The RTL was frozen at
24bdcb4; one change after the freeze, for a sign-off report, holds the sample inputs at 0 in
test mode (specification, section RTL freeze). The outline is fixed, and `make signoff` takes
a clean checkout through synthesis, scan, the clock tree, routing, the ECO rounds and sizing,
the GDS and the hand-off views to the whole `signoff` run and the project's checks. Two of
the project's own targets are still missed (Open items): clock skew, counted from the SRAM
clock pins that the tree advances by design, is 0.776 ns against 0.6 ns (`check-clocks`),
and two macro pin nets of lane 3 are not seen through the SRAM bypass (`check-capture`).
Figures below come from route-4 unless another run is named; the run table and records are
under `runs/` (route-4, route-3, route-2, grt-2).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at slow, 1.08 V, 125 C, 5% OCV | WNS >= 0, four modes, three corners | met: func and bist +0.050 ns at slow, +1.889 typical, +2.436 fast; shift +0.279, capture +13.61 (route-2: -0.008) | route-4 |
| Hold and removal | >= 0 | met: func +0.286, +0.175, +0.077 ns (slow, typical, fast); bist +0.077, shift +0.082 and capture +0.077 ns at fast (route-2: capture -0.141 ns, removal -0.032 ns) | route-4 |
| Cells | about 31,000 (estimate; locked ceiling 62,000) | 57,628 from synthesis (sign-off's count), 53,857 after the floorplan, 12 macros | route-4 |
| Lane count | 4 or 5 | 4 (5 would be about 61,000 cells) | place-1 |
| Utilization at the floorplan, 3:2 outline | 53% | 52.91%, core 2,189.28 x 1,462.86 um, die 2,209.44 x 1,485.54 um; 59.46% with the tree, repair and ECO cells at sign-off | route-4 |
| Frame work | <= 260 of 364 cycles | 254 (frame after a mic frame) | bench on 304f8f4 |
| Speaker latency | <= 160 cycles | 145 | bench on 304f8f4 |
| Scan chains | 16, within 5% | 16 chains of 420 to 421 flops | route-4 |
| Shift groups | >= 4, none over 25% | 6 groups, largest 21.8% (G5) | route-4 |
| Scan shift with staggered clocks | every chain | 16 of 16 chains pass, 5 lockup latches | route-4, `make check-scan` |
| Scan capture through the SRAM bypass | every macro input net | fails on lane 3 only: 2 of 197 pin nets (`A_MEN[0]` of the reference bank, `A_BIST_REN[0]` of the coefficient bank) sit on a hold delay cell's branch while the bypass load is on a sibling branch; lanes 0 to 2 pass (route-2: 3, 13, 13 and 8 nets); 15 to 20 BIST data branches a lane are left to BIST | route-4, `make check-capture` |
| Hold buffers | < 8% of cell area | 2.48% (1,601 cells, 26,165 um2) | route-4, `make check-hold` |
| Core clock insertion | <= 3.0 ns | 2.922 ns at the latest register at the slow corner on the final extraction (func, bist); sign-off's mean arrival is 2.622 ns (`clk_core`) and 2.753 ns (`hclk`); route-2 read 3.048 ns on placement estimates | route-4, `make check-clocks` |
| Clock skew | <= 0.6 ns | over: 0.776 ns at the slow corner (func, bist), from an SRAM clock pin (about 0.35 ns early by design) to a sequencer register; 0.606 ns over the register clock pins alone; typical 0.555, fast 0.442; shift groups within; sign-off's clock skew figure is 0.617 ns | route-4, `make check-clocks` |
| Clock-pin slew at typical | <= 150 ps (sign-off) | met; the far clock pin of route-2 (173 ps) stands behind an ECO repeater | route-4 |
| Static IR drop, func | <= 1.6% at the measured power (2% at 1.25 x) | VSS 10.0 mV (0.83%) at 92.5 mW, from the five taps of each rail | route-4 |
| Static IR drop, shift | <= 2% at 1.25 x power | VSS 5.05 mV (0.421%), VDD 3.34 mV (0.279%) at 1.25 x 43.35 mW | route-4, `make check-ir` |
| TopMetal2 spacing | 5 um beside wide lines | pass | route-4, `make check-tm2` |
| BIST on the final netlist | passes | gate-level bench, all seven runs on the synthesised and final netlists, pass | route-4 (`gatesim`) |
| Routing | no overflow, no DRC | global route 0 overflow; 0 router markers after detailed routing and after every ECO stage; sign-off DRC 0 violations (2,084 s; macros as the kit's black boxes, density not checked), LVS pass, antennas and routing pass | route-4 |
| Electrical | slew, capacitance, fanout within the Liberty limits | met in every mode and corner (route-3: 2 fanout pins at 9 loads, 1 capacitance pin at 341 fF in the capture mode) | route-4 |
| Coverage | 90% of lines and branches | 98.5% of lines, 95.9% of branches | route-4 |

## Tests

The test command, run by CI, is

    make ci

It runs `signoff run signoff/windflower_anc.toml --only lock,design,bench,mutants,coverage,faults`,
the flow through global placement with its checks (`make ci-place`: constraints that match
nothing, unconstrained endpoints, illegal macros, unconnected supplies), the early
constraint check `signoff run ... --early` on the placed database, and
`scripts/check_floorplan.py`, which holds the placed design to the floorplan and scan
targets.

`make signoff` runs outside CI. It rebuilds every result from a clean checkout to the GDS
and the hand-off views, runs the whole sign-off with `--record` (into `runs/signoff.csv`)
and then the project's own checks (`make checks`):

| Check | Target | What it does |
|---|---|---|
| scan shift | `check-scan` | shifts through all 16 chains of the final netlist with staggered clocks, and writes the shift-mode activity |
| scan capture | `check-capture` | loads the chains, pulses one lane's group clock, unloads, and shows that each macro input net of the lane is seen through its wrapper's bypass |
| four-state reset | `check-x` | Icarus simulation in which no control output is unknown after reset |
| clocks | `check-clocks` | insertion, skew and tree slew at every corner and mode |
| hold share | `check-hold` | hold-repair cells as a share of the cell area |
| TopMetal2 spacing | `check-tm2` | 5 um beside TopMetal2 lines wider than 5 um that run side by side for over 50 um, on the GDS |
| shift IR drop | `check-ir` | static drop of the shift workload at the chip's taps, at 1.25 times its power |

All seven bench runs (`test=workload`, `resets`, `ahb`, `strobes`, `canceller`, `bist`,
`impulse`) pass against the reference model bit for bit, also on the synthesised and final
netlists, coverage passes, and the benches catch 27 of 30 mutants over all modules and 18
of 20 in control logic (bars 85% and 70%). The survivors are a lane's reset stage released
one edge early while the sequencer is still in reset, the BIST fail level (no failing
memory can be made from the ports), the BIST group's scan clock inverted (test mode only,
where the RTL has no chains), and two lost resets on flops whose input is itself in reset.
A planted bridge between two data bits of one macro (`tests/faults/bist_bridge.patch`)
must make `test=bist` fail, and it does.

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
| `scripts/` | the project's own checks: scan shift and capture, four-state reset, clocks, hold share, TopMetal2 spacing, shift IR drop, floorplan |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table, run records, the sign-off record `signoff.csv` and the layout pictures |
| `tests/faults/` | faults that sign-off plants in a copy of the project |

`make place`, `make global_route`, `make route`, `make eco`, `make final`, `make gds` and
`make views` rebuild the design up to that stage from a clean checkout, and `make signoff`
does it all. Every stage keeps a hash of its inputs and is redone only when their content
changes. The routed database goes through ECO rounds (`ECO_MODES`, by default functional,
functional and capture; run record route-3) and an electrical sizing stage (run record route-4) before the final
stage; `ECO_MODES=` (empty) skips both. At seven threads the layout of route-2 to route-4 took
about 25 minutes to the clock tree, 9 minutes for the two global-route sessions, 53 minutes
for detailed routing with three antenna rounds, 70 minutes for the three ECO rounds and about
20 for the sizing in its two modes. Run it as `make signoff THREADS=7` to repeat it exactly.

## Open items

- `make check-clocks` fails on skew: 0.777 ns at the slow corner in func and bist, counted
  from an SRAM clock pin, which the tree advances by about 0.35 ns by design (review finding 9),
  to the latest register. Over the register clock pins alone it reads 0.606 ns, also over. Insertion is
  within 3.0 ns on the final extraction (2.922 ns at the latest register).
- `make check-capture` fails on lane 3: two macro pin nets (`A_MEN[0]` of the reference bank,
  `A_BIST_REN[0]` of the coefficient bank) hang on a hold delay cell's branch of their pin
  register, while the wrapper's bypass load sits on a sibling branch that leads to other macro
  pins; the fold cannot put one load on both branches.
- The ECO rounds take their parasitics from the flow's own extraction, which reads the
  scan-out buffer nets (`test_so[N]_chain_buffer*`) under names with brackets and leaves them
  without parasitics (STA-1650); the final stage renames them before sign-off's extraction.
- The ECO rounds' `repair_design` judges nets on Steiner estimates; the sizing stage works on
  the extracted wires instead. Placement estimates under the extraction, which would have
  estimated the rounds' new nets, stop the repair (EST-0104).
- The shift-mode IR check reads the kit's layer resistances, which the flow's fitted RC
  values replace in the database; sign-off's `ir` does the same.
- The release flow ran at seven threads; `make signoff` at its default of eight threads
  gives a different, equally valid layout.
- Earlier items still stand: the reference model closes a timed-out strobe set one cycle
  later than the RTL (specification, section Frame start and strobes), the feedback canceller
  adapts slowly under its normalization (specification, section Prefilter and normalization),
  and five mutants survive (Tests).
