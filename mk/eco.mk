# ==============================================================================
# eco.mk
# Release 1.3 functional ECO on the final database
# ==============================================================================

ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_SIGNOFF  := signoff run signoff/bwe_eco.toml
ECO_BASE_ENV := ECO_BASE=$(BUILD_DIR) BUILD_DIR=$(ECO_DIR)

.PHONY: eco-src eco-synth eco eco-gds eco-views eco-signoff-checks

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The copy is a small project root of its own (RTL, bench, model, cases and
# the four-state script), so that the scripts that find files from their own
# place read the patched files. rtl/ and tb/ are never written.
ECO_SRC_INPUTS = $(ECO_PATCHES) $(RTL_FILES) $(wildcard rtl/macros/*.sv) $(wildcard tb/*.sv) \
                 $(wildcard model/*.py) scripts/four_state.py design.json

$(ECO_DIR)/src.sha: FORCE
	$(call stamp,$(ECO_SRC_INPUTS))

$(ECO_SRC)/applied: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/scripts
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp scripts/four_state.py $(ECO_SRC)/scripts/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	cd $(ECO_SRC) && python3 model/gen_cases.py > gen_cases.log
	touch $@

eco-src: $(ECO_SRC)/applied

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# Release 1.2's synthesis script, unchanged, on the patched files.
$(ECO_DIR)/synth.sha: $(ECO_SRC)/applied FORCE
	$(call stamp,$(wildcard $(ECO_SRC)/rtl/*.sv) flow/synth.tcl)

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/synth.sha
	$(call run_logged,$(ECO_DIR)/synth.log,env BUILD_DIR=$(ECO_DIR) RTL_FILES="$(wildcard $(ECO_SRC)/rtl/*.sv)" yosys -c flow/synth.tcl)

eco-synth: $(ECO_DIR)/1_synth.v

# The unit map is written by synthesis beside the netlist.
$(ECO_DIR)/1_synth_unit_map.txt: $(ECO_DIR)/1_synth.v

# ------------------------------------------------------------------------------
# Patch, repair, route and final database
# ------------------------------------------------------------------------------

ECO_PATCH_INPUTS = $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef $(BUILD_DIR)/1_synth.v \
                   $(BUILD_DIR)/reports/scan_chains.tsv $(ECO_DIR)/1_synth.v $(ECO_DIR)/1_synth_unit_map.txt \
                   $(FLOW_TCL) flow/eco.tcl \
                   scripts/eco_patch.py eco/endpoints.txt $(FUNC_SDC)
ECO_ROUTE_INPUTS = $(ECO_DIR)/7_1_eco_repair.odb $(FLOW_TCL) flow/eco.tcl eco/route_release.txt
ECO_FINAL_INPUTS = $(ECO_DIR)/7_2_eco_route.odb $(FLOW_TCL) flow/eco.tcl $(FUNC_SDC)

$(ECO_DIR)/patch.sha: $(BUILD_DIR)/6_final.odb $(ECO_DIR)/1_synth.v FORCE
	$(call stamp,$(ECO_PATCH_INPUTS))
$(ECO_DIR)/route.sha: $(ECO_DIR)/7_1_eco_repair.odb FORCE
	$(call stamp,$(ECO_ROUTE_INPUTS))
$(ECO_DIR)/final.sha: $(ECO_DIR)/7_2_eco_route.odb FORCE
	$(call stamp,$(ECO_FINAL_INPUTS))

$(ECO_DIR)/7_1_eco_repair.odb $(ECO_DIR)/reports/scan_chains.tsv $(ECO_DIR)/frozen_except.toml \
  $(ECO_DIR)/reports/eco_unit_map.txt &: $(ECO_DIR)/patch.sha
	@mkdir -p $(ECO_DIR)/reports
	@date +%s > $(ECO_DIR)/eco_started
	$(call run_logged,$(ECO_DIR)/eco_patch.log,env $(ECO_BASE_ENV) ECO_OLD_NETLIST=$(BUILD_DIR)/1_synth.v \
	  ECO_NEW_NETLIST=$(ECO_DIR)/1_synth.v ECO_NEW_UNIT_MAP=$(ECO_DIR)/1_synth_unit_map.txt ECO_CHAINS_IN=$(BUILD_DIR)/reports/scan_chains.tsv \
	  ECO_CHAINS_OUT=$(ECO_DIR)/reports/scan_chains.tsv ECO_REPORT_DIR=$(ECO_DIR)/reports ECO_ENDPOINTS=eco/endpoints.txt \
	  openroad -python -no_init -exit scripts/eco_patch.py)
	@grep -q "^ERROR" $(ECO_DIR)/eco_patch.log && { tail -30 $(ECO_DIR)/eco_patch.log; exit 1; } || true
	@test -s $(ECO_DIR)/7_1_eco_repair.odb || { tail -30 $(ECO_DIR)/eco_patch.log; echo "eco: no repaired database"; exit 1; }
	@cat $(ECO_DIR)/reports/eco_patch.txt $(ECO_DIR)/reports/eco_before.txt $(ECO_DIR)/reports/eco_repair.txt

# The router can stop on a pin without access point (DRT-1231) on a net that
# the patch did not touch. The nets of such pins are taken up and the route
# runs again from the same start, at most twice. eco/route_release.txt holds
# the pins that it stopped on in development, so that their nets are taken
# up from the first pass.
$(ECO_DIR)/7_2_eco_route.odb: $(ECO_DIR)/route.sha
	@cp eco/route_release.txt $(ECO_DIR)/reports/eco_route_release.txt
	@for pass in 1 2 3; do \
	  log=$(ECO_DIR)/eco_route_$$pass.log; \
	  echo "detailed route, pass $$pass > $$log"; \
	  if env ECO_STEP=route ECO_PASS=$$pass $(ECO_BASE_ENV) flock /tmp/bwe_drt.lock $(OPENROAD) flow/eco.tcl > $$log 2>&1; then \
	    cat $(ECO_DIR)/reports/eco_route.txt; exit 0; \
	  fi; \
	  if ! grep -q "DRT-1231" $$log || [ $$pass = 3 ]; then tail -30 $$log; exit 1; fi; \
	  sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log \
	    >> $(ECO_DIR)/reports/eco_route_release.txt; \
	done

$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef &: $(ECO_DIR)/final.sha
	$(call run_logged,$(ECO_DIR)/eco_final.log,env ECO_STEP=final $(ECO_BASE_ENV) $(OPENROAD) flow/eco.tcl)
	$(call run_logged,$(ECO_DIR)/eco_swap.log,env ECO_STEP=swap $(ECO_BASE_ENV) $(OPENROAD) flow/eco.tcl)
	@echo "ECO stage wall time s: $$(( $$(date +%s) - $$(cat $(ECO_DIR)/eco_started) ))" | tee $(ECO_DIR)/reports/eco_time.txt
	@cat $(ECO_DIR)/reports/eco_unswapped.txt $(ECO_DIR)/reports/final_swap.txt $(ECO_DIR)/reports/final.txt

eco: $(ECO_DIR)/6_final.odb

$(ECO_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(KLAYOUT_PYTHON) $(ORFS_UTIL)/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEF) --reference-dir $(ECO_DIR)

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def $(ECO_DIR)/klayout.lyt
	$(call run_logged,$(ECO_DIR)/gds.log,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=bwe \
	  -rd in_def=$(ECO_DIR)/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(ORFS_UTIL)/def2stream.py)
	@grep -E "ERROR|Error" $(ECO_DIR)/gds.log && exit 1 || true

eco-gds: $(ECO_DIR)/6_final.gds

ECO_VIEWS_VARS := FINAL_ODB=$(ECO_DIR)/6_final.odb FINAL_GDS=$(ECO_DIR)/6_final.gds VIEWS_DIR=$(ECO_DIR)/views

eco-views: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds
	$(MAKE) --no-print-directory views $(ECO_VIEWS_VARS)

# ------------------------------------------------------------------------------
# Own checks on the ECO's database
# ------------------------------------------------------------------------------

ECO_OWN_CHECKS := eco-scan-shift eco-scan-enable eco-four-state eco-utilization eco-vt-share eco-clock-tree \
                  eco-bus-plan eco-hold-classes eco-views-check
ECO_MEASURE_VARS := MEASURE_DB=$(ECO_DIR)/6_final.odb MEASURE_REPORTS=$(ECO_DIR)/reports

.PHONY: $(ECO_OWN_CHECKS)

eco-scan-shift: $(ECO_DIR)/6_final.v $(ECO_DIR)/reports/scan_chains.tsv
	$(MAKE) --no-print-directory scan-shift FINAL_V=$(ECO_DIR)/6_final.v \
	  SCAN_CHAIN_LIST=$(ECO_DIR)/reports/scan_chains.tsv SCAN_SIM_DIR=$(ECO_DIR)/scan_sim

eco-scan-enable: $(ECO_DIR)/6_final.odb
	$(MAKE) --no-print-directory scan-enable SCAN_ENABLE_DB=$(ECO_DIR)/6_final.odb \
	  SCAN_ENABLE_SPEF=$(ECO_DIR)/6_final.spef SCAN_ENABLE_DIR=$(ECO_DIR)/reports/scan_enable

eco-four-state: $(ECO_SRC)/applied
	python3 $(ECO_SRC)/scripts/four_state.py --out $(abspath $(ECO_DIR))/fourstate/good

eco-utilization eco-vt-share eco-clock-tree: eco-%: $(ECO_DIR)/6_final.odb
	$(MAKE) --no-print-directory $* $(ECO_MEASURE_VARS)

# The bus plan of the hand-off comes from the ECO's database.
eco-bus-plan: $(ECO_DIR)/6_final.odb $(ECO_DIR)/unit_map.txt
	$(MAKE) --no-print-directory bus-plan $(ECO_MEASURE_VARS) BUS_PLAN_UNITS=$(ECO_DIR)/unit_map.txt \
	  BUS_PLAN_DOC=doc/bus_plan.rst

eco-hold-classes: $(ECO_DIR)/6_final.odb
	$(MAKE) --no-print-directory hold-classes HOLD_DB=$(ECO_DIR)/6_final.odb HOLD_SPEF=$(ECO_DIR)/6_final.spef \
	  HOLD_REPORTS=$(ECO_DIR)/reports

eco-views-check: eco-views
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(ECO_DIR)/views

# ------------------------------------------------------------------------------
# Unit map and layout picture of the ECO's database
# ------------------------------------------------------------------------------

# Start cells keep release 1.2's synthesis names, so the unit map is release
# 1.2's with the ECO's new registers and its patch gates added (the patch
# step writes the patch gates' units, from the new netlist).
$(ECO_DIR)/unit_map.txt: $(BUILD_DIR)/1_synth_unit_map.txt $(ECO_DIR)/1_synth.v $(ECO_DIR)/reports/scan_chains.tsv \
                         $(ECO_DIR)/reports/eco_unit_map.txt
	{ cat $(BUILD_DIR)/1_synth_unit_map.txt; grep -v '^#' $(ECO_DIR)/reports/eco_unit_map.txt; \
	  grep -F -f <(sed -n 's/^[0-9]*\t[a-z_]*\t[0-9]*\t//p' $(ECO_DIR)/reports/scan_chains.tsv | tr -d '\\' | grep -v -x -F -f <(cut -d' ' -f1 $(BUILD_DIR)/1_synth_unit_map.txt)) \
	    $(ECO_DIR)/1_synth_unit_map.txt; } > $@

.PHONY: eco-picture
eco-picture: $(ECO_DIR)/6_final.odb $(ECO_DIR)/unit_map.txt
	$(MAKE) --no-print-directory picture PICTURE_DB=$(ECO_DIR)/6_final.odb PICTURE_UNITS=$(ECO_DIR)/unit_map.txt \
	  PICTURE_PNG=$(ECO_DIR)/bwe_layout.png
