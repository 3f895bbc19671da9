# ==============================================================================
# r121.mk
# Release 1.2.1: release 1.2 with the row counter mend, laid out by a new run
# ==============================================================================

# Release 1.2's RTL and bench stay as they are. The mend and its bench run are
# patches in r121/ that are applied to a copy under build/r121/src, and the
# copy runs through release 1.2's flow into build/r121/bwe, with the hold ECO
# on the routed database (flow/hold_eco.tcl) ahead of the final stage. Every
# stage, own check and view of that build is the release 1.2 target of the
# same name, run with the variables below.

R121_DIR     := build/r121
R121_SRC     := $(R121_DIR)/src
R121_BUILD   := $(R121_DIR)/bwe
R121_PATCHES := $(wildcard r121/*.patch)

.PHONY: r121-src r121-layout

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The copy is a small project root of its own (RTL, bench, model, cases and
# the four-state script), so that the scripts that find files from their own
# place read the patched files.
R121_SRC_INPUTS = $(R121_PATCHES) $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv model/*.py) \
                  scripts/four_state.py design.json r121/design.json

$(R121_DIR)/src.sha: FORCE
	$(call stamp,$(R121_SRC_INPUTS))

$(R121_SRC)/applied: $(R121_DIR)/src.sha
	rm -rf $(R121_SRC)
	mkdir -p $(R121_SRC)/scripts
	cp -r rtl tb model design.json $(R121_SRC)/
	cp scripts/four_state.py $(R121_SRC)/scripts/
	for patch in $(R121_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(R121_SRC) < $$patch; done
	cd $(R121_SRC) && python3 model/gen_cases.py > gen_cases.log
	touch $@

r121-src: $(R121_SRC)/applied

# ------------------------------------------------------------------------------
# Build and checks of release 1.2.1
# ------------------------------------------------------------------------------

# The RTL list is read when the copy exists, in the recipe. The final stage
# slows macro clocks that arrive more than 66 ps before the latest register
# by its own measure (72 ps in release 1.2): in run 014 one mesh macro 71.6 ps
# early by that measure was left alone and set the skew at 81.4 ps at SS
# (make clock-tree), over the 80 ps limit.
R121_VARS = BUILD_DIR=$(R121_BUILD) RTL_FILES="$$(ls $(R121_SRC)/rtl/*.sv | sort | tr '\n' ' ')" \
            SIGNOFF_CONFIG=signoff/bwe_r121.toml FOURSTATE_PY=$(R121_SRC)/scripts/four_state.py \
            FOURSTATE_DIR=$(R121_DIR)/fourstate SCAN_SIM_DIR=$(R121_DIR)/scan_sim ROUTED_DB=$(R121_BUILD)/5_2_1_hold.odb \
            FINAL_MACRO_EARLY_PS=66

R121_OWN_CHECKS := row-gap row-gap-bad

# Layout, GDS and hand-off views.
r121-layout: $(R121_SRC)/applied
	$(MAKE) --no-print-directory $(R121_VARS) gds views

# Any stage or own check of release 1.2.1: make r121-STAGE, for example
# make r121-grt or make r121-clock-tree.
r121-%: $(R121_SRC)/applied FORCE
	$(MAKE) --no-print-directory $(R121_VARS) $*
