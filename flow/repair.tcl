# ==============================================================================
# repair.tcl
# Setup and hold repair on the built clock trees
# ==============================================================================

source flow/setup.tcl

read_db $build/4_2_balance.odb
setup_design

# The port budgets follow the tree once it is built, so the constraints are
# read with the tree's mean arrival.
set ::clock_tree_built 1
read_constraints constraints/bwe_func.sdc

# The scan controls stay free, so that the shift paths from QN to SI get hold
# repair too. Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

report_worst_slack -max -digits 1 > $reports/repair_before.txt
report_worst_slack -min -digits 1 >> $reports/repair_before.txt

repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -allow_setup_violations -max_buffer_percent 30

detailed_placement
check_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set summary [open $reports/cts.txt w]
foreach corner {ss ff} {
  puts $summary [format "%-24s %10.1f" "setup WNS $corner ps" [worst_slack -corner $corner -max]]
  puts $summary [format "%-24s %10.1f" "hold WNS $corner ps" [worst_slack -corner $corner -min]]
}
close $summary
report_tns >> $reports/cts.txt
report_clock_skew >> $reports/cts.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/cts_hold.txt

write_db $build/4_cts.odb
