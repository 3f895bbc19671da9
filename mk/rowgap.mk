# ==============================================================================
# rowgap.mk
# Row counter wrap run of the release 1.2.1 bench
# ==============================================================================

ROW_GAP_DIR      := build/rowgap
ROW_GAP_BENCH    := $(R121_SRC)/tb/bwe_tb.sv
ROW_GAP_MODELS   := rtl/macros/*.sv
ROW_GAP_ARGS     := +verilator+quiet +verilator+seed+1 +test=row_gap +period_ns=0.943
ROW_GAP_TIMEOUT  ?= 120
ROW_GAP_VERILATE := verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
                    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique \
                    --x-assign unique --top-module bwe_tb -o bench

# The RTL lists are shell globs, so they are read when the copy exists.
ROW_GAP_RTL_mended   := $(R121_SRC)/rtl/*.sv
ROW_GAP_RTL_unmended := rtl/*.sv

.PHONY: row-gap row-gap-bad

# ------------------------------------------------------------------------------
# Bench builds
# ------------------------------------------------------------------------------

# The kit's clock gate model is written with UDPs and timing checks, so the
# bench uses this functional latch instead, as the sign-off tool does.
define row_gap_icg
module ICGx1_ASAP7_75t_R (input logic ENA, input logic SE, input logic CLK, output logic GCLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
endef
export row_gap_icg

$(ROW_GAP_DIR)/mended.sha $(ROW_GAP_DIR)/unmended.sha: $(ROW_GAP_DIR)/%.sha: $(R121_SRC)/applied FORCE
	$(call stamp,$(ROW_GAP_BENCH) $(ROW_GAP_RTL_$*) $(ROW_GAP_MODELS) mk/rowgap.mk)

$(ROW_GAP_DIR)/%/obj/bench: $(ROW_GAP_DIR)/%.sha
	@rm -rf $(ROW_GAP_DIR)/$*/obj
	@mkdir -p $(ROW_GAP_DIR)/$*
	@printenv row_gap_icg > $(ROW_GAP_DIR)/$*/icg_model.sv
	$(call run_logged,$(ROW_GAP_DIR)/$*/build.log,$(ROW_GAP_VERILATE) --Mdir $(ROW_GAP_DIR)/$*/obj \
	  $(ROW_GAP_DIR)/$*/icg_model.sv $(ROW_GAP_MODELS) $(ROW_GAP_RTL_$*) $(ROW_GAP_BENCH))

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A run that crashes or times out leaves no verdict, so it fails both targets.
# The verdict is the last line before Verilator's own closing lines, which
# begin with "- ".
define row_gap_run
	@echo "$(ROW_GAP_DIR)/$(1)/obj/bench $(ROW_GAP_ARGS) > $(ROW_GAP_DIR)/$(1)/row_gap.log"
	@timeout $(ROW_GAP_TIMEOUT) $(ROW_GAP_DIR)/$(1)/obj/bench $(ROW_GAP_ARGS) > $(ROW_GAP_DIR)/$(1)/row_gap.log 2>&1 \
	  || { tail -30 $(ROW_GAP_DIR)/$(1)/row_gap.log; echo "$(2): the run crashed or timed out"; exit 1; }
	@grep -v "^- " $(ROW_GAP_DIR)/$(1)/row_gap.log | tail -1 > $(ROW_GAP_DIR)/$(1)/verdict.txt
endef

row-gap: $(ROW_GAP_DIR)/mended/obj/bench
	$(call row_gap_run,mended,row-gap)
	@grep -E "^(case |row_gap)" $(ROW_GAP_DIR)/mended/row_gap.log
	@if [ "$$(cat $(ROW_GAP_DIR)/mended/verdict.txt)" != "BENCH PASS" ] \
	    || grep -qE "BENCH FAIL|%Error|Assertion failed" $(ROW_GAP_DIR)/mended/row_gap.log; then \
	  grep -E "^ERROR|BENCH|%Error" $(ROW_GAP_DIR)/mended/row_gap.log | head -20 || true; \
	  echo "row-gap: the run failed on the mended RTL"; exit 1; \
	fi
	@echo "row-gap: BENCH PASS on the mended RTL"

# Release 1.2's RTL must fail on the pixels of panel C, the third panel.
row-gap-bad: $(ROW_GAP_DIR)/unmended/obj/bench
	$(call row_gap_run,unmended,row-gap-bad)
	@if ! grep -q "^BENCH FAIL" $(ROW_GAP_DIR)/unmended/verdict.txt; then \
	  tail -20 $(ROW_GAP_DIR)/unmended/row_gap.log; echo "row-gap-bad: the run did not fail on release 1.2"; exit 1; \
	fi
	@grep -E "^ERROR|^BENCH FAIL" $(ROW_GAP_DIR)/unmended/row_gap.log
	@if ! grep -q "^ERROR .*(panel 2 line [0-9]*) beat" $(ROW_GAP_DIR)/unmended/row_gap.log; then \
	  echo "row-gap-bad: the run failed for another reason"; exit 1; \
	fi
	@echo "row-gap-bad: release 1.2 fails the row_gap run"
