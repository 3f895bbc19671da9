# ==============================================================================
# utilization.tcl
# Core utilization and cell areas of a database
# ==============================================================================

# MEASURE_DB names the database, by default the final one. Reports go to
# REPORT_DIR, by default the reports folder of BUILD_DIR.
set design     [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "$::env(BUILD_DIR)/6_final.odb"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$::env(BUILD_DIR)/reports"}]

# Starting utilization of the project, in percent
set starting_utilization 50.0

proc give_up {message} {
  puts "FAIL utilization: $message"
  exit 1
}

if {![file exists $design]} {
  give_up "database $design not found"
}
file mkdir $report_dir

read_db $design
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$design holds no block"
}
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_area  [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0.0} {
  give_up "$design has no core area"
}

# ------------------------------------------------------------------------------
# Areas by kind of instance
# ------------------------------------------------------------------------------

# Kinds follow the LEF class of each master. Ties are logic cells here, since
# they are placed and timed like any other cell.
set area  [dict create logic 0.0 tap 0.0 decap 0.0 filler 0.0 macro 0.0 other 0.0]
set count [dict create logic 0 tap 0 decap 0 filler 0 macro 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set type   [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set kind tap
  } elseif {$type eq "CORE_SPACER" && [string match DECAP* $name]} {
    set kind decap
  } elseif {$type eq "CORE_SPACER"} {
    set kind filler
  } elseif {[string match CORE* $type]} {
    set kind logic
  } else {
    set kind other
  }
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr count $kind
}

if {[dict get $count logic] == 0} {
  give_up "$design holds no standard cells"
}
if {[dict get $count other] > 0} {
  give_up "[dict get $count other] instances have a master class that is neither core cell nor block"
}

set physical_area [expr {[dict get $area tap] + [dict get $area decap] + [dict get $area filler]}]
set with_physical [expr {[dict get $area logic] + $physical_area}]
set used          [expr {[dict get $area logic] + [dict get $area tap] + [dict get $area macro]}]
set utilization   [expr {100.0 * $used / $core_area}]
set with_decap    [expr {100.0 * ($used + [dict get $area decap]) / $core_area}]
set with_filler   [expr {100.0 * ($used + [dict get $area decap] + [dict get $area filler]) / $core_area}]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open [file join $report_dir utilization.txt] w]
proc say {line} {
  global report
  puts $report $line
  puts $line
}

say "Utilization of [file tail $design]"
say ""
say [format "%-36s %12s %10s" item "area um2" count]
say [format "%-36s %12.1f" "die" $die_area]
say [format "%-36s %12.1f" "core" $core_area]
say [format "%-36s %12.1f %10d" "standard cells, logic and ties" [dict get $area logic] [dict get $count logic]]
say [format "%-36s %12.1f %10d" "tap and end cells" [dict get $area tap] [dict get $count tap]]
say [format "%-36s %12.1f %10d" "decap cells" [dict get $area decap] [dict get $count decap]]
say [format "%-36s %12.1f %10d" "filler cells" [dict get $area filler] [dict get $count filler]]
say [format "%-36s %12.1f %10d" "standard cells with physical-only" $with_physical \
  [expr {[dict get $count logic] + [dict get $count tap] + [dict get $count decap] + [dict get $count filler]}]]
say [format "%-36s %12.1f %10d" "SRAM macros" [dict get $area macro] [dict get $count macro]]
say ""
say "Utilization counts logic cells, ties, taps and macros against the core."
say "Decap and filler cells only fill what is left, so they are shown apart."
say ""
say [format "%-36s %9.1f %%" "utilization" $utilization]
say [format "%-36s %9.1f %%" "with decap cells" $with_decap]
say [format "%-36s %9.1f %%" "with decap and filler cells" $with_filler]
say [format "%-36s %9.1f %%" "starting utilization" $starting_utilization]
say [format "%-36s %+9.1f %%" "difference" [expr {$utilization - $starting_utilization}]]
say ""
say "PASS utilization (informational, [format %.1f $utilization] % against the starting $starting_utilization %)"
close $report
