# ==============================================================================
# Makefile
# Build and check flow of the warp engine
# ==============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c

export PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
export BUILD_DIR    ?= build/bwe
export RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
export TMPDIR       := /tmp

OPENROAD       := openroad -no_init -exit
SIGNOFF_CONFIG ?= signoff/bwe.toml
SIGNOFF        := signoff run $(SIGNOFF_CONFIG)
PLACED_DB      ?= $(BUILD_DIR)/3_1_place_gp.odb
ROUTED_DB      ?= $(BUILD_DIR)/5_2_route.odb
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

FLOW_TCL       := flow/setup.tcl
FUNC_SDC       := constraints/bwe_func.sdc

.PHONY: all cases synth floorplan gp scan place report cts grt route hold-eco final gds signoff early check-floorplan \
        check-floorplan-bad ci clean FORCE

all: place report

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage runs again only when the content of its inputs has changed. Each
# stamp holds the hashes of the inputs and keeps its date while they match.
# The new hashes go to a file named after the shell's process, because the
# own checks of make signoff run side by side and each one checks every
# stamp (run 011: with one shared name, three checks stopped on a stamp that
# another had just moved).
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(1) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

SYNTH_INPUTS     = $(RTL_FILES) flow/synth.tcl
FLOORPLAN_INPUTS = $(BUILD_DIR)/1_synth.v $(FLOW_TCL) flow/floorplan.tcl flow/pdn.tcl $(FUNC_SDC)
GP_INPUTS        = $(BUILD_DIR)/2_floorplan.odb $(FLOW_TCL) flow/place.tcl $(FUNC_SDC)
SCAN_INPUTS      = $(BUILD_DIR)/3_1_place_gp.odb $(FLOW_TCL) flow/gates.tcl flow/scan.tcl $(FUNC_SDC)
PLACE_INPUTS     = $(BUILD_DIR)/3_2_scan.odb $(FLOW_TCL) flow/place.tcl $(FUNC_SDC)
REPORT_INPUTS    = $(BUILD_DIR)/3_place.odb $(FLOW_TCL) flow/report.tcl $(FUNC_SDC)
TREE_INPUTS      = $(BUILD_DIR)/3_place.odb $(FLOW_TCL) flow/cts.tcl $(FUNC_SDC)
BALANCE_INPUTS   = $(BUILD_DIR)/4_1_tree.odb $(FLOW_TCL) flow/balance.tcl $(FUNC_SDC)
REPAIR_INPUTS    = $(BUILD_DIR)/4_2_balance.odb $(FLOW_TCL) flow/repair.tcl scripts/hold_classes.tcl $(FUNC_SDC)
GRT_INPUTS       = $(BUILD_DIR)/4_cts.odb $(FLOW_TCL) flow/route.tcl $(FUNC_SDC)
DRT_INPUTS       = $(BUILD_DIR)/5_1_grt.odb $(FLOW_TCL) flow/route.tcl
HOLD_ECO_INPUTS  = $(BUILD_DIR)/5_2_route.odb $(FLOW_TCL) flow/hold_eco.tcl flow/hold_eco_release.txt $(FUNC_SDC)
FINAL_INPUTS     = $(ROUTED_DB) $(FLOW_TCL) flow/final.tcl flow/final_swap.tcl $(FUNC_SDC) $(BUILD_DIR)/final_settings.txt

$(BUILD_DIR)/synth.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS))
$(BUILD_DIR)/floorplan.sha: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))
$(BUILD_DIR)/gp.sha: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(GP_INPUTS))
$(BUILD_DIR)/scan.sha: $(BUILD_DIR)/3_1_place_gp.odb FORCE
	$(call stamp,$(SCAN_INPUTS))
$(BUILD_DIR)/place.sha: $(BUILD_DIR)/3_2_scan.odb FORCE
	$(call stamp,$(PLACE_INPUTS))
$(BUILD_DIR)/report.sha: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$(REPORT_INPUTS))
$(BUILD_DIR)/tree.sha: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$(TREE_INPUTS))
$(BUILD_DIR)/balance.sha: $(BUILD_DIR)/4_1_tree.odb FORCE
	$(call stamp,$(BALANCE_INPUTS))
