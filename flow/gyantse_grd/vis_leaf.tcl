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
      puts [format "GRD: vis leaf %s %.1f ps after the mean target, no ancestor within %.0f um" $leaf_name $excess $reach]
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
  return $moved
}
