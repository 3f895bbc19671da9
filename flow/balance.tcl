# ==============================================================================
# balance.tcl
# Clock branch balancing and macro clock hookup
# ==============================================================================

set corners ss
source flow/setup.tcl

read_db $build/4_1_tree.odb
setup_design
read_constraints constraints/bwe_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]

set block [ord::get_db_block]

# The tree builder still pads short branches with delay buffers in front of
# their clock gates, even with its delay buffer derate at 0. They are removed
# here, since the chains below do the balancing against the mean register
# arrival instead.
set padding {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend padding [$inst getName]
  }
}
if {[llength $padding] > 0} {
  remove_buffers {*}$padding
}

# The macro clock pins were left open by the tree stage.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk wclk rclk} {
    set term [$inst findITerm $pin]
    if {$term ne "NULL" && [$term getNet] eq "NULL"} {
      lappend macro_pins [list $term ""]
    }
  }
}
if {[llength $macro_pins] != 38} {
  error "balance: found [llength $macro_pins] open macro clock pins, expected 38"
}

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------

# A branch is a clock gate with the registers below it, a group of free
# registers on one leaf of the ungated tree, or a macro. Each branch is fed
# from its leaf through a chain of LVT buffers that grows, one buffer a round,
# until the mean clock arrival of its registers reaches that of the latest
# register branch. The macros are hung on the nearest leaf of the ungated tree this way,
# so that they are clocked with the registers around them.
proc is_register {master} {
  return [regexp {^(SDF|DFF)} $master]
}

proc registers_below {net} {
  set pins {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst   [$term getInst]
    set master [[$inst getMaster] getName]
    if {[is_register $master]} {
      lappend pins "[$inst getName]/[[$term getMTerm] getName]"
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend pins {*}[registers_below $out]
      }
    }
  }
  return $pins
}

# Leaves of the ungated tree: nets that drive clock gates or registers.
# Dummy loads that the tree builder adds have no output net.
proc leaf_nets {net} {
  set leaves {}
  set sinks 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst   [$term getInst]
    set master [[$inst getMaster] getName]
    if {[is_register $master] || [regexp {^ICG} $master]} {
      incr sinks
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend leaves {*}[leaf_nets $out]
      }
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_box {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getBBox]
    }
  }
  foreach bterm [$net getBTerms] {
    return [[lindex [$bterm getBPins] 0] getBBox]
  }
  error "cts: net [$net getName] has no driver"
}

set dbu [$block getDbUnitsPerMicron]
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set branches {}

proc add_branch {name leaf entries measured x y {lead 0.0}} {
  global branches
  dict set branches $name [dict create leaf $leaf entries $entries measured $measured x $x y $y head "" length 0 \
                             step 32.0 lead $lead]
}

# Clock gates and free registers of the core clock
set core_root [[$block findBTerm core_clk] getNet]
set core_leaves [leaf_nets $core_root]
foreach leaf $core_leaves {
  set free_entries {}
  set free_pins {}
  foreach term [$leaf getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst   [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set box [$inst getBBox]
      add_branch [$inst getName] $leaf [list $term] [registers_below [[$inst findITerm GCLK] getNet]] \
        [$box xMin] [$box yMin]
    } elseif {[is_register $master]} {
      lappend free_entries $term
      lappend free_pins "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
  if {[llength $free_entries] > 0} {
    set box [driver_box $leaf]
    add_branch "free:[$leaf getName]" $leaf $free_entries $free_pins [$box xMin] [$box yMin]
  }
}

# Macros hang on the net of the ungated tree that reaches them soonest. Their clock is aimed
# 30 ps ahead of the registers: the read path into the aligner gains that
# time, and the address and write paths, which start at registers, give it
# up. It also takes 30 ps off the 50 ps hold check at the macro inputs.
proc arrival_ps {name} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  if {![dict exists $times core_clk]} {
    error "cts: no core_clk arrival at $name"
  }
  return [expr {[lindex [dict values [dict get $times core_clk]] 0] * 1e12}]
}

proc branch_mean {name} {
  global branches
  set pins [dict get $branches $name measured]
  if {[llength $pins] == 0} {
    return ""
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival_ps $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The arrival that a branch is balanced on: the mean of its registers, or
# the mean of its latest leaf group less 5 ps where that is later. A gate
# whose leaf groups lie far apart has a late group that the mean hides, and
# that group set the insertion delay (run 009: two registers 17 ps after
# their branch's mean).
set leaf_spread 5.0
proc branch_arrival {name} {
  global branches leaf_of leaf_spread
  set pins [dict get $branches $name measured]
  if {[llength $pins] == 0} {
    return ""
  }
  set total 0.0
  set groups {}
  foreach pin $pins {
    set arrival [arrival_ps $pin]
    set total [expr {$total + $arrival}]
    # Macro pins are open when the leaf nets are read; a macro is one group.
    set group [expr {[dict exists $leaf_of $pin] ? [dict get $leaf_of $pin] : $name}]
    dict lappend groups $group $arrival
  }
  set value [expr {$total / [llength $pins]}]
  dict for {leaf arrivals} $groups {
    set group_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set value [expr {max($value, $group_mean - $leaf_spread)}]
  }
  return $value
}

proc tree_nets {net} {
  set nets [list $net]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend nets {*}[tree_nets $out]
      }
    }
  }
  return $nets
}

