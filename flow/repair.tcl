# ==============================================================================
# repair.tcl
# Setup and hold repair on the built clock trees
# ==============================================================================

source flow/setup.tcl
source scripts/hold_classes.tcl

read_db $build/4_2_balance.odb
setup_design

# The port budgets follow the tree once it is built, so the constraints are
# read with the tree's mean arrival.
set ::clock_tree_built 1
read_constraints constraints/bwe_func.sdc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

report_worst_slack -max -digits 1 > $reports/repair_before.txt
report_worst_slack -min -digits 1 >> $reports/repair_before.txt
hold_classes $reports/hold_classes_before.txt 15

# Setup is repaired with the scan controls at 0, as in the func mode. With
# scan_en free, its fan-out of 11,600 scan enables would be timed against a
# core_clk period, which no mode does.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

# Hold is repaired twice: in the func mode first, then with the scan
# controls free, so that the shift paths from QN to SI are mended too. The
# scan enables themselves are constant in every mode, so their paths are
# left out of this session's repair.
# The kit's delay cells pad hold at a fraction of the area of buffer chains.
#
# Scan inputs get a margin of their own. A shift path from one flip-flop's
# QN to the next one's SI is a short wire inside a leaf group, and most of
# them sit just under the 15 ps of the other paths (run 010: 4,035 of the
# 4,373 scan inputs below 15 ps were at 12 ps or more), so that margin put
# a delay cell on nearly every link of every chain. From this stage to the
# extracted final database of run 010, the scan inputs' hold slack at FF
# changed by -0.3 ps at the median and by -4.4 ps at the 1st percentile;
# the larger losses were on branches that hung on long wires, which
# flow/balance.tcl no longer builds. 12 ps keeps 7 ps over the 1st
# percentile.
set si_hold_margin 12
set si_pins [get_pins -hierarchical */SI]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_false_path -hold -to $si_pins
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
unset_path_exceptions -hold -to $si_pins
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -to [get_pins -hierarchical */SE]
repair_timing -hold -hold_margin $si_hold_margin -max_buffer_percent 30
set_case_analysis 0 [get_ports {scan_en scan_mode}]

detailed_placement
check_placement
estimate_parasitics -placement
hold_classes $reports/hold_classes_after.txt 0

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
