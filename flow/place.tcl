# ==============================================================================
# place.tcl
# Global and detailed placement with design repair
# ==============================================================================

# Placement times setup only, so the fast corner is not loaded.
set corners ss
source flow/setup.tcl

# PLACE_STEP selects global placement, detailed placement or both.
set step [expr {[info exists ::env(PLACE_STEP)] ? $::env(PLACE_STEP) : "all"}]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

if {$step in {global all}} {
  read_db $build/2_floorplan.odb
  setup_design
  read_constraints constraints/bwe_func.sdc
  check_constraints

  # The scan controls are left free here, so that repair buffers their fan-out
  # to the clock gates. Sign-off holds them at 0 by case analysis.
  unset_case_analysis [get_ports {scan_en scan_mode}]

  # ABC sized its buffers without wires. Left in, every one of them is taken
  # apart again by the timing-driven placer, which then runs four times longer.
  remove_buffers
  buffer_ports

  # A first pass without pins lets the pins follow their loads.
  set density 0.60
  global_placement -skip_io -density $density
  pin_constraints
  place_pins -hor_layers M4 -ver_layers M5

  global_placement -timing_driven -density $density
  write_db $build/3_1_place_gp.odb
}

# ------------------------------------------------------------------------------
# Design repair and detailed placement
# ------------------------------------------------------------------------------

if {$step in {detail all}} {
  if {$step eq "detail"} {
    read_db $build/3_2_scan.odb
    setup_design
    read_constraints constraints/bwe_func.sdc
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
  estimate_parasitics -placement
  repair_design

  detailed_placement
  check_placement
  write_db $build/3_place.odb
  write_verilog $build/3_place.v
}