$(BUILD_DIR)/repair.sha: $(BUILD_DIR)/4_2_balance.odb FORCE
	$(call stamp,$(REPAIR_INPUTS))
$(BUILD_DIR)/grt.sha: $(BUILD_DIR)/4_cts.odb FORCE
	$(call stamp,$(GRT_INPUTS))
$(BUILD_DIR)/drt.sha: $(BUILD_DIR)/5_1_grt.odb FORCE
	$(call stamp,$(DRT_INPUTS))
$(BUILD_DIR)/hold_eco.sha: $(BUILD_DIR)/5_2_route.odb FORCE
	$(call stamp,$(HOLD_ECO_INPUTS))
# How early a macro clock may arrive before the latest register, by the final
# stage's own measure, before its chain is slowed (flow/final_swap.tcl).
FINAL_MACRO_EARLY_PS ?= 72

$(BUILD_DIR)/final_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "FINAL_MACRO_EARLY_PS $(FINAL_MACRO_EARLY_PS)" > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(BUILD_DIR)/final.sha: $(ROUTED_DB) $(BUILD_DIR)/final_settings.txt FORCE
	$(call stamp,$(FINAL_INPUTS))

# ------------------------------------------------------------------------------
# Test cases
# ------------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
gp: $(BUILD_DIR)/3_1_place_gp.odb
scan: $(BUILD_DIR)/3_2_scan.odb
place: $(BUILD_DIR)/3_place.odb
report: $(BUILD_DIR)/reports/timing.txt
cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_2_route.odb
hold-eco: $(BUILD_DIR)/5_2_1_hold.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

# Each tool writes its own log, and the tail is shown when it fails.
define run_logged
	@echo "$(2) > $(1)"
	@$(2) > $(1) 2>&1 || { tail -30 $(1); exit 1; }
endef

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.sha
	$(call run_logged,$(BUILD_DIR)/synth.log,yosys -c flow/synth.tcl)
	@cat $(BUILD_DIR)/reports/synth_units.txt

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.sha
	$(call run_logged,$(BUILD_DIR)/floorplan.log,$(OPENROAD) flow/floorplan.tcl)
	@cat $(BUILD_DIR)/reports/floorplan.txt

$(BUILD_DIR)/3_1_place_gp.odb: $(BUILD_DIR)/gp.sha
	$(call run_logged,$(BUILD_DIR)/place_gp.log,env PLACE_STEP=global $(OPENROAD) flow/place.tcl)
	@grep -E "GPL-10(02|04|14)" $(BUILD_DIR)/place_gp.log || true

$(BUILD_DIR)/3_2_scan.odb: $(BUILD_DIR)/scan.sha
	$(call run_logged,$(BUILD_DIR)/scan.log,$(OPENROAD) flow/scan.tcl)
	@cat $(BUILD_DIR)/reports/scan.txt

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/place.sha
	$(call run_logged,$(BUILD_DIR)/place.log,env PLACE_STEP=detail $(OPENROAD) flow/place.tcl)

$(BUILD_DIR)/4_1_tree.odb: $(BUILD_DIR)/tree.sha
	$(call run_logged,$(BUILD_DIR)/cts.log,$(OPENROAD) flow/cts.tcl)

$(BUILD_DIR)/4_2_balance.odb: $(BUILD_DIR)/balance.sha
	$(call run_logged,$(BUILD_DIR)/balance.log,$(OPENROAD) flow/balance.tcl)
	@tail -1 $(BUILD_DIR)/reports/clock_branches.txt

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/repair.sha
	$(call run_logged,$(BUILD_DIR)/repair.log,$(OPENROAD) flow/repair.tcl)
	@cat $(BUILD_DIR)/reports/cts.txt

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/grt.sha
	$(call run_logged,$(BUILD_DIR)/grt.log,env ROUTE_STEP=global $(OPENROAD) flow/route.tcl)
	@cat $(BUILD_DIR)/reports/grt.txt

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/drt.sha
	$(call run_logged,$(BUILD_DIR)/drt.log,env ROUTE_STEP=detail flock /tmp/bwe_drt.lock $(OPENROAD) flow/route.tcl)

