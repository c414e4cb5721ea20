# Release 1.3: a metal-only change on release 1.2's final layout (specification, section Metal-only change)
#
# The released RTL and flow stay as they are. The change's RTL, model and bench are a patch that is applied
# to a copy of the sources under R13, which is synthesised for the equivalence check, and the change itself
# is a scripted stage on the released database.

R13 := build/release13
R13_DIR := eco/release13
R13_CONFIG := signoff/windflower_anc_release13.toml
R13_START := $(FLOW_BUILD)/final.odb
R13_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
R13_ENV := BUILD_DIR=$(R13) FLOW_BUILD=$(R13)

.PHONY: release13-sources release13-synth release13-layout release13-views release13-checks release13-ci

# Run a stage of the change with its log, and keep its run time
define r13_run
	@mkdir -p $(R13)/logs
	@echo "release13: $(1)"
	@start=$$(date +%s); \
	$(2) > $(R13)/logs/$(1).log 2>&1 || { tail -40 $(R13)/logs/$(1).log; echo "release13: $(1) failed, log $(R13)/logs/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(R13)/times.txt
endef

# Patched sources
# The copy is made anew whenever the patch or a source changes, with the fault patch of the released bench
# moved onto it.
R13_SOURCES := design.json $(shell python3 -c 'import json; d = json.load(open("design.json")); print(*d["files"], *d["bench"]["files"])')

$(R13)/design.json: $(R13_DIR)/changes.patch $(R13_SOURCES) scripts/relocate_design.py tests/faults/bist_bridge.patch
	rm -rf $(R13)/src $(R13)/faults
	mkdir -p $(R13)/src $(R13)/faults
	cp -r rtl tb design.json $(R13)/src/
	patch -s -p1 -d $(R13)/src < $(R13_DIR)/changes.patch
	sed -e 's|^--- a/rtl/|--- a/$(R13)/src/rtl/|' -e 's|^+++ b/rtl/|+++ b/$(R13)/src/rtl/|' \
		tests/faults/bist_bridge.patch > $(R13)/faults/bist_bridge.patch
	python3 scripts/relocate_design.py $(R13)/src/design.json $(R13)/src > $@.new
	mv $@.new $@

release13-sources: $(R13)/design.json

# Synthesis of the patched RTL, by the released script
release13-synth: $(R13)/design.json
	$(MAKE) --no-print-directory FLOW_BUILD=$(R13)/synth DESIGN_JSON=$(R13)/design.json synth

# The change on the released database, then the final stage's database, views, netlist and extraction
$(R13)/metal.inputs: FORCE
	$(call flow_hash,$(FLOW_SETUP) $(FLOW_DIR)/eco_metal.tcl $(R13_DIR)/change.tcl $(R13_DIR)/start.sha256 \
		$(FLOW_DIR)/spares.csv)

$(R13)/6_metal.odb: $(R13_START) $(R13)/metal.inputs
	$(call r13_run,metal,$(R13_ENV) ECO_START=$(R13_START) ECO_CHANGE=$(R13_DIR)/change.tcl \
		ECO_START_SUM=$(R13_DIR)/start.sha256 ECO_CHAINS=$(FLOW_BUILD)/scan_chains.txt ECO_TO=$@ \
		$(R13_OPENROAD) $(FLOW_DIR)/eco_metal.tcl)
	@cp $(FLOW_BUILD)/spare_clocks.txt $(R13)/spare_clocks.txt

$(R13)/final.odb: $(R13)/6_metal.odb $(FLOW_BUILD)/final.inputs
	$(call r13_run,final,$(R13_ENV) FINAL_SOURCE=$(R13)/6_metal.odb $(R13_OPENROAD) $(FLOW_DIR)/final.tcl)

$(R13)/final.gds: $(R13)/final.odb $(FLOW_BUILD)/gds.inputs
	$(call r13_run,gds,klayout -b -zz -rd in_def=$(R13)/final.def -rd out_gds=$@ -rd top_name=$(FLOW_DESIGN) \
		-r $(FLOW_DIR)/gds.py)

$(R13)/views.done: $(R13)/final.odb $(FLOW_BUILD)/views.inputs
	$(call r13_run,views_slow,$(R13_ENV) VIEW_CORNER=slow $(R13_OPENROAD) $(FLOW_DIR)/views.tcl)
	$(call r13_run,views_fast,$(R13_ENV) VIEW_CORNER=fast $(R13_OPENROAD) $(FLOW_DIR)/views.tcl)
	$(call r13_run,sdc_func,$(R13_ENV) VIEW_MODE=func $(R13_OPENROAD) $(FLOW_DIR)/sdc_out.tcl)
	$(call r13_run,sdc_bist,$(R13_ENV) VIEW_MODE=bist $(R13_OPENROAD) $(FLOW_DIR)/sdc_out.tcl)
	$(call r13_run,sdc_shift,$(R13_ENV) VIEW_MODE=shift $(R13_OPENROAD) $(FLOW_DIR)/sdc_out.tcl)
	$(call r13_run,sdc_capture,$(R13_ENV) VIEW_MODE=capture $(R13_OPENROAD) $(FLOW_DIR)/sdc_out.tcl)
	@touch $@

release13-layout: $(R13)/final.gds release13-synth
release13-views: $(R13)/views.done

# The project's checks on the changed layout
R13_CHECKS := CHECKS_DESIGN=$(R13) IR_FUNC_SIGNOFF=build/signoff/windflower_anc-release13 \
	SPARES_USED=$(R13)/spares_used.txt FOUR_STATE_FILES="$(wildcard $(R13)/src/rtl/*.sv)"

release13-checks:
	$(MAKE) --no-print-directory -k $(R13_CHECKS) checks

# CI: the patched RTL's bench, mutants, coverage and planted faults
release13-ci: $(R13)/design.json
	signoff run $(R13_CONFIG) --only lock,design,bench,mutants,coverage,faults
