# ==============================================================================
# clock_tree.tcl
# Clock insertion delay and skew at SS
# ==============================================================================

# MEASURE_DB names the database, by default the final one. MEASURE_PARASITICS
# set to estimate replaces extraction by placement estimates. Reports go to
# REPORT_DIR, by default the reports folder of BUILD_DIR.
set design     [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "$::env(BUILD_DIR)/6_final.odb"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$::env(BUILD_DIR)/reports"}]
set parasitics [expr {[info exists ::env(MEASURE_PARASITICS)] ? $::env(MEASURE_PARASITICS) : "extract"}]
set threads    [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# Project limits on core_clk, in ps
set insertion_limit 350.0
set skew_limit      80.0

proc give_up {message} {
  puts "FAIL clock_tree: $message"
  exit 1
}

if {![file exists $design]} {
  give_up "database $design not found"
}
if {$parasitics ni {extract estimate}} {
  give_up "MEASURE_PARASITICS must be extract or estimate, not $parasitics"
}
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Design at SS
# ------------------------------------------------------------------------------

set corners ss
source flow/setup.tcl
set_thread_count $threads

read_db $design
setup_design
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A database counts as routed when nearly every signal net carries wires.
set signal_nets 0
set wired_nets  0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr wired_nets
  }
}
set routed [expr {$signal_nets > 0 && $wired_nets >= 0.99 * $signal_nets}]

# The SPEF is kept beside the reports and reused while it is newer than the
# database, so that the clock tree and bus plan reports extract the layout
# once. It is written under a temporary name to keep parallel runs apart.
set spef [file join $report_dir [file rootname [file tail $design]].spef]
if {$parasitics eq "extract"} {
  if {!$routed} {
    give_up "$design is not routed ($wired_nets of $signal_nets nets with wires), so nothing can be extracted. MEASURE_PARASITICS=estimate gives placement estimates."
  }
  if {![file exists $spef] || [file mtime $spef] < [file mtime $design]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef.[pid]
    file rename -force $spef.[pid] $spef
  }

  # The scan port buffers carry plain brackets in their instance names, which
  # do not survive the SPEF round trip. Those pins are only in scan paths, so
  # their warnings are counted, and every other warning stops the run.
  utl::teeStringBegin
  read_spef $spef
  set said [utl::teeStringEnd]
  set unmatched 0
  foreach line [split $said \n] {
    if {![regexp {WARNING|ERROR} $line]} {
      continue
    }
    if {[regexp {STA-16[0-9][0-9]\] .*(instance|net) scan_(in|out)_buffer\\\[[0-9]+\\\](:\w+)? not found} $line]} {
      incr unmatched
      continue
    }
    give_up "reading $spef: $line"
  }
  set parasitics_note "extracted by OpenRCX ($platform/rcx_patterns.rules), [file tail $spef],\n  $unmatched references to scan port buffers not annotated"
} else {
  estimate_parasitics -placement
  set parasitics_note "ESTIMATED from placement on request (MEASURE_PARASITICS=estimate), not extracted"
}

# ------------------------------------------------------------------------------
# Constraints and propagated clocks
# ------------------------------------------------------------------------------

# The port budgets of the SDC refer to the mean register arrival only once the
# tree is marked as built.
set ::clock_tree_built 1
read_constraints constraints/bwe_func.sdc
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

# ------------------------------------------------------------------------------
# Tree structure
# ------------------------------------------------------------------------------

# Walks from a clock port through buffers, inverters and clock gates. Each
# sink pin is listed with the number of buffers and inverters above it.
# Inverters with a free output are the tree builder's dummy loads and are
# counted apart.
proc walk_tree {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    give_up "clock port $port not found or not connected"
  }
  set tree [dict create buffers 0 dummies 0 gates 0 bare {} sinks {}]
  set queue [list [list [$bterm getNet] 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst   [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set driven 0
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] [expr {$depth + 1}]]
            set driven 1
          }
        }
        dict incr tree [expr {$driven ? "buffers" : "dummies"}]
      } elseif {[regexp {^ICG} $master]} {
        dict incr tree gates
        if {$depth == 0} {
          dict lappend tree bare "[string map {\\ {}} [$inst getName]]/CLK"
        }
        set out [$inst findITerm GCLK]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] $depth]
        }
      } else {
        set name "[string map {\\ {}} [$inst getName]]/[[$term getMTerm] getName]"
        dict set tree sinks $name $depth
        if {$depth == 0} {
          dict lappend tree bare $name
        }
      }
    }
  }
  return $tree
}

# ------------------------------------------------------------------------------
# Sink arrivals
# ------------------------------------------------------------------------------

