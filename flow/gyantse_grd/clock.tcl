# ============================================================================
# clock.tcl : top repair after the tree
# ============================================================================

# The SDC's at_mean_arrival gives the ports' reference only once the tree
# exists, so the constraints are read again and the stock repair is skipped.
# SDC_FILE is gone by this stage; GRD_FLOW_SDC carries the path.
set ::clock_tree_built 1
read_sdc $::env(GRD_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree figures
report_clock_skew
report_clock_min_period

# The output slice's gates drive their registers directly. Below each gate
# the tree builder put two levels of buffers, about 130 ps from the gate's
# clock pin to its registers, so the enable from tile_tready was captured
# that much ahead of the mean arrival (-36 to -87 ps at the tree). A gate of
# the 12 um stretches drives about 13 registers.
proc grd_gate_subtree {gate} {
  set found {}
  set nets {}
  foreach term [$gate getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      lappend found [$inst getName]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}
set slice_buffers {}
set slice_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_drain.u_out_gate.u_icg* [$inst getName]]} {
    lappend slice_buffers {*}[grd_gate_subtree $inst]
    incr slice_gates
  }
}
if {$slice_gates == 0} {
  error "GRD: no output slice gate found"
}
# remove_buffers with no name would strip every buffer, the tree too
if {[llength $slice_buffers]} {
  remove_buffers {*}$slice_buffers
}
puts "GRD: [llength $slice_buffers] tree buffers taken out below $slice_gates output slice gates"
estimate_parasitics -placement

# Planned skew at the partitions', the FIFO macro's and the clock gates'
# clock pins (skew.tcl), legalised before the repair sees it.
source [file join [file dirname [info script]] skew.tcl]
grd_skew::run
set result [catch { detailed_placement } message]
if {$result != 0} {
  error "detailed placement after the planned skew failed: $message"
}
estimate_parasitics -placement
report_clock_skew

# The cloned output-slice gates joined the scan enable's net after the
# placement's repair, and nets of the drain reached 512 ps of slew after
# routing: the design repair runs again here, with the margins of config.mk.
repair_design_helper
estimate_parasitics -placement

# The top's registers sit behind 700 ps of tree, balanced to the kernel's
# insertion, and about 2,500 endpoints missed hold by up to 112 ps: the HB
# delay cells, which the platform's dont-use list bars, take the repair
# with fewer cells, and the buffer limit is raised above the stock 20%.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -max_buffer_percent 50

source [file join [file dirname [info script]] port_hold.tcl]
# The vis_ pin registers' window is narrow: at the tree the closing pass
# read +66 ps of setup against -10 ps of hold at the slow corner, and a floor
# of 60 ps stopped the delay cells short. Routing took another 15 ps of hold
# in the fourth pass, so they get 20 ps of margin down to 30 ps of setup.
puts "GRD: [grd_port_hold_fix 20 8 HB1xp67_ASAP7_75t_R 30] delay cells at input-pin registers"
puts "GRD: [grd_block_hold_fix $::env(HOLD_SLACK_MARGIN) 6 HB1xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R 40 60] delay cells at partition outputs"

# Electrical repair after the hold cells, which keep their place
repair_design_helper

set result [catch { detailed_placement } message]
if {$result != 0} {
  error "detailed placement after the tree's repair failed: $message"
}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
