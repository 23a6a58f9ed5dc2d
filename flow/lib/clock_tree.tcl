# =============================================================================
# clock_tree.tcl : macro clock pins moved onto the register tree
# =============================================================================

# The tree builder gives macros a tree of their own, clocked well ahead of
# the registers that talk to them. Their clock pins leave the net before the
# tree is built and join the nearest register leaf of the same branch after.

# -----------------------------------------------------------------------------
# Clock pins of macros
# -----------------------------------------------------------------------------
proc macro_clock_pins {masters} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set master  [[$inst getMaster] getName]
    set matched 0
    foreach pattern $masters {
      if {[string match $pattern $master]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# -----------------------------------------------------------------------------
# Before the tree
# -----------------------------------------------------------------------------
proc detach_macro_clocks {masters} {
  set ::macro_clock_nets {}
  foreach iterm [macro_clock_pins $masters] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict set ::macro_clock_nets $key [$net getName]
    $iterm disconnect
  }
  utl::info FLW 961 "clock: [dict size $::macro_clock_nets] macro clock pins detached"
}

# -----------------------------------------------------------------------------
# Leaf nets of a branch
# -----------------------------------------------------------------------------
# Walks down through tree buffers and inverters only, so that a leaf behind
# another clock gate is never chosen.
proc clock_leaf_nets {root} {
  set leaves {}
  set queue  [list $root]
  set seen   [dict create]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        incr registers
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# After the tree
# -----------------------------------------------------------------------------
# Each macro clock pin gets a buffer of its own, a copy of the nearest
# register leaf's driver and fed from the same net, so that the macro sees
# the registers' latency. Hung on the leaf itself, the pin's 25 fF load made
# the macro 200 ps later than its registers.
proc attach_macro_clocks {{style sibling}} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db] getDbuPerMicron]
  set moved 0
  set kept  0
  set index 0
  dict for {key net_name} $::macro_clock_nets {
    set inst_name [file dirname $key]
    set pin_name  [file tail $key]
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set root  [$block findNet $net_name]
    if {$root eq "NULL"} {
      utl::error FLW 962 "clock: net $net_name of $key is gone"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }

    set best ""
    set best_distance ""
    foreach leaf [clock_leaf_nets $root] {
      set location [net_driver_location $leaf]
      if {$location eq ""} {
        continue
      }
      lassign $location leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }

    # A macro whose branch has no registers stays on its own net.
    if {$best eq ""} {
      $iterm connect $root
      incr kept
      utl::warn FLW 963 "clock: $key has no register leaf on $net_name and stays on it"
      continue
    }

    # Copy of the leaf driver beside the pin, on the leaf driver's input net
    set driver ""
    foreach candidate [$best getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    set input ""
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set input $candidate
      }
    }
    if {$style eq "leaf" || $driver eq "" || $input eq "" || [[$driver getMaster] getName] ni [clock_buffer_masters]} {
      $iterm connect $best
      incr moved
      continue
    }
    set name   macro_clkbuf_$index
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set net    [odb::dbNet_create $block macro_clk_$index]
    $net setSigType CLOCK
    [$buffer findITerm [[$input getMTerm] getName]] connect [$input getNet]
    foreach output [$buffer getITerms] {
      if {[$output isOutputSignal]} {
        $output connect $net
      }
    }
    $iterm connect $net
    lassign [$driver getLocation] driver_x driver_y
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    incr index
    incr moved
  }
  utl::info FLW 964 "clock: $moved macro clock pins on register branches ($index own buffers), $kept on their own nets"
}

# Buffers the tree builder used
proc clock_buffer_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      lappend masters [[$inst getMaster] getName]
    }
  }
  return [lsort -unique $masters]
}
