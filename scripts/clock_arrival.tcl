# ============================================================================
# clock_arrival.tcl : clock arrival by sink class, assembled design
# ============================================================================

proc fail {message} {
  puts "ARRIVAL FAIL $message"
  exit 1
}

foreach name {ARRIVAL_LIBS ARRIVAL_SDC ARRIVAL_TOP_NETLIST ARRIVAL_LANE_NETLIST ARRIVAL_KERNEL_NETLIST
              ARRIVAL_TOP_SPEF ARRIVAL_LANE_SPEF ARRIVAL_KERNEL_SPEF ARRIVAL_TABLE ARRIVAL_FIGURES} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set physical_cells {^(TAPCELL|FILLER|DECAP)\S*_ASAP7_75t_(R|L|SL)$}
set macro_cells    {^fake}
if {[info exists ::env(ARRIVAL_THREADS)]} {
  sta::set_thread_count $::env(ARRIVAL_THREADS)
}
set started [clock seconds]

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------
if {![file readable $::env(ARRIVAL_LIBS)]} {
  fail "missing library list $::env(ARRIVAL_LIBS)"
}
set stream [open $::env(ARRIVAL_LIBS)]
set libraries [split [string trim [read $stream]]]
close $stream
if {![llength $libraries]} {
  fail "empty library list $::env(ARRIVAL_LIBS)"
}
foreach library $libraries {
  if {![file readable $library]} {
    fail "missing library $library"
  }
  if {[catch { read_liberty $library } message]} {
    fail "cannot read $library: $message"
  }
}

foreach name {ARRIVAL_TOP_NETLIST ARRIVAL_LANE_NETLIST ARRIVAL_KERNEL_NETLIST} {
  if {![file readable $::env($name)]} {
    fail "missing netlist $::env($name)"
  }
  if {[catch { read_verilog $::env($name) } message]} {
    fail "cannot read $::env($name): $message"
  }
}
if {[catch { link_design gyantse_grd } message] || [sta::top_instance] eq "NULL"} {
  fail "gyantse_grd does not link"
}

# Fill, tap and decap cells link as empty boxes.
set unlinked [dict create]
foreach inst [sta::network_leaf_instances] {
  set cell [$inst cell]
  if {[$cell liberty_cell] eq "NULL" && ![regexp $physical_cells [$cell name]]} {
    dict incr unlinked [$cell name]
  }
}
if {[dict size $unlinked]} {
  fail "cells without a Liberty view: $unlinked"
}

proc instances_of {module} {
  set names {}
  foreach inst [get_cells -quiet -filter "ref_name==$module" *] {
    lappend names [get_full_name $inst]
  }
  return [lsort $names]
}
set lanes   [instances_of grd_lane]
set kernels [instances_of grd_kernel]
if {[llength $lanes] != 4 || [llength $kernels] != 1} {
  fail "expected 4 grd_lane and 1 grd_kernel instances, found lanes {$lanes} and kernels {$kernels}"
}
set partitions [concat $lanes $kernels]
foreach inst $partitions {
  if {[[sta::find_instance $inst] is_leaf]} {
    fail "$inst is a leaf cell: its netlist was not read"
  }
}

proc read_parasitics {file args} {
  if {![file readable $file]} {
    fail "missing parasitics $file"
  }
  if {[catch { read_spef {*}$args $file } message]} {
    fail "cannot read $file: $message"
  }
}
read_parasitics $::env(ARRIVAL_TOP_SPEF)
foreach inst $lanes {
  read_parasitics $::env(ARRIVAL_LANE_SPEF) -path $inst
}
read_parasitics $::env(ARRIVAL_KERNEL_SPEF) -path [lindex $kernels 0]

# A SPEF read against the wrong instance annotates nothing, silently.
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

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Arrivals are nominal, as in the level figures: the SDC's derates would
# stretch every one by 5%.
if {![file readable $::env(ARRIVAL_SDC)]} {
  fail "missing constraints $::env(ARRIVAL_SDC)"
}
set ::clock_tree_built 1
if {[catch { read_sdc $::env(ARRIVAL_SDC) } message]} {
  fail "cannot read $::env(ARRIVAL_SDC): $message"
}
set_propagated_clock [all_clocks]
unset_timing_derate

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
proc partition_of {name} {
  foreach inst $::partitions {
    if {[string match "$inst/*" $name]} {
      return $inst
    }
  }
  return ""
}

