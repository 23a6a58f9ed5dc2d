# =============================================================================
# pdn.tcl : supply grid of a hardened partition
# =============================================================================

# M1/M2 rails, M5 straps, M6 straps published as the block's supply pins; the
# top level joins the M6 pins from M7. Macros have horizontal M4 supply
# stripes, so the M5 straps that cross them take vias down to M4. ORFS runs
# pdngen after this script, so the procedure only defines the grid.
proc build_partition_grid {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect

  set_voltage_domain -name CORE -power VDD -ground VSS

  # Standard cell grid
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 \
    -offset [strap_offset_clear_of_pins 0.12 0.072 5.4]
  add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Macro grid. A small halo keeps the M5 straps in the narrow logic columns
  # between facing macros, whose rails have no other strap to reach.
  define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo {0.5 0.5 0.5 0.5} -default
  add_pdn_connect -grid macros -layers {M4 M5}
}

# -----------------------------------------------------------------------------
# M5 strap offset clear of the macros' pin edges
# -----------------------------------------------------------------------------
# The macros' M4 pins are 24 nm squares on one vertical edge. A strap pair
# over that edge leaves them no access, and detailed routing stops
# (DRT-0255), so the pair goes where it is farthest from every pin edge.
proc strap_offset_clear_of_pins {width spacing pitch} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]

  set residues {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box   [$inst getBBox]
    set sum   0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set sum [expr {$sum + $x}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set edge   [expr {$sum / $count < $middle ? [$box xMin] : [$box xMax]}]
    lappend residues [expr {fmod($edge / double($dbu) - $core_x, $pitch)}]
  }
  if {$residues eq ""} {
    return 0.300
  }

  # Pair from offset - width/2 to offset + width * 1.5 + spacing
  set best_offset   0.300
  set best_distance -1.0
  set span [expr {2 * $width + $spacing}]
  for {set step 0} {$step * 0.012 < $pitch} {incr step} {
    set offset [expr {$step * 0.012}]
    set low    [expr {$offset - $width / 2.0}]
    set high   [expr {$low + $span}]
    set nearest $pitch
    foreach residue $residues {
      foreach copy [list [expr {$residue - $pitch}] $residue [expr {$residue + $pitch}]] {
        if {$copy >= $low && $copy <= $high} {
          set distance 0.0
        } else {
          set distance [expr {min(abs($copy - $low), abs($copy - $high))}]
        }
        set nearest [expr {min($nearest, $distance)}]
      }
    }
    if {$nearest > $best_distance} {
      set best_distance $nearest
      set best_offset   $offset
    }
  }
  utl::info FLW 971 [format "pdn: M5 strap offset %.3f um, %.3f um from the nearest macro pin edge" \
    $best_offset $best_distance]
  return [format %.3f $best_offset]
}
