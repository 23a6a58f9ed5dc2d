# ============================================================================
# grt_hold.tcl : hold cells at input pins and partition outputs, on the
#                global route's parasitics
# ============================================================================

# The third pass fixed hold after the tree on the placement's estimate; after
# routing, the partitions' outputs into the FIFO entries still missed hold by
# up to 101 ps, since the entries' clock leaves came out up to 85 ps slower
# than estimated. After the stock repair at global route, the same own fixes
# as after the tree (port_hold.tcl) run again on the global route's
# parasitics, the partitions' outputs with block_margin ps of margin, inside
# an incremental route.
source [file join [file dirname [info script]] port_hold.tcl]

# No route through a partition's inside (grt_guard.tcl), before and after
# this step's own edits
source [file join [file dirname [info script]] grt_guard.tcl]
grd_guides_inside_blocks 2.0

# The nets that global_route.tcl kept for the stock repairs are free again
if {![info exists ::grd_guarded_nets]} {
  error "GRD: no list of the nets kept for the stock repairs (global_route.tcl)"
}
set block [ord::get_db_block]
foreach name $::grd_guarded_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}
puts "GRD: [llength $::grd_guarded_nets] nets kept for the stock repairs released"

set block_margin 40

# The edits run on the global route's parasitics inside an incremental pair,
# so that the new cells' nets are routed at its end; no estimate is made
# inside the pair (EST-0005), so new nets count without wire until it ends.
estimate_parasitics -global_routing
global_route -start_incremental
# Input pins other than vis_ get delay cells with 20 ps of margin while
# their setup slack stays over 30 ps; the vis_ pins, whose window is narrow,
# get theirs from grd_vis_window.
# The hook runs inside the stock step's procedure, which reports an error
# without its place: the trace is printed first.
if {[catch {
  puts "GRD: [grd_port_hold_fix 20 8 HB1xp67_ASAP7_75t_R 30] delay cells at input-pin registers other than vis_ (global route)"
  puts "GRD: [grd_block_hold_fix $block_margin 6 HB1xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R 40 60] delay cells at partition outputs (global route)"
  puts "GRD: [grd_macro_hold_fix 20 3 HB1xp67_ASAP7_75t_R 40 fakeregfile*] delay cells at FIFO macro inputs (global route)"
} message]} {
  puts "GRD: hold cells at global route failed: $::errorInfo"
  error $message
}
set result [catch { detailed_placement } message]
if {$result != 0} {
  error "detailed placement after the hold cells failed: $message"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grd_hold.rpt
estimate_parasitics -global_routing

# Slew: rounds on the nets near the limit (buffers along long wires,
# stronger drivers), each routed, before the vis_ window, which times the
# drivers it ends with. Run 23 stopped after two rounds, the second of which
# still found 94 nets (narrowed) over 250 ps and made 11 drivers stronger,
# whose larger input loads nothing timed again: the routed narrowed top
# read 366.1 ps at slew_along_6/A, which the second round had made a
# BUFx12f. Rounds now go on until one changes nothing, five at most.
if {[catch {
  set round 0
  while {$round < 5} {
    incr round
    global_route -start_incremental
    set changed [grd_slew_fix 250.0 60.0 210.0 150.0 0.7]
    if {$changed > 0 && [catch { detailed_placement } message]} {
      error "detailed placement after the slew repair failed: $message"
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_slew_fix_$round.rpt
    estimate_parasitics -global_routing
    if {$changed == 0} break
  }
  puts "GRD: slew repair at global route ended after $round rounds"
} message]} {
  puts "GRD: slew repair at global route failed: $::errorInfo"
  error $message
}

# The vis_ pins' window on the global route, timed as sign-off times it,
# each round legalized and routed before it is timed, and centred with 12 ps
# of setup credit for what routing gives back (port_hold.tcl); any window
# under 35 ps is sized again
if {[catch { grd_vis_window 35.0 5 1 12.0 } message]} {
  puts "GRD: vis window at global route failed: $::errorInfo"
  error $message
}

# What the vis_ window left over the slew step's threshold, for the log
grd_slew_report 250.0

# The vis_ long wires, routed on the clock's layer range, are signal nets
# again (global_route.tcl)
grd_vis_long_nets_type SIGNAL
grd_guides_inside_blocks 2.0

# No electrical repair follows here: after the incremental route, which ends
# with congestion, repair_design stopped on the parasitics (EST-0104). A hold
# cell whose loads spread beyond reach has its own driving buffer
# (port_hold.tcl).
report_worst_slack -max
report_worst_slack -min
