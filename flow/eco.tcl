# ==============================================================================
# eco.tcl
# Functional ECO on the routed database of release 1.2
# ==============================================================================

# Steps open and repair run in the session of scripts/eco_patch.py, which
# edits the netlist between them, so that the incremental global route sees
# every change. Steps route and final run as sessions of their own: the
# router's memory must not come on top of a timing session.
if {[info exists ::eco_step]} {
  set step $::eco_step
} else {
  set step $::env(ECO_STEP)
}
if {$step eq "route"} {
  set corners ss
}

# The repair step continues the open step's session, which has read the
# kit already.
if {$step ne "repair"} {
  source flow/setup.tcl
}
set base $::env(ECO_BASE)

proc eco_figures {file} {
  set summary [open $file w]
  foreach corner {ss ff} {
    puts $summary [format "%-24s %10.1f" "setup WNS $corner ps" [worst_slack -corner $corner -max]]
    puts $summary [format "%-24s %10.1f" "hold WNS $corner ps" [worst_slack -corner $corner -min]]
  }
  puts $summary [format "%-24s %10d" "max slew violations" [sta::max_slew_violation_count]]
  puts $summary [format "%-24s %10d" "max cap violations" [sta::max_capacitance_violation_count]]
  close $summary
}

proc net_terminals {block} {
  set terminals {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach term [$net getITerms] {
      lappend names [$term getName]
    }
    foreach term [$net getBTerms] {
      lappend names [$term getName]
    }
    dict set terminals [$net getName] [lsort $names]
  }
  return $terminals
}

proc read_list {file} {
  if {![file exists $file]} {
    return {}
  }
  set handle [open $file]
  set names [lsearch -all -inline -not [split [read $handle] \n] ""]
  close $handle
  return $names
}

# ------------------------------------------------------------------------------
# Open
# ------------------------------------------------------------------------------

if {$step eq "open"} {
  read_db $base/6_final.odb
  setup_design
  set_thread_count 8
  set_routing_layers -signal M2-M7 -clock M4-M7

  set block [ord::get_db_block]
  set ::eco_terminals_before [net_terminals $block]
  set ::eco_masters_before {}
  foreach inst [$block getInsts] {
    dict set ::eco_masters_before [$inst getName] [[$inst getMaster] getName]
  }

  # Fillers leave no free site for the patch. They come back in the final
  # step, as in the main flow.
  remove_fillers

  # The clocks are defined ahead of the global route, so that the clock nets
  # that take new flip-flops are routed on the clock layers. In run 012 they
  # were defined only in the repair step, and 23 clock pins came out at up to
  # 109 ps of slew at TT on leaf nets rerouted as signal nets.
  set ::clock_tree_built 1
  read_constraints constraints/bwe_func.sdc

  # The incremental route needs the global routes of the unchanged nets in
  # the session. Without them it sent every net through the maze router
  # (over 15 minutes), where a full global route takes 21 s.
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 50
  global_route -start_incremental
}

# ------------------------------------------------------------------------------
# Legalization and repair of the patch
# ------------------------------------------------------------------------------

