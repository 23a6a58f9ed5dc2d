# ============================================================================
# slew_eco.tcl : stronger drivers for signal pins over the slew limit, on the
#                routed top
# ============================================================================
# usage: SLEW_ECO_STEP=propose|check SLEW_ECO_LIBS=list (slow corner)
#        SLEW_ECO_ODB=in.odb SLEW_ECO_SPEF=routed.spef SLEW_ECO_SDC="files"
#        SLEW_ECO_LIMIT=ps SLEW_ECO_OUTPUT=out.odb SLEW_ECO_RESIZED=list (propose)
#        openroad -exit -no_init -no_splash slew_eco.tcl
#
# Run 26's routed narrowed top read 340.1 ps at SS on
# u_drain.tile_tdata[93]$_DFF_P_/D, against sign-off's 320 ps: a 124 um wire
# from place4384 (BUFx3) that the global route's slew step, judging the
# route's estimate, had not taken.
#
# propose: times the routed database at SS in func with its extraction as
#   the ECO reads it (the slow corner's libraries, the func SDC, propagated
#   clocks). Each signal net with an input pin over SLEW_ECO_LIMIT ps gets
#   its driver changed to the smallest master of the same function, pins and
#   threshold flavour that brings every load of the net within the limit,
#   tried in order of area on the same parasitics, or to the largest one if
#   none does. A net driven by a port or by a hard block is left and named.
#   The database goes to SLEW_ECO_OUTPUT and the changed instances, one
#   'instance<TAB>master' a line, to SLEW_ECO_RESIZED (empty when no pin is
#   over the limit). The stage then legalises them and routes their nets
#   again (hold_eco.tcl, step insert, with no delay cell).
# check: counts the pins over SLEW_ECO_LIMIT on a database and its own
#   extraction.
# Each step ends with 'SLEW ECO PASS' or 'SLEW ECO FAIL'; a step that cannot
# run stops with 'SLEW ECO FAIL' and a non-zero exit.

proc fail {message} {
  puts "SLEW ECO FAIL $message"
  exit 1
}

proc need {args} {
  foreach name $args {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
}

need SLEW_ECO_STEP SLEW_ECO_LIBS SLEW_ECO_ODB SLEW_ECO_SPEF SLEW_ECO_SDC SLEW_ECO_LIMIT
set step $::env(SLEW_ECO_STEP)
if {$step ni {propose check}} {
  fail "unknown step $step"
}
if {$step eq "propose"} {
  need SLEW_ECO_OUTPUT SLEW_ECO_RESIZED
}
foreach file [list $::env(SLEW_ECO_LIBS) $::env(SLEW_ECO_ODB) $::env(SLEW_ECO_SPEF)] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
set limit $::env(SLEW_ECO_LIMIT)
if {![string is double -strict $limit] || $limit <= 0} {
  fail "SLEW_ECO_LIMIT $limit is not a slew in ps"
}

suppress_message STA 1212
set stream [open $::env(SLEW_ECO_LIBS)]
foreach library [split [string trim [read $stream]] "\n"] {
  if {[catch { read_liberty $library } message]} {
    fail "cannot read $library: $message"
  }
}
close $stream
if {[catch { read_db $::env(SLEW_ECO_ODB) } message]} {
  fail "cannot read $::env(SLEW_ECO_ODB): $message"
}
set block [ord::get_db_block]

proc read_parasitics {} {
  set file $::env(SLEW_ECO_SPEF)
  set divider /
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $stream
  sta::set_path_divider $divider
  if {[catch { read_spef $file } message]} {
    fail "cannot read $file: $message"
  }
  sta::set_path_divider /
}

# Constraints as sign-off reads them (the same order as the clock ECO's)
read_parasitics
set ::SIGNOFF_MODE   func
set ::SIGNOFF_CORNER SS
set ::SIGNOFF_ROLE   slow
set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE)   slow
set ::clock_tree_built 1
foreach file [split $::env(SLEW_ECO_SDC)] {
  if {[catch { uplevel #0 [list source $file] } message]} {
    fail "cannot read $file: $message"
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_parasitics

# Signal nets with an input pin over the limit: net name -> worst slew (ps)
proc over_limit {limit} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew eq ""} {
        fail "no slew at [$inst getName]/[[$iterm getMTerm] getName]"
      }
      if {$slew > $limit && (![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] < $slew)} {
        dict set nets [$net getName] $slew
      }
    }
  }
  return $nets
}