# The leaf net of every measured pin, before any chain moves the pins of a
# register group to a net of its own
set leaf_of {}
dict for {name branch} $branches {
  foreach pin [dict get $branch measured] {
    set split [string last / $pin]
    set term [[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
    dict set leaf_of $pin [[$term getNet] getName]
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set initial_means {}
dict for {name branch} $branches {
  dict set initial_means $name [branch_arrival $name]
}
set ordered [lsort -real [dict values $initial_means]]
set register_target [lindex $ordered [expr {int(0.9 * ([llength $ordered] - 1))}]]
set macro_lead 30.0

set feed_arrivals {}
foreach net [lrange [tree_nets $core_root] 1 end] {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      dict set feed_arrivals $net [arrival_ps "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    }
  }
}

# The feed that reaches a point soonest, counting 0.8 ps a micron for a BUFx4
# and its wire, and its arrival there.
proc earliest_feed {x y {max_distance ""}} {
  global feed_arrivals dbu
  set best ""
  set best_reach ""
  dict for {feed arrival} $feed_arrivals {
    set box [driver_box $feed]
    set distance [expr {double(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / $dbu}]
    if {$max_distance ne "" && $distance > $max_distance} {
      continue
    }
    set reach [expr {$arrival + 0.8 * $distance}]
    if {$best eq "" || $reach < $best_reach} {
      set best $feed
      set best_reach $reach
    }
  }
  return [list $best $best_reach]
}

set macros {}
foreach entry $macro_pins {
  lassign $entry term name
  dict lappend macros [[$term getInst] getName] $term
}
dict for {macro terms} $macros {
  set pin_box [[lindex $terms 0] getBBox]
  set x [$pin_box xMin]
  set y [$pin_box yMin]
  set best [lindex [earliest_feed $x $y] 0]
  set measured {}
  foreach term $terms {
    lappend measured "$macro/[[$term getMTerm] getName]"
  }

  # The chain stands beside the feed's driver, and its last buffer drives the
  # wire to the macro pins.
  set box [driver_box $best]
  add_branch $macro $best $terms $measured [$box xMin] [$box yMin] $macro_lead
}

# ------------------------------------------------------------------------------
# Balancing
# ------------------------------------------------------------------------------

set chain_index 0
proc grow {name {master ""} {location ""}} {
  global branches block chain_master chain_index
  if {$master eq ""} {
    set master $chain_master
  }
  if {$location eq ""} {
    set location [list [dict get $branches $name x] [dict get $branches $name y]]
  }
  set branch [dict get $branches $name]
  set leaf [dict get $branch leaf]
  set net  [odb::dbNet_create $block "clock_chain_net_$chain_index"]
  set head [dict get $branch head]
  if {$head eq ""} {
    foreach term [dict get $branch entries] {
      if {[$term getNet] ne "NULL"} {
        $term disconnect
      }
      $term connect $net
    }
  } else {
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
  }
  set buffer [odb::dbInst_create $block $master "clock_chain_$chain_index"]
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  incr chain_index
  dict set branches $name head $buffer
  dict set branches $name length [expr {[dict get $branch length] + 1}]
}

# A gate whose registers arrive more than 5 ps after the 90th percentile of
# the register branches is moved to an earlier net of the tree through a
# BUFx4, so that a few far gates do not set the target for all. The BUFx4's
# small input keeps the load on the earlier net low. Only nets whose driver
# stands within 40 um of the gate serve: a BUFx4 on a longer wire is slower
# against the rest of the tree at FF than at SS, where it is balanced (run
# 010: two gates hung on the trunk's first net from 170 and 200 um away
# arrived 70 ps apart at FF, and a shift path between them missed hold by
# 9.6 ps).
set wire_driver [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set moved 0
dict for {name mean} $initial_means {
  set entry [lindex [dict get $branches $name entries] 0]
  set gate  [$entry getInst]
  if {$mean <= $register_target + 5.0 || ![regexp {^ICG} [[$gate getMaster] getName]]} {
    continue
  }
  set box [$gate getBBox]
  lassign [earliest_feed [$box xMin] [$box yMin] 40.0] feed reach
  if {$feed eq "" || $reach + 30.0 > [arrival_ps "[$gate getName]/CLK"] - ($mean - $register_target)} {
    continue
  }
  set box [driver_box $feed]
  dict set branches $name leaf $feed
  dict set branches $name x [$box xMin]
  dict set branches $name y [$box yMin]
  grow $name $wire_driver
  incr moved
}
puts [format "balance: %d late gates moved to earlier nets, register target %.1f ps" $moved $register_target]

# Each macro clock pin is 25 fF. A BUFx16f beside the pins drives them, and a
# BUFx4 beside the feed drives the wire to it.
set macro_driver [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
dict for {macro terms} $macros {
  set pin_box [[lindex $terms 0] getBBox]
  set macro_box [[[lindex $terms 0] getInst] getBBox]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMin]} {
    set x [expr {[$macro_box xMin] - 2 * $dbu}]
  } else {
    set x [expr {[$macro_box xMax] + 1 * $dbu}]
  }
  grow $macro $macro_driver [list $x [$pin_box yMin]]
  grow $macro $wire_driver
}

# A group of free registers is fed by a BUFx12f first, which keeps their clock
# pin slew under the limit.
set group_driver [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
dict for {name branch} $branches {
  if {[string match free:* $name]} {
    grow $name $group_driver
  }
}

set_propagated_clock [all_clocks]
set round 0
set previous {}
set grew {}
while {1} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means {}
  dict for {name branch} $branches {
    set mean [branch_arrival $name]
    if {$mean ne ""} {
      dict set means $name $mean
    }
  }
  # The target is fixed in the first round. A chain grows only while the
  # next buffer, at the delay that its last one added, lands nearer to it.
  if {$round == 0} {
    set target 0.0
    dict for {name mean} $means {
      if {[dict get $branches $name lead] == 0.0} {
        set target [expr {max($target, $mean)}]
      }
    }
    set report [open $reports/clock_branches_start.txt w]
    foreach {name mean} [lsort -stride 2 -index 1 -real -decreasing $means] {
      puts $report [format "%-52s %6d %10.1f" $name [llength [dict get $branches $name measured]] $mean]
    }
    close $report
  }
  set grown 0
  set grown_now {}
  dict for {name mean} $means {
    set step [dict get $branches $name step]
    if {[dict exists $grew $name] && [dict exists $previous $name]} {
      set step [expr {max(5.0, $mean - [dict get $previous $name])}]
      dict set branches $name step $step
    }
    if {$target - [dict get $branches $name lead] - $mean > 0.5 * $step} {
      grow $name
      dict set grown_now $name 1
      incr grown
    }
  }
  set previous $means
  set grew $grown_now
  incr round
  puts [format "balance round %d: target %.1f ps, %d chains grown" $round $target $grown]
  if {$grown == 0 || $round >= 30} {
    break
  }
}

# ------------------------------------------------------------------------------
# Trim
# ------------------------------------------------------------------------------

# The chains grow a whole BUFx4 at a time, about 35 ps, so a branch could land
# up to half of that after the target, and the latest of those set the
# insertion delay (run 007: the latest 1% of the sinks sat behind such
# chains). The buffer that feeds each chain's branch is therefore given the
# drive and flavor whose delay lands its mean nearest the target, never more
# than 2 ps after it. The ladder of masters is measured once on one chain
# buffer, and each round swaps by the ladder and times again.
set ladder_masters {}
foreach drive {BUFx4 BUFx4f BUFx5 BUFx6f} {
  foreach flavor {SL L R} {
    set master [[ord::get_db] findMaster ${drive}_ASAP7_75t_$flavor]
    if {$master ne "NULL"} {
      lappend ladder_masters $master
    }
  }
}

# Only chain buffers of the balancing are trimmed: the drivers of moved gates,
# of register groups and of macros keep their masters, and macros their lead.
set trimmable {}
dict for {name branch} $branches {
  set head [dict get $branch head]
  if {$head ne "" && [dict get $branch lead] == 0.0 && [$head getMaster] eq $chain_master} {
    dict set trimmable $name $head
  }
}

proc stage_delay_ps {buffer} {
  set name [$buffer getName]
  return [expr {[arrival_ps "$name/Y"] - [arrival_ps "$name/A"]}]
}

set trim_tolerance 2.0
set ladder {}
if {[dict size $trimmable] > 0} {
  set probe [lindex [dict values $trimmable] 0]
  set probe_master [$probe getMaster]
  foreach master $ladder_masters {
    $probe swapMaster $master
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    lappend ladder [list $master [stage_delay_ps $probe]]
  }
  $probe swapMaster $probe_master
  set ladder [lsort -real -index 1 $ladder]
}
set report [open $reports/clock_trim_ladder.txt w]
foreach entry $ladder {
  puts $report [format "%-24s %6.1f ps" [[lindex $entry 0] getName] [lindex $entry 1]]
}
close $report

proc ladder_delay {master} {
  global ladder
  foreach entry $ladder {
    if {[lindex $entry 0] eq $master} {
      return [lindex $entry 1]
    }
  }
  return ""
}

# The ladder is measured at one load, so a swap that left its branch further
# from the target than before is undone, and that branch is left alone.
set pending {}
set frozen  {}
for {set trim_round 0} {$trim_round < 4 && [llength $ladder] > 0} {incr trim_round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set swapped  0
  set reverted 0
  dict for {name head} $trimmable {
    set mean [branch_arrival $name]
    if {[dict exists $pending $name]} {
      lassign [dict get $pending $name] old_master old_error
      dict unset pending $name
      if {abs($mean - $target) > abs($old_error) + 0.5} {
        $head swapMaster $old_master
        dict set frozen $name 1
        incr reverted
        continue
      }
    }
    if {[dict exists $frozen $name] || $trim_round == 3} {
      continue
    }
    set now [ladder_delay [$head getMaster]]
    # The master whose ladder delay lands the mean nearest the target, at
    # most trim_tolerance after it
    set best ""
    foreach entry $ladder {
      lassign $entry master delay
      set landing [expr {$mean + $delay - $now - $target}]
      if {$landing > $trim_tolerance} {
        continue
      }
      if {$best eq "" || abs($landing) < abs($best_landing)} {
        set best $master
        set best_landing $landing
      }
    }
    # A branch that even the fastest master leaves late takes that master.
    if {$best eq ""} {
      lassign [lindex $ladder 0] best delay
      set best_landing [expr {$mean + $delay - $now - $target}]
    }
    if {$best ne [$head getMaster] && abs($best_landing) + 0.5 < abs($mean - $target)} {
      dict set pending $name [list [$head getMaster] [expr {$mean - $target}]]
      $head swapMaster $best
      incr swapped
    }
  }
  puts [format "balance trim round %d: %d chain heads swapped, %d swaps undone" $trim_round $swapped $reverted]
  if {$swapped == 0} {
    break
  }
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set means {}
dict for {name branch} $branches {
  set mean [branch_mean $name]
  if {$mean ne ""} {
    dict set means $name $mean
  }
}

set report [open $reports/clock_branches.txt w]
puts $report [format "%-52s %8s %8s %10s" branch sinks buffers "mean ps"]
dict for {name branch} $branches {
  puts $report [format "%-52s %8d %8d %10s" $name [llength [dict get $branch measured]] \
    [dict get $branch length] [expr {[dict exists $means $name] ? [format %.1f [dict get $means $name]] : "-"}]]
}
puts $report [format "\ntarget mean arrival at SS %.1f ps after %d rounds" $target $round]
close $report

# The latest 1% of the sinks, by branch and by the buffer that drives them
set arrivals {}
dict for {name branch} $branches {
  foreach pin [dict get $branch measured] {
    lappend arrivals [list [arrival_ps $pin] $name $pin]
  }
}
set arrivals [lsort -real -decreasing -index 0 $arrivals]
set tail_count [expr {int(ceil([llength $arrivals] / 100.0))}]
set tail {}
foreach entry [lrange $arrivals 0 [expr {$tail_count - 1}]] {
  lassign $entry arrival name pin
  set split [string last / $pin]
  set sink_term [[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
  set driver "-"
  foreach term [[$sink_term getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver [[$term getInst] getName]
    }
  }
  set key [list $name $driver]
  if {![dict exists $tail $key]} {
    dict set tail $key [list 0 $arrival]
  }
  lassign [dict get $tail $key] count worst
  dict set tail $key [list [incr count] $worst]
}
set report [open $reports/clock_tail.txt w]
puts $report [format "Latest %d of %d sinks at SS (placement estimate), by branch and driving buffer" $tail_count [llength $arrivals]]
puts $report [format "%-46s %-22s %6s %9s" branch "driving buffer" sinks "latest ps"]
foreach {key value} [lsort -stride 2 -index {1 1} -real -decreasing $tail] {
  puts $report [format "%-46s %-22s %6d %9.1f" {*}$key {*}$value]
}
close $report

detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
write_db $build/4_2_balance.odb
