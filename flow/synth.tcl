# ==============================================================================
# synth.tcl
# Yosys synthesis of the warp engine
# ==============================================================================

yosys -import

set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)
set reports  $build/reports
file mkdir $build/lib $reports

# ------------------------------------------------------------------------------
# Liberty at the slow corner
# ------------------------------------------------------------------------------

# Yosys and ABC read plain Liberty only, so the kit's gzipped files are
# unpacked into the build folder.
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120
                 SIMPLE_${vt}_SS_nldm_211120 SEQ_${vt}_SS_nldm_220123} {
    set name asap7sc7p5t_[subst $group].lib
    set source $platform/lib/NLDM/$name
    if {[file exists $source.gz]} {
      exec gzip -dc $source.gz > $build/lib/$name
    } else {
      file copy -force $source $build/lib/$name
    }
    lappend cell_libs $build/lib/$name
  }
}
set flop_lib  $build/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram7_64x256.lib]

# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the scan swap.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}

# ------------------------------------------------------------------------------
# Read the design
# ------------------------------------------------------------------------------

read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$macro_libs

set rtl_files [lsort $::env(RTL_FILES)]
read_slang --top bwe --keep-hierarchy --ignore-assertions {*}$rtl_files
hierarchy -check -top bwe

# ------------------------------------------------------------------------------
# Generic synthesis by unit
# ------------------------------------------------------------------------------

# Every register of the RTL keeps a flip-flop of its own. Yosys's opt_merge,
# which runs inside each opt of the synth script, merges flip-flops with the
# same inputs, and some of those equalities hold only by induction: in
# releases 1.0 and 1.1 it merged u_coordgen.part_tail[0] into part_size[0]
# (equal table bits at 24 lanes), which the RTL match compares from
# unmatched start states and fails. The keep attribute holds the flip-flops
# apart through synth; it is taken off after mapping, so that opt_dff and
# opt_clean still remove constant and unread ones. Cost at 24 lanes: 319
# flip-flops and 696 cells (synthesis report).
synth -top bwe -run begin:coarse
yosys proc
setattr -set keep 1 {t:$dff} {t:$adff} {t:$aldff} {t:$dffsr} {t:$dlatch}

# Adders stay generic gates for ABC, because the kit's full-adder cells are
# slow at SS. Their carries use a Kogge-Stone tree, since the default ripple
# chain of a 32-bit add alone takes longer than the core period.
synth -top bwe -noabc -extra-map +/choices/kogge-stone.v -run coarse:
opt -purge
yosys rename -wire t:*DFF*
setattr -unset keep {t:$_*DFF*}
opt_dff
opt_clean -purge