# Late and early arrival of the rising edge at a pin, less the clock edge, for
# each clock that reaches it: {clock {late early}} in ps. Tags that cannot be
# read stop the run.
proc pin_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag  [$path tag]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} $tag -> scene clock mark mode]} {
        if {[regexp {\(clock } $tag]} {
          give_up "unreadable clock tag at [get_full_name $pin]: $tag"
        }
        continue
      }
      if {$mode eq "ideal"} {
        give_up "$clock is ideal at [get_full_name $pin]"
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
      set index [expr {$side eq "max" ? 0 : 1}]
      if {![dict exists $found $clock]} {
        dict set found $clock [list {} {}]
      }
      set times [dict get $found $clock]
      set old [lindex $times $index]
      if {$old eq "" || ($side eq "max" && $time > $old) || ($side eq "min" && $time < $old)} {
        dict set found $clock [lreplace $times $index $index $time]
      }
    }
    $paths finish
  }
  return $found
}

# Register clock pins from STA, plus every SRAM clock pin. The write clocks of
# the register files carry no setup check of their own, so STA does not count
# them as register clock pins.
set sink_pins  {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeregfile_128x64 fakeram7_64x256}} {
    continue
  }
  foreach name {clk wclk rclk} {
    if {[$inst findITerm $name] ne "NULL"} {
      set label "[string map {\\ {}} [$inst getName]]/$name"
      dict set sink_pins $label [get_pins "[$inst getName]/$name"]
      dict set macro_pins $label 1
    }
  }
}

# Registers in the database, as a count independent of STA
set register_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
    incr register_cells
  }
}

set latency {}
set orphans {}
dict for {name pin} $sink_pins {
  set arrivals [pin_arrivals $pin]
  if {![dict size $arrivals]} {
    lappend orphans $name
    continue
  }
  dict for {clock times} $arrivals {
    lassign $times late early
    if {$late eq "" || $early eq ""} {
      lappend orphans $name
      continue
    }
    dict set latency $clock $name $times
  }
}

# The port pin's own arrival, normally zero, is taken off every sink.
proc port_arrival {port} {
  set pin [sta::get_port_pin [get_ports $port]]
  set arrivals [pin_arrivals $pin]
  if {![dict exists $arrivals $port]} {
    give_up "no arrival of $port at its port"
  }
  return [lindex [dict get $arrivals $port] 0]
}

# ------------------------------------------------------------------------------
# Figures by clock
# ------------------------------------------------------------------------------

proc clock_figures {clock} {
  global latency macro_pins
  set figures [dict create sinks 0 macro_pins 0]
  if {![dict exists $latency $clock]} {
    return $figures
  }
  set offset [port_arrival $clock]
  set late_values  {}
  set early_values {}
  set macro_values {}
  dict for {name times} [dict get $latency $clock] {
    lassign $times late early
    set late  [expr {$late - $offset}]
    set early [expr {$early - $offset}]
    lappend late_values [list $late $name]
    lappend early_values $early
    if {[dict exists $macro_pins $name]} {
      dict incr figures macro_pins
      lappend macro_values $late
    }
  }
  if {[llength $macro_values]} {
    dict set figures macro_min [tcl::mathfunc::min {*}$macro_values]
    dict set figures macro_max [tcl::mathfunc::max {*}$macro_values]
  }
  set ranked [lsort -real -index 0 $late_values]
  set total 0.0
  foreach entry $ranked {
    set total [expr {$total + [lindex $entry 0]}]
  }
  dict set figures sinks    [llength $ranked]
  dict set figures min      [lindex $ranked 0 0]
  dict set figures min_pin  [lindex $ranked 0 1]
  dict set figures max      [lindex $ranked end 0]
  dict set figures max_pin  [lindex $ranked end 1]
  dict set figures mean     [expr {$total / [llength $ranked]}]
  dict set figures skew     [expr {[lindex $ranked end 0] - [lindex $ranked 0 0]}]
  dict set figures early_min [tcl::mathfunc::min {*}$early_values]
  dict set figures early_max [tcl::mathfunc::max {*}$early_values]
  return $figures
}

set core   [clock_figures core_clk]
set fabric [clock_figures fabric_clk]
set core_tree   [walk_tree core_clk]
set fabric_tree [walk_tree fabric_clk]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set checks {}
proc check {label figure limit ok} {
  global checks
  lappend checks [list $label $figure $limit [expr {$ok ? "PASS" : "FAIL"}]]
}

# Every pin that the walk down the core_clk tree ends on must have an arrival.
set unreached {}
dict for {name depth} [dict get $core_tree sinks] {
  if {![dict exists $latency core_clk $name]} {
    lappend unreached $name
  }
}

