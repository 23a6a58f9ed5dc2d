# =============================================================================
# base_netlist.tcl : stitched base netlist for a derived revision
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach name {BASE_GLOBAL_PLACE_ODB BASE_PLACE_ODB BASE_NETLIST SCAN_DOMAINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 961 "base netlist: $name is not set"
  }
}
foreach name {BASE_GLOBAL_PLACE_ODB BASE_PLACE_ODB} {
  if {![file readable $::env($name)]} {
    utl::error FLW 962 "base netlist: $::env($name) is missing"
  }
}

# -----------------------------------------------------------------------------
# Scan source of a pin
# -----------------------------------------------------------------------------
# Walks back through buffers and inverters to the cell pin or port that
# drives the pin, so that the repair's buffers do not count.
proc scan_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName] $inverted"
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return "tie $master"
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB[0-9])} $master]} {
      return "[$inst getName]/[[$driver getMTerm] getName] $inverted"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "too deep"
}

# Scan flop name to the source of its scan input
proc scan_sources {block} {
  set sources [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set sources [$inst getName] [scan_source [$inst findITerm SI]]
    }
  }
  return $sources
}

# -----------------------------------------------------------------------------
# Base chains on the base placement
# -----------------------------------------------------------------------------
# The base stitches in its resize step, on its global placement. The same
# hook on the same database gives the same chains, and the base's placed
# database must agree with them flop by flop.
read_db $::env(BASE_GLOBAL_PLACE_ODB)
source [file join [file dirname [info script]] stitch_hook.tcl]

write_verilog -remove_cells [find_physical_only_masters] $::env(BASE_NETLIST)
set stitched [scan_sources [ord::get_db_block]]

set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(BASE_PLACE_ODB)
set placed [scan_sources [[$placed_db getChip] getBlock]]

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
set differences 0
dict for {name source} $stitched {
  if {![dict exists $placed $name]} {
    utl::warn FLW 963 "base netlist: $name is not a scan flop of the base placement"
    incr differences
  } elseif {[dict get $placed $name] ne $source} {
    utl::warn FLW 963 "base netlist: $name scans from '$source', the base placement from '[dict get $placed $name]'"
    incr differences
  }
}
dict for {name source} $placed {
  if {![dict exists $stitched $name]} {
    utl::warn FLW 963 "base netlist: base scan flop $name is missing"
    incr differences
  }
}
if {$differences || [dict size $stitched] == 0} {
  file delete $::env(BASE_NETLIST)
  utl::error FLW 964 "base netlist: $differences of [dict size $stitched] scan flops differ from $::env(BASE_PLACE_ODB)"
}
utl::info FLW 965 "base netlist: [dict size $stitched] scan flops in the base's order, written to $::env(BASE_NETLIST)"
