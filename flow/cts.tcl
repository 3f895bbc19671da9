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

# The RTL's clock gates are RVT of the smallest drive. They become LVT of
# twice the drive, like the rest of the tree.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[regexp {^ICGx1_ASAP7_75t_R$} [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# LVT BUFx12 throughout, with wires estimated on M5 by setup_design. The tree
# builder's own latency balancing pads the small gated branches at their clock
# gates by up to 180 ps too much, so it is turned off. flow/balance.tcl
# balances the branches instead.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -delay_buffer_derate 0 \
  -repair_clock_nets

# The macro clock pins stay open until the branches are balanced.
estimate_parasitics -placement
write_db $build/4_1_tree.odb
