# ==============================================================================
# bus_plan.tcl
# Length, layers, repeaters and slack of wide buses
# ==============================================================================

# MEASURE_DB names the routed database, by default the final one.
# MEASURE_PARASITICS set to estimate replaces extraction by placement
# estimates. Reports go to REPORT_DIR, by default the reports folder of
# BUILD_DIR.
set design     [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "$::env(BUILD_DIR)/6_final.odb"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$::env(BUILD_DIR)/reports"}]
set parasitics [expr {[info exists ::env(MEASURE_PARASITICS)] ? $::env(MEASURE_PARASITICS) : "extract"}]
set threads    [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set rtl_top    rtl/bwe.sv

# Buses of the project's plan are those wider than this, in bits
set plan_width 64

proc give_up {message} {
  puts "FAIL bus_plan: $message"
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
# Buses of the top level
# ------------------------------------------------------------------------------

# Each bit is found by the first rule that names an existing net:
#   net  PATTERN [GROUP]   net by name, with bit/GROUP and bit%GROUP when grouped
#   reg  PATTERN           output of the register named PATTERN in synthesis
#   pin  PATTERN FIRST     net on a pin, with bit FIRST at index 0
# Stations are the registers that a bus passes through between its source and
# its sink unit in the RTL. bwe.sv wires every unit port straight to the next
# unit, so none of these buses has a station of its own.
#  bus           source       sink               stations  rules
set plan {
  {band_data     port         u_decomp           0  {{net band_data[%d]}}}
  {pix_data      u_outfifo    port               0  {{net pix_data[%d]} {reg u_outfifo.pix_data[%d]}}}
  {mesh_staging  u_regfile    {u_cdc u_mesh}     0  {{net mesh_staging[%d]} {reg u_regfile.mesh_staging[%d]}}}
  {wr_data       u_decomp     u_rowbuf           0  {{net u_decomp.wr_data[%d]} {net wr_data[%d]} {reg u_decomp.wr_data[%d]}}}
  {mesh_rd_data  u_mesh       u_coordgen         0  {{net mesh_rd_data[%d]} {net u_mesh.mesh_rd_data[%d]}}}
  {rd_data       u_rowbuf     u_aligner          0  {{net rd_data[%d]} {pin u_aligner.capture[%d]$*/D 0}}}
  {window        u_aligner    u_xbar             0  {{net u_aligner.window[%d]} {net window[%d]} {reg u_aligner.window[%d]}}}
  {col           u_coordgen   u_xbar             0  {{net col[%d]} {reg u_coordgen.col[%d]}}}
  {row_bank      u_coordgen   u_xbar             0  {{net row_bank[%d]} {reg u_coordgen.row_bank[%d]}}}
  {fu            u_coordgen   u_xbar             0  {{net fu[%d]} {reg u_coordgen.fu[%d]}}}
  {fv            u_coordgen   u_xbar             0  {{net fv[%d]} {reg u_coordgen.fv[%d]}}}
  {e6_fu         u_xbar       g_lane             0  {{net e6_fu[%d]} {reg u_xbar.e6_fu[%d]}}}
  {e6_fv         u_xbar       g_lane             0  {{net e6_fv[%d]} {reg u_xbar.e6_fv[%d]}}}
  {grey          g_lane       u_packer           0  {{net g_lane[%d].u_lane.grey[%d] 4} {net grey[%d]}}}
  {beat_data     u_packer     u_outfifo          0  {{net beat_data[%d]} {pin u_outfifo.u_lo.u_macro/wdata_in[%d] 0}
                                                      {pin u_outfifo.u_hi.u_macro/wdata_in[%d] 64}}}
}

# u_cdc hands the staging register straight on as the mesh write data.
set aliases {mesh_wdata mesh_staging}

# Widths of the wide signals in the RTL, with its parameter defaults
set file [open $rtl_top]
set text [read $file]
close $file
set parameters {}
foreach {match name value} [regexp -all -inline {parameter\s+int\s+(\w+)\s*=\s*(\d+)} $text] {
  dict set parameters $name $value
}
set rtl_widths {}
foreach line [split $text \n] {
  if {![regexp {^\s*(?:input|output)?\s*logic\s+((?:\[[^\]]+\]\s*)+)(\w+)\s*[,;]} $line -> ranges name]} {
    continue
  }
  set width 1
  foreach {match msb lsb} [regexp -all -inline {\[([^:\]]+):([^\]]+)\]} $ranges] {
    # The bounds are expressions of the parameters, so they are substituted
    # into the expression text on purpose.
    set bounds "abs(([string map $parameters $msb]) - ([string map $parameters $lsb])) + 1"
    if {[catch {expr $bounds} size]} {
      give_up "cannot read the width of $name in $rtl_top: $ranges"
    }
    set width [expr {$width * $size}]
  }
  if {$width > $plan_width} {
    dict set rtl_widths $name $width
  }
}

