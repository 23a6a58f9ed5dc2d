# ============================================================================
# gyantse_grd_func.sdc : top level, functional mode
# ============================================================================
source /opt/signoff/sdc.tcl

set core_period     943
set apb_period      10000
set vis_outside     613
set tile_outside    425
set apb_outside     5000
set crossing_bound  943

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# West: visibility stream
# ----------------------------------------------------------------------------
set vis_inputs  [get_ports {vis_valid vis_data[*]}]
set vis_outputs [get_ports vis_credit]
set core_outside [at_mean_arrival clk]
set_input_delay  {*}$core_outside -max $vis_outside  $vis_inputs
set_input_delay  {*}$core_outside -min 0             $vis_inputs
set_output_delay {*}$core_outside -max $vis_outside  $vis_outputs
set_output_delay {*}$core_outside -min 0             $vis_outputs

# ----------------------------------------------------------------------------
# East: tile stream
# ----------------------------------------------------------------------------
set tile_inputs  [get_ports tile_tready]
set tile_outputs [get_ports {tile_tvalid tile_tdata[*] tile_tlast tile_tuser[*]}]
set_input_delay  {*}$core_outside -max $tile_outside $tile_inputs
set_input_delay  {*}$core_outside -min 0             $tile_inputs
set_output_delay {*}$core_outside -max $tile_outside $tile_outputs
set_output_delay {*}$core_outside -min 0             $tile_outputs

# ----------------------------------------------------------------------------
# North: APB
# ----------------------------------------------------------------------------
set apb_inputs  [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set apb_outside_ref [at_mean_arrival pclk]
set_input_delay  {*}$apb_outside_ref -max $apb_outside $apb_inputs
set_input_delay  {*}$apb_outside_ref -min 0            $apb_inputs
set_output_delay {*}$apb_outside_ref -max $apb_outside $apb_outputs
set_output_delay {*}$apb_outside_ref -min 0            $apb_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets assert asynchronously and are released through two-flop reset
# synchronizers, so they are bounded like a crossing and carry no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Scan inputs and outputs carry no data in functional mode. The inputs still
# get a nominal delay, so that the partitions' scan pins behind them are clocked.
set scan_outside 500
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Chains 0 to 22 shift on clk and chain 23 on pclk, which references its
  # ports; referenced to clk, the false paths below would remove the bound of
  # a clk-to-pclk crossing.
  set core_scan_inputs {}
  for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_inputs [format {scan_in[%d]} $chain]
  }
  set_input_delay {*}$core_outside -max $scan_outside [get_ports $core_scan_inputs]
  set_input_delay {*}$core_outside -min 0             [get_ports $core_scan_inputs]
  set_input_delay {*}$apb_outside_ref -max $scan_outside [get_ports {scan_in[23]}]
  set_input_delay {*}$apb_outside_ref -min 0             [get_ports {scan_in[23]}]
  # No data in functional mode, as above.
  set_false_path -from [get_ports {scan_in[*]}]
  # Same reason as above, for the chain outputs.
  set_false_path -to [get_ports {scan_out[*]}]
} else {
  set_input_delay {*}$core_outside -max $scan_outside [get_ports {scan_in[*]}]
  set_input_delay {*}$core_outside -min 0             [get_ports {scan_in[*]}]
  # Scan enable settles long before a shift clock, and the shift mode times
  # it at the shift period; here it would only load the clock gates' setup.
  set_false_path -setup -from [get_ports scan_en]
  # Its hold checks stay, against both clocks as in the shift mode, so that
  # its paths get hold repair.
  set_input_delay {*}$core_outside    -max 0 [get_ports scan_en]
  set_input_delay {*}$core_outside    -min 0 [get_ports scan_en]
  set_input_delay {*}$apb_outside_ref -max 0 -add_delay [get_ports scan_en]
  set_input_delay {*}$apb_outside_ref -min 0 -add_delay [get_ports scan_en]
  # The chain ports keep only their hold checks here, so that the chain ends
  # get hold repair: the APB chain's ports, referenced to clk, would read as
  # 540 ps setup misses.
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to   [get_ports {scan_out[*]}]
  set_output_delay {*}$core_outside -max $scan_outside [get_ports {scan_out[*]}]
  set_output_delay {*}$core_outside -min 0             [get_ports {scan_out[*]}]
}

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# APB requests, acknowledges and the core reset status cross through two-flop
# synchronizers, and the data they qualify is held stable for the handshake.
# The bound keeps each crossing within one core period.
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
