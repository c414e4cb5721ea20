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

The routed design (release run route-2): the four macro rows (reference, coefficient and
filtered bank of each lane) flush with the east edge, the two logic bands between them
with their Metal5 traffic, and the west column with the sequencer, sample path, bus slave
and BIST.

## Status

The design is **not signed off**. The RTL was frozen at 24bdcb4; one change after the freeze,
for a sign-off report, holds the sample inputs at 0 in test mode (specification, section RTL
freeze). The outline is fixed, and `make signoff` takes a clean checkout through synthesis,
scan, the clock tree, routing, the GDS and the hand-off views to the whole `signoff` run and
the project's checks. The release run, route-2 on commit 300425a (flow) with the pending rows of the commit after it, ends SIGNOFF OPEN: 27 checks pass, and slack, clocks and electrical fail under rows of
`signoff/pending`.
What fails is listed in `signoff/pending` and under Open items: functional setup by 0.008 ns
on one endpoint, capture-mode hold by up to 0.14 ns at the scan inputs and the core reset, a
few slew pins and one clock-tree fanout, and one clock pin's slew at the typical corner.
Figures below come from route-2 unless another run is named; the run table and records are
under `runs/` (route-2, grt-2).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at slow, 1.08 V, 125 C, 5% OCV | WNS >= 0, four modes, three corners | func and bist -0.008 ns (1 endpoint, `u_sequencer.fc[5]` to `lane0_hand_ref[13]`); typical +1.897, fast +2.440; shift +0.274, capture +14.18 (route-1: -1.061) | route-2 |
| Hold and removal | >= 0 | func, bist and shift met at every corner (func fast +0.018); capture hold -0.141 ns at fast and -0.104 ns at typical (`test_si` to a chain's first flop), removal -0.032 ns (`rst_core_n`); route-1: -1.859 ns | route-2 |
| Cells | about 31,000 (estimate; locked ceiling 62,000) | 57,640 from synthesis, 53,857 after the floorplan, 12 macros | route-2 |
| Lane count | 4 or 5 | 4 (5 would be about 61,000 cells) | place-1 |
| Utilization at the floorplan, 3:2 outline | 53% | 52.91%, core 2,189.28 x 1,462.86 um, die 2,209.44 x 1,485.54 um | route-2 |
| Frame work | <= 260 of 364 cycles | 254 (frame after a mic frame) | bench on 304f8f4 |
| Speaker latency | <= 160 cycles | 145 | bench on 304f8f4 |
| Scan chains | 16, within 5% | 16 chains of 420 to 421 flops | route-2 |
| Shift groups | >= 4, none over 25% | 6 groups, largest 21.8% (G5) | route-2 |
| Scan shift with staggered clocks | every chain | 16 of 16 chains pass, 5 lockup latches | route-2, `make check-scan` |
| Scan capture through the SRAM bypass | every macro input net | fails: 3, 13, 13 and 8 of about 190 pin nets a lane do not reach their bypass bit, behind buffers that the repair on the final global routes put on the pin nets (route-1: 1 net); 17 BIST data branches a lane are left to BIST | route-2, `make check-capture` |
| Hold buffers | < 8% of cell area | 2.44% (1,575 cells, 25,741 um2) | route-2, `make check-hold` |
| Core clock insertion | <= 3.0 ns | 3.048 ns at the latest register at the slow corner (func, bist), over; the script reads placement-estimate parasitics; sign-off's mean arrival is 2.619 ns (`clk_core`) and 2.748 ns (`hclk`) | route-2, `make check-clocks` |
| Clock skew | <= 0.6 ns | 0.705 ns at the slow corner from an SRAM clock pin (0.35 ns early by design) to a lane-sum register, over; shift groups 0.201 to 0.410 ns; sign-off reads 0.618 ns | route-2, `make check-clocks` |
| Clock-pin slew at typical | <= 150 ps (sign-off) | 173 ps at one pin (`u_lane_sum.low_sum[0][33]`), all others within | route-2 |
| Static IR drop, func | <= 1.6% at the measured power (2% at 1.25 x) | VSS 10.1 mV (0.84%), VDD 6.53 mV (0.54%) at 92.5 mW, from the five taps of each rail | route-2 |
| Static IR drop, shift | <= 2% at 1.25 x power | VSS 5.04 mV (0.420%), VDD 3.35 mV (0.279%) at 1.25 x 43.30 mW | route-2, `make check-ir` |
| TopMetal2 spacing | 5 um beside wide lines | pass | route-2, `make check-tm2` |
| BIST on the final netlist | passes | gate-level bench, all seven runs on the synthesised and final netlists, pass | route-2 (`gatesim`) |
| Routing | no overflow, no DRC | global route 0 overflow; 0 router markers, antenna rounds 39, 10, 1, 0; sign-off DRC 0 violations (macros as the kit's black boxes, density not checked), LVS pass, antennas and routing pass | route-2 |
| Coverage | 90% of lines and branches | 98.5% of lines, 95.9% of branches | route-2 |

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

`make place`, `make global_route`, `make route`, `make final`, `make gds` and `make views`
rebuild the design up to that stage from a clean checkout, and `make signoff` does it all.
Every stage keeps a hash of its inputs and is redone only when their content changes. At
seven threads the release run route-2 took about 25 minutes to the clock tree, 9 minutes
for the two global-route sessions and 53 minutes for detailed routing with three antenna
rounds. Run it as `make signoff THREADS=7` to repeat it exactly.

## Open items

- Functional setup misses by 0.008 ns on one endpoint at the slow corner (route-2; route-1
  missed by 1.061 ns on 33). Repair on the final global routes (run record grt-2) took the
  global-route figure from -1.070 to -0.192 ns. The one failing endpoint is
  `u_sequencer.fc[5]` to `u_sequencer.lane0_hand_ref[13]`; the lanes' multiplier and
  accumulator adds, which synthesis maps as near ripple chains, and the nets that cross the
  back-to-back macro rows of lanes 1 and 2 come next. Synthesis without the generic ABC
  pass, whole (route-1, grt-2f) or for the adds only (grt-2g), did not improve the global
  route.
- Capture-mode hold at the fast corner: -0.141 ns from `test_si` to the first flop of a
  chain and -0.032 ns removal from `rst_core_n` at the core reset synchronisers. The
  sample-input conflict of route-1 (-1.859 ns) is gone with the RTL change, and the
  `hresetn` removal with the fixed delay cells.
- ECO rounds on the routed database: a functional round closed functional setup and most
  slew misses, but its detailed route left 19 clock trunk and clock route nets open and 5
  rerouted nets over the antenna ratio; a capture round stopped with DRT-0206 on the same
  nets (run record route-2). No round is in the release. The router's treatment of the
  non-default-rule clock nets in an ECO route has to be solved first, for example by
  holding those nets' wires as special nets.
- Electrical: 7 slew pins over at the slow corner on the crossing nets (worst 2.70 ns
  against 2.51 ns), and 3 pins over the fanout limit of 8, the worst the root buffer of
  `u_fbc_norm`'s divided clock with 16 buffers. No capacitance miss (route-1: 27).
- One clock pin, `u_lane_sum.low_sum[0][33]`, at 173 ps of slew at the typical corner
  (limit 150 ps).
- `make check-clocks` fails: it measures the latest register clock arrival, not the mean:
  3.048 ns of `clk_core` insertion against 3.0 ns, and 0.705 ns of skew counted from the SRAM
  clock pins, which are advanced 0.35 ns by design. With the final SPEF its capture-mode
  sessions crash inside OpenSTA (`sta::Graph::pinVertices`), so it reads placement
  estimates.
- `make check-capture` fails on every lane: 3, 13, 13 and 8 macro pin nets do not reach
  their bypass bit, behind buffers (`sg13g2_buf_1` to `buf_4`, one delay cell) on the pin
  nets. On route-1 only one net failed. The slew repair of the new global-route session
  puts buffers on the pin nets, and the bypass fold, which follows only single chains of
  buffers and delay cells back to the pin register, does not reach past a buffer that
  drives several loads. Not yet diagnosed net by net. 17 BIST data branches a lane are
  left to BIST.
- The shift-mode IR check reads the kit's layer resistances, which the flow's fitted RC
  values replace in the database; sign-off's `ir` does the same.
- The release flow ran at seven threads; `make signoff` at its default of eight threads
  gives a different, equally valid layout.