set planned {}
foreach entry $plan {
  dict set planned [lindex $entry 0] 1
}
dict for {name width} $rtl_widths {
  if {[dict exists $aliases $name]} {
    set name [dict get $aliases $name]
  }
  if {![dict exists $planned $name]} {
    give_up "$name of $rtl_top is $width bits wide and missing from the plan"
  }
}
foreach name [dict keys $planned] {
  if {![dict exists $rtl_widths $name]} {
    give_up "$name is in the plan but not a bus wider than $plan_width bits in $rtl_top"
  }
}

# ------------------------------------------------------------------------------
# Design at SS
# ------------------------------------------------------------------------------

set corners ss
source flow/setup.tcl
set_thread_count $threads

read_db $design
setup_design
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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
set routing_note "$wired_nets of $signal_nets signal nets carry wires"

# An unrouted database always fails. With estimates asked for, the other
# columns are still filled in, which keeps the script testable before routing.
# The SPEF is shared with the clock tree report as described there.
set spef [file join $report_dir [file rootname [file tail $design]].spef]
if {$parasitics eq "extract"} {
  if {!$routed} {
    give_up "$design is not routed ($routing_note)"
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

set ::clock_tree_built 1
read_constraints constraints/bwe_func.sdc
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

# ------------------------------------------------------------------------------
# Bits of each bus
# ------------------------------------------------------------------------------

# Port nets keep their plain names in the database, while nets and instances
# from the netlist carry escaped brackets.
proc find_net {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return "NULL"
}

proc find_inst {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return "NULL"
}

# Registers by their synthesis name, without the cell type after the dollar
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cut [string first {$} $name]
  if {$cut > 0} {
    dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc seed_net {rules bit} {
  global registers
  foreach rule $rules {
    lassign $rule kind pattern extra
    switch $kind {
      net {
        if {$extra ne ""} {
          set name [format $pattern [expr {$bit / $extra}] [expr {$bit % $extra}]]
        } else {
          set name [format $pattern $bit]
        }
        set net [find_net $name]
        if {$net ne "NULL"} {
          return $net
        }
      }
      reg {
        set name [format $pattern $bit]
        if {[dict exists $registers $name]} {
          foreach term [[dict get $registers $name] getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
              return [$term getNet]
            }
          }
        }
      }
      pin {
        set index [expr {$bit - $extra}]
        if {$index < 0} {
          continue
        }
        lassign [split [format $pattern $index] /] inst_pattern pin_name
        set inst "NULL"
        if {[string match {*$\*} $inst_pattern]} {
          set key [string range $inst_pattern 0 end-2]
          if {[dict exists $registers $key]} {
            set inst [dict get $registers $key]
          }
        } else {
          set inst [find_inst $inst_pattern]
        }
        if {$inst ne "NULL"} {
          set term [$inst findITerm $pin_name]
          if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            return [$term getNet]
          }
        }
      }
      default {
        give_up "unknown rule $kind"
      }
    }
  }
  return "NULL"
}

# A bit runs from the net behind its last buffer or inverter down through
# every buffer and inverter to its loads. Only cells that the physical flow
# added count as repeaters. Synthesis names its cells _123_.
proc is_passing {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [expr {[is_passing $inst] && ![regexp {^_[0-9]+_$} [$inst getName]]}]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return [$term getNet]
    }
  }
  return "NULL"
}