# The hold ECO on the routed database extracts it, lists the endpoints under
# 3 ps of hold slack, and puts a delay cell ahead of each one. Release 1.2.1
# takes its result as the routed database (ROUTED_DB, mk/r121.mk). Its
# detailed route runs again, at most twice, with the nets of the pins on
# which it stopped without access point (DRT-1231) taken up;
# flow/hold_eco_release.txt holds those of release 1.2.1's build.
$(BUILD_DIR)/5_2_1_hold.odb: $(BUILD_DIR)/hold_eco.sha
	$(call run_logged,$(BUILD_DIR)/hold_eco_find.log,env HOLD_STEP=find $(OPENROAD) flow/hold_eco.tcl)
	@cat $(BUILD_DIR)/reports/hold_eco_pins.txt
	$(call run_logged,$(BUILD_DIR)/hold_eco_fix.log,env HOLD_STEP=fix $(OPENROAD) flow/hold_eco.tcl)
	@cp flow/hold_eco_release.txt $(BUILD_DIR)/reports/hold_eco_release.txt
	@for pass in 1 2 3; do \
	  log=$(BUILD_DIR)/hold_eco_route_$$pass.log; \
	  echo "hold ECO detailed route, pass $$pass > $$log"; \
	  if env HOLD_STEP=route flock /tmp/bwe_drt.lock $(OPENROAD) flow/hold_eco.tcl > $$log 2>&1; then \
	    cat $(BUILD_DIR)/reports/hold_eco.txt; exit 0; \
	  fi; \
	  if ! grep -q "DRT-1231" $$log || [ $$pass = 3 ]; then tail -30 $$log; exit 1; fi; \
	  sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log \
	    >> $(BUILD_DIR)/reports/hold_eco_release.txt; \
	done

$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef: $(BUILD_DIR)/final.sha
	$(call run_logged,$(BUILD_DIR)/final.log,env FINAL_STEP=fill FINAL_ROUTED=$(ROUTED_DB) $(OPENROAD) flow/final.tcl)
	$(call run_logged,$(BUILD_DIR)/final_swap.log,env FINAL_STEP=swap FINAL_MACRO_EARLY_PS=$(FINAL_MACRO_EARLY_PS) $(OPENROAD) flow/final.tcl)
	@cat $(BUILD_DIR)/reports/final_unswapped.txt $(BUILD_DIR)/reports/final_swap.txt $(BUILD_DIR)/reports/final.txt

# The technology file finds its LEFs relative to the DEF, so it is written
# beside it. The kit ships no layout for the SRAM macros, which stay empty.
ORFS_UTIL := $(PLATFORM_DIR)/../../util
CELL_GDS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

$(BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(KLAYOUT_PYTHON) $(ORFS_UTIL)/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEF) --reference-dir $(BUILD_DIR)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def $(BUILD_DIR)/klayout.lyt
	$(call run_logged,$(BUILD_DIR)/gds.log,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=bwe \
	  -rd in_def=$(BUILD_DIR)/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(ORFS_UTIL)/def2stream.py)
	@grep -E "ERROR|Error" $(BUILD_DIR)/gds.log && exit 1 || true

$(BUILD_DIR)/reports/timing.txt: $(BUILD_DIR)/report.sha
	$(call run_logged,$(BUILD_DIR)/report.log,$(OPENROAD) flow/report.tcl)
	@cat $(BUILD_DIR)/reports/summary.txt

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

early: $(PLACED_DB)
	$(SIGNOFF) --early $(PLACED_DB)

check-floorplan: $(PLACED_DB)
	CHECK_DB=$(PLACED_DB) $(OPENROAD) scripts/check_floorplan.tcl

# The bad database has one row buffer macro turned to R180 and the band valid
# port moved to the east edge. The check must reject it.
BAD_DB := $(BUILD_DIR)/check_bad.odb

define bad_db_script
read_db $(PLACED_DB)
set block [ord::get_db_block]
set macro [$$block findInst {u_rowbuf.g_bank\[2\].u_odd.u_macro}]
$$macro setPlacementStatus PLACED
$$macro setOrient R180
$$macro setPlacementStatus FIRM
set bpin  [lindex [[$$block findBTerm band_valid] getBPins] 0]
set box   [lindex [$$bpin getBoxes] 0]
set layer [$$box getTechLayer]
set width [expr {[$$box xMax] - [$$box xMin]}]
set right [[$$block getDieArea] xMax]
set y0 [$$box yMin]
set y1 [$$box yMax]
odb::dbBox_destroy $$box
odb::dbBox_create $$bpin $$layer [expr {$$right - $$width}] $$y0 $$right $$y1
write_db $(BAD_DB)
endef
export bad_db_script

