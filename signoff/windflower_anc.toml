# Windflower-ANC sign-off configuration
include = "signoff/windflower_anc.limits.toml"
design = "design.json"
patience = 4

# The scan clocks are defined together in both scan modes, at fixed phases.
related_clocks = [["clk_scan0", "clk_scan1", "clk_scan2", "clk_scan3", "clk_scan4", "clk_scan5"]]

[files]
synth = "build/windflower_anc/synth.v"
odb = "build/windflower_anc/final.odb"
gds = "build/windflower_anc/final.gds"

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
patch = "tests/faults/bist_bridge.patch"
fails = "bench:run/test=bist"

# The error strobe in the last cycle of a set that closes on the time-out, taken as missing
[[fault]]
patch = "tests/faults/errhold_closing_error.patch"
fails = "bench:run/test=errhold"

# The hold on ADAPT_C only, so that s adapts on the reused sample
[[fault]]
patch = "tests/faults/errhold_hold_s.patch"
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
reason = "asserted asynchronously and released through u_core_reset_sync on clk_core; it reaches hclk only after the core's reset pipe, through u_cdc_bus.u_core_reset_bus_sync"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_hreset_core_sync.u_sync.sync_meta_q"]
modes = ["func", "bist"]
reason = "the bus reset enters clk_core as a level, asserted and released on clk_core edges, so the core side of every handshake is cleared synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_pipe_bist.sync_q"]
to = ["u_cdc_bus.u_core_reset_bus_sync.u_sync.sync_meta_q"]
modes = ["func", "bist"]
reason = "the core reset after its pipe enters hclk as a level, asserted and released on hclk edges, so the bus side of every handshake is cleared synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bus.u_*.req_q", "u_cdc_bus.u_*.ack_q"]
to = ["u_cdc_bus.u_*.u_req_sync.sync_meta_q", "u_cdc_bus.u_*.u_ack_sync.sync_meta_q"]
modes = ["func", "bist"]
reason = "toggle request and acknowledge of each handshake and event crossing, one bit each"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.clear_done_q", "u_sequencer.bist_busy_q", "u_mbist.done_level_q"]
to = ["u_cdc_bus.u_status_sync.sync_meta_q"]
modes = ["func", "bist"]
reason = "CLEAR_DONE, the BIST busy level (requested or running) and the done level; the BIST result is taken only as done rises, and done is masked while busy is seen, so no read pairs values from different runs"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bus.u_settings.hold_q", "u_cdc_bus.u_rb_request.hold_q", "u_cdc_bus.u_rb_answer.hold_q"]
to = ["u_cdc_bus.u_settings.data_q", "u_cdc_bus.u_rb_request.data_q", "u_cdc_bus.u_rb_answer.data_q"]
modes = ["func", "bist"]
reason = "settings, readback request and readback words, held in the source's hold register while the synchronised request loads them"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_level_q", "u_mbist.fail_q"]
to = ["u_cdc_bus.result_fail_q", "u_cdc_bus.result_flags_q"]
modes = ["func", "bist"]
reason = "BIST fail level and flags, set on the core edge that raises the done level and taken once as the synchronised done level rises"

# The chip grid's five taps of each rail on TopMetal2, three on the north edge at 1/6, 1/2 and 5/6 of the
# width and two on the east edge at 1/3 and 2/3 of the height, each on the nearest strap of its rail
[power]
sources.VDD = [["TopMetal2", 370.40, 1445.29], ["TopMetal2", 1111.20, 1445.29], ["TopMetal2", 1852.00, 1445.29], ["TopMetal2", 2200.60, 495.99], ["TopMetal2", 2200.60, 970.64]]
sources.VSS = [["TopMetal2", 370.40, 1460.29], ["TopMetal2", 1111.20, 1460.29], ["TopMetal2", 1852.00, 1460.29], ["TopMetal2", 2200.60, 510.99], ["TopMetal2", 2200.60, 985.64]]