set clock_sinks [expr {[dict get $core sinks] + [dict get $fabric sinks]}]
set clock_registers [expr {$clock_sinks - [dict get $core macro_pins] - [dict get $fabric macro_pins]}]

check "core_clk tree built" "[dict get $core_tree buffers] buffers" "at least 1" \
  [expr {[dict get $core_tree buffers] > 0}]
check "core_clk sinks and gates under the bare port" "[llength [dict get $core_tree bare]]" "0" \
  [expr {[llength [dict get $core_tree bare]] == 0}]
check "register clock pins with a clock" "$clock_registers of $register_cells" "all" \
  [expr {$clock_registers >= $register_cells}]
check "SRAM clock pins on core_clk" "[dict get $core macro_pins] of [dict size $macro_pins]" "all" \
  [expr {[dict size $macro_pins] > 0 && [dict get $core macro_pins] == [dict size $macro_pins]}]
check "clock pins without an arrival" "[llength $orphans]" "0" \
  [expr {[llength $orphans] == 0}]
check "core_clk tree ends without an arrival" "[llength $unreached] of [dict size [dict get $core_tree sinks]]" "0" \
  [expr {[llength $unreached] == 0}]
if {[dict get $core sinks]} {
  check "core_clk insertion delay" [format "%.1f ps" [dict get $core max]] "$insertion_limit ps" \
    [expr {[dict get $core max] <= $insertion_limit}]
  check "core_clk skew" [format "%.1f ps" [dict get $core skew]] "$skew_limit ps" \
    [expr {[dict get $core skew] <= $skew_limit}]
} else {
  check "core_clk insertion delay" "no sinks" "$insertion_limit ps" 0
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set failed 0
foreach entry $checks {
  if {[lindex $entry 3] eq "FAIL"} {
    set failed 1
  }
}

set report [open [file join $report_dir clock_tree.txt] w]
proc say {line} {
  global report
  puts $report $line
  puts $line
}

say "Clock trees of [file tail $design] at SS"
say "Parasitics: $parasitics_note"
say "Arrivals are late (max) arrivals of the rising edge at each sink, measured"
say "from the clock port, with the derates of bwe_func.sdc."
say ""
say "Buffers count the buffers and inverters that drive the tree, dummies the"
say "loads added for balance, levels the buffers between the port and a sink."
say ""
say [format "%-11s %7s %5s %8s %7s %5s %7s %8s %8s %8s %8s" \
  clock sinks SRAM buffers dummies gates levels "min ps" "max ps" "mean ps" "skew ps"]
foreach {clock figures tree} [list core_clk $core $core_tree fabric_clk $fabric $fabric_tree] {
  set depths [dict values [dict get $tree sinks]]
  set levels [expr {[llength $depths] ? "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]" : "-"}]
  set counts [list [dict get $tree buffers] [dict get $tree dummies] [dict get $tree gates] $levels]
  if {[dict get $figures sinks] == 0} {
    say [format "%-11s %7d %5s %8d %7d %5d %7s %8s %8s %8s %8s" $clock 0 - {*}$counts - - - -]
    continue
  }
  say [format "%-11s %7d %5d %8d %7d %5d %7s %8.1f %8.1f %8.1f %8.1f" $clock \
    [dict get $figures sinks] [dict get $figures macro_pins] {*}$counts \
    [dict get $figures min] [dict get $figures max] [dict get $figures mean] [dict get $figures skew]]
}
say ""
foreach {clock figures} [list core_clk $core fabric_clk $fabric] {
  if {[dict get $figures sinks]} {
    say [format "%-11s latest   %9.1f ps  %s" $clock [dict get $figures max] [dict get $figures max_pin]]
    say [format "%-11s earliest %9.1f ps  %s" $clock [dict get $figures min] [dict get $figures min_pin]]
    say [format "%-11s early arrivals %.1f to %.1f ps" $clock [dict get $figures early_min] [dict get $figures early_max]]
    if {[dict exists $figures macro_min]} {
      say [format "%-11s SRAM clock pins %.1f to %.1f ps" $clock [dict get $figures macro_min] [dict get $figures macro_max]]
    }
  }
}
say ""
say [format "%-44s %16s %12s  %s" check figure limit result]
foreach entry $checks {
  say [format "%-44s %16s %12s  %s" {*}$entry]
}
foreach name [lrange [dict get $core_tree bare] 0 9] {
  say "  under the bare core_clk port: $name"
}
foreach name [lrange $orphans 0 9] {
  say "  no clock arrival: $name"
}
foreach name [lrange $unreached 0 9] {
  say "  on the core_clk tree without an arrival: $name"
}
say ""
say [expr {$failed ? "FAIL clock_tree" : "PASS clock_tree"}]
close $report

exit $failed
