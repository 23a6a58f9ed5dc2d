# ============================================================================
# clock.tcl : the kernel's tree trimmed to its mean, then the common repair
# ============================================================================

# The tree builder put the kernel's free registers (its port registers on
# the ungated clock: bin_q, table_*_q, start_q and others) behind a chain of
# 14 delay buffers (delaybuf_7 to delaybuf_20), balanced against the gated
# branch with too much delay: after the first pass they stood 56 ps after
# the mean of all registers at the slow corner in sign-off, against 47.2 ps
# allowed for port registers. The placement's estimate does not show it (it
# read 1 to 28 ps there, by the parasitics used), so the trim is counted in
# buffers from the sign-off figure: each buffer of the chain takes 25 ps, and
# two of them come out of the chain that feeds the ungated registers. The
# placement and the tree ahead of this step are those of the first pass, so
# the chain is the same one.
#
# With the stronger whole-block gate and the BUFx12f/BUFx8 tree (tree.tcl,
# run 22) the chain on the ungated clock is one of BUFx12f delay buffers, and
# its end stood 19.9 ps after the mean at the tree's estimate (base; 14.3 ps
# narrowed), against 1 to 28 ps for the old chain, so the same two buffers
# come out.

namespace eval grd_trim {
  variable trim_count 2
  variable removed   0
}

# Arrivals only need the tree's clocks propagated; the SDC with its port
# budgets is read once, by the common repair below.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc grd_trim::is_delay {inst} {
  return [string match delaybuf_* [$inst getName]]
}

proc grd_trim::output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

proc grd_trim::input_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return $term
    }
  }
  return NULL
}

# Register clock pins below a net, through the tree's buffers and gates.
proc grd_trim::registers {net} {
  set pins {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name] || [string match INV* $name] || [string match ICG* $name]} {
        lappend nets [output_net $inst]
        continue
      }
      if {[[$inst getMaster] isBlock]} continue
      set pin [get_pins -quiet "[$inst getName]/[[$term getMTerm] getName]"]
      if {[llength $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc grd_trim::mean {pins} {
  if {[llength $pins] == 0} {
    error "GRD: no register clock pins to average"
  }
  set sum 0.0
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
      error "GRD: no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Takes a single-load buffer out: its loads join its input net.
proc grd_trim::remove {inst} {
  variable removed
  set name [$inst getName]
  if {$name eq "" || [llength [get_cells -quiet $name]] != 1} {
    error "GRD: no single buffer named '$name' to take out"
  }
  remove_buffers $name
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "GRD: $name was not taken out"
  }
  incr removed
}

# True when a clock gate lies between the net and any register below it.
proc grd_trim::gated {net} {
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set name [[$inst getMaster] getName]
      if {[string match ICG* $name]} {
        return 1
      }
      if {[string match BUF* $name] || [string match INV* $name]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return 0
}

# True when a clock gate lies between the clock's root and the instance.
proc grd_trim::behind_gate {inst} {
  while {$inst ne "NULL"} {
    set net [[input_term $inst] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc grd_trim::run {} {
  variable trim_count
  set block [ord::get_db_block]
  set regs  {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend regs $pin
  }
  # Chain ends: delay buffers whose output drives no other delay buffer; the
  # one to trim feeds no clock gate.
  set free {}
  foreach inst [$block getInsts] {
    if {![is_delay $inst]} continue
    set next_delay 0
    foreach term [[output_net $inst] getITerms] {
      if {![$term isOutputSignal] && [is_delay [$term getInst]]} {
        set next_delay 1
      }
    }
    if {$next_delay} continue
    set below [registers [output_net $inst]]
    puts [format "GRD: trim chain end %-18s %5d registers, %s, %.1f ps from the estimated mean" \
      [$inst getName] [llength $below] [expr {[gated [output_net $inst]] || [behind_gate $inst] ? "gated" : "ungated"}] \
      [expr {[llength $below] ? [mean $below] - [mean $regs] : 0.0}]]
    if {![gated [output_net $inst]] && ![behind_gate $inst] && [llength $below]} {
      lappend free [$inst getName]
    }
  }
  if {[llength $free] != 1} {
    error "GRD: trim expects one chain of delay buffers on the ungated clock, found [llength $free]: $free"
  }
  set inst [$block findInst [lindex $free 0]]
  for {set count 0} {$count < $trim_count} {incr count} {
    if {$inst eq "NULL" || ![is_delay $inst]} {
      error "GRD: the chain has fewer than $trim_count delay buffers"
    }
    set in_net [[input_term $inst] getNet]
    if {[llength [$in_net getITerms]] != 2} {
      error "GRD: [$inst getName] shares its input net"
    }
    set driver [$in_net getFirstOutput]
    set above  [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    remove $inst
    set inst $above
  }
  estimate_parasitics -placement
  puts "GRD: trim took out $grd_trim::removed delay buffers"
}

grd_trim::run

source [file join [file dirname [file normalize [info script]]] .. lib post_cts.tcl]
