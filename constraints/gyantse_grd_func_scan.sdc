# ============================================================================
# gyantse_grd_func_scan.sdc : scan port references for functional sign-off
# ============================================================================
source /opt/signoff/sdc.tcl

# The chain outputs carry no data in functional mode, and the mode's false
# path removes them. This delay only gives them a reference, so that no port
# is left unconstrained.
set scan_reference [at_mean_arrival clk]
set_output_delay {*}$scan_reference -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0   [get_ports {scan_out[*]}]
