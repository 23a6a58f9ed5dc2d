# ============================================================================
# gyantse_grd_shift.sdc : top level, scan shift mode
# ============================================================================
source /opt/signoff/sdc.tcl

set shift_period    10000
set shift_outside   5000
set crossing_bound  10000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Shift holds both resets released.
set_case_analysis 1 [get_ports rst_n]
# Same mode setting, for the APB reset.
set_case_analysis 1 [get_ports presetn]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Core-clock ports
# ----------------------------------------------------------------------------
# Chains 0 to 22 run on clk and chain 23 on pclk.
set core_chains {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_chains $chain
}
set core_inputs  [get_ports [concat {vis_valid vis_data[*] tile_tready} [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_outputs [get_ports [concat {vis_credit tile_tvalid tile_tdata[*] tile_tlast tile_tuser[*]} [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]
set core_outside [at_mean_arrival clk]
set_input_delay  {*}$core_outside -max $shift_outside $core_inputs
set_input_delay  {*}$core_outside -min 0              $core_inputs
set_output_delay {*}$core_outside -max $shift_outside $core_outputs
set_output_delay {*}$core_outside -min 0              $core_outputs

# ----------------------------------------------------------------------------
# APB-clock ports
# ----------------------------------------------------------------------------
set apb_inputs  [get_ports {paddr[*] psel penable pwrite pwdata[*] scan_in[23]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[23]}]
set apb_outside_ref [at_mean_arrival pclk]
set_input_delay  {*}$apb_outside_ref -max $shift_outside $apb_inputs
set_input_delay  {*}$apb_outside_ref -min 0              $apb_inputs
set_output_delay {*}$apb_outside_ref -max $shift_outside $apb_outputs
set_output_delay {*}$apb_outside_ref -min 0              $apb_outputs

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Scan enable is an input of this mode, timed at the shift period to the scan
# flops' SE pins and the clock gates' test enables on both clocks. It reaches
# registers of both clocks, so it takes a delay against each; the crossing
# bounds below cover the pairs of different clocks.
set_input_delay  {*}$core_outside -max $shift_outside [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0              [get_ports scan_en]
set_input_delay  {*}$apb_outside_ref -max $shift_outside -add_delay [get_ports scan_en]
set_input_delay  {*}$apb_outside_ref -min 0              -add_delay [get_ports scan_en]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# The APB handshake crosses through two-flop synchronizers with its data held
# stable; chains never cross. The bound keeps each crossing within one period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
# Same handshake, in the other direction.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The handshake makes hold across the crossing meaningless.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
# Same reason, other direction.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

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
