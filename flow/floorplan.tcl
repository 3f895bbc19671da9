# ==============================================================================
# floorplan.tcl
# Outline, macros, pins, taps and scan swap
# ==============================================================================

source flow/setup.tcl

read_verilog $build/1_synth.v
link_design bwe
setup_design

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Scan swap
# ------------------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive and flavor, keeping its name.
# SE and SI are tied low by a tie cell of their own until the chains are stitched.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  set tie [odb::dbInst_create $block $tie_master scan_tie_$swapped]
  set tie_net [odb::dbNet_create $block scan_low_$swapped]
  [$tie findITerm L] connect $tie_net
  [$flop findITerm SE] connect $tie_net
  [$flop findITerm SI] connect $tie_net
  incr swapped
}
if {$swapped == 0} {
  error "scan swap: the netlist holds no DFFHQN flops"
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline is frozen with the RTL. It was derived from the synthesized
# area at 50% utilization, as a 2.2:1 rectangle whose width is a multiple of
# 0.432 um (sites, M3 and M5 tracks) and whose height is a multiple of 2.16 um
# (rows and M4 tracks), so that macros flush with an edge keep their pins on
# track. The utilization that the netlist gives is still reported.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width  [expr {676 * 0.432}]
set core_height [expr {61 * 2.16}]
set margin      2.16

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# M8 and M9 carry the power mesh only.
set_routing_layers -signal M2-M7 -clock M4-M7

set report [open $reports/floorplan.txt w]
puts $report [format "%-16s %10.1f um2" "cell area" $cell_area]
puts $report [format "%-16s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-16s %10.1f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-16s %10.1f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-16s %10d" "scan flops" $swapped]

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------

set core   [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_r [expr {double([$core xMax]) / $dbu}]
set core_t [expr {double([$core yMax]) / $dbu}]

# Each macro is found by its instance name and given its role.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_mesh\.u_bank_(a|b)\.u_macro$} $name -> bank]} {
    dict set srams mesh_$bank $inst
  } elseif {[regexp {^u_rowbuf\.g_bank\[([0-7])\]\.u_(even|odd)\.u_macro$} $name -> bank word]} {
    dict set srams row${bank}_$word $inst
  } elseif {[regexp {^u_outfifo\.u_(lo|hi)\.u_macro$} $name -> half]} {
    dict set srams fifo_$half $inst
  } else {
    error "macro $name has no place in the floorplan"
  }
}
if {[dict size $srams] != 20} {
  error "expected 20 macros, found [dict size $srams]"
}

# Places a macro flush with the north or south core edge, at or east of x. The
# SRAM pins lie on the west edge of the master, so MY turns them east. The pin
# column is moved onto an M3 and M5 track unless exact is set.
proc place_sram {inst x edge orient {exact 0}} {
  global core_y core_t dbu
  set master [$inst getMaster]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {!$exact} {
    set pin_offset [expr {$orient eq "MY" ? $width - 0.024 : 0.0}]
    set x [expr {0.432 * ceil(($x + $pin_offset) / 0.432 - 1e-6) - $pin_offset}]
  }
  set y [expr {$edge eq "north" ? $core_t - $height : $core_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  return $x
}

set sram_width  8.36
set sram_height 33.6
set channel     10.8
set halo        2.16

# Mesh banks A (north) and B (south), pins east towards the coordinate generator
set mesh_x [expr {$core_x + 0.17 * $core_width}]
place_sram [dict get $srams mesh_a] $mesh_x north MY
place_sram [dict get $srams mesh_b] $mesh_x south MY

# Row buffer banks 0 to 3 north and 4 to 7 south, west to east. The even macro
# is mirrored and the odd one is not, so their pins face the bank channel.
set bank_pitch [expr {2 * $sram_width + $channel + 2 * $halo}]
set rowbuf_x   [expr {$core_x + 0.585 * $core_width - (4 * $bank_pitch - 2 * $halo) / 2}]
set channels {}
for {set bank 0} {$bank < 8} {incr bank} {
  set edge   [expr {$bank < 4 ? "north" : "south"}]
  set even_x [place_sram [dict get $srams row${bank}_even] [expr {$rowbuf_x + ($bank % 4) * $bank_pitch}] $edge MY]
  set odd_x  [place_sram [dict get $srams row${bank}_odd] [expr {$even_x + $sram_width + $channel}] $edge R0]
  lappend channels [list [expr {$even_x + $sram_width}] $odd_x $edge]
}

# Output FIFO flush with the east edge, pins west towards the packer. The pins
# are reached on M4 from the west, so the column need not be on a track.
place_sram [dict get $srams fifo_lo] [expr {$core_r - $sram_width}] north R0 1
place_sram [dict get $srams fifo_hi] [expr {$core_r - $sram_width}] south R0 1

# ------------------------------------------------------------------------------
# Macro legality
# ------------------------------------------------------------------------------

set macros [dict values $srams]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    error "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "$name: orientation [$inst getOrient], only R0 and MY keep the pins on track"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  if {[$box yMin] != [$core yMin] && [$box yMax] != [$core yMax]} {
    error "$name is not flush with the north or south core edge"
  }
  $inst setPlacementStatus FIRM
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# ------------------------------------------------------------------------------
# Keep-outs and taps
# ------------------------------------------------------------------------------

set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# A bank channel opens into the centre at its inner end. The soft blockage there
# keeps the global placer from filling the mouth, which the 128 read wires of
# each macro must cross.
set mouth 5.4
foreach channel $channels {
  lassign $channel left right edge
  if {$edge eq "north"} {
    set top    [expr {$core_t - $sram_height}]
    set bottom [expr {$top - $mouth}]
  } else {
    set bottom [expr {$core_y + $sram_height}]
    set top    [expr {$bottom + $mouth}]
  }
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
}

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

pin_constraints
place_pins -hor_layers M4 -ver_layers M5

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source flow/pdn.tcl

# ------------------------------------------------------------------------------
# Checks and database
# ------------------------------------------------------------------------------

read_constraints constraints/bwe_func.sdc
check_constraints

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $report [format "%-16s %10.1f %%" "utilization" [expr {100.0 * $used / ($core_width * $core_height)}]]
close $report
puts [exec cat $reports/floorplan.txt]

write_db $build/2_floorplan.odb
