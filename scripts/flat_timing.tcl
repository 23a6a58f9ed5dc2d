# ============================================================================
# flat_timing.tcl : flat timing of the assembled gridder, one corner
# ============================================================================

proc fail {message} {
  puts "FLAT FAIL $message"
  exit 1
}

foreach name {FLAT_STEP FLAT_LIBS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

proc read_libraries {list_file} {
  if {![file readable $list_file]} {
    fail "missing library list $list_file"
  }
  set stream    [open $list_file]
  set libraries [split [string trim [read $stream]]]
  close $stream
  if {![llength $libraries]} {
    fail "empty library list $list_file"
  }
  foreach library $libraries {
    if {![file readable $library]} {
      fail "missing library $library"
    }
    if {[catch { read_liberty $library } message]} {
      fail "cannot read $library: $message"
    }
  }
  return [llength $libraries]
}

# ----------------------------------------------------------------------------
# Placement netlist and parasitics of one level (openroad)
# ----------------------------------------------------------------------------
# Written only for development before routing. The parasitics are the
# placer's wire estimates, not an extraction.
if {$::env(FLAT_STEP) eq "extract"} {
  foreach name {FLAT_ODB FLAT_NETLIST FLAT_SPEF} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
  }
  if {![file readable $::env(FLAT_ODB)]} {
    fail "missing database $::env(FLAT_ODB)"
  }
  read_libraries $::env(FLAT_LIBS)
  if {[catch { read_db $::env(FLAT_ODB) } message]} {
    fail "cannot read $::env(FLAT_ODB): $message"
  }
  # A level's own wire settings source the platform's through PLATFORM_DIR.
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  if {[info exists ::env(FLAT_LAYER_RC)] && $::env(FLAT_LAYER_RC) ne ""} {
    source $::env(FLAT_LAYER_RC)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  write_verilog $::env(FLAT_NETLIST)
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
  if {![file exists $::env(FLAT_SPEF)]} {
    fail "no parasitics written to $::env(FLAT_SPEF)"
  }
  puts "FLAT EXTRACT $::env(FLAT_ODB)"
  exit 0
}

if {$::env(FLAT_STEP) ne "time"} {
  fail "unknown step $::env(FLAT_STEP)"
}

# ----------------------------------------------------------------------------
# Session settings
# ----------------------------------------------------------------------------
foreach name {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_KERNEL_NETLIST
              FLAT_TOP_SPEF FLAT_LANE_SPEF FLAT_KERNEL_SPEF FLAT_PARASITICS FLAT_CLOCKS FLAT_REPORT
              FLAT_FIGURES FLAT_THREADS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set path_count  3
set physical_cells {^(TAPCELL|FILLER|DECAP)\S*_ASAP7_75t_(R|L|SL)$}

sta::set_thread_count $::env(FLAT_THREADS)
set started [clock seconds]

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
set library_count [read_libraries $::env(FLAT_LIBS)]

foreach name {FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_KERNEL_NETLIST} {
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

# Fill, tap and decap cells have no Liberty view and link as empty boxes;
# any other cell without one is a missing library.
set physical_count 0
set unlinked [dict create]
foreach inst [sta::network_leaf_instances] {
  set cell [$inst cell]
  if {[$cell liberty_cell] ne "NULL"} continue
  if {[regexp $physical_cells [$cell name]]} {
    incr physical_count
  } else {
    dict incr unlinked [$cell name]
  }
}
if {[dict size $unlinked]} {
  fail "cells without a Liberty view: $unlinked"
}

# ----------------------------------------------------------------------------
# Partition instances
# ----------------------------------------------------------------------------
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

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
proc read_parasitics {file args} {
  if {![file readable $file]} {
    fail "missing parasitics $file"
  }
  if {[catch { read_spef {*}$args $file } message]} {
    fail "cannot read $file: $message"
  }
}

read_parasitics $::env(FLAT_TOP_SPEF)
foreach inst $lanes {
  read_parasitics $::env(FLAT_LANE_SPEF) -path $inst
}
read_parasitics $::env(FLAT_KERNEL_SPEF) -path [lindex $kernels 0]

# A SPEF read against the wrong instance annotates nothing and reads
# without an error. More than 1% of drivers unannotated stops the run.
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
if {![file readable $::env(FLAT_SDC)]} {
  fail "missing constraints $::env(FLAT_SDC)"
}
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
# Port budgets count from the mean arrival at the top's own registers, as in
# the top's sign-off run, where the partitions are macros. The constraints
# are read with at_mean_arrival in their text replaced by grd_flat_reference.
proc grd_flat_reference {clock} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }
  set_propagated_clock [all_clocks]
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set inside 0
    foreach inst $::partitions {
      if {[string match "$inst/*" $name]} {
        set inside 1
      }
    }
    if {$inside || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    # The middle of the early and the late arrival, as sign-off's
    # at_mean_arrival takes it: with the derates the two differ by some
    # 10%, and the late arrival alone ranked the registers otherwise (run 19:
    # a reference 3 to 7 ps from sign-off's at BC).
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $late eq "INF" || $late eq "-INF" || $early eq "" || $early eq "INF" || $early eq "-INF"} continue
    set arrival [expr {($early + $late) / 2.0}]
    lappend pins [list $arrival $name]
  }
  if {[llength $pins] == 0} {
    fail "no top-level register of $clock for the port reference"
  }
  set sum 0.0
  foreach item $pins {
    set sum [expr {$sum + [lindex $item 0]}]
  }
  set mean [expr {$sum / [llength $pins]}]
  set best ""
  foreach item [lsort -index 1 $pins] {
    lassign $item arrival name
    if {$best eq "" || abs($arrival - $mean) < $best_off} {
      set best $name
      set best_off [expr {abs($arrival - $mean)}]
    }
  }
  set ::clock_arrival::chosen($clock,$best) 1
  return [list -clock $clock -reference_pin [get_pins $best]]
}

