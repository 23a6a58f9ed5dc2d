# ============================================================================
# eco_reroute.tcl : a second detailed route of the top's ECO database, when
#                   the ECO's incremental route left violations
# ============================================================================
# Run 24's narrowed top: the routed ECO put 16 delay cells beside FIFO-entry
# and drain registers south of the kernel; its detailed route (after one
# DRT-1231 retry) ended with 7 violations, five M2 shorts between a new
# delay cell's net and a neighbour's, two M3 spacing markers to the rails,
# which 64 iterations did not clear. Each net that a violation names, the
# supplies aside, loses its wires here, with every signal net of the cells
# on those nets within reach um of a marker, and the router runs again.
#
# ECO_ODB       the ECO's routed database (inserted.odb)
# ECO_DRC       the router's violation report of that route
# ECO_OUTPUT    database out
# ECO_REPORT    the new route's violation report
# ECO_SIGNAL_LAYERS, ECO_CLOCK_LAYERS, ECO_THREADS
foreach name {ECO_ODB ECO_DRC ECO_OUTPUT ECO_REPORT ECO_SIGNAL_LAYERS ECO_CLOCK_LAYERS ECO_THREADS} {
  if {![info exists ::env($name)]} {
    puts "ECO REROUTE FAIL: $name not set"
    exit 1
  }
}
set reach 3.0
set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -clock $::env(ECO_CLOCK_LAYERS)
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS)

# The markers: each 'srcs:' line names nets, each 'bbox' line a box
set stream [open $::env(ECO_DRC)]
set text [read $stream]
close $stream
set nets {}
set boxes {}
set markers 0
foreach line [split $text "\n"] {
  if {[regexp {^violation type:} $line]} {
    incr markers
  } elseif {[regexp {srcs:(.*)$} $line -> sources]} {
    foreach token [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $token -> name] && $name ni {VDD VSS}} {
        lappend nets $name
      }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend boxes [list $x0 $y0 $x1 $y1]
  } elseif {[string trim $line] ne "" && ![regexp {^\s*(srcs|bbox)} $line]} {
    puts "ECO REROUTE FAIL: unparsed line in $::env(ECO_DRC): $line"
    exit 1
  }
}
if {$markers == 0 || [llength $boxes] != $markers} {
  puts "ECO REROUTE FAIL: $markers markers and [llength $boxes] boxes read from $::env(ECO_DRC)"
  exit 1
}
# Cells within reach of a marker: all their signal nets go too
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set lx [expr {round(($x0 - $reach) * $dbu)}]
  set ly [expr {round(($y0 - $reach) * $dbu)}]
  set hx [expr {round(($x1 + $reach) * $dbu)}]
  set hy [expr {round(($y1 + $reach) * $dbu)}]
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    if {[$b xMax] < $lx || [$b xMin] > $hx || [$b yMax] < $ly || [$b yMin] > $hy} continue
    if {[[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets [$net getName]
      }
    }
  }
}
set cleared 0
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "ECO REROUTE FAIL: no net $name"
    exit 1
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO REROUTE: $markers markers, wires of $cleared nets taken off"
if {[catch { detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_REPORT) } message]} {
  puts "ECO REROUTE FAIL: detailed_route: $message"
  exit 1
}
set left 0
set stream [open $::env(ECO_REPORT)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^violation type:} $line]} { incr left }
}
close $stream
if {$left} {
  puts "ECO REROUTE FAIL: $left violations left"
  exit 1
}
write_db $::env(ECO_OUTPUT)
puts "ECO REROUTE PASS: 0 violations"
exit 0
