# ============================================================================
# vis_leaf.tcl : the vis_ pin registers' clock leaf at the mean arrival
# ============================================================================
# Needs skew.tcl (grd_skew::arrival, register_mean, delay_pins).

# The vis_ pin registers stand together west of the west channel
# (slice.tcl). Beside their pins, at the far end of the register tree, they
# came 47 ps after the mean at the slow corner and 44 ps at the fast one
# (run 14); near the tree the tree builder still put them 52 ps after the
# mean. Each ps late costs a ps of hold at the fast corner, which delay cells
# buy back with about two ps of setup at the slow one. Their leaf takes its
# clock from an ancestor early enough, within reach, and clock buffers bring
# it to offset ps before the mean, inside the port-skew bar.
proc grd_vis_leaf_at_mean {offset reach} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match u_input.pin_* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend leaves [[$driver getInst] getName] [get_pins "[$inst getName]/CLK"]
  }
  if {[dict size $leaves] == 0} {
    error "GRD: no vis_ pin register found"
  }
  set mean [grd_skew::register_mean]
  set moved 0
  set far [dict create]
  dict for {leaf_name registers} $leaves {
    set leaf [$block findInst $leaf_name]
    set late 0.0
    foreach pin $registers {
      set late [expr {max($late, [grd_skew::arrival $pin])}]
    }
    set excess [expr {$late - ($mean - $offset)}]
    if {$excess <= 0.0} {
      puts [format "GRD: vis leaf %s at %.1f ps, %.1f ps before the mean: kept" $leaf_name $late [expr {-$excess}]]
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set leaf_input [$leaf findITerm A]
    set input_arrival [grd_skew::arrival [get_pins "$leaf_name/A"]]
    set target [expr {$input_arrival - $excess}]
    # Up the tree, buffers only (an inverter would turn the clock), while
    # the buffer driving the net stands within reach; the first net whose
    # arrival is at or before the target is taken, else the earliest reached.
    set chosen ""
    set net [$leaf_input getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set ancestor [$driver getInst]
      if {![string match BUF* [[$ancestor getMaster] getName]]} break
      lassign [$ancestor getLocation] x y
      if {hypot(($x - $leaf_x) / double($dbu), ($y - $leaf_y) / double($dbu)) > $reach} break
      if {$net ne [$leaf_input getNet]} {
        set chosen $net
      }
      set net_arrival [grd_skew::arrival [get_pins "[$ancestor getName]/[[$driver getMTerm] getName]"]]
      if {$net_arrival <= $target && $chosen ne ""} break
      set ancestor_input [$ancestor findITerm A]
      if {$ancestor_input eq "NULL" || [$ancestor_input getNet] eq "NULL"} break
      set net [$ancestor_input getNet]
    }
    if {$chosen eq ""} {
      puts [format "GRD: vis leaf %s %.1f ps after the mean target, no ancestor within %.0f um: to a branch" $leaf_name $excess $reach]
      dict lappend far [$leaf_input getNet] $leaf_name
      continue
    }
    set old_net [$leaf_input getNet]
    $leaf_input disconnect
    $leaf_input connect $chosen
    # Buffers left driving nothing go, from the leaf up
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      set idle [[$old_net getFirstOutput] getInst]
      if {![string match BUF* [[$idle getMaster] getName]]} break
      set above [[$idle findITerm A] getNet]
      odb::dbInst_destroy $idle
      odb::dbNet_destroy $old_net
      set old_net $above
    }
    estimate_parasitics -placement
    set now   [grd_skew::arrival [lindex $registers 0]]
    set delay [expr {($mean - $offset) - $now}]
    set built 0
    if {$delay > 8.0} {
      set built [grd_skew::delay_pins [list [get_pins "$leaf_name/A"]] $delay "vis leaf $leaf_name"]
    }
    puts [format "GRD: vis leaf %s: %.1f ps late of the target, fed from %s, now %.1f ps against the mean %.1f ps (%d delay buffers)" \
      $leaf_name $excess [$chosen getName] [grd_skew::arrival [lindex $registers 0]] $mean $built]
    incr moved
  }
  dict for {parent_net leaf_names} $far {
    incr moved [grd_vis_leaf_branch $parent_net $leaf_names $leaves $offset $reach]
  }
  return $moved
}

