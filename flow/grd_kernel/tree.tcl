# ============================================================================
# tree.tcl : the kernel's whole-block clock gate made strong before the tree
# ============================================================================

# The kernel's insertion sets the top's mean clock arrival (specification,
# section 7.6). In the tree of release 1.0 the whole-block gate
# u_clock_gate.u_icg, an ICGx1, drove the gated tree's root with a 108 ps
# slew: 67 ps in the gate and 54 ps in the buffer after it. With an ICGx4
# the gate's CLK to GCLK spread fell from 81 to 42 ps and the mean insertion
# at the tree's estimate from 470 to 414 ps; with the tree's buffers limited
# to BUFx12f and BUFx8 (CTS_BUF_LIST, passed by the Makefile) to 362 ps
# (run 21). The gate keeps its function; only its drive changes. Clock gates
# are kept from the resizer (DONT_USE_CELLS holds ICG*), so the swap is made
# here, by name, and checked.
set grd_tree_gate   {u_clock_gate.u_icg}
set grd_tree_from   ICGx1_ASAP7_75t_R
set grd_tree_master ICGx4_ASAP7_75t_R

set block  [ord::get_db_block]
set inst   [$block findInst $grd_tree_gate]
if {$inst eq "NULL"} {
  error "GRD: clock gate $grd_tree_gate not found"
}
set master [[ord::get_db] findMaster $grd_tree_master]
if {$master eq "NULL"} {
  error "GRD: no master $grd_tree_master"
}
if {[[$inst getMaster] getName] ne $grd_tree_from} {
  error "GRD: $grd_tree_gate is [[$inst getMaster] getName], not $grd_tree_from"
}
if {![$inst swapMaster $master]} {
  error "GRD: $grd_tree_gate could not take $grd_tree_master"
}
puts "GRD: $grd_tree_gate now $grd_tree_master"

# The stronger gate is wider; the placement is legalised around it.
set result [catch { detailed_placement } message]
if {$result != 0} {
  error "GRD: detailed placement after the gate swap failed: $message"
}
check_placement -verbose
