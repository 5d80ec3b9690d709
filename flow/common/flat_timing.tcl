# -----------------------------------------------------------------------------
# flat_timing.tcl : slice timing with the banks read flat
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/checks.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set prefix $build_dir/${mode}_[string tolower $corner]
set clock  clk

# Inputs
foreach input {TOP_NETLIST BLOCK_NETLIST TOP_SPEF BLOCK_SPEF SDC_FILE} {
  if {![file exists $::env($input)]} {
    flow_error "$input $::env($input) not found"
  }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# The hierarchy is kept, so that each bank's parasitics can be read at its
# own instance
read_kit_lef
read_kit_liberty $corner
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP_DESIGN)

# Linking names each copy of the bank's module after its instance
set blocks {}
foreach cell [get_cells -quiet -filter is_hierarchical *] {
  set name [get_full_name $cell]
  if {[get_property $cell ref_name] in [list $::env(BLOCK_DESIGN) $::env(BLOCK_DESIGN)_$name]} {
    lappend blocks $name
  }
}
if {[llength $blocks] == 0} {
  flow_error "no instance of $::env(BLOCK_DESIGN) in $::env(TOP_DESIGN)"
}

# Parasitics of the top and of each bank, stopping on any warning
proc read_parasitics {log_file} {
  log_begin $log_file
  read_spef $::env(TOP_SPEF)
  foreach block $::blocks {
    read_spef -path $block $::env(BLOCK_SPEF)
  }
  log_end
  set stream [open $log_file]
  set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} [read $stream]]
  close $stream
  if {[llength $faults] > 0} {
    flow_error "parasitics, see $log_file:\n[join [lrange $faults 0 19] \n]"
  }
}

# The SDC takes its port reference from the clock arrivals, so the
# parasitics come first. Loads that it sets later are timed only once the
# parasitics are read again.
set ::clock_tree_built 1
read_parasitics ${prefix}_spef.log
read_constraints $::env(SDC_FILE) ${prefix}_sdc.log
read_parasitics ${prefix}_spef.log

# A driver without parasitics is allowed only on a net that has no load,
# such as an adder's unused carry
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.} \
        $annotation -> unannotated listed partial]} {
  flow_error "parasitic annotation report not understood"
}
set faults {}
foreach name [split [string trim $listed] \n] {
  set pin [get_pins -quiet [string trim $name]]
  if {[llength $pin] != 1} {
    lappend faults "[string trim $name] (not found)"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend faults [get_full_name $pin]
  }
}
if {[llength $faults] > 0 || $partial > 0} {
  flow_error "loaded nets without parasitics ($partial partial):\n[join [lrange $faults 0 19] \n]"
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_hold.rpt

set figures [dict create]
dict set figures setup_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]
dict set figures setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
dict set figures hold_wns_ps  [sta::time_sta_ui [sta::worst_slack_cmd min]]
dict set figures hold_tns_ps  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# -----------------------------------------------------------------------------
# Clock insertion and skew
# -----------------------------------------------------------------------------

# Sinks are the edge-triggered registers of the clock and every clock pin of
# the SRAMs. The timer counts an SRAM pin without a clock-to-output arc (the
# register file's write clock) as no register, so those are added.
set sinks [dict create]
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach macro [get_cells -hierarchical -filter is_memory *] {
  set master [get_property $macro ref_name]
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![get_property [get_lib_pins */$master/[get_property $pin lib_pin_name]] is_clock]} {
      continue
    }
    if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      flow_error "[get_full_name $pin] is not clocked by $clock"
    }
    dict set sinks [get_full_name $pin] $pin
  }
}

# Every register in a bank belongs to the clock
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[lindex [split $name /] 0] in $blocks && ![dict exists $sinks $name]} {
    flow_error "$name in a bank is not clocked by $clock"
  }
}