if {$step eq "repair"} {
  set block [ord::get_db_block]

  # Placement
  # Every start cell is locked, so only the patch moves.
  proc legalize {} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
      if {![dict exists $::eco_masters_before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  legalize

  # Every net is estimated from placement, as in the main flow's repair,
  # whose margins allow for the change to extraction. With release 1.2's
  # SPEF read over the estimates, a start net that the patch gave 128 new
  # loads kept its old parasitics, and 256 pins came out at 520 ps of slew.
  estimate_parasitics -placement
  eco_figures $reports/eco_before.txt

  # Only the patch may change
  # Every net that the patch does not touch is held. Start cells are not
  # held, since the resizer then cannot put a hold cell at a start cell's pin
  # (ODB-0370); the final figures count any start cell that it resized.
  set free_nets {}
  foreach name [read_list $reports/eco_patch_nets.txt] {
    dict set free_nets $name 1
  }
  set held_nets 0
  foreach net [$block getNets] {
    if {![dict exists $free_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
      incr held_nets
    }
  }

  # Slew is repaired 30% below the limit, as in the main flow's repair at
  # global route. Without a margin, run 012 left 4 pins at up to 344 ps at
  # SS after extraction, against the 320 ps limit.
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin 30
  set_case_analysis 0 [get_ports {scan_en scan_mode}]

  # Hold margins as in the main flow's repair after the tree
  set si_pins [get_pins -hierarchical */SI]
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  set_false_path -hold -to $si_pins
  repair_timing -hold -hold_margin 15 -max_buffer_percent 30
  unset_path_exceptions -hold -to $si_pins
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set_false_path -to [get_pins -hierarchical */SE]
  repair_timing -hold -hold_margin 12 -max_buffer_percent 30
  unset_path_exceptions -to [get_pins -hierarchical */SE]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]

  # Setup last, so that a hold cell on a shared path is paid for
  if {[worst_slack -corner ss -max] < 10.0} {
    repair_timing -setup -setup_margin 10
  }
  eco_figures $reports/eco_repaired.txt

  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }

  # A start cell that the repair resized to a wider master overlaps its
  # locked neighbours, and legalization could only move it, which the frozen
  # placement forbids (the release run at commit 10a7461 stopped here with
  # one overlap). Such a cell takes its start master back; a resize within
  # the same width (a flavor swap) stays.
  set reverted {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_masters_before $name]} {
      continue
    }
    set start [[ord::get_db] findMaster [dict get $::eco_masters_before $name]]
    if {[[$inst getMaster] getName] ne [$start getName] && [[$inst getMaster] getWidth] != [$start getWidth]} {
      lappend reverted "$name [[$inst getMaster] getName] [$start getName]"
      $inst swapMaster $start
    }
  }
  set report [open $reports/eco_reverted.txt w]
  puts $report "# start cells resized wider by the repair and given their start master back (cell, repair's master, start master)"
  puts $report [join $reverted \n]
  close $report
  puts "eco: [llength $reverted] start cells given their start master back"
  eco_figures $reports/eco_reverted_figures.txt

  legalize
  check_placement

  # Nets to reroute
  # A net is rerouted when it has a new or resized cell, or when its
  # terminals changed, as where a gate was swept or a scan link was cut.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_masters_before $name] && [dict get $::eco_masters_before $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name terminals} [net_terminals $block] {
    if {![dict exists $::eco_terminals_before $name] || [dict get $::eco_terminals_before $name] ne $terminals} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  set report [open $reports/eco_repair.txt w]
  puts $report [format "%-24s %10d" "nets held" $held_nets]
  puts $report [format "%-24s %10d" "nets to reroute" [dict size $touched]]
  close $report
  write_db $build/7_1_eco_repair.odb
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

if {$step eq "route"} {
  set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
  read_db [expr {$pass == 1 ? "$build/7_1_eco_repair.odb" : "$build/7_2_eco_route_start.odb"}]
  set_thread_count 12
  set_routing_layers -signal M2-M7 -clock M4-M7
  set block [ord::get_db_block]

  # A later pass starts from the same database, with the wires of the nets
  # whose pins the router found without access point (DRT-1231) taken up.
  # The file lists those pins.
  if {$pass == 1} {
    write_db $build/7_2_eco_route_start.odb
  }
  set released 0
  foreach pin [read_list $reports/eco_route_release.txt] {
    set split [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }

  # The access points of the full route are kept in the database, and a new
  # or resized cell has none. With that mix the router crashed in writing its
  # result (dbITerm::setAccessPoint), so pin access is computed afresh.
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

  set started [clock seconds]
  detailed_route \
    -output_drc $reports/eco_route_drc.rpt \
    -verbose 1
  set report [open $reports/eco_route.txt w]
  puts $report [format "%-24s %10d" "route pass" $pass]
  puts $report [format "%-24s %10d" "nets taken up" $released]
  puts $report [format "%-24s %10d" "route time s" [expr {[clock seconds] - $started}]]
  puts $report [format "%-24s %10d" "DRC markers" [detailed_route_num_drvs]]
  close $report
  write_db $build/7_2_eco_route.odb
}

# ------------------------------------------------------------------------------
# Fill and extraction
# ------------------------------------------------------------------------------

# The filled database and its extraction are written under the names of the
# main flow's fill stage. The ECO's own swap step below then makes the final
# database.
if {$step eq "final"} {
  read_db $build/7_2_eco_route.odb
  setup_design
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [$net getITermCount] + [$net getBTermCount] > 1} {
      error "eco: net [$net getName] has no wires"
    }
  }
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement
  write_db $build/5_3_fill.odb

  set ::clock_tree_built 1
  read_constraints constraints/bwe_func.sdc
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_3_fill.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $build/5_3_fill.spef
  }
  eco_figures $reports/eco_unswapped.txt
}

