# ==============================================================================
# final.tcl
# Filler, final database, netlist and extracted timing
# ==============================================================================

source flow/setup.tcl

# FINAL_STEP fill adds the filler and extracts; FINAL_STEP swap then gives
# the cells of the last setup misses their SLVT twin on the filled database.
set step [expr {[info exists ::env(FINAL_STEP)] ? $::env(FINAL_STEP) : "fill"}]

proc final_figures {file} {
  set summary [open $file w]
  foreach corner {ss ff} {
    puts $summary [format "%-24s %10.1f" "setup WNS $corner ps" [worst_slack -corner $corner -max]]
    puts $summary [format "%-24s %10.1f" "hold WNS $corner ps" [worst_slack -corner $corner -min]]
  }
  close $summary
  report_tns >> $file
}

if {$step eq "swap"} {
  source flow/final_swap.tcl
  exit
}

# FINAL_ROUTED names the routed database, 5_2_route.odb unless the hold ECO
# on it (flow/hold_eco.tcl) ran.
read_db [expr {[info exists ::env(FINAL_ROUTED)] ? $::env(FINAL_ROUTED) : "$build/5_2_route.odb"}]
setup_design

# The scan port buffers of flow/scan.tcl have brackets in their names, which
# the SPEF reader takes for bus indices, so their parasitics were lost. They
# get plain names before anything is written.
set block [ord::get_db_block]
foreach kind {scan_in_buffer scan_out_buffer} {
  for {set chain 0} {$chain < 8} {incr chain} {
    set inst [$block findInst "$kind\[$chain\]"]
    if {$inst eq "NULL"} {
      error "final: no instance $kind\[$chain\]"
    }
    $inst rename "${kind}_$chain"
  }
}

# ------------------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------------------

# Plain fillers only, in all three flavors, since a gap takes the implant of
# its neighbours. Decap cells placed after routing can break the spacing to
# the wires around them.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $build/5_3_fill.odb

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints constraints/bwe_func.sdc
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_fill.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_3_fill.spef
}
final_figures $reports/final_unswapped.txt
