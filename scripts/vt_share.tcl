# ==============================================================================
# vt_share.tcl
# Threshold voltage mix of the standard cells
# ==============================================================================

# MEASURE_DB names the database, by default the final one. Reports go to
# REPORT_DIR, by default the reports folder of BUILD_DIR.
set design     [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "$::env(BUILD_DIR)/6_final.odb"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$::env(BUILD_DIR)/reports"}]

# Project limit on the SLVT share, in percent of the standard cells.
# VT_SHARE_LIMIT lowers it for the test that must see this check fail.
set slvt_limit 35.0
set limit_note ""
if {[info exists ::env(VT_SHARE_LIMIT)]} {
  set slvt_limit $::env(VT_SHARE_LIMIT)
  set limit_note " (overridden by VT_SHARE_LIMIT)"
}

proc give_up {message} {
  puts "FAIL vt_share: $message"
  exit 1
}

if {![string is double -strict $slvt_limit]} {
  give_up "limit $slvt_limit is not a number"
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
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cells by flavor
# ------------------------------------------------------------------------------

# Fillers, decaps, taps and end cells carry no transistors that switch, so they
# are left out. Ties and clock gates count like every other cell.
set cells [dict create L 0 R 0 SL 0]
set area  [dict create L 0.0 R 0.0 SL 0.0]
set left_out 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    incr left_out
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr unknown $name
    continue
  }
  dict incr cells $flavor
  dict set area $flavor [expr {[dict get $area $flavor] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

if {[dict size $unknown]} {
  give_up "masters without a flavor suffix: [dict keys $unknown]"
}
set total [expr {[dict get $cells L] + [dict get $cells R] + [dict get $cells SL]}]
if {$total == 0} {
  give_up "$design holds no standard cells"
}
set total_area [expr {[dict get $area L] + [dict get $area R] + [dict get $area SL]}]
set slvt_share [expr {100.0 * [dict get $cells SL] / $total}]
set failed [expr {$slvt_share > $slvt_limit}]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open [file join $report_dir vt_share.txt] w]
proc say {line} {
  global report
  puts $report $line
  puts $line
}

say "Threshold voltage mix of [file tail $design]"
say "Standard cells without fillers, decaps, taps and end cells ($left_out left out with the macros)."
say ""
say [format "%-8s %-12s %9s %9s %12s %9s" flavor suffix cells "cells %" "area um2" "area %"]
foreach {flavor label} {L LVT R RVT SL SLVT} {
  say [format "%-8s %-12s %9d %9.1f %12.1f %9.1f" $label _ASAP7_75t_$flavor [dict get $cells $flavor] \
    [expr {100.0 * [dict get $cells $flavor] / $total}] [dict get $area $flavor] \
    [expr {100.0 * [dict get $area $flavor] / $total_area}]]
}
say [format "%-8s %-12s %9d %9.1f %12.1f %9.1f" total "" $total 100.0 $total_area 100.0]
say ""
say [format "SLVT share %.1f %% of the cells, limit %.1f %%%s" $slvt_share $slvt_limit $limit_note]
say ""
say [expr {$failed ? "FAIL vt_share" : "PASS vt_share"}]
close $report

exit $failed
