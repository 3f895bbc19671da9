# ==============================================================================
# hold_eco.tcl
# Delay cells for the last hold misses on the routed database
# ==============================================================================

source flow/setup.tcl

# HOLD_STEP find extracts the routed database and lists the endpoints whose
# hold slack lies under HOLD_ECO_BELOW at SS or FF. HOLD_STEP fix puts a delay
# cell ahead of each one and reroutes only the nets that changed. Extraction
# drops the router's patches from the database in the session, so the two
# steps run in sessions of their own.
set step   $::env(HOLD_STEP)
set below  [expr {[info exists ::env(HOLD_ECO_BELOW)] ? $::env(HOLD_ECO_BELOW) : 3.0}]
set target [expr {[info exists ::env(HOLD_ECO_TARGET)] ? $::env(HOLD_ECO_TARGET) : 6.0}]

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# HOLD_STEP route routes the database of the fix step. The router can stop
# on a pin without access point (DRT-1231) on a net that the ECO did not
# touch. The nets of the pins listed in hold_eco_release.txt lose their
# wires first, and the Makefile adds such pins and runs the step again.
if {$step eq "route"} {
  read_db $build/5_2_1_hold_start.odb
  set block [ord::get_db_block]
  set_routing_layers -signal M2-M7 -clock M4-M7

  set handle [open $reports/hold_eco_release.txt]
  set released 0
  foreach pin [lsearch -all -inline -not [split [read $handle] \n] ""] {
    set split [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "hold_eco: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  close $handle

  # A new cell has no access points while the routed cells keep theirs, and
  # with that mix the router crashed in writing its result, so pin access is
  # computed afresh (as in flow/eco.tcl).
  set slots 0
  set cell_masters {}
  foreach inst [$block getInsts] {
    set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
    dict set cell_masters [$inst getMaster] 1
    $inst setPinAccessIdx -1
  }
  foreach master [dict keys $cell_masters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set slot 0} {$slot < $slots} {incr slot} {
          $mpin clearPinAccess $slot
        }
      }
    }
  }

  set_thread_count 12
  set started [clock seconds]
  detailed_route \
    -output_drc $reports/hold_eco_drc.rpt \
    -verbose 1
  set markers [detailed_route_num_drvs]
  set summary [open $reports/hold_eco.txt a]
  puts $summary "$released more nets taken up, $markers DRC markers after routing, [expr {[clock seconds] - $started}] s"
  close $summary
  if {$markers > 0} {
    error "hold_eco: $markers DRC markers after routing"
  }
  write_db $build/5_2_1_hold.odb
  exit
}

proc pin_slack {pin kind corner} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $kind -corner $corner]
  if {[llength $paths] == 0} {
    error "hold_eco: no $kind path to $pin at $corner"
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc hold_slack {pin} {
  return [expr {min([pin_slack $pin min ss], [pin_slack $pin min ff])}]
}

read_db $build/5_2_route.odb
setup_design
set block [ord::get_db_block]

# The SPEF reader takes the brackets of the scan port buffers' names for bus
# indices (flow/final.tcl), so they have plain names in this session.
proc rename_scan_buffers {from to} {
  set block [ord::get_db_block]
  foreach kind {scan_in_buffer scan_out_buffer} {
    for {set chain 0} {$chain < 8} {incr chain} {
      set inst [$block findInst [format $from $kind $chain]]
      if {$inst eq "NULL"} {
        error "hold_eco: no instance [format $from $kind $chain]"
      }
      $inst rename [format $to $kind $chain]
    }
  }
}
rename_scan_buffers {%s[%d]} {%s_%d}
set ::clock_tree_built 1
read_constraints constraints/bwe_func.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

if {$step eq "find"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_2_route.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $build/5_2_route.spef
  }

  set endpoints {}
  foreach corner {ss ff} {
    set paths [find_timing_paths -path_delay min -corner $corner -slack_max $below \
                 -group_path_count 10000 -endpoint_path_count 1]
    foreach path $paths {
      dict set endpoints [get_full_name [$path pin]] 1
    }
  }

  set list [open $reports/hold_eco_pins.txt w]
  puts $list "# endpoint, hold slack at SS and FF in ps, extracted routed database"
  foreach pin [lsort [dict keys $endpoints]] {
    puts $list [format "%s %.1f %.1f" $pin [pin_slack $pin min ss] [pin_slack $pin min ff]]
  }
  close $list
  puts "hold_eco: [dict size $endpoints] endpoints under $below ps"
  exit
}

# ------------------------------------------------------------------------------
# Delay cells
# ------------------------------------------------------------------------------

foreach corner {ss ff} {
  read_spef -corner $corner $build/5_2_route.spef
}
set_thread_count 8
set_routing_layers -signal M2-M7 -clock M4-M7

# The incremental route needs the global routes of every net in the session.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50
global_route -start_incremental

set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}

# Each endpoint takes the smallest delay cell, in RVT, that lifts its hold
# slack to the target at both corners. A second cell follows where the
# largest is not enough. The new nets have no parasitics in the session, so
# their wires add a little to the delay after routing.
set delay_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
set db [ord::get_db]
set touched {}
set report [open $reports/hold_eco.txt w]
puts $report [format "%-60s %8s %8s %8s  %s" endpoint before after setup cells]
set handle [open $reports/hold_eco_pins.txt]
set lines [lsearch -all -inline -not -regexp [split [read $handle] \n] {^(#|$)}]
close $handle
set count 0
foreach line $lines {
  set pin [lindex $line 0]
  set before [hold_slack $pin]
  set cells {}
  while {[hold_slack $pin] < $target} {
    if {[llength $cells] == 2} {
      error "hold_eco: $pin still at [format %.1f [hold_slack $pin]] ps after two delay cells"
    }
    set sta_pin [get_pins $pin]
    set inst [sta::sta_to_db_inst [$sta_pin instance]]
    set term [$inst findITerm [get_property $sta_pin lib_pin_name]]
    set net  [$term getNet]
    set box  [$term getBBox]
    set x    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    # insert_buffer appends a number to the names that it is given.
    set added [insert_buffer -buffer_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0] -load_pins $sta_pin \
                 -location [list $x $y] -buffer_name hold_eco -net_name hold_eco_net]
    incr count
    set buffer [sta::sta_to_db_inst $added]
    lappend cells $buffer
    dict set touched [$net getName] 1
    dict set touched [[[$buffer findITerm Y] getNet] getName] 1
    foreach cell $delay_cells {
      $buffer swapMaster [$db findMaster ${cell}_ASAP7_75t_R]
      if {[hold_slack $pin] >= $target} {
        break
      }
    }
  }
  set setup [pin_slack $pin max ss]
  if {$setup < 10.0} {
    error "hold_eco: $pin left at [format %.1f $setup] ps of setup at SS"
  }
  set masters {}
  foreach cell $cells {
    lappend masters [[$cell getMaster] getName]
  }
  puts $report [format "%-60s %8.1f %8.1f %8.1f  %s" $pin $before [hold_slack $pin] $setup [join $masters ,]]
}
puts $report "\n$count delay cells on [llength $lines] endpoints"
close $report

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

# Only the delay cells move. The nets whose pins changed lose their wires
# and are routed again, and every other wire stays.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set summary [open $reports/hold_eco.txt a]
puts $summary "[dict size $touched] nets to reroute"
close $summary

rename_scan_buffers {%s_%d} {%s[%d]}
write_db $build/5_2_1_hold_start.odb
