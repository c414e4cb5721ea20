# Hand-off to chip integration

CHECKS_DESIGN ?= build/windflower_anc
CHECKS_BUILD ?= $(CHECKS_DESIGN)/checks
CHECKS_OPENROAD ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads 1
PYTHON_EXE ?= python3
IR_ODB ?= $(CHECKS_DESIGN)/final.odb
IR_SPEF ?= $(CHECKS_DESIGN)/final.spef
IR_CONFIG ?= signoff/windflower_anc.toml

.PHONY: check-ir-func check-lef-gds handoff

# Static IR drop of the functional workload, on the activity that the sign-off run recorded
IR_FUNC_SIGNOFF ?= $(CHECKS_DESIGN)/../signoff/windflower_anc
IR_FUNC_ACTIVITY ?= $(IR_FUNC_SIGNOFF)/activity/activity.tcl

define ir_func_run
	@mkdir -p $(CHECKS_BUILD)/ir_func
	@rm -f $(CHECKS_BUILD)/ir_func.txt
	$(PYTHON_EXE) scripts/ir_taps.py $(IR_CONFIG) $(CHECKS_BUILD)/ir_func/taps.txt
	IR_WORKLOAD=func IR_ODB=$(IR_ODB) IR_SPEF=$(IR_SPEF) IR_ACTIVITY=$(IR_FUNC_ACTIVITY) \
		IR_SIGNOFF_REPORT=$(IR_FUNC_SIGNOFF)/report.json IR_TAPS=$(CHECKS_BUILD)/ir_func/taps.txt \
		IR_REPORT=$(CHECKS_BUILD)/ir_func.txt $(CHECKS_OPENROAD) scripts/ir_report.tcl
endef

check-ir-func: $(IR_FUNC_ACTIVITY)
	$(ir_func_run)

$(IR_FUNC_ACTIVITY):
	@echo "IR-FUNC FAIL: no functional activity $@; run signoff run $(IR_CONFIG)"
	@exit 1

# Abstract against the layout: pins on labelled metal, every label a pin, routing under the obstructions
LEF_GDS_LEF ?= $(CHECKS_DESIGN)/windflower_anc.lef
LEF_GDS_GDS ?= $(CHECKS_DESIGN)/final.gds
LEF_GDS_REPORT ?= $(CHECKS_BUILD)/lef_gds.txt

check-lef-gds:
	@mkdir -p $(dir $(LEF_GDS_REPORT))
	$(PYTHON_EXE) scripts/check_lef_gds.py $(LEF_GDS_LEF) $(LEF_GDS_GDS) $(LEF_GDS_REPORT)

# Hand-off folder
# The run and commit that built HANDOFF_SOURCE, for the manifest
HANDOFF_RUN ?= clean-1
HANDOFF_COMMIT ?= 98b3122
HANDOFF_SOURCE ?= $(CHECKS_DESIGN)
HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS := $(CHECKS_BUILD)/handoff
HANDOFF_IR_FUNC := $(CHECKS_BUILD)/ir_func.txt
HANDOFF_IR_SHIFT := $(CHECKS_BUILD)/ir_shift.txt
HANDOFF_PIN_ORDER := $(HANDOFF_LOGS)/pin_order.cfg
HANDOFF_CELL_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
HANDOFF_STA := sta -no_init -no_splash -exit -threads 1

# The database is named by its absolute path, so that make never takes the flow's rule for it and lays the
# block out again. A missing database stops the target.
HANDOFF_ODB := $(abspath $(HANDOFF_SOURCE)/final.odb)
IR_ODB_FILE := $(abspath $(IR_ODB))

$(HANDOFF_IR_FUNC): $(IR_ODB_FILE) $(IR_FUNC_ACTIVITY)
	$(ir_func_run)

$(HANDOFF_IR_SHIFT): $(IR_ODB_FILE)
	$(MAKE) check-ir

handoff: $(HANDOFF_ODB) $(HANDOFF_IR_FUNC) $(HANDOFF_IR_SHIFT)
	@case "$(HANDOFF_DIR)" in build/?*) ;; *) echo "HANDOFF FAIL: HANDOFF_DIR must lie under build/"; exit 1;; esac
	rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	git show $(HANDOFF_COMMIT):flow/windflower_anc/pin_order.cfg > $(HANDOFF_PIN_ORDER)
	PIN_ODB=$(HANDOFF_ODB) PIN_ORDER=$(HANDOFF_PIN_ORDER) PIN_TABLE=$(HANDOFF_DIR)/windflower_anc_pins.csv \
		$(CHECKS_OPENROAD) scripts/pin_table.tcl
	for mode in func shift capture bist; do \
		SDC_FILE=$(HANDOFF_SOURCE)/windflower_anc_$$mode.sdc SDC_NETLIST=$(HANDOFF_SOURCE)/final.v \
			SDC_SPEF=$(HANDOFF_SOURCE)/views_slow.spef $(HANDOFF_STA) scripts/sdc_standalone.tcl \
			> $(HANDOFF_LOGS)/sdc_$$mode.log 2>&1; \
		grep -E '^SDC-STANDALONE|^Error' $(HANDOFF_LOGS)/sdc_$$mode.log; \
		grep -q '^SDC-STANDALONE PASS' $(HANDOFF_LOGS)/sdc_$$mode.log || exit 1; \
	done
	REVISIONS_ODB=$(HANDOFF_ODB) REVISIONS_SDC=$(HANDOFF_SOURCE)/windflower_anc_func.sdc \
		REVISIONS_SPEF_SLOW=$(HANDOFF_SOURCE)/views_slow.spef REVISIONS_SPEF_FAST=$(HANDOFF_SOURCE)/views_fast.spef \
		REVISIONS_REPORT=$(HANDOFF_DIR)/windflower_anc_lib_revisions.txt \
		$(CHECKS_OPENROAD) scripts/lib_revisions.tcl > $(HANDOFF_LOGS)/lib_revisions.log 2>&1; \
		status=$$?; grep -E '^LIB-REVISIONS|^(slow|fast) 0' $(HANDOFF_LOGS)/lib_revisions.log; exit $$status
	$(MAKE) check-lef-gds LEF_GDS_LEF=$(HANDOFF_SOURCE)/windflower_anc.lef LEF_GDS_GDS=$(HANDOFF_SOURCE)/final.gds \
		LEF_GDS_REPORT=$(HANDOFF_DIR)/windflower_anc_lef_gds.txt > $(HANDOFF_LOGS)/lef_gds.log 2>&1; \
		status=$$?; tail -1 $(HANDOFF_LOGS)/lef_gds.log; exit $$status
	$(MAKE) check-spares SPARES_ODB=$(HANDOFF_ODB) CHECKS_BUILD=$(HANDOFF_LOGS) > $(HANDOFF_LOGS)/spares.log 2>&1; \
		status=$$?; tail -1 $(HANDOFF_LOGS)/spares.log; exit $$status
	python3 scripts/handoff.py --source $(HANDOFF_SOURCE) --out $(HANDOFF_DIR) --run $(HANDOFF_RUN) \
		--commit $(HANDOFF_COMMIT) --pin-order $(HANDOFF_PIN_ORDER) --ir-func $(HANDOFF_IR_FUNC) \
		--ir-shift $(HANDOFF_IR_SHIFT) --cell-lef $(HANDOFF_CELL_LEF) \
		--spare-table $(HANDOFF_LOGS)/spare_table.csv --spare-report $(HANDOFF_LOGS)/spares.txt