# Run 25's base top: the tree builder hung the three vis_ leaves (65
# registers at x 134 to 142 um, y 135 to 140 um) on clknet_2_2_0, a net of 19
# leaves driven from (184, 95) um, whose loads it reached 90 ps after the
# driver's input; the registers stood 40 ps after the mean target, and the
# next ancestor up, the regs tree's root buffer at (198, 74) um, lay beyond
# reach. The routed top then missed setup, hold and port skew at the vis_
# pin registers. Leaves on one parent net with no ancestor within reach get
# a branch of their own: one clock buffer, halfway from the leaves' centre
# towards the ancestor's driver but within reach of the leaves, drives them,
# and its input climbs the tree, a net at a time, until the registers come
# at or before the target; clock buffers at each leaf then bring them to it.
proc grd_vis_leaf_branch {parent_net leaf_names leaves offset reach} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cx 0.0
  set cy 0.0
  set load_pins {}
  set registers {}
  foreach leaf_name $leaf_names {
    lassign [[$block findInst $leaf_name] getLocation] x y
    set cx [expr {$cx + $x / double($dbu)}]
    set cy [expr {$cy + $y / double($dbu)}]
    lappend load_pins [get_pins "$leaf_name/A"]
    lappend registers {*}[dict get $leaves $leaf_name]
  }
  set cx [expr {$cx / [llength $leaf_names]}]
  set cy [expr {$cy / [llength $leaf_names]}]
  # The nets above the parent net, buffers only, with their drivers
  set ancestors {}
  set net $parent_net
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    set above [$net getFirstOutput]
    if {$above eq "NULL"} break
    lappend ancestors [list $net [$above getInst]]
  }
  if {[llength $ancestors] == 0} {
    puts "GRD: vis branch for [join $leaf_names {, }]: no buffer above [$parent_net getName], left"
    return 0
  }
  # Halfway to the first ancestor's driver, within reach of the leaves
  lassign [[lindex $ancestors 0 1] getLocation] ax ay
  set ax [expr {$ax / double($dbu)}]
  set ay [expr {$ay / double($dbu)}]
  set distance [expr {hypot($ax - $cx, $ay - $cy)}]
  set share [expr {$distance > 0.0 ? min(0.5, $reach / $distance) : 0.0}]
  set bx [expr {$cx + $share * ($ax - $cx)}]
  set by [expr {$cy + $share * ($ay - $cy)}]
  lassign [grd_vis_leaf_outside $bx $by] bx by
  set master_name [[[$block findInst [lindex $leaf_names 0]] getMaster] getName]
  if {![info exists ::grd_vis_branches]} {
    set ::grd_vis_branches 0
  }
  set name "grd_vis_branch_[incr ::grd_vis_branches]"
  insert_buffer -buffer_cell $master_name -load_pins $load_pins \
    -location [list $bx $by] -buffer_name $name -net_name "${name}_net"
  # The names as inserted (the tool may add a number to them)
  set branch_net [[[$block findInst [lindex $leaf_names 0]] findITerm A] getNet]
  set branch [[$branch_net getFirstOutput] getInst]
  if {$branch_net eq $parent_net || ![string match ${name}* [$branch getName]]} {
    error "GRD: vis branch $name was not inserted"
  }
  set name [$branch getName]
  $branch_net setSigType CLOCK
  if {[$parent_net getNonDefaultRule] ne "NULL"} {
    $branch_net setNonDefaultRule [$parent_net getNonDefaultRule]
  }
  set mean   [grd_skew::register_mean]
  set target [expr {$mean - $offset}]
  set input  [$branch findITerm A]
  set taken  ""
  foreach ancestor $ancestors {
    lassign $ancestor net driver
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set late -1e9
    foreach pin $registers {
      set late [expr {max($late, [grd_skew::arrival $pin])}]
    }
    set taken [$net getName]
    puts [format "GRD: vis branch %s on %s (driver %s): registers at %.1f ps, target %.1f ps" \
      $name $taken [$driver getName] $late $target]
    if {$late <= $target} break
  }
  # Each leaf to the target, in steps of an LVT BUFx12f beside the leaf's
  # input (18 ps at the tree's estimate in run 25's base top, the finest of
  # the buffers tried; the skew step's RVT buffer takes 35 ps), while the
  # leaf is early by more than half a step
  set built 0
  set step_cell BUFx12f_ASAP7_75t_L
  foreach leaf_name $leaf_names {
    set pin_term [[$block findInst $leaf_name] findITerm A]
    lassign [$pin_term getAvgXY] found px py
    set location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
    set steps 0
    while {$steps < 6} {
      set now -1e9
      foreach pin [dict get $leaves $leaf_name] {
        set now [expr {max($now, [grd_skew::arrival $pin])}]
      }
      if {$target - $now < 9.0} break
      incr steps
      insert_buffer -buffer_cell $step_cell -load_pins [get_pins "$leaf_name/A"] \
        -location $location -buffer_name "${name}_step" -net_name "${name}_step_net"
      [$pin_term getNet] setSigType CLOCK
      estimate_parasitics -placement
    }
    incr built $steps
  }
  estimate_parasitics -placement
  set late -1e9
  foreach pin $registers {
    set late [expr {max($late, [grd_skew::arrival $pin])}]
  }
  puts [format "GRD: vis branch %s at (%.1f, %.1f) um fed from %s drives %s: registers now up to %.1f ps against the mean %.1f ps (%d delay buffers)" \
    $name $bx $by $taken [join $leaf_names {, }] $late [grd_skew::register_mean] $built]
  return [llength $leaf_names]
}

# A point inside a hard block goes to the block's nearest edge, where the
# legaliser puts a buffer
proc grd_vis_leaf_outside {x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set best [list [expr {$x - $x0}] $x0 $y]
    foreach candidate [list [list [expr {$x1 - $x}] $x1 $y] \
                            [list [expr {$y - $y0}] $x $y0] \
                            [list [expr {$y1 - $y}] $x $y1]] {
      if {[lindex $candidate 0] < [lindex $best 0]} {
        set best $candidate
      }
    }
    return [lrange $best 1 2]
  }
  return [list $x $y]
}
