# ============================================================================
# grd_lane_func.sdc : lane partition, functional mode
# ============================================================================
source /opt/signoff/sdc.tcl

set core_period     943
set port_outside    424

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan enable is held low in functional mode. The flow leaves it free so that
# shift paths also get hold repair; sign-off sets SIGNOFF_MODE.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set budget_inputs  [get_ports {rst_n iss_valid iss_data[*] iss_drain iss_hold iss_way[*] kbc_valid kbc_way[*] kbc_addr[*] kbc_data[*] drn_credit drn_flush scan_en}]
set budget_outputs [get_ports {iss_credit iss_done iss_done_way[*] iss_busy drn_req drn_valid drn_data[*] drn_last drn_tile[*] drn_cleared}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R $budget_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Partition ports
# ----------------------------------------------------------------------------
# Ports are registered on the far side too, and the top level keeps the rest
# of the period for its own wires and repeaters.
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $port_outside $budget_inputs
set_input_delay  {*}$outside -min 0             $budget_inputs
set_output_delay {*}$outside -max $port_outside $budget_outputs
set_output_delay {*}$outside -min 0             $budget_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Scan inputs and outputs carry no data in functional mode. The flow times
# them with the port budget instead, so that the chain ends get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -from [get_ports {scan_in[*]}]
  # Same reason as above, for the chain outputs.
  set_false_path -to [get_ports {scan_out[*]}]
} else {
  # Scan enable settles long before a shift clock, and the shift mode times
  # it at the shift period; here it would only load the clock gates' setup.
  set_false_path -setup -from [get_ports scan_en]
  set_input_delay  {*}$outside -max $port_outside [get_ports {scan_in[*]}]
  set_input_delay  {*}$outside -min 0             [get_ports {scan_in[*]}]
  set_output_delay {*}$outside -max $port_outside [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0             [get_ports {scan_out[*]}]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
# On-chip variation of 5% on cells and nets. The SRAM macros have a typical
# view only, so their own delays carry 10%.
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set sram_cells [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $sram_cells]} {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late  1.10 $sram_cells
}

# ----------------------------------------------------------------------------
# Tied macro pins
# ----------------------------------------------------------------------------
# The register-file write masks are tied high in the wrappers, so their setup
# checks have no launching register.
set_case_analysis 1 [get_pins {*/wmask_in[*]}]