# Worst slew (ps) over the input pins of one net
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Threshold flavour of a master name (_L, _R, _SL)
proc flavour {name} {
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> suffix]} {
    return ""
  }
  return $suffix
}

set nets [over_limit $limit]
set worst_before 0.0
dict for {name slew} $nets {
  set worst_before [expr {max($worst_before, $slew)}]
}

if {$step eq "check"} {
  if {[dict size $nets]} {
    dict for {name slew} $nets {
      puts [format "SLEW ECO over %.0f ps: %.1f ps on %s" $limit $slew $name]
    }
    puts [format "SLEW ECO FAIL %d nets over %.0f ps, worst %.1f ps" [dict size $nets] $limit $worst_before]
  } else {
    puts [format "SLEW ECO PASS no signal pin over %.0f ps" $limit]
  }
  exit 0
}

# propose
set resized {}
set left 0
dict for {name slew} $nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    puts [format "SLEW ECO %.1f ps on %s: driven by a port or a block, left" $slew $name]
    incr left
    continue
  }
  set inst [$driver getInst]
  set name_inst [$inst getName]
  set master [[$inst getMaster] getName]
  # Masters of the same function (the name up to its drive, as BUF in
  # BUFx3), the same pins and the same threshold flavour, with more area, in
  # order of area; the flow's excluded masters (x1p, xp) are not taken.
  if {![regexp {^([A-Z0-9]+?)x[0-9]} $master -> function]} {
    puts [format "SLEW ECO %.1f ps on %s: %s (%s) names no drive, left" $slew $name $name_inst $master]
    incr left
    continue
  }
  set own [[ord::get_db] findMaster $master]
  set pins [lsort [lmap term [$own getMTerms] {$term getName}]]
  set area [expr {double([$own getWidth]) * [$own getHeight]}]
  set candidates {}
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      set other_name [$other getName]
      if {![regexp "^${function}x\\d" $other_name] || [flavour $other_name] ne [flavour $master]} continue
      if {[string match *xp* $other_name] || [string match *x1p* $other_name]} continue
      if {[lsort [lmap term [$other getMTerms] {$term getName}]] ne $pins} continue
      if {[get_lib_cells -quiet */$other_name] eq ""} continue
      set other_area [expr {double([$other getWidth]) * [$other getHeight]}]
      if {$other_area > $area} {
        lappend candidates [list $other_area $other_name]
      }
    }
  }
  if {![llength $candidates]} {
    puts [format "SLEW ECO %.1f ps on %s: %s (%s) has no stronger master of its function, left" $slew $name $name_inst $master]
    incr left
    continue
  }
  set chosen ""
  set reached $slew
  foreach candidate [lsort -real -index 0 $candidates] {
    set target [lindex $candidate 1]
    replace_cell $name_inst $target
    set reached [net_slew $net]
    set chosen $target
    if {$reached <= $limit} break
  }
  lappend resized [list $name_inst $chosen]
  puts [format "SLEW ECO %.1f ps on %s: %s from %s to %s, %.1f ps" $slew $name $name_inst $master $chosen $reached]
}

set stream [open $::env(SLEW_ECO_RESIZED) w]
foreach entry $resized {
  puts $stream [join $entry "\t"]
}
close $stream
write_db $::env(SLEW_ECO_OUTPUT)

set after [over_limit $limit]
set worst_after 0.0
dict for {name slew} $after {
  set worst_after [expr {max($worst_after, $slew)}]
}
puts [format "SLEW ECO %d nets over %.0f ps (worst %.1f ps), %d drivers changed, %d left; on the same parasitics %d nets over (worst %.1f ps)" \
  [dict size $nets] $limit $worst_before [llength $resized] $left [dict size $after] $worst_after]
puts "SLEW ECO PASS proposed"
exit 0
