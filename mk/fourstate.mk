# ==============================================================================
# fourstate.mk
# Four-state reset check of the whole engine
# ==============================================================================

FOURSTATE_DIR ?= build/fourstate
FOURSTATE_PY  ?= scripts/four_state.py
FOURSTATE_BAD ?= pix_last pix_valid band_ready hreadyout

.PHONY: four-state four-state-bad

four-state:
	python3 $(FOURSTATE_PY) --out $(FOURSTATE_DIR)/good

# Each bad copy of the RTL lacks the reset of one control output register,
# and the check must reject every one of them.
four-state-bad:
	@mkdir -p $(FOURSTATE_DIR)
	@for register in $(FOURSTATE_BAD); do \
	  log=$(FOURSTATE_DIR)/bad_$$register.log; \
	  python3 $(FOURSTATE_PY) --out $(FOURSTATE_DIR)/bad_$$register \
	    --drop-reset $$register --expect-fail > $$log 2>&1 || { cat $$log; exit 1; }; \
	  grep -E "reset of .* removed|  X  |FOUR-STATE|^four-state-bad" $$log; \
	done
