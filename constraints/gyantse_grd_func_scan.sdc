# ============================================================================
# gyantse_grd_func_scan.sdc : scan port references for functional sign-off
# ============================================================================
source /opt/signoff/sdc.tcl

set scan_outside 500

# Chains 0 to 22 run on clk and chain 23 on pclk.
set core_chains {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_chains $chain
}
set core_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]

# The chain outputs carry no data in functional mode, and the mode's false
# path removes them. This delay only gives them a reference, so that no port
# is left unconstrained.
set core_reference [at_mean_arrival clk]
set_output_delay {*}$core_reference -max $scan_outside $core_outputs
set_output_delay {*}$core_reference -min 0             $core_outputs

# The APB chain shifts on pclk, so its output takes pclk as its reference,
# as its input does in the functional SDC.
set apb_reference [at_mean_arrival pclk]
set_output_delay {*}$apb_reference -max $scan_outside [get_ports {scan_out[23]}]
set_output_delay {*}$apb_reference -min 0             [get_ports {scan_out[23]}]