# ------------------------------------------------------------------------------
# Flavor swaps for the last setup misses
# ------------------------------------------------------------------------------

# As the main flow's swap step (flow/final_swap.tcl), the cells on paths
# within 5 ps of a setup miss at SS take their SLVT twin, in up to four
# rounds, on the filled database: a twin shares footprint and pins, so no
# wire changes. Two things differ, since the clock tree of release 1.2 stays
# as it was. The early macro clocks are not stepped, and no cell of the
# clock network is swapped: in run 012 the main flow's step gave two clock
# chain buffers their SLVT twins, since a path from a macro's clock pin
# passes them.
if {$step eq "swap"} {
  read_db $build/5_3_fill.odb
  setup_design
  set ::clock_tree_built 1
  read_constraints constraints/bwe_func.sdc
  set_propagated_clock [all_clocks]
  foreach corner {ss ff} {
    read_spef -corner $corner $build/5_3_fill.spef
  }
  set db    [ord::get_db]
  set block [ord::get_db_block]

  # Clock network: every cell found backwards from a clock pin of a flop,
  # clock gate or macro, through buffers, inverters and the clock inputs of
  # the gates.
  set clock_cells {}
  set work {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK" || ([$master isBlock] && [$mterm getName] in {clk rclk})} {
        lappend work [$term getNet]
      }
    }
  }
  set seen_nets {}
  while {[llength $work]} {
    set net  [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $seen_nets [$net getId]]} {
      continue
    }
    dict set seen_nets [$net getId] 1
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set driver [$term getInst]
      set cell [[$driver getMaster] getName]
      if {[regexp {^(SDF|DFF|DHL|DLL)} $cell] || [[$driver getMaster] isBlock]} {
        error "eco swap: clock net [$net getName] is driven by the register or macro [$driver getName]"
      }
      dict set clock_cells [$driver getName] 1
      foreach input [$driver getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        if {[regexp {^ICG} $cell] && [[$input getMTerm] getName] ne "CLK"} {
          continue
        }
        lappend work [$input getNet]
      }
    }
  }
  puts "eco swap: [dict size $clock_cells] cells in the clock network"
  if {[dict size $clock_cells] < 100} {
    error "eco swap: only [dict size $clock_cells] clock network cells found"
  }

  set swapped {}
  set clock_skipped {}
  for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -path_delay max -corner ss -slack_max 5.0 -group_path_count 200 -endpoint_path_count 4]
    set count 0
    foreach path $paths {
      foreach pin [[$path path] pins] {
        if {![$pin is_driver] || [$pin is_top_level_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> cell]} {
          continue
        }
        if {[regexp {^(SDF|DFF|ICG)} $cell]} {
          continue
        }
        if {[dict exists $clock_cells [$inst getName]]} {
          dict set clock_skipped [$inst getName] 1
          continue
        }
        set twin [$db findMaster ${cell}_ASAP7_75t_SL]
        if {$twin eq "NULL"} {
          continue
        }
        if {![dict exists $swapped [$inst getName]]} {
          dict set swapped [$inst getName] $master
        }
        $inst swapMaster $twin
        incr count
      }
    }
    puts "eco swap: round $round, $count cells to SLVT"
    if {$count == 0} {
      break
    }
  }

  foreach corner {ss ff} {
    if {[worst_slack -corner $corner -min] < 0} {
      error "eco swap: hold at $corner below 0 ps after the swaps"
    }
  }

  set report [open $reports/final_swap.txt w]
  puts $report [format "%-60s %s" cell "from"]
  dict for {name master} $swapped {
    puts $report [format "%-60s %s" $name $master]
  }
  puts $report "\n[dict size $swapped] data cells swapped to SLVT; [dict size $clock_skipped] clock network cells on the paths left as they were"
  close $report

  write_db  $build/6_final.odb
  write_def $build/6_final.def
  write_verilog $build/6_final.v
  file copy -force $build/5_3_fill.spef $build/6_final.spef
  # The copy takes the date of the final database, since the bus plan
  # rejects a SPEF older than its database.
  file mtime $build/6_final.spef [clock seconds]

  eco_figures $reports/final.txt
  report_tns >> $reports/final.txt
  report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/final_setup.txt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/final_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
}
