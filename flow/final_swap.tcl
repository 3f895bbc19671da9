# ==============================================================================
# final_swap.tcl
# Flavor swaps for early macro clocks and the last setup misses
# ==============================================================================

# A cell and its twins of the other flavors share footprint and pins, so a
# swap needs no new placement or wire, and the extracted parasitics stay
# valid. Early macro clocks are slowed first, and then the cells on paths
# within 5 ps of a setup miss at SS take their SLVT twin, in up to four rounds,
# and the cells on paths under 3 ps of hold step to slower flavors.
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
set swapped {}

# ------------------------------------------------------------------------------
# Early macro clocks
# ------------------------------------------------------------------------------

# A macro whose clock arrives more than FINAL_MACRO_EARLY_PS (72 ps unless
# set: the 80 ps skew limit less the late derate and a margin) before the
# latest register has the buffers of its clock chain stepped to slower
# flavors, SLVT to LVT to RVT, until it is within reach.
proc clock_arrival_ps {name} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  return [expr {[lindex [dict values [dict get $times core_clk]] 0] * 1e12}]
}

sta::worst_slack_cmd max
set latest 0.0
set macro_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins "[$inst getName]/CLK"] vertices] 0] rise]
    if {[dict exists $times core_clk]} {
      set latest [expr {max($latest, [lindex [dict values [dict get $times core_clk]] 0] * 1e12)}]
    }
  } elseif {[[$inst getMaster] isBlock]} {
    foreach pin {clk rclk} {
      if {[$inst findITerm $pin] ne "NULL"} {
        lappend macro_pins [list $inst $pin]
      }
    }
  }
}
set early_ps [expr {[info exists ::env(FINAL_MACRO_EARLY_PS)] ? $::env(FINAL_MACRO_EARLY_PS) : 72.0}]
set earliest_allowed [expr {$latest - $early_ps}]

set slower {SL L L R}
set clock_swaps 0
foreach entry $macro_pins {
  lassign $entry inst pin
  set name "[$inst getName]/$pin"
  set chain {}
  set net [[$inst findITerm $pin] getNet]
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match clock_chain_* [$driver getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  foreach buffer $chain {
    while {[clock_arrival_ps $name] < $earliest_allowed} {
      set master [[$buffer getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> cell flavor]} {
        break
      }
      set step [dict get $slower $flavor]
      dict set swapped [$buffer getName] $master
      $buffer swapMaster [$db findMaster ${cell}_ASAP7_75t_$step]
      incr clock_swaps
      sta::worst_slack_cmd max
    }
  }
  puts [format "final_swap: %s at %.1f ps, %.1f ps allowed" $name [clock_arrival_ps $name] $earliest_allowed]
}
puts "final_swap: $clock_swaps clock chain swaps, latest register $latest ps"

# ------------------------------------------------------------------------------
# Setup misses
# ------------------------------------------------------------------------------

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
  puts "final_swap: round $round, $count cells to SLVT"
  if {$count == 0} {
    break
  }
}

# ------------------------------------------------------------------------------
# Hold misses
# ------------------------------------------------------------------------------

# The cells of the worst hold path to an endpoint under 3 ps, from the
# launching register on, step to slower flavors (SLVT to LVT to RVT) until
# the endpoint reaches 3 ps at both corners. A step that lowers the worst
# setup slack at SS below its value before, or below 10 ps where that is
# less, is taken back. The hold ECO's reroute can shorten a net that it
# shares with an endpoint that it did not touch.
proc endpoint_hold {pin} {
  set slack 1.0
  foreach corner {ss ff} {
    foreach path [find_timing_paths -to $pin -path_delay min -corner $corner] {
      set slack [expr {min($slack, [$path slack])}]
    }
  }
  return [expr {$slack * 1e12}]
}

set hold_swaps 0
set setup_before [worst_slack -corner ss -max]
for {set round 0} {$round < 4} {incr round} {
  set paths {}
  foreach corner {ss ff} {
    lappend paths {*}[find_timing_paths -path_delay min -corner $corner -slack_max 3.0 -group_path_count 100 -endpoint_path_count 1]
  }
  set round_swaps 0
  foreach path $paths {
    set endpoint [$path pin]
    foreach pin [[$path path] pins] {
      if {![$pin is_driver] || [$pin is_top_level_port] || [endpoint_hold $endpoint] >= 3.0} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      while {[endpoint_hold $endpoint] < 3.0} {
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master] || ![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> cell flavor]} {
          break
        }
        $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_[dict get $slower $flavor]]
        if {[worst_slack -corner ss -max] < min($setup_before, 10.0)} {
          $inst swapMaster [$db findMaster $master]
          break
        }
        if {![dict exists $swapped [$inst getName]]} {
          dict set swapped [$inst getName] $master
        }
        incr round_swaps
      }
    }
    puts [format "final_swap: hold at %s %.1f ps" [get_full_name $endpoint] [endpoint_hold $endpoint]]
  }
  incr hold_swaps $round_swaps
  if {$round_swaps == 0} {
    break
  }
}
puts "final_swap: $hold_swaps swaps to slower flavors for hold"

# Hold must stay met at both corners.
foreach corner {ss ff} {
  if {[worst_slack -corner $corner -min] < 0} {
    error "final_swap: hold at $corner below 0 ps after the swaps"
  }
}

set report [open $reports/final_swap.txt w]
puts $report [format "%-60s %s" cell "from"]
dict for {name master} $swapped {
  puts $report [format "%-60s %s" $name $master]
}
puts $report "\n[dict size $swapped] cells swapped: clock chain buffers to slower flavors, data cells to SLVT for setup or to slower flavors for hold"
close $report

write_db  $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
file copy -force $build/5_3_fill.spef $build/6_final.spef
# The swaps change no wire, so the extraction of the filled database serves
# the final one. The copy takes the date of the final database, since the
# bus plan rejects a SPEF older than its database.
file mtime $build/6_final.spef [clock seconds]

final_figures $reports/final.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
