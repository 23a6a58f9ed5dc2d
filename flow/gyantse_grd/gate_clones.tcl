# ============================================================================
# gate_clones.tcl : output-slice clock gate cloned per register stretch
# ============================================================================

# The output slice's 266 registers spread over about 120 um of the centre
# channel. With one gate, the tree below it took about 320 ps, so the gate's
# clock came that much before its registers' and the enable from tile_tready
# missed setup by 130 to 190 ps at the slow corner. One gate per stretch of
# registers keeps each gate's own tree short, and the tree builder then
# balances the gates like other sinks.
set gate_name     {u_drain.u_out_gate.u_icg}
set stretch_goal  6.0

# The fourth pass, with stretches of 25 um and ICGx1 gates, still missed
# setup by 63.6 ps from tile_tready into the gates' ENA: each gate's subtree
# put its clock pin about 100 ps ahead of its registers. Each gate now drives
# its registers with no tree between (clock.tcl). In the east strip the
# registers stand about four deep, so a 6 um stretch gives a gate about 24.
set gate_master   ICGx4_ASAP7_75t_L

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set gate  [$block findInst $gate_name]
if {$gate eq "NULL"} {
  error "GRD: clock gate $gate_name not found"
}

# Every clock gate of the top takes the strong LVT gate. In the kernel's
# tree an ICGx1 that drove three BUFx24 inputs took 80 ps.
set master [[ord::get_db] findMaster $gate_master]
if {$master eq "NULL"} {
  error "GRD: no master $gate_master"
}
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $master} {
    if {![$inst swapMaster $master]} {
      error "GRD: [$inst getName] could not take $gate_master"
    }
    incr swapped
  }
}
puts "GRD: $swapped clock gates now $gate_master"

# Pins of the gate by direction
set gated_net ""
set inputs    {}
foreach term [$gate getITerms] {
  set type [[$term getMTerm] getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue
  if {[$term isOutputSignal]} {
    set gated_net [$term getNet]
  } else {
    lappend inputs [list [[$term getMTerm] getName] [$term getNet]]
  }
}
if {$gated_net eq "" || $gated_net eq "NULL"} {
  error "GRD: $gate_name drives no net"
}

# Registers along the longer side of their spread
set sinks {}
foreach term [$gated_net getITerms] {
  if {[$term isOutputSignal]} continue
  set box [[$term getInst] getBBox]
  lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $term]
}
set xs [lmap sink $sinks {lindex $sink 0}]
set ys [lmap sink $sinks {lindex $sink 1}]
set span_x [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
set span_y [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
set axis   [expr {$span_x >= $span_y ? 0 : 1}]
set sinks  [lsort -integer -index $axis $sinks]
set parts  [expr {max(1, int(ceil(max($span_x, $span_y) / $stretch_goal)))}]
set size   [expr {int(ceil([llength $sinks] / double($parts)))}]
puts [format "GRD: %s drives %d registers over %.1f x %.1f um, cloned into %d" \
  $gate_name [llength $sinks] $span_x $span_y $parts]

# One gate per stretch; the first stretch keeps the original gate
proc grd_stretch_center {group} {
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    set sum_x [expr {$sum_x + [lindex $sink 0]}]
    set sum_y [expr {$sum_y + [lindex $sink 1]}]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

for {set part 0} {$part < $parts} {incr part} {
  set group [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
  if {[llength $group] == 0} continue
  lassign [grd_stretch_center $group] center_x center_y
  if {$part == 0} {
    $gate setLocation $center_x $center_y
    continue
  }
  set clone   [odb::dbInst_create $block [$gate getMaster] "${gate_name}_clone$part"]
  set new_net [odb::dbNet_create $block "[$gated_net getName]_clone$part"]
  $new_net setSigType CLOCK
  foreach term [$clone getITerms] {
    set mterm [$term getMTerm]
    set type  [$mterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    if {[$term isOutputSignal]} {
      $term connect $new_net
      continue
    }
    foreach input $inputs {
      if {[lindex $input 0] eq [$mterm getName]} {
        $term connect [lindex $input 1]
      }
    }
  }
  foreach sink $group {
    set term [lindex $sink 2]
    $term disconnect
    $term connect $new_net
  }
  $clone setLocation $center_x $center_y
  $clone setPlacementStatus PLACED
}
global_connect

set result [catch { detailed_placement } message]
if {$result != 0} {
  error "GRD: legalising the gate clones failed: $message"
}

# ----------------------------------------------------------------------------
# One trunk for the top's own sinks
# ----------------------------------------------------------------------------
# The tree builder balances the partitions' clock pins (with the insertion
# of their own trees) against the top's sinks, and put a separate delay chain
# of 20 to 25 buffers ahead of the register tree, of the output slice's gates
# and of the FIFO entries' gates. Paths between top registers, and the port
# paths counted from a register near the mean, then share only the clock pin:
# 5% derate on both sides of about 830 ps of tree. A buffer ahead of every
# top sink makes the balancing delay one chain that all of them share.
set clk_net [$block findNet clk]
if {$clk_net eq "NULL"} {
  error "GRD: no clk net"
}
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set trunk     [odb::dbInst_create $block $trunk_master grd_top_trunk]
set trunk_net [odb::dbNet_create $block grd_top_clk]
$trunk_net setSigType CLOCK
set moved 0
foreach term [$clk_net getITerms] {
  if {![$term isInputSignal]} continue
  set master [[$term getInst] getMaster]
  if {[$master isBlock] && [$master getName] in {grd_lane grd_kernel}} continue
  $term disconnect
  $term connect $trunk_net
  incr moved
}
foreach term [$trunk getITerms] {
  set type [[$term getMTerm] getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue
  if {[$term isOutputSignal]} {
    $term connect $trunk_net
  } else {
    $term connect $clk_net
  }
}
# At the centre of the top region, under the kernel's column, which holds
# most of the top's sinks
set kernel_box ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "grd_kernel"} {
    set kernel_box [$inst getBBox]
  }
}
if {$kernel_box eq ""} {
  error "GRD: no kernel instance for the trunk's place"
}
$trunk setLocation [expr {([$kernel_box xMin] + [$kernel_box xMax]) / 2}] [expr {[$kernel_box yMin] / 2}]
$trunk setPlacementStatus PLACED
global_connect
set result [catch { detailed_placement } message]
if {$result != 0} {
  error "GRD: legalising the trunk buffer failed: $message"
}
puts "GRD: $moved top clock sinks moved behind grd_top_trunk"
