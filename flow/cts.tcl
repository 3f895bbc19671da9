# ==============================================================================
# cts.tcl
# Clock trees, with the macro clock pins taken off
# ==============================================================================

set corners ss
source flow/setup.tcl

read_db $build/3_place.odb
setup_design
read_constraints constraints/bwe_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder puts the SRAMs on a macro tree of their own, which clocks
# them well ahead of the registers around them. Their clock pins are taken off
# before the tree is built and hung on a leaf of the register tree afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk wclk rclk} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      continue
    }
    lappend macro_pins [list $term [[$term getNet] getName]]
    $term disconnect
  }
}
if {[llength $macro_pins] != 38} {
  error "cts: found [llength $macro_pins] macro clock pins, expected 38"
}

# ------------------------------------------------------------------------------
# Clock cells
# ------------------------------------------------------------------------------

# Placement repair buffered the clock ports' long wires, which the tree
# builder would keep in front of its root. They are taken out first.
set port_buffers {}
foreach port {core_clk fabric_clk} {
  set net [[$block findBTerm $port] getNet]
  set more 1
  while {$more} {
    set more 0
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend port_buffers [$inst getName]
        set net [[$inst findITerm Y] getNet]
        set more 1
        break
      }
    }
  }
}
if {[llength $port_buffers] > 0} {
  remove_buffers {*}$port_buffers
}

# The RTL's clock gates are RVT of the smallest drive. They become SLVT of
# twice the drive, like the rest of the tree, and are sized again below.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[regexp {^ICGx1_ASAP7_75t_R$} [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The core clock enters at the southwest corner, and its sinks span the die. A
# trunk of BUFx12f runs north from the pin to the middle row and then east to
# the centre of the sinks, where the tree builder puts its root buffer. The
# first repeater stands at the pin, and the others at most 95 um apart, the
# spacing that gives the least delay a micron with this buffer on the clock
# wire estimate.
set trunk_master  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set trunk_spacing [expr {95 * $dbu}]

