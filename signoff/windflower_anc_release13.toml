# Windflower-ANC release 1.3: the metal-only change on release 1.2's layout, with the patched RTL
include = "signoff/windflower_anc.limits.toml"
name = "windflower_anc-release13"
design = "build/release13/design.json"
patience = 4

# The scan clocks are defined together in both scan modes, at fixed phases.
related_clocks = [["clk_scan0", "clk_scan1", "clk_scan2", "clk_scan3", "clk_scan4", "clk_scan5"]]

[files]
synth = "build/release13/synth/synth.v"
odb = "build/release13/final.odb"
gds = "build/release13/final.gds"

# Only the wires and vias of Metal1 to Metal5 may change. The listed layers are those on which no net may
# gain or lose a shape, which are the grid's own above Metal5.
[frozen]
start = "build/windflower_anc/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 is built in the metal layers of release 1.2 from its spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The stage routes 28 nets again (build/release13/metal_nets.txt of run metal-3: the changed nets, the tie nets
# that they leave and the diode's). The detailed router also rips up and reroutes neighbours that its new
# wires meet, 152 more on metal-2 (180 in all, about six for each changed net), so the bound allows eight.
[[goal]]
figure = "nets_rerouted"
max = 224

# HRESETn belongs to the AHB-Lite interface and takes its budget.
[[timing.port]]
name = "hresetn"
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Clock, reset and test pins in the functional modes, where the test pins are static or
# asynchronous, get the drive and load of the other pins.
[[timing.port]]
name = "*"
modes = ["func", "bist"]
driver = "sg13g2_buf_4"
load_ff = 20

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { test_se = 0 }
ports = ["test_si", "test_so"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches (sg13g2_dllrq_1) where a chain passes into a later-clocked shift group"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ transfers are handled alike, as are IDLE and BUSY, so only HTRANS[1] is read"

[[retimed]]
registers = ["gen_lane[*].u_lane.mac_s5[87]"]
reason = "bit 39 of the carry-save sum has the same value in every state, so synthesis drops the register and the adder takes the constant"

# A bridge between neighbouring cells of one macro, which only the alternating background finds
[[fault]]
patch = "build/release13/faults/bist_bridge.patch"
fails = "bench:run/test=bist"

# The error strobe in the last cycle of a set that closes on the time-out, taken as missing
[[fault]]
patch = "tests/faults/release13_closing_error.patch"
fails = "bench:run/test=errhold"

# The hold on ADAPT_C only, so that s adapts on the reused sample
[[fault]]
patch = "tests/faults/release13_hold_s.patch"
fails = "bench:run/test=errhold"

[[crossing]]
scheme = "synchroniser"
from = ["test_bist_start"]
modes = ["func", "bist"]
reason = "a level from the tester, taken through a wf_sync on clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through u_core_reset_sync on clk_core and u_cdc_bus.u_core_reset_bus_sync on hclk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hreset_core_sync.*"]
modes = ["func", "bist"]
reason = "in step with hclk, and released into clk_core only through u_hreset_core_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_*"]
to = ["*sync_meta_q*"]
modes = ["func", "bist"]
reason = "request, acknowledge and status bits between hclk and clk_core, each through a wf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_*"]
to = ["u_cdc_*"]
modes = ["func", "bist"]
reason = "configuration and readback words, held while a synchronised request loads them"

# The chip grid's five taps of each rail on TopMetal2, three on the north edge at 1/6, 1/2 and 5/6 of the
# width and two on the east edge at 1/3 and 2/3 of the height, each on the nearest strap of its rail
[power]
sources.VDD = [["TopMetal2", 370.40, 1445.29], ["TopMetal2", 1111.20, 1445.29], ["TopMetal2", 1852.00, 1445.29], ["TopMetal2", 2200.60, 495.99], ["TopMetal2", 2200.60, 970.64]]
sources.VSS = [["TopMetal2", 370.40, 1460.29], ["TopMetal2", 1111.20, 1460.29], ["TopMetal2", 1852.00, 1460.29], ["TopMetal2", 2200.60, 510.99], ["TopMetal2", 2200.60, 985.64]]
