# ============================================================================
# grd_kernel_func_scan.sdc : scan port references for functional sign-off
# ============================================================================
source /opt/signoff/sdc.tcl

# The chain ports carry no data in functional mode, and the mode's false
# paths remove them. These delays only give them a reference, so that no port
# is left unconstrained.
set scan_reference [at_mean_arrival clk]
set_input_delay  {*}$scan_reference -max 424 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_reference -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$scan_reference -max 424 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0   [get_ports {scan_out[*]}]