proc root_net {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL" || ![is_passing $driver] || [input_net $driver] eq "NULL"} {
      return $net
    }
    set net [input_net $driver]
  }
  give_up "no driver found behind 64 buffers above [$net getName]"
}

# Scan stitching hangs the next flop's SI, often behind hold buffers, and the
# scan_out buffer on some bus registers. Branches that end only there are not
# part of the bus and are left out: {nets repeaters used}.
proc branch {net depth} {
  if {$depth > 64} {
    give_up "bus bit runs through more than 64 buffers at [$net getName]"
  }
  set nets [list $net]
  set repeaters {}
  set used 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[is_passing $inst]} {
      set out [output_net $inst]
      if {$out eq "NULL"} {
        continue
      }
      lassign [branch $out [expr {$depth + 1}]] below below_repeaters below_used
      if {$below_used} {
        lappend nets {*}$below
        lappend repeaters {*}$below_repeaters
        if {[is_repeater $inst]} {
          lappend repeaters [$inst getName]
        }
        set used 1
      }
    } elseif {[[$term getMTerm] getName] ne "SI"} {
      set used 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
      set used 1
    }
  }
  return [list $nets $repeaters $used]
}

proc bit_path {seed} {
  lassign [branch [root_net $seed] 0] nets repeaters used
  return [list $nets $repeaters]
}

# Driver of a bit, looked for behind buffers and inverters
proc launch_kind {nets} {
  foreach net $nets {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[is_passing $inst]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock]} {
        return SRAM
      }
      if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
        return register
      }
      return logic
    }
  }
  return none
}

# Wire length by layer in um, from the routed shapes
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set shape         [odb::dbWirePathShape]
proc wire_lengths {nets} {
  global dbu path_iterator path shape
  set lengths {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $shape]} {
        set segment [odb::dbWirePathShape_shape_get $shape]
        if {![$segment isSegment]} {
          continue
        }
        dict incr lengths [[$segment getTechLayer] getName] [$segment getLength]
      }
    }
  }
  return [dict map {layer length} $lengths {expr {double($length) / $dbu}}]
}