proc clock_pins_of {inst} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macros [get_cells -quiet -hierarchical -filter "ref_name=~fake*" *]
if {![llength $macros]} {
  fail "no SRAM macro instances"
}
foreach macro $macros {
  set pins [clock_pins_of $macro]
  if {![llength $pins]} {
    fail "no clock pin on [get_full_name $macro]"
  }
  foreach pin $pins {
    dict set sinks [get_full_name $pin] $pin
  }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Top registers that take a data input port or drive a data output port
# through logic alone. Clocks, resets and scan ports carry no data.
proc data_ports {ports} {
  set found {}
  foreach port $ports {
    set name [get_name $port]
    if {[string match scan_* $name] || $name in {clk pclk rst_n presetn}} continue
    lappend found $port
  }
  return $found
}
set port_registers [dict create]
set inputs  [data_ports [all_inputs]]
set outputs [data_ports [all_outputs]]
if {![llength $inputs] || ![llength $outputs]} {
  fail "no data ports"
}
foreach inst [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
                     [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
  set name [get_full_name $inst]
  if {[partition_of $name] eq ""} {
    dict set port_registers $name 1
  }
}

# ----------------------------------------------------------------------------
# Clock-gated groups
# ----------------------------------------------------------------------------
# Sinks below each top clock gate, through the tree's buffers and inverters;
# a gate below another starts its own group.
proc is_clock_gate {inst} {
  return [string match ICG* [get_property $inst ref_name]]
}

# Nets on an instance's output pins; an open output has none.
proc output_nets {inst} {
  set nets {}
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    foreach net [get_nets -quiet -of_objects $pin] {
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc gated_sinks {gate} {
  set found {}
  set nets [output_nets $gate]
  set seen [dict create]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set key  [get_full_name $net]
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set inst [get_cells -of_objects $pin]
      set cell [get_lib_cells -quiet -of_objects $inst]
      if {![llength $cell] || [is_clock_gate $inst]} continue
      if {[$cell is_buffer] || [$cell is_inverter]} {
        lappend nets {*}[output_nets $inst]
        continue
      }
      lappend found [get_full_name $pin]
    }
  }
  return $found
}

set gated [dict create]
set gates {}
foreach inst [get_cells -quiet -filter "ref_name=~ICG*" *] {
  set gate [get_full_name $inst]
  lappend gates $gate
  foreach name [gated_sinks $inst] {
    dict set gated $name $gate
  }
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# Each sink falls in one class: a partition's, the FIFO macro, a clock
# gate's group or the other top registers. Port registers are listed again
# on their own, gated or not, since the port budgets reference them.
set fifo_label "FIFO macro"
set port_label "port registers"
set values [dict create]
set unclocked 0
dict for {name pin} $sinks {
  set partition [partition_of $name]
  set inst [get_cells -of_objects $pin]
  if {$partition ne ""} {
    set class $partition
  } elseif {[regexp $macro_cells [get_property $inst ref_name]]} {
    set class $fifo_label
  } elseif {[dict exists $gated $name]} {
    set class "gated [dict get $gated $name]"
  } else {
    set class "top registers"
  }
  set classes [list $class]
  if {$partition eq "" && [dict exists $port_registers [get_full_name $inst]]} {
    lappend classes $port_label
  }
  set clocks  [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {![llength $clocks] || ![string is double -strict $arrival] || abs($arrival) > 1e9} {
    incr unclocked
    continue
  }
  foreach clock $clocks {
    foreach class $classes {
      dict lappend values [list $class [get_full_name $clock]] $arrival
    }
  }
}
if {![dict size $values]} {
  fail "no clock reaches a register or macro clock pin"
}

# Keys of one class; names hold brackets, so no glob matching.
proc keys_of {class} {
  set found {}
  foreach key [dict keys $::values] {
    if {[lindex $key 0] eq $class} {
      lappend found $key
    }
  }
  return [lsort $found]
}
foreach partition $partitions {
  if {![llength [keys_of $partition]]} {
    fail "no clocked sink inside $partition"
  }
}
if {![llength [keys_of $fifo_label]]} {
  fail "no clocked FIFO macro pin at the top"
}

# ----------------------------------------------------------------------------
# Table and figures files
# ----------------------------------------------------------------------------
proc key_of {text} {
  return [string map {" " _ / _} $text]
}

set figures [dict create sinks_unclocked $unclocked port_registers [dict size $port_registers] \
  clock_gates [llength $gates]]
set lines {}
lappend lines [format "| %-44s | %-5s | %6s | %8s | %8s | %8s | %8s |" class clock sinks min mean max spread]
lappend lines "|[string repeat - 46]|[string repeat - 7]|[string repeat - 7]:|[string repeat - 9]:|[string repeat - 9]:|[string repeat - 9]:|[string repeat - 9]:|"
set order [list "top registers" $port_label $fifo_label]
foreach key [lsort -dictionary [dict keys $values]] {
  if {[string match "gated *" [lindex $key 0]] && [lindex $key 0] ni $order} {
    lappend order [lindex $key 0]
  }
}
lappend order {*}$partitions
foreach class $order {
  foreach key [keys_of $class] {
    set clock  [lindex $key 1]
    set list   [dict get $values $key]
    set low    [tcl::mathfunc::min {*}$list]
    set high   [tcl::mathfunc::max {*}$list]
    set mean   [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
    lappend lines [format "| %-44s | %-5s | %6d | %8.1f | %8.1f | %8.1f | %8.1f |" \
      $class $clock [llength $list] $low $mean $high [expr {$high - $low}]]
    set prefix arrival_[key_of $class]_$clock
    dict set figures ${prefix}_sinks [llength $list]
    dict set figures ${prefix}_min   [format %.1f $low]
    dict set figures ${prefix}_mean  [format %.1f $mean]
    dict set figures ${prefix}_max   [format %.1f $high]
  }
}

# Partition clock pins. A hierarchical pin has no timing node of its own, so
# its arrival is read at the first cells behind it, through the partition's
# wire from the pin.
lappend lines ""
lappend lines [format "| %-44s | %-5s | %6s | %8s |" "partition clock pin (first cells behind it)" clock cells arrival]
lappend lines "|[string repeat - 46]|[string repeat - 7]|[string repeat - 7]:|[string repeat - 9]:|"
foreach partition $partitions {
  if {![llength [get_pins -quiet $partition/clk]]} {
    fail "no pin $partition/clk"
  }
  set loads {}
  foreach net [get_nets -quiet $partition/clk] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {![$pin is_hierarchical]} {
        lappend loads $pin
      }
    }
  }
  if {![llength $loads]} {
    fail "no cell behind $partition/clk"
  }
  set arrivals {}
  foreach pin $loads {
    set arrival [get_property $pin arrival_max_rise]
    if {![llength [get_property $pin clocks]] || ![string is double -strict $arrival] || abs($arrival) > 1e9} {
      fail "no clock arrival at [get_full_name $pin] behind $partition/clk"
    }
    lappend arrivals $arrival
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
  }
  set arrival [tcl::mathfunc::min {*}$arrivals]
  lappend lines [format "| %-44s | %-5s | %6d | %8.1f |" $partition/clk $clock [llength $loads] $arrival]
  dict set figures arrival_pin_[key_of $partition] [format %.1f $arrival]
}

set stream [open $::env(ARRIVAL_TABLE) w]
puts $stream [join $lines \n]
close $stream
set stream [open $::env(ARRIVAL_FIGURES) w]
dict for {key value} $figures {
  puts $stream [format "%-56s %s" $key $value]
}
close $stream
puts "ARRIVAL DONE in [expr {[clock seconds] - $started}] s"
exit 0
