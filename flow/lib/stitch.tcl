# =============================================================================
# stitch.tcl : scan chains stitched by placed location
# =============================================================================

# -----------------------------------------------------------------------------
# Clock port behind a clock pin
# -----------------------------------------------------------------------------
# Follows the clock net back through clock gates and buffers to a port. The
# tree is not built yet, so the walk is short.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# -----------------------------------------------------------------------------
# Net of a pin, created when the pin is open
# -----------------------------------------------------------------------------
proc scan_pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A net left without loads loses its tie cells and is removed.
proc scan_drop_if_unloaded {net} {
  if {$net eq "NULL"} {
    return
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# -----------------------------------------------------------------------------
# Buffer between a chain end and its port
# -----------------------------------------------------------------------------
# A port meets no logic directly. The buffer starts at the flop it serves
# and moves with the rest of the design repair. Output is a net or the name
# of a new one; returns the output net.
proc scan_port_buffer {input name output near} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  if {$master eq "NULL"} {
    utl::error FLW 956 "scan: BUFx2_ASAP7_75t_R not loaded"
  }
  set buffer [odb::dbInst_create $block $master $name]
  if {[catch {$output getName}]} {
    set output [odb::dbNet_create $block $output]
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
  return $output
}

# -----------------------------------------------------------------------------
# Serpentine order of a set of flops
# -----------------------------------------------------------------------------
# Bands of the given height, alternating direction, starting at the south
# edge where the scan ports sit.
proc scan_serpentine {insts band} {
  set dbu [[ord::get_db] getDbuPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set result {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend result [lindex $item 2]
  }
  return $result
}

# -----------------------------------------------------------------------------
# Stitch the chains of one clock domain
# -----------------------------------------------------------------------------
# domains: {clock_port {chain_index ...} ...}. Flops matching an excluded
# pattern keep their tied scan input: a chain must not run through the first
# stage of a synchronizer.
proc stitch_scan_chains {domains {excluded {}} {band 4.32}} {
  set block [ord::get_db_block]

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master]} {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $excluded {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      utl::info FLW 951 "scan: $name left out of the chains"
      continue
    }
    set clock [scan_clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
      utl::error FLW 952 "scan: flop $name is clocked from '$clock', a domain without chains"
    }
    dict lappend flops $clock $inst
  }

  set report {}
  dict for {clock chains} $domains {
    if {![dict exists $flops $clock]} {
      utl::error FLW 953 "scan: no scan flop in the $clock domain"
    }
    set insts [dict get $flops $clock]
    set count [llength $chains]

    # Strips of equal flop count across the width
    set by_x {}
    foreach inst $insts {
      lappend by_x [list [lindex [$inst getLocation] 0] $inst]
    }
    set by_x  [lsort -integer -index 0 $by_x]
    set total [llength $by_x]
    for {set strip 0} {$strip < $count} {incr strip} {
      set first [expr {($strip * $total) / $count}]
      set last  [expr {(($strip + 1) * $total) / $count - 1}]
      set members {}
      foreach item [lrange $by_x $first $last] {
        lappend members [lindex $item 1]
      }
      set chain [lindex $chains $strip]
      set order [scan_serpentine $members $band]

      # Scan input to the first flop through a port buffer, each QN to the
      # next SI
      set first    [lindex $order 0]
      set previous [scan_port_buffer [port_net scan_in\[$chain\]] scan_in_buffer_$chain \
        scan_in_${chain}_buffered $first]
      set position 0
      foreach inst $order {
        set si  [$inst findITerm SI]
        set old [$si getNet]
        $si disconnect
        scan_drop_if_unloaded $old
        $si connect $previous
        set previous [scan_pin_net [$inst findITerm QN] scan_chain_${chain}_$position]
        incr position
      }

      # Last QN to the scan output through a port buffer; the tie goes
      set bterm [$block findBTerm scan_out\[$chain\]]
      if {$bterm eq "NULL"} {
        utl::error FLW 954 "scan: port scan_out\[$chain\] not found"
      }
      set old [$bterm getNet]
      $bterm disconnect
      scan_drop_if_unloaded $old
      set output [odb::dbNet_create $block scan_out_${chain}_buffered]
      $bterm connect $output
      scan_port_buffer $previous scan_out_buffer_$chain $output [lindex $order end]

      lappend report $chain $clock [llength $order]
    }
  }

  foreach {chain clock length} $report {
    utl::info FLW 955 [format "scan: chain %2d  %-5s %5d flops" $chain $clock $length]
  }
  return $report
}