# Arrival of the clock's rising edge at a pin, from the arrival at the
# clock port. A sink behind an inverter sees that edge as a fall, and the
# other edge comes half a period later, so the earlier of the two is the one.
proc clock_arrival {pin side} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_${side}_$edge]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      flow_error "no $side arrival of $::clock at [get_full_name $pin]"
    }
    lappend times $time
  }
  set source [get_property [get_ports $::clock] arrival_${side}_rise]
  return [expr {[tcl::mathfunc::min {*}$times] - $source}]
}

# Insertion is the early arrival at the soonest sink and the late one at
# the latest. Skew and mean take the arrival midway between early and late,
# which is the arrival without derates, because the early and late derates
# are of the same size. Their spread is timed in setup and hold and is not
# counted again as skew.
if {![dict size $sinks]} {
  flow_error "no sinks of $clock"
}
set regions [dict create]
set total   0.0
dict for {name pin} $sinks {
  set early  [clock_arrival $pin min]
  set late   [clock_arrival $pin max]
  set middle [expr {($early + $late) / 2}]
  set region [lindex [split $name /] 0]
  if {$region ni $blocks} {
    set region top
  }
  dict lappend regions $region [list $early $middle $late $name]
  set total [expr {$total + $middle}]
}

# Each bank and the top apart
set clock_report [open ${prefix}_clock.rpt w]
puts $clock_report [format "%-10s %7s %9s %9s %9s %9s  %s" region sinks early_min middle_min middle_max late_max latest]
set all {}
foreach region [lsort [dict keys $regions]] {
  set rows [dict get $regions $region]
  set all [concat $all $rows]
  set early_min  [lindex [lsort -real -index 0 $rows] 0 0]
  set middle     [lsort -real -index 1 $rows]
  set late_order [lsort -real -index 2 $rows]
  puts $clock_report [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f  %s" $region [llength $rows] $early_min \
    [lindex $middle 0 1] [lindex $middle end 1] [lindex $late_order end 2] [lindex $late_order end 3]]
}
close $clock_report
foreach block $blocks {
  if {![dict exists $regions $block]} {
    flow_error "no sinks of $clock in $block"
  }
}

# Whole slice
set middle [lsort -real -index 1 $all]
dict set figures insertion_min_ps  [lindex [lsort -real -index 0 $all] 0 0]
dict set figures insertion_max_ps  [lindex [lsort -real -index 2 $all] end 2]
dict set figures insertion_mean_ps [expr {$total / [llength $all]}]
dict set figures skew_ps           [expr {[lindex $middle end 1] - [lindex $middle 0 1]}]

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set limits [list \
  setup_wns_ps     >= 0 \
  hold_wns_ps      >= 0 \
  insertion_max_ps <= $::env(INSERTION_LIMIT_PS) \
  skew_ps          <= $::env(SKEW_LIMIT_PS)]

set summary [open ${prefix}_summary.rpt w]
puts $summary [format "%-18s %s" mode       $mode]
puts $summary [format "%-18s %s" corner     $corner]
puts $summary [format "%-18s %s" sdc        $::env(SDC_FILE)]
puts $summary [format "%-18s %s" netlists   "$::env(TOP_NETLIST) $::env(BLOCK_NETLIST)"]
puts $summary [format "%-18s %s" parasitics "$::env(TOP_SPEF), $::env(BLOCK_SPEF) at [join $blocks {, }]"]
puts $summary [format "%-18s %d" clock_sinks [llength $all]]
dict for {name value} $figures {
  puts $summary [format "%-18s %.1f" $name $value]
}
set passed 0
set failed 0
foreach {name relation limit} $limits {
  set value [dict get $figures $name]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    flow_error "$name is $value"
  }
  if {[tcl::mathop::$relation $value $limit]} {
    set verdict PASS
    incr passed
  } else {
    set verdict FAIL
    incr failed
  }
  puts $summary [format "%s %-18s %.1f %s %s" $verdict $name $value $relation $limit]
}
puts $summary "$passed passed, $failed failed"
close $summary
