# Reset domains and the BIST status crossing, on the RTL listed in CROSSING_DESIGN
# Paths in its "files" are taken relative to its own folder, so another tree's design.json can be given.

CROSSING_DESIGN ?= design.json
CROSSING_BUILD ?= build/checks
PYTHON_EXE ?= python3

CROSSING_LIST = $(PYTHON_EXE) -c 'import json, os, sys; path = sys.argv[1]; root = os.path.dirname(os.path.abspath(path)); \
	print(" ".join(os.path.join(root, name) for name in json.load(open(path))["files"]))' $(CROSSING_DESIGN)

# files of the modules that Yosys elaborated, in the order of the list
CROSSING_USED = $(PYTHON_EXE) -c 'import json, os, sys; modules = json.load(open(sys.argv[1]))["modules"].values(); \
	used = {os.path.realpath(module["attributes"]["src"].rsplit(":", 1)[0]) for module in modules}; \
	print(" ".join(name for name in sys.argv[2:] if os.path.realpath(name) in used))'

.PHONY: check-reset-domains check-status-crossing

check-reset-domains:
	@mkdir -p $(CROSSING_BUILD)/reset_domains
	$(PYTHON_EXE) scripts/check_reset_domains.py --design $(CROSSING_DESIGN) --out $(CROSSING_BUILD)/reset_domains

# Icarus cannot read every file of the list, so Yosys elaborates the two units first and only the files
# of their modules are compiled.
STATUS_CROSSING := $(CROSSING_BUILD)/status_crossing

check-status-crossing:
	@mkdir -p $(STATUS_CROSSING)
	@for tool in yosys iverilog vvp timeout; do \
		command -v $$tool > /dev/null || { echo "STATUS-CROSSING FAIL: $$tool not found"; exit 1; }; \
	done
	@files=$$($(CROSSING_LIST)) && [ -n "$$files" ] || { echo "STATUS-CROSSING FAIL: no RTL list in $(CROSSING_DESIGN)"; exit 1; }; \
	for file in $$files; do \
		[ -f $$file ] || { echo "STATUS-CROSSING FAIL: no file $$file"; exit 1; }; \
	done; \
	yosys -q -l $(STATUS_CROSSING)/elaborate.log \
		-p "read_slang $$files --top wf_cdc_bus --top wf_regs --keep-hierarchy; write_json $(STATUS_CROSSING)/modules.json" \
		> /dev/null 2>&1 || { echo "STATUS-CROSSING FAIL: elaboration failed, see $(STATUS_CROSSING)/elaborate.log"; exit 1; }; \
	used=$$($(CROSSING_USED) $(STATUS_CROSSING)/modules.json $$files) && [ -n "$$used" ] || { echo "STATUS-CROSSING FAIL: no RTL files found"; exit 1; }; \
	echo "status_crossing: $$used"; \
	iverilog -g2012 -o $(STATUS_CROSSING)/sim.vvp -s status_crossing_tb tb/status_crossing_tb.sv $$used \
		> $(STATUS_CROSSING)/compile.log 2>&1 || { cat $(STATUS_CROSSING)/compile.log; echo "STATUS-CROSSING FAIL: iverilog failed"; exit 1; }
	@start=$$(date +%s); status=0; \
	timeout 300 vvp -n $(STATUS_CROSSING)/sim.vvp > $(STATUS_CROSSING)/sim.log 2>&1 || status=$$?; \
	grep '^status_crossing:\|^STATUS-CROSSING PASS' $(STATUS_CROSSING)/sim.log; \
	echo "status_crossing: simulation $$(( $$(date +%s) - start )) s"; \
	[ $$status = 124 ] && { echo "STATUS-CROSSING FAIL: simulation timed out"; exit 1; }; \
	[ $$status = 0 ] || { grep -q '^status_crossing: first failing run' $(STATUS_CROSSING)/sim.log || tail -5 $(STATUS_CROSSING)/sim.log; \
		echo "STATUS-CROSSING FAIL"; exit 1; }; \
	grep -q '^STATUS-CROSSING PASS$$' $(STATUS_CROSSING)/sim.log || { echo "STATUS-CROSSING FAIL: no result line"; exit 1; }
