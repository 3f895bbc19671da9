# ==============================================================================
# final.tcl
# Filler, final database, netlist and extracted timing
# ==============================================================================

source flow/setup.tcl

read_db $build/5_2_route.odb
setup_design

# ------------------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------------------

# Plain fillers only. Decap cells placed after routing can break the spacing
# to the wires around them.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db  $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints constraints/bwe_func.sdc
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}

set summary [open $reports/final.txt w]
foreach corner {ss ff} {
  puts $summary [format "%-24s %10.1f" "setup WNS $corner ps" [worst_slack -corner $corner -max]]
  puts $summary [format "%-24s %10.1f" "hold WNS $corner ps" [worst_slack -corner $corner -min]]
}
close $summary
report_tns >> $reports/final.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
