# =============================================================================
# handoff.tcl : abstract, timing model and constraints of one level
# =============================================================================

proc fail {message} {
  puts "HANDOFF FAIL $message"
  exit 1
}

proc require {args} {
  foreach name $args {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      fail "$name is not set"
    }
  }
}

proc readable {path what} {
  if {![file readable $path]} {
    fail "missing $what $path"
  }
}

proc read_libraries {list_file corner} {
  readable $list_file "library list"
  set stream [open $list_file]
  set libraries [split [string trim [read $stream]]]
  close $stream
  if {![llength $libraries]} {
    fail "empty library list $list_file"
  }
  foreach library $libraries {
    readable $library library
    if {[catch { read_liberty -corner $corner $library } message]} {
      fail "cannot read $library: $message"
    }
  }
}

proc read_database {} {
  readable $::env(HANDOFF_ODB) database
  if {[catch { read_db $::env(HANDOFF_ODB) } message]} {
    fail "cannot read $::env(HANDOFF_ODB): $message"
  }
}

# A SPEF that names other nets reads without an error and annotates
# nothing, so more than 1% of drivers without parasitics stops the run.
proc read_parasitics {} {
  readable $::env(HANDOFF_SPEF) parasitics
  if {[catch { read_spef $::env(HANDOFF_SPEF) } message]} {
    fail "cannot read $::env(HANDOFF_SPEF): $message"
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "unparsed parasitic annotation report: $annotation"
  }
  set leaf_count [sta::network_leaf_instance_count]
  if {$unannotated > 0.01 * $leaf_count} {
    fail "$unannotated drivers without parasitics among $leaf_count instances"
  }
}

proc written {path} {
  if {![file exists $path] || [file size $path] == 0} {
    fail "nothing written to $path"
  }
}

require HANDOFF_STEP HANDOFF_ODB HANDOFF_OUT
set output $::env(HANDOFF_OUT)
file delete -force $output

set step $::env(HANDOFF_STEP)

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
if {$step eq "lef"} {
  read_database
  write_abstract_lef -bloat_occupied_layers $output
  written $output

# -----------------------------------------------------------------------------
# Timing model of one corner
# -----------------------------------------------------------------------------
# One session a corner: with two corners loaded, the fast model took the slow
# clock-to-output. Source latency stays out, because the model would add it to
# every arc.
} elseif {$step eq "liberty"} {
  require HANDOFF_CORNER HANDOFF_LIBS HANDOFF_SDC HANDOFF_SPEF
  set corner $::env(HANDOFF_CORNER)
  define_corners $corner
  read_libraries $::env(HANDOFF_LIBS) $corner
  read_database
  readable $::env(HANDOFF_SDC) constraints
  if {[catch { read_sdc $::env(HANDOFF_SDC) } message]} {
    fail "cannot read $::env(HANDOFF_SDC): $message"
  }
  read_parasitics
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner $output
  written $output

# -----------------------------------------------------------------------------
# Constraints of one mode
# -----------------------------------------------------------------------------
# The committed constraints are read as sign-off reads them, with the built
# tree and every corner loaded, so that each port delay's reference pin is the
# register nearest the mean clock arrival at all corners. The written file no
# longer needs the sign-off kit's procedures.
} elseif {$step eq "sdc"} {
  require HANDOFF_MODE HANDOFF_CORNERS HANDOFF_SDCS HANDOFF_SPEF HANDOFF_LEVEL HANDOFF_ROOT
  if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ne $::env(HANDOFF_MODE)} {
    fail "SIGNOFF_MODE must be $::env(HANDOFF_MODE)"
  }
  set corners $::env(HANDOFF_CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    require HANDOFF_LIBS_$corner
    read_libraries [set ::env(HANDOFF_LIBS_$corner)] $corner
  }
  read_database
  read_parasitics
  set ::clock_tree_built 1
  set shown {}
  foreach sdc $::env(HANDOFF_SDCS) {
    readable $sdc constraints
    if {[catch { read_sdc $sdc } message]} {
      fail "cannot read $sdc: $message"
    }
    lappend shown [string map [list $::env(HANDOFF_ROOT)/ {}] $sdc]
  }
  set_propagated_clock [all_clocks]

  set body $output.body
  write_sdc -no_timestamp -digits 3 $body
  written $body
  set stream [open $output w]
  puts $stream "# $::env(HANDOFF_LEVEL), mode $::env(HANDOFF_MODE)"
  puts $stream "# Written by flow/lib/handoff.tcl through OpenSTA from [join $shown {, }],"
  puts $stream "# on the clock tree of [file tail $::env(HANDOFF_ODB)] at corners [join $corners {, }]."
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      regexp {^([^,]+),(.*)$} $key -> clock pin
      puts $stream "# Port delays of $clock count from $pin, the register nearest its mean arrival."
    }
  }
  set source [open $body]
  puts -nonewline $stream [read $source]
  close $source
  close $stream
  file delete $body

} else {
  fail "unknown step $step"
}

puts "HANDOFF DONE $step $output"
exit 0
