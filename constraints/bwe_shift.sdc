# ==============================================================================
# bwe_shift.sdc
# Scan shift mode constraints of the warp engine
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set shift_period 10000

create_clock -name core_clk   -period $shift_period [get_ports core_clk]
create_clock -name fabric_clk -period $shift_period [get_ports fabric_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: the flops load from their scan inputs and the clock gates are
# held open by their test enable.
set_case_analysis 1 [get_ports scan_en]
# Scan mode bypasses the reset synchronizer, so the tester holds the core reset.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds the core reset inactive while the chains shift. Without it
# the asynchronous clear of the reset synchronizer was timed for removal
# against a tester edge that shift never gives.
set_case_analysis 1 [get_ports core_rst_n]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk}]
set_load 4 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they carry twice the derate.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells
set_timing_derate -late  -cell_check 1.10 $sram_cells

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Every port is driven and sampled by the tester at 30% of the shift period,
# on the clock of its functional interface.
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set tester_delay   [expr {0.3 * $shift_period}]

set core_inputs    [get_ports {band_valid band_data* pix_line_req pix_ready core_rst_n
                               scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs   [get_ports {band_ready pix_line_ready pix_valid pix_data* pix_last
                               scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set fabric_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready
                               fabric_rst_n scan_in[6] scan_in[7]}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[6] scan_out[7]}]
set scan_controls  [get_ports {scan_en scan_mode}]

set_input_delay  {*}$core_outside   -max $tester_delay $core_inputs
set_input_delay  {*}$core_outside   -min 0             $core_inputs
set_output_delay {*}$core_outside   -max $tester_delay $core_outputs
set_output_delay {*}$core_outside   -min 0             $core_outputs
set_input_delay  {*}$fabric_outside -max $tester_delay $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0             $fabric_inputs
set_output_delay {*}$fabric_outside -max $tester_delay $fabric_outputs
set_output_delay {*}$fabric_outside -min 0             $fabric_outputs

set_input_delay  {*}$core_outside   -max $tester_delay $scan_controls
set_input_delay  {*}$core_outside   -min 0             $scan_controls
set_input_delay  {*}$fabric_outside -max $tester_delay $scan_controls -add_delay
set_input_delay  {*}$fabric_outside -min 0             $scan_controls -add_delay

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# The functional crossings keep their synchronizers in shift mode and the two
# tester clocks are not aligned, so the payload is bounded to one destination
# period as in functional mode.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The tester clocks have no hold relation across the crossing.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Core to fabric crossings, bounded to one fabric period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The tester clocks have no hold relation across the crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
