# ============================================================================
# grd_lane_shift.sdc : lane partition, scan shift mode
# ============================================================================
source /opt/signoff/sdc.tcl

set shift_period    10000
set shift_outside   5000

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan enable is an input of this mode like the others, so its paths to the
# scan flops' SE pins and the clock gates' test enables are timed at the
# shift period; no case analysis holds it.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set data_inputs [get_ports {rst_n iss_valid iss_data[*] iss_drain iss_hold iss_way[*] kbc_valid kbc_way[*] kbc_addr[*] kbc_data[*] drn_credit drn_flush scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Partition ports
# ----------------------------------------------------------------------------
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $shift_outside $data_inputs
set_input_delay  {*}$outside -min 0              $data_inputs
set_output_delay {*}$outside -max $shift_outside [all_outputs]
set_output_delay {*}$outside -min 0              [all_outputs]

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