check-floorplan-bad: $(PLACED_DB)
	printenv bad_db_script > $(BUILD_DIR)/check_bad.tcl
	$(call run_logged,$(BUILD_DIR)/check_bad_make.log,$(OPENROAD) $(BUILD_DIR)/check_bad.tcl)
	@if CHECK_DB=$(BAD_DB) FLOORPLAN_DB=$(BUILD_DIR)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD_DIR)/check_bad.log 2>&1; then \
	  cat $(BUILD_DIR)/check_bad.log; echo "check-floorplan-bad: the bad database passed"; exit 1; \
	fi
	@grep -E "^FAIL|^  |checks failed" $(BUILD_DIR)/check_bad.log
	@echo "check-floorplan-bad: the bad database was rejected"

ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci
	$(MAKE) eco-src
	@# CI builds no layout. The ECO configuration includes the except list
	@# that the ECO stage writes, and the frozen check that reads it does not
	@# run here, so an empty list stands in until the stage has run.
	@mkdir -p build/eco
	@test -f build/eco/frozen_except.toml || printf '[frozen]\nexcept = []\n' > build/eco/frozen_except.toml
	signoff run signoff/bwe_eco.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-eco
	$(MAKE) r121-src
	signoff run signoff/bwe_r121.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-r121
	$(MAKE) row-gap row-gap-bad
	$(MAKE) four-state four-state-bad
	$(MAKE) gp
	$(SIGNOFF) --early $(BUILD_DIR)/3_1_place_gp.odb
	$(MAKE) check-floorplan PLACED_DB=$(BUILD_DIR)/3_1_place_gp.odb
	$(MAKE) check-floorplan-bad PLACED_DB=$(BUILD_DIR)/3_1_place_gp.odb

clean:
	rm -rf $(BUILD_DIR)

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------

# make signoff builds and signs off release 1.2.1 (mk/r121.mk): its layout
# to GDS and views, its own scripts and its sign-off run. make signoff-1.2
# does the same for release 1.2 and its ECO (release 1.3).
OWN_CHECKS    := scan-shift scan-shift-bad scan-enable scan-enable-bad four-state four-state-bad utilization vt-share clock-tree \
                 bus-plan bus-plan-bad hold-classes-bad measure-bad views-check views-check-bad
SIGNOFF_FLAGS ?=

# The own checks run three at a time beside the sign-off command, each with
# its own log under build/own, since none reads what another writes.
OWN_LOGS := $(BUILD_DIR)/../own

define run_release
	@mkdir -p $(OWN_LOGS)
	@printf '%s\n' $(1) | xargs -P 3 -I{} sh -c \
	  '$(MAKE) --no-print-directory {} > $(OWN_LOGS)/{}.log 2>&1 && echo "own check {}: passed" || echo "own check {}: FAILED"' \
	  > $(OWN_LOGS)/summary.txt & \
	own=$$!; \
	failed=""; \
	$(foreach config,$(2),signoff run $(config) -j 8 $(SIGNOFF_FLAGS) || failed="$$failed $(config)";) \
	wait $$own; \
	sort $(OWN_LOGS)/summary.txt; \
	for check in $(1); do \
	  grep -qx "own check $$check: passed" $(OWN_LOGS)/summary.txt || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi
endef

.PHONY: signoff-1.2 signoff-one

signoff: r121-src
	$(MAKE) --no-print-directory $(R121_VARS) signoff-one

signoff-one: gds views
	$(call run_release,$(OWN_CHECKS) $(R121_OWN_CHECKS),$(SIGNOFF_CONFIG))

signoff-1.2: gds views eco-gds eco-views
	$(call run_release,$(OWN_CHECKS) $(ECO_OWN_CHECKS),$(SIGNOFF_CONFIG) signoff/bwe_eco.toml)

# ------------------------------------------------------------------------------
# Own checks and views
# ------------------------------------------------------------------------------

include $(sort $(wildcard mk/*.mk))