# ------------------------------------------------------------------------------
# Technology mapping
# ------------------------------------------------------------------------------

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constr [open $build/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 4.0"
close $constr

# ABC aims at 550 ps of logic from register to register. The rest of the 943 ps
# period goes to clock-to-output, setup, uncertainty and the placed wires,
# which ABC cannot see. At the full period, placed slack was 260 ps worse.
abc -D 550 -constr $build/abc.constr {*}$lib_args {*}$dont_use_args
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------

foreach lib $macro_libs {
  lappend lib_args -liberty $lib
}
tee -q -o $reports/synth_stat_units.txt stat -top bwe {*}$lib_args

# Each unit is counted with its clock gates and wrappers, macros aside.
set macro_area {}
foreach lib $macro_libs {
  set file [open $lib]
  set text [read $file]
  close $file
  regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> name
  regexp {\marea\s*:\s*([0-9.]+)} $text -> area
  dict set macro_area $name $area
}

# Slang gives every instance a module of its own, named after its path, so
# each module section of the report belongs to exactly one unit.
set file [open $reports/synth_stat_units.txt]
set report [read $file]
close $file

set units {}
set bodies [lrange [split [string map [list "\n=== " "\f=== "] $report] "\f"] 1 end]
foreach body $bodies {
  if {![regexp {^=== ([^ ]+) ===} $body -> module]} {
    continue
  }
  if {![regexp {\$bwe\.(u_[a-z_]+|g_lane)} $module -> unit]} {
    set unit "(top level)"
    if {$module ne "bwe"} {
      continue
    }
  }
  set area 0.0
  regexp {Chip area for module '[^']*': ([0-9.]+)} $body -> area
  set cells 0
  set flops 0
  foreach {line count cell} [regexp -all -inline -line {^\s+([0-9]+)\s+[0-9.eE+-]+\s+(\S+)$} $body] {
    if {[string match *_ASAP7_75t_* $cell]} {
      incr cells $count
      if {[regexp {^(DFF|SDF)} $cell]} {
        incr flops $count
      }
    } elseif {[dict exists $macro_area $cell]} {
      set area [expr {$area - $count * [dict get $macro_area $cell]}]
    }
  }
  foreach {key value} [list cells $cells flops $flops area $area] {
    dict set units $unit $key [expr {[dict exists $units $unit $key] ? [dict get $units $unit $key] + $value : $value}]
  }
}

set table [open $reports/synth_units.txt w]
puts $table [format "%-14s %8s %7s %10s" unit cells flops "area um2"]
set total {cells 0 flops 0 area 0.0}
foreach unit [lsort [dict keys $units]] {
  set figures [dict get $units $unit]
  puts $table [format "%-14s %8d %7d %10.1f" $unit {*}[dict values $figures]]
  foreach key {cells flops area} {
    dict set total $key [expr {[dict get $total $key] + [dict get $figures $key]}]
  }
}
puts $table [format "%-14s %8d %7d %10.1f" total {*}[dict values $total]]
close $table

# The units must add up to the whole design, or the report was misread.
regexp {Chip area for top module '[^']*': ([0-9.]+)} $report -> design_area
set sram_area [expr {18 * [dict get $macro_area fakeregfile_128x64] + 2 * [dict get $macro_area fakeram7_64x256]}]
if {abs([dict get $total area] + $sram_area - $design_area) > 0.001 * $design_area} {
  error "cells by unit: [dict get $total area] um2 of cells and $sram_area um2 of macros, against $design_area um2"
}

# ------------------------------------------------------------------------------
# Flat netlist
# ------------------------------------------------------------------------------

flatten
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
tee -q -o $reports/synth_stat.txt stat -top bwe {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v


# ------------------------------------------------------------------------------
# Unit of every cell
# ------------------------------------------------------------------------------

# The writer renames each cell without a public name to _123_, which is most
# of the logic, and so loses its unit. A verbose write of the same netlist to
# nowhere logs the internal names, which still begin with the unit's instance
# path, and the map keeps the unit under the name in 1_synth.v.
tee -q -o $build/synth_cells.log select -list t:*
tee -q -o $build/synth_names.log write_verilog -v -noattr -noexpr -nohex -nodec /dev/null

set renamed {}
set file [open $build/synth_names.log]
foreach line [split [read $file] \n] {
  if {[regexp {^  renaming `(.+)' to `(_[0-9]+_)'\.$} $line -> internal name]} {
    dict set renamed $internal $name
  }
}
close $file

set file [open $build/synth_cells.log]
set cells [split [string trim [read $file]] \n]
close $file
set map [open $build/1_synth_unit_map.txt w]
puts $map "# Generated by flow/synth.tcl: every cell of 1_synth.v and its unit (top for the top level)"
foreach cell $cells {
  if {![regexp {^bwe/(.+)$} $cell -> cell]} {
    error "unit map: unexpected cell line '$cell'"
  }
  set name [expr {[dict exists $renamed $cell] ? [dict get $renamed $cell] : $cell}]
  set unit top
  regexp {^(?:\$flatten\\)?(u_[a-z_]+|g_lane\[[0-9]+\])\.} $cell -> unit
  puts $map "$name $unit"
}
close $map
file delete $build/synth_cells.log $build/synth_names.log
