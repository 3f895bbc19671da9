# ==============================================================================
# route.tcl
# Global and detailed routing on M2 to M7
# ==============================================================================

source flow/setup.tcl

set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "all"}]


# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# M1 carries the cell pins only, and M8 and M9 the power mesh. Clocks start on
# M4 to keep them off the crowded low layers.
if {$step in {global all}} {
  read_db $build/4_cts.odb
  setup_design
  set ::clock_tree_built 1
  read_constraints constraints/bwe_func.sdc

  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25

  global_route \
    -congestion_iterations 50 \
    -congestion_report_file $reports/congestion.rpt \
    -verbose

  estimate_parasitics -global_routing
  set summary [open $reports/grt.txt w]
  foreach corner {ss ff} {
    puts $summary [format "%-24s %10.1f" "setup WNS $corner ps" [worst_slack -corner $corner -max]]
    puts $summary [format "%-24s %10.1f" "hold WNS $corner ps" [worst_slack -corner $corner -min]]
  }
  close $summary
  report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/grt_setup.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/grt_hold.txt

  write_db $build/5_1_grt.odb
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Detailed routing runs on twelve threads, fixed so that its result repeats.
if {$step in {detail all}} {
  if {$step eq "detail"} {
    read_db $build/5_1_grt.odb
    setup_design
  }
  set_thread_count 12

  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route \
    -output_drc $reports/route_drc.rpt \
    -verbose 1

  write_db $build/5_2_route.odb
}
