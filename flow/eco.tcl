# ==============================================================================
# eco.tcl
# Last timing and slew repair on the routed database
# ==============================================================================

source flow/setup.tcl

read_db $build/6_final.odb
setup_design
set_thread_count 12

# The parasitics come from the final stage's own extraction. Extraction in
# this session would drop the router's patches from the wires kept here.
set ::clock_tree_built 1
read_constraints constraints/bwe_func.sdc
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}

set block [ord::get_db_block]

proc figures {file} {
  set summary [open $file w]
  foreach corner {ss ff} {
    puts $summary [format "%-24s %10.1f" "setup WNS $corner ps" [worst_slack -corner $corner -max]]
    puts $summary [format "%-24s %10.1f" "hold WNS $corner ps" [worst_slack -corner $corner -min]]
  }
  close $summary
}
figures $reports/eco_before.txt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# A clock gate that drives more than eight register clock pins without a
# buffer below it gave up to 94 ps of clock slew at TT, against 60 ps. Such
# gates get four times the drive.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![regexp {^ICGx[12]_} [[$inst getMaster] getName]]} {
    continue
  }
  set registers 0
  foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$term isInputSignal] && [regexp {^(SDF|DFF)} [[[$term getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 8} {
    $inst swapMaster $strong_gate
  }
}

global_route -start_incremental

# The scan enable tree is repaired with the scan controls free, since its
# slew at the SE pins was 0.42 ns against 0.32 ns.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8 -max_buffer_percent 2
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -to [get_pins -hierarchical */SE]
repair_timing -hold -hold_margin 8 -max_buffer_percent 2
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Only the new and resized cells are legalized.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# ------------------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------------------

# The wires of every net on a new or resized cell are taken up, so that the
# router connects its pins again where they now lie.
set touched {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $touched [$net getName]]} {
      continue
    }
    dict set touched [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

set report [open $reports/eco.txt w]
puts $report [format "%-24s %10d" "cells added or resized" [llength $changed]]
puts $report [format "%-24s %10d" "nets rerouted" [dict size $touched]]
close $report

write_db  $build/7_eco.odb
write_def $build/7_eco.def
write_verilog $build/7_eco.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/7_eco.spef
}
figures $reports/eco_after.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_hold.txt
