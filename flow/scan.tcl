# ==============================================================================
# scan.tcl
# Scan chain stitching by location after global placement
# ==============================================================================

set corners ss
source flow/setup.tcl

read_db $build/3_1_place_gp.odb
setup_design

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock domain of each flop
# ------------------------------------------------------------------------------

# Walks from a clock pin back through clock gates, buffers and inverters to
# the clock port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICGx} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Synchronizer flops stay out of the chains, with SE and SI tied low, so that
# no chain passes through or ends on a first synchronizer stage.
set domains {core_clk {} fabric_clk {}}
set left_out 0
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx} [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {_sync\.} [$inst getName]]} {
    incr left_out
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "scan: [$inst getName] is clocked from '$port', not from a clock port"
  }
  dict lappend domains $port $inst
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flops of a domain are cut by height into stripes of equal count, one for
# each chain. Each stripe is walked in an even number of bands, east and back
# west, so that both ends of every chain lie at the west edge near the scan pins.
set band_height [expr {2.7 * $dbu}]
proc order_domain {flops chains} {
  global band_height
  set by_y {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend by_y [list $inst $x $y]
  }
  set by_y [lsort -integer -index 2 $by_y]

  set total  [llength $by_y]
  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set stripe [lrange $by_y $first $last]

    set height [expr {[lindex $stripe end 2] - [lindex $stripe 0 2]}]
    set bands  [expr {max(2, 2 * int(round($height / $band_height / 2.0)))}]
    set count  [llength $stripe]
    set order  {}
    for {set band 0} {$band < $bands} {incr band} {
      set part [lrange $stripe [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
      if {$band % 2 == 0} {
        set part [lsort -integer -increasing -index 1 $part]
      } else {
        set part [lsort -integer -decreasing -index 1 $part]
      }
      foreach entry $part {
        lappend order [lindex $entry 0]
      }
    }
    lappend orders $order
  }
  return $orders
}

set chains {}
lappend chains {*}[order_domain [dict get $domains core_clk] 6]
lappend chains {*}[order_domain [dict get $domains fabric_clk] 2]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# The port's input buffer already drives the clock gates' test enables. The
# flops join that net, and repair_design builds its buffer tree afterwards.
set enable_net [[$block findBTerm scan_en] getNet]
foreach term [$enable_net getITerms] {
  if {[$term isInputSignal]} {
    set inst [$term getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set enable_net [[$inst findITerm Y] getNet]
    }
  }
}

# ------------------------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------------------------

# The RTL ties every scan_out low, so one tie cell drives all eight ports. The
# ports are taken off it and each gets a net of its own.
set tied_net [[$block findBTerm "scan_out\[0\]"] getNet]
for {set chain 0} {$chain < 8} {incr chain} {
  [$block findBTerm "scan_out\[$chain\]"] disconnect
}
foreach term [$tied_net getITerms] {
  set inst [$term getInst]
  if {[regexp {^TIE} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
if {[llength [$tied_net getITerms]] != 0} {
  error "scan: the scan_out net drives more than the ports"
}
odb::dbNet_destroy $tied_net

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
proc port_buffer {name from_net to_net near} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $to_net
  lassign $near x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {[$box xMin] + 2000}] [$box yMin]]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Each flop leaves its own tie cell, which held SE and SI low since the swap.
proc untie {flop} {
  set net [[$flop findITerm SE] getNet]
  [$flop findITerm SE] disconnect
  [$flop findITerm SI] disconnect
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] != 0} {
    error "scan: the tie net of [$flop getName] drives more than its flop"
  }
  odb::dbNet_destroy $net
}

proc output_net {flop} {
  global block
  set term [$flop findITerm QN]
  set net  [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_qn_[$flop getId]"]
    $term connect $net
  }
  return $net
}

set table [open $reports/scan_chains.tsv w]
puts $table "# Generated by flow/scan.tcl: scan chains in shift order"
puts $table "chain\tdomain\tindex\tflop"
set summary {}
for {set chain 0} {$chain < 8} {incr chain} {
  set order  [lindex $chains $chain]
  set domain [expr {$chain < 6 ? "core_clk" : "fabric_clk"}]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net  [odb::dbNet_create $block "scan_in_buffered_$chain"]
  port_buffer "scan_in_buffer\[$chain\]" [$in_port getNet] $in_net [port_location $in_port]

  set previous $in_net
  set index 0
  foreach flop $order {
    untie $flop
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
    puts $table "$chain\t$domain\t$index\t[$flop getName]"
    incr index
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net  [odb::dbNet_create $block "scan_out\[$chain\]"]
  $out_port connect $out_net
  port_buffer "scan_out_buffer\[$chain\]" $previous $out_net [centre [lindex $order end]]

  lappend summary [list $chain $domain [llength $order]]
}
close $table

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $reports/scan.txt w]
puts $report [format "%-8s %-12s %8s" chain domain flops]
foreach entry $summary {
  puts $report [format "%-8s %-12s %8d" {*}$entry]
}
puts $report [format "%-21s %8d" "left out (sync)" $left_out]
close $report

write_db $build/3_2_scan.odb