# Worst setup slack over every pin on the bit's nets, in ps; empty when no
# constrained path goes through the bit.
proc worst_slack {nets} {
  set worst ""
  foreach net $nets {
    set pins {}
    foreach term [$net getITerms] {
      lappend pins [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [get_ports [$bterm getName]]
    }
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} {
        if {abs($slack) > 1e20} {
          continue
        }
      } elseif {[regexp -nocase {inf} $slack]} {
        continue
      } else {
        give_up "unreadable slack '$slack' at [get_full_name $pin]"
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# ------------------------------------------------------------------------------
# Figures by bus
# ------------------------------------------------------------------------------

set rows {}
set problems {}
foreach entry $plan {
  lassign $entry bus source sink stations rules
  set width [dict get $rtl_widths $bus]
  set missing {}
  set lengths {}
  set repeaters {}
  set launches {}
  set worst ""
  set bit_lengths {}
  for {set bit 0} {$bit < $width} {incr bit} {
    set seed [seed_net $rules $bit]
    if {$seed eq "NULL"} {
      lappend missing $bit
      continue
    }
    lassign [bit_path $seed] nets bit_repeaters
    lappend repeaters {*}$bit_repeaters
    dict incr launches [launch_kind $nets]
    set bit_length 0.0
    dict for {layer length} [wire_lengths $nets] {
      dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
      set bit_length [expr {$bit_length + $length}]
    }
    lappend bit_lengths $bit_length
    set slack [worst_slack $nets]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }

  set found [expr {$width - [llength $missing]}]
  if {$found == 0} {
    lappend problems "$bus matches no net"
  } elseif {[llength $missing]} {
    lappend problems "$bus: bits [lrange $missing 0 7][expr {[llength $missing] > 8 ? " ..." : ""}] match no net"
  }

  set total 0.0
  foreach length [dict values $lengths] {
    set total [expr {$total + $length}]
  }
  set pair {}
  set pair_length 0.0
  foreach {layer length} [lrange [lsort -real -decreasing -stride 2 -index 1 $lengths] 0 3] {
    lappend pair $layer
    set pair_length [expr {$pair_length + $length}]
  }
  set pair [expr {[llength $pair] ? [join [lsort $pair] /] : "-"}]
  set pair_share [expr {$total > 0.0 ? 100.0 * $pair_length / $total : 0.0}]
  set longest [expr {[llength $bit_lengths] ? [tcl::mathfunc::max {*}$bit_lengths] : 0.0}]
  set launch [join [lmap {kind count} [lsort -stride 2 -index 1 -integer -decreasing $launches] {set kind}] +]
  set repeaters [lsort -unique $repeaters]
  set origins {}
  foreach name $repeaters {
    regsub {_?[0-9]+$} [lindex [split [string map {\\ {}} $name] .] end] {} origin
    dict incr origins $origin
  }

  lappend rows [dict create bus $bus width $width found $found source $source sink [join $sink +] \
    length $total mean [expr {$found ? $total / $found : 0.0}] longest $longest \
    pair $pair pair_share $pair_share stations $stations repeaters [llength $repeaters] origins $origins \
    launch $launch worst $worst]
}

if {!$routed} {
  lappend problems "$design is not routed ($routing_note)"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report [open [file join $report_dir bus_plan.txt] w]
proc say {line} {
  global report
  puts $report $line
  puts $line
}

say "Bus plan of [file tail $design], buses of $rtl_top wider than $plan_width bits"
say "Parasitics: $parasitics_note"
say "Routing: $routing_note"
say ""
say "Length is the routed wire of every net that carries a bit, followed through"
say "buffers and inverters. Repeaters are the buffers and inverters that the"
say "physical flow added on those nets. Slack is the worst setup slack at SS"
say "over their pins. Stations are counted in the RTL between the source and"
say "the sink unit. Launch names what drives the bits in the database."
say ""
set header [format "%-13s %5s %-11s %-16s %10s %8s %8s %-8s %5s %8s %9s %-10s %9s" \
  bus bits source sink "length um" "mean um" "max um" layers "%" stations repeaters launch "slack ps"]
say $header
say [string repeat - [string length $header]]
foreach row $rows {
  set slack [dict get $row worst]
  say [format "%-13s %5d %-11s %-16s %10.1f %8.1f %8.1f %-8s %5.0f %8d %9d %-10s %9s" \
    [dict get $row bus] [dict get $row width] [dict get $row source] [dict get $row sink] \
    [dict get $row length] [dict get $row mean] [dict get $row longest] [dict get $row pair] [dict get $row pair_share] \
    [dict get $row stations] [dict get $row repeaters] [dict get $row launch] \
    [expr {$slack eq "" ? "none" : [format %.1f $slack]}]]
}
say ""
say "Repeaters by name prefix"
foreach row $rows {
  if {[dict size [dict get $row origins]]} {
    say [format "  %-13s %s" [dict get $row bus] [join [lmap {origin count} [dict get $row origins] {format "%s %d" $origin $count}] ", "]]
  }
}
say ""
foreach problem $problems {
  say "FAIL $problem"
}
set failed [expr {[llength $problems] > 0}]
say [expr {$failed ? "FAIL bus_plan" : "PASS bus_plan"}]
close $report

set table [open [file join $report_dir bus_plan.csv] w]
puts $table "bus,bits,bits_found,source,sink,routed_length_um,mean_bit_length_um,longest_bit_um,layer_pair,layer_pair_share_pct,stations,repeaters,launch,worst_setup_slack_ps,parasitics"
foreach row $rows {
  set slack [dict get $row worst]
  puts $table [join [list [dict get $row bus] [dict get $row width] [dict get $row found] [dict get $row source] \
    [dict get $row sink] [format %.2f [dict get $row length]] [format %.2f [dict get $row mean]] \
    [format %.2f [dict get $row longest]] [dict get $row pair] [format %.1f [dict get $row pair_share]] \
    [dict get $row stations] [dict get $row repeaters] [dict get $row launch] \
    [expr {$slack eq "" ? "" : [format %.1f $slack]}] $parasitics] ,]
}
close $table

exit $failed