set core_net [[$block findBTerm core_clk] getNet]
set sinks {}
set x_min ""
foreach term [$core_net getITerms] {
  if {![$term isInputSignal]} {
    continue
  }
  lappend sinks $term
  set box [[$term getInst] getBBox]
  if {$x_min eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
  }
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set centre_x [expr {($x_min + $x_max) / 2}]
set centre_y [expr {($y_min + $y_max) / 2}]

set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set start_x [expr {[$pin_box xMax] + 2 * $dbu}]
set start_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set rise    [expr {abs($centre_y - $start_y)}]
set run     [expr {abs($centre_x - $start_x)}]
set length  [expr {$rise + $run}]
set segments [expr {int(ceil(double($length) / $trunk_spacing))}]

proc trunk_point {distance} {
  global start_x start_y centre_x centre_y rise
  if {$distance <= $rise} {
    set y [expr {$start_y + ($centre_y > $start_y ? 1 : -1) * $distance}]
    return [list $start_x [expr {int($y)}]]
  }
  set x [expr {$start_x + ($centre_x > $start_x ? 1 : -1) * ($distance - $rise)}]
  return [list [expr {int($x)}] $centre_y]
}

set driver_net $core_net
set trunk_nets {}
for {set k 0} {$k < $segments} {incr k} {
  lassign [trunk_point [expr {double($length) * $k / $segments}]] x y
  set buffer [odb::dbInst_create $block $trunk_master "clock_trunk_$k"]
  set net    [odb::dbNet_create $block "clock_trunk_net_$k"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x - [$trunk_master getWidth] / 2}] [expr {$y - [$trunk_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend trunk_nets $net
  set driver_net $net
}
foreach term $sinks {
  $term disconnect
  $term connect $driver_net
}
set tap_net $driver_net
puts [format "cts: trunk of %d buffers over %.1f um to (%.1f, %.1f) um" $segments \
  [expr {double($length) / $dbu}] [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]


# ------------------------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------------------------

# Below each gate there is one level of BUFx12f, one for each group of up to
# 20 registers by location, placed at the group's centroid. A gate drives its
# registers directly when they are 16 or fewer and lie within 40 um (half
# perimeter).
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set leaf_index 0
set far_leaf   [expr {40 * $dbu}]
set far_leaves 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set gate_net [[$inst findITerm GCLK] getNet]
  set terms {}
  foreach term [$gate_net getITerms] {
    if {[$term isInputSignal]} {
      lappend terms $term
    }
  }
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [term_location $term] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $terms] <= 16 && $span <= 40} {
    continue
  }
  set count [expr {max(([llength $terms] + 19) / 20, int(ceil($span / 40)))}]
  foreach group [split_by_location $terms [expr {min($count, [llength $terms])}]] {
    lassign $group centre members
    lassign $centre x y
    # A group far from its gate would hang on a long wire from the gate,
    # whose slew slows its buffer too. Its buffer stands halfway instead,
    # which splits the wire between the gate and the buffer (development
    # build of run 009: a group of two registers 91 um from its gate was
    # the latest sink, 13 ps earlier with its buffer halfway).
    set gate_box [$inst getBBox]
    if {abs($x - [$gate_box xMin]) + abs($y - [$gate_box yMin]) > $far_leaf} {
      set x [expr {($x + [$gate_box xMin]) / 2}]
      set y [expr {($y + [$gate_box yMin]) / 2}]
      incr far_leaves
    }
    set buffer [odb::dbInst_create $block $leaf_master "clock_leaf_$leaf_index"]
    set net    [odb::dbNet_create $block "clock_leaf_net_$leaf_index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $net
    foreach term $members {
      $term disconnect
      $term connect $net
    }
    $buffer setLocation [expr {$x - [$leaf_master getWidth] / 2}] [expr {$y - [$leaf_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr leaf_index
  }
}
puts "cts: $leaf_index leaf buffers below the clock gates, $far_leaves of them halfway to a group more than 40 um away"

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# The tree builder works from the trunk's tap and from the fabric clock port,
# and leaves the trunk and the gated branches alone. Its own latency balancing
# pads the gated branches in front of their gates, so it is turned off, and
# flow/balance.tcl balances the branches instead.
set tree_nets [list [$tap_net getName] [[[$block findBTerm fabric_clk] getNet] getName]]

repair_clock_inverters
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 60 \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -delay_buffer_derate 0 \
  -repair_clock_nets

# The tree builder roots its tree in a buffer of fanout two beside the
# trunk's last buffer, which it also moves from its planned place to the
# tap. The root buffer only adds a stage to every register (16 ps on the
# mean arrival at SS, placement estimate), so it is taken out and the trunk
# drives the tree's first branches itself.
set root_buffer [$block findInst "clkbuf_0_[$tap_net getName]"]
if {$root_buffer eq "NULL"} {
  error "cts: no root buffer clkbuf_0_[$tap_net getName] below the trunk"
}
remove_buffers [$root_buffer getName]

# The tree builder also moves the trunk's last buffer to the tap, which left
# about 137 um of unbuffered wire from the buffer before it (92 ps of slew at
# its input). The wire from that buffer to the farthest first branch of the
# tree is fixed in length, wherever the last buffer stands, so it is put
# halfway along it, which gives each of the two buffers half of the wire.
# Placement estimate on the balanced tree of run 010: the register mean was
# 15 ps earlier with the buffer halfway than at the tap, and within 2 ps of
# that 15 um to either side.
set last_trunk [$block findInst "clock_trunk_[expr {$segments - 1}]"]
set prev_trunk [$block findInst "clock_trunk_[expr {$segments - 2}]"]
set prev_box   [$prev_trunk getBBox]
set far_x [$prev_box xMin]
set far_y [$prev_box yMin]
set far   0
foreach term [$tap_net getITerms] {
  if {![$term isInputSignal]} {
    continue
  }
  set box [[$term getInst] getBBox]
  set reach [expr {abs([$box xMin] - [$prev_box xMin]) + abs([$box yMin] - [$prev_box yMin])}]
  if {$reach > $far} {
    lassign [list $reach [$box xMin] [$box yMin]] far far_x far_y
  }
}
$last_trunk setLocation [expr {([$prev_box xMin] + $far_x) / 2}] [expr {([$prev_box yMin] + $far_y) / 2}]
$last_trunk setPlacementStatus PLACED
puts [format "cts: last trunk buffer at (%.1f, %.1f) um, halfway to the farthest first branch %.1f um away" \
  [expr {([$prev_box xMin] + $far_x) / 2.0 / $dbu}] [expr {([$prev_box yMin] + $far_y) / 2.0 / $dbu}] [expr {double($far) / $dbu}]]

# The trunk and the tree above the clock gates are routed at twice the
# spacing. Twice the width as well left about 160 rect-only markers on M4
# and M5 that detailed routing did not clear in 14 iterations.
create_ndr -name clock_trunk -spacing *2 -width *1
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {[string match clkbuf_* [$inst getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
    assign_ndr -ndr clock_trunk -net [[$output getNet] getName]
  }
}

# ------------------------------------------------------------------------------
# Clock pin slew
# ------------------------------------------------------------------------------

# A gate or buffer whose clock pins see more than 55 ps of slew at SS is given
# the next drive, so that the 60 ps limit at TT holds without later repair.
set gate_sizes   {ICGx2_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
set buffer_sizes {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set_propagated_clock [all_clocks]
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch $gate_sizes $master] >= 0} {
      set sizes  $gate_sizes
      set output GCLK
    } elseif {[lsearch $buffer_sizes $master] >= 0} {
      set sizes  $buffer_sizes
      set output Y
    } else {
      continue
    }
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set worst 0.0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    set index [lsearch $sizes $master]
    if {$worst > 55.0 && $index < [llength $sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      incr resized
    }
  }
  puts "cts: clock pin slew round $round, $resized cells resized"
  if {$resized == 0} {
    break
  }
}

# The macro clock pins stay open until the branches are balanced.
estimate_parasitics -placement
write_db $build/4_1_tree.odb