set sdc_file [open $::env(FLAT_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
set replaced [regsub -all {\[at_mean_arrival\s+([^]\s]+)\]} $sdc_text {[grd_flat_reference \1]} sdc_text]
if {$replaced == 0 && $::env(FLAT_CLOCKS) eq "propagated"} {
  fail "no at_mean_arrival in $::env(FLAT_SDC) to take the top's own reference"
}
set flat_sdc [file rootname $::env(FLAT_REPORT)]_[file tail $::env(FLAT_SDC)]
set sdc_file [open $flat_sdc w]
puts $sdc_file $sdc_text
close $sdc_file
if {[catch { read_sdc $flat_sdc } message]} {
  fail "cannot read $::env(FLAT_SDC): $message"
}
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Path helpers
# ----------------------------------------------------------------------------
proc ps {value} {
  if {![string is double -strict $value]} {
    fail "unparsed number '$value'"
  }
  return [format %.1f $value]
}

proc region {pin_name} {
  foreach inst $::partitions {
    if {[string match "$inst/*" $pin_name]} {
      return $inst
    }
  }
  if {[string first / $pin_name] < 0} {
    return port
  }
  return top
}

proc worst_paths {min_max count args} {
  return [find_timing_paths -path_delay $min_max -group_path_count $count -endpoint_path_count 1 \
            -unique_paths_to_endpoint -sort_by_slack {*}$args]
}

# {slack start end}; an empty list for no path
proc describe {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  return [list [ps [sta::time_sta_ui [$path_end slack]]] $start $end]
}

proc worst_path {min_max args} {
  set path_ends [worst_paths $min_max 1 {*}$args]
  if {![llength $path_ends]} {
    return {}
  }
  return [describe [lindex $path_ends 0]]
}

proc boundary_pins {inst direction} {
  set pins {}
  foreach pin [get_pins -quiet $inst/*] {
    if {[get_property $pin direction] ne $direction} continue
    if {[get_property $pin name] eq "clk"} continue
    lappend pins $pin
  }
  if {![llength $pins]} {
    fail "no $direction pins on $inst"
  }
  return $pins
}

foreach inst $partitions {
  set inputs($inst)    [boundary_pins $inst input]
  set outputs($inst)   [boundary_pins $inst output]
  set registers($inst) {}
}
foreach register [all_registers -cells] {
  set inst [region [get_full_name $register]]
  if {$inst in $partitions} {
    lappend registers($inst) $register
  }
}
foreach inst $partitions {
  if {![llength $registers($inst)]} {
    fail "no registers in $inst"
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set figures [dict create]
foreach {check min_max} {setup max hold min} {
  dict set figures ${check}_wns        [ps [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]]
  dict set figures ${check}_tns        [ps [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]]
  dict set figures ${check}_violations [sta::endpoint_violation_count $min_max]
}

set lines {}
proc line {args} {
  lappend ::lines [join $args]
}
proc title {text} {
  line ""
  line [string repeat = 78]
  line $text
  line [string repeat = 78]
}
proc path_row {label path} {
  if {![llength $path]} {
    line [format "  %-28s %10s" $label none]
  } else {
    lassign $path slack start end
    line [format "  %-28s %10s  %-6s %s" $label $slack [region $start] $start]
    line [format "  %-28s %10s  %-6s %s" "" "" [region $end] $end]
  }
}

title "Flat timing: mode $mode, corner $corner"
line [format "  %-28s %s" netlists   "$::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST) $::env(FLAT_KERNEL_NETLIST)"]
line [format "  %-28s %s" parasitics "$::env(FLAT_PARASITICS): $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF) $::env(FLAT_KERNEL_SPEF)"]
if {$::env(FLAT_PARASITICS) ne "extracted"} {
  line "  NOTE: placement wire estimates, not extracted parasitics"
}
line [format "  %-28s %s" clocks $::env(FLAT_CLOCKS)]
if {$::env(FLAT_CLOCKS) ne "propagated"} {
  line "  NOTE: ideal clocks, for development before the clock tree"
}
line [format "  %-28s %s" constraints $::env(FLAT_SDC)]
# The port reference is the top-level register nearest the mean arrival of
# the top's own registers (grd_flat_reference).
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    line [format "  %-28s %s" "port reference of $clock" $pin]
  }
}
line [format "  %-28s %d" libraries $library_count]
line [format "  %-28s %d (%d fill, tap and decap)" "leaf instances" $leaf_count $physical_count]
line [format "  %-28s %s" partitions $partitions]
line [format "  %-28s %d" "unannotated drivers" $unannotated]

title "Setup and hold (ps)"
line [format "  %-10s %10s %14s %10s" check WNS TNS violating]
foreach check {setup hold} {
  line [format "  %-10s %10s %14s %10d" $check [dict get $figures ${check}_wns] \
          [dict get $figures ${check}_tns] [dict get $figures ${check}_violations]]
}

# ----------------------------------------------------------------------------
# Lane hold inputs
# ----------------------------------------------------------------------------
title "iss_hold per lane (worst path through the pin, ps)"
foreach inst $lanes {
  set pin [get_pins -quiet $inst/iss_hold]
  if {![llength $pin]} {
    fail "no pin $inst/iss_hold"
  }
  foreach {check min_max} {setup max hold min} {
    set path [worst_path $min_max -through $pin]
    if {![llength $path]} {
      fail "no $check path through $inst/iss_hold"
    }
    dict set figures iss_hold_${check}_$inst [lindex $path 0]
    path_row "$inst/iss_hold $check" $path
  }
}

# ----------------------------------------------------------------------------
# Paths between partitions
# ----------------------------------------------------------------------------
# A wire from one partition straight into another crosses both boundaries on
# one timing edge, which two -through lists never match. The paths start at
# the source's registers instead; every partition output is registered.
title "Between partitions (worst path from one instance's registers into another, ps)"
set crossing_count 0
foreach source $partitions {
  foreach sink $partitions {
    if {$source eq $sink} continue
    foreach {check min_max} {setup max hold min} {
      set path [worst_path $min_max -from $registers($source) -through $inputs($sink)]
      if {![llength $path]} continue
      incr crossing_count
      dict set figures crossing_${check}_${source}_$sink [lindex $path 0]
      path_row "$source -> $sink $check" $path
    }
  }
}
if {!$crossing_count} {
  line "  no path runs from one partition into another"
}
dict set figures crossings $crossing_count

# ----------------------------------------------------------------------------
# Paths into and out of each partition
# ----------------------------------------------------------------------------
title "Into and out of each partition ($path_count worst endpoints, ps)"
foreach inst $partitions {
  foreach {direction pins} [list into $inputs($inst) out_of $outputs($inst)] {
    foreach {check min_max} {setup max hold min} {
      set path_ends [worst_paths $min_max $path_count -through $pins]
      if {![llength $path_ends]} {
        fail "no $check path $direction $inst"
      }
      dict set figures ${direction}_${check}_$inst [lindex [describe [lindex $path_ends 0]] 0]
      set rank 0
      foreach path_end $path_ends {
        path_row "[incr rank]. [string map {_ " "} $direction] $inst $check" [describe $path_end]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Partition interfaces
# ----------------------------------------------------------------------------
# The port budget document reads these figures, one for each port group of
# every instance: interface_CHECK_INSTANCE_GROUP_DIRECTION, or none where
# false paths remove every path.
proc interface {name} {
  foreach prefix {kbc_west_ kbc_east_ kbc_south_ iss_ kbc_ drn_ bld_ tbl_ scan_} {
    if {[string match "$prefix*" $name]} {
      return [string trimright $prefix _]
    }
  }
  return [regsub {\[\d+\]$} $name {}]
}

title "Partition interfaces (worst path through each port group, ps)"
foreach inst $partitions {
  foreach {direction pins} [list in $inputs($inst) out $outputs($inst)] {
    set groups [dict create]
    foreach pin $pins {
      dict lappend groups [interface [get_property $pin name]] $pin
    }
    foreach group [lsort [dict keys $groups]] {
      foreach {check min_max} {setup max hold min} {
        set path [worst_path $min_max -through [dict get $groups $group]]
        set key interface_${check}_${inst}_${group}_$direction
        dict set figures $key [expr {[llength $path] ? [lindex $path 0] : "none"}]
        path_row "$inst $group $direction $check" $path
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Report and figures files
# ----------------------------------------------------------------------------
title "Worst setup and hold paths"
set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
set stream [open $report_file a]
puts $stream "\nelapsed [expr {[clock seconds] - $started}] s"
close $stream

set stream [open $::env(FLAT_FIGURES) w]
puts $stream [format "%-40s %s" mode $mode]
puts $stream [format "%-40s %s" corner $corner]
dict for {key value} $figures {
  puts $stream [format "%-40s %s" $key $value]
}
close $stream
puts "FLAT DONE $mode $corner in [expr {[clock seconds] - $started}] s"
exit 0
