# ==============================================================================
# measure.mk
# Clock tree, utilization, Vt mix and bus plan reports
# ==============================================================================

FINAL_ODB       ?= $(BUILD_DIR)/6_final.odb
MEASURE_DB      ?= $(FINAL_ODB)
MEASURE_REPORTS ?= $(BUILD_DIR)/reports
MEASURE_THREADS ?= 2

# Extraction needs a routed database. Estimates from placement can be asked
# for on earlier stages, and every report then says so.
MEASURE_PARASITICS ?= extract

# Each script takes its database, report folder and thread count from the
# environment and exits non-zero on FAIL.
MEASURE_ENV = MEASURE_DB=$(MEASURE_DB) REPORT_DIR=$(MEASURE_REPORTS) THREADS=$(MEASURE_THREADS) \
              MEASURE_PARASITICS=$(MEASURE_PARASITICS)

.PHONY: clock-tree utilization vt-share bus-plan bus-plan-bad measure-bad

# Log name, report name, command. The report is shown whether the check
# passes or fails, and the log tail only when no report was written.
define measure_run
	@mkdir -p $(MEASURE_REPORTS)
	@rm -f $(2)
	@echo "$(3) > $(1)"
	@$(3) > $(1) 2>&1 || { if [ -f $(2) ]; then cat $(2); else tail -30 $(1); fi; exit 1; }
	@cat $(2)
endef

# ------------------------------------------------------------------------------
# Reports on the final database
# ------------------------------------------------------------------------------

clock-tree: $(MEASURE_DB)
	$(call measure_run,$(MEASURE_REPORTS)/clock_tree.log,$(MEASURE_REPORTS)/clock_tree.txt,env $(MEASURE_ENV) $(OPENROAD) scripts/clock_tree.tcl)

utilization: $(MEASURE_DB)
	$(call measure_run,$(MEASURE_REPORTS)/utilization.log,$(MEASURE_REPORTS)/utilization.txt,env $(MEASURE_ENV) $(OPENROAD) scripts/utilization.tcl)

vt-share: $(MEASURE_DB)
	$(call measure_run,$(MEASURE_REPORTS)/vt_share.log,$(MEASURE_REPORTS)/vt_share.txt,env $(MEASURE_ENV) $(OPENROAD) scripts/vt_share.tcl)

# The bus plan reads the SPEF that the final stage wrote beside the database,
# and a passing run of the whole plan rewrites its document.
BUS_PLAN_SPEF  ?= $(basename $(MEASURE_DB)).spef
BUS_PLAN_UNITS ?= $(BUILD_DIR)/1_synth_unit_map.txt
BUS_PLAN_DOC   ?= $(MEASURE_REPORTS)/bus_plan.rst
RUN            ?= unnamed
BUS_PLAN_ENV    = MEASURE_SPEF=$(BUS_PLAN_SPEF) UNIT_MAP=$(BUS_PLAN_UNITS) RUN="$(RUN)"

bus-plan: $(MEASURE_DB) $(BUS_PLAN_UNITS)
	$(call measure_run,$(MEASURE_REPORTS)/bus_plan.log,$(MEASURE_REPORTS)/bus_plan.txt,env $(MEASURE_ENV) $(BUS_PLAN_ENV) BUS_PLAN_DOC=$(BUS_PLAN_DOC) $(OPENROAD) scripts/bus_plan.tcl)

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Every script must reject one bad input, and for the expected reason. The
# placed database has neither a clock tree nor routing. The clock tree check
# gets placement estimates there, so that it reaches the tree check.
MEASURE_BAD_DB  ?= $(BUILD_DIR)/3_place.odb
MEASURE_BAD_DIR := $(MEASURE_REPORTS)/measure_bad
MEASURE_BAD_ENV  = REPORT_DIR=$(MEASURE_BAD_DIR) THREADS=$(MEASURE_THREADS)

# Log name, command, expected pattern in the log
define expect_failure
	@echo "$(2) > $(1)"
	@if $(2) > $(1) 2>&1; then \
	  tail -20 $(1); echo "measure-bad: the bad input passed"; exit 1; \
	fi
	@grep -E "$(3)" $(1) || { tail -20 $(1); echo "measure-bad: failed, but not for the expected reason"; exit 1; }
endef

BAD_CLOCK_TREE  = env $(MEASURE_BAD_ENV) MEASURE_DB=$(MEASURE_BAD_DB) MEASURE_PARASITICS=estimate $(OPENROAD) scripts/clock_tree.tcl
BAD_UTILIZATION = env $(MEASURE_BAD_ENV) MEASURE_DB=$(MEASURE_BAD_DIR)/missing.odb $(OPENROAD) scripts/utilization.tcl
BAD_VT_SHARE    = env $(MEASURE_BAD_ENV) MEASURE_DB=$(MEASURE_BAD_DB) VT_SHARE_LIMIT=1 $(OPENROAD) scripts/vt_share.tcl
BAD_BUS_PLAN    = env $(MEASURE_BAD_ENV) MEASURE_DB=$(MEASURE_BAD_DB) MEASURE_PARASITICS=extract $(OPENROAD) scripts/bus_plan.tcl

measure-bad: $(MEASURE_BAD_DB)
	@mkdir -p $(MEASURE_BAD_DIR)
	$(call expect_failure,$(MEASURE_BAD_DIR)/clock_tree.log,$(BAD_CLOCK_TREE),tree built .* FAIL)
	$(call expect_failure,$(MEASURE_BAD_DIR)/utilization.log,$(BAD_UTILIZATION),^FAIL utilization: database .* not found)
	$(call expect_failure,$(MEASURE_BAD_DIR)/vt_share.log,$(BAD_VT_SHARE),^FAIL vt_share$$)
	$(call expect_failure,$(MEASURE_BAD_DIR)/bus_plan.log,$(BAD_BUS_PLAN),^FAIL bus_plan: .* is not routed)
	@echo "measure-bad: every script rejected its bad input"

# The bus plan must stop on a bus name that the plan does not hold, and on
# the bus nets of a placed database, which carry no wires. Estimates let the
# second run reach the nets. Log name, settings, expected pattern in the log.
BAD_BUS_NAME ?= pix_dat

define expect_bus_plan_failure
	@echo 'bus_plan.tcl with $(2) > $(1)'
	@if env $(MEASURE_ENV) $(BUS_PLAN_ENV) REPORT_DIR=$(MEASURE_BAD_DIR) $(2) $(OPENROAD) scripts/bus_plan.tcl > $(1) 2>&1; then \
	  tail -20 $(1); echo "bus-plan-bad: the bad input passed"; exit 1; \
	fi
	@grep -E "$(3)" $(1) || { tail -20 $(1); echo "bus-plan-bad: failed, but not for the expected reason"; exit 1; }
endef

bus-plan-bad: $(MEASURE_DB) $(MEASURE_BAD_DB) $(BUS_PLAN_UNITS)
	@mkdir -p $(MEASURE_BAD_DIR)
	$(call expect_bus_plan_failure,$(MEASURE_BAD_DIR)/bus_plan_name.log,BUS_PLAN_BUSES="band_data $(BAD_BUS_NAME)",^FAIL bus_plan: bus $(BAD_BUS_NAME) not found)
	$(call expect_bus_plan_failure,$(MEASURE_BAD_DIR)/bus_plan_wires.log,MEASURE_DB=$(MEASURE_BAD_DB) MEASURE_PARASITICS=estimate BUS_PLAN_BUSES=band_data,^FAIL band_data: [0-9]+ nets without wires)
	@echo "bus-plan-bad: both bad inputs were rejected"
