# -----------------------------------------------------------------------------
# checks.tcl : stops on bad constraints, macros or supplies
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Reads the SDC into a log of its own and stops on any warning or error of
# the timer, such as an object or a command that matched nothing. Once the
# clocks are propagated, reading the SDC times the design for the first
# time, and the timer's note on a block view's tied pins (STA-3793) comes
# out there too. It concerns the view and is not counted.
proc read_constraints {sdc_file log_file} {
  if {![file exists $sdc_file]} {
    flow_error "constraints $sdc_file not found"
  }
  log_begin $log_file
  read_sdc $sdc_file
  log_end
  set stream [open $log_file]
  set faults {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\[(WARNING|ERROR) STA-} $line] && ![string match {*STA-3793*} $line]} {
      lappend faults $line
    }
  }
  close $stream
  if {[llength $faults] > 0} {
    flow_error "constraints in $sdc_file:\n[join $faults \n]"
  }
}

# An input port that drives nothing, such as an unused APB write data bit
proc port_without_loads {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}

# Runs check_setup into a report and stops on any item it lists, but for
# those that match an allowed pair of patterns, heading then item. Tool
# messages in the report are shown and not counted. Once the clocks are
# propagated, input delays refer to a register's clock pin, and the timer
# then lists inputs that drive nothing as unconstrained endpoints: they have
# no path to time and are not counted either.
proc check_constraints {report_file allowed} {
  check_setup -verbose > $report_file
  set stream  [open $report_file]
  set heading ""
  set faults  {}
  while {[gets $stream line] >= 0} {
    if {[string match {\[*} $line]} {
      puts "Note: $line"
      continue
    }
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      continue
    }
    set item [string trim $line]
    if {$item eq ""} {
      continue
    }
    set pass [expr {[string match {*unconstrained endpoints*} $heading] && [port_without_loads $item]}]
    foreach {heading_pattern item_pattern} $allowed {
      if {[string match $heading_pattern $heading] && [string match $item_pattern $item]} {
        set pass 1
      }
    }
    if {!$pass} {
      lappend faults "$heading $item"
    }
  }
  close $stream
  if {[llength $faults] > 0} {
    flow_error "[llength $faults] constraint faults, see $report_file:\n[join [lrange $faults 0 19] \n]"
  }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

proc check_supplies {nets} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type || [$net getName] ni $nets} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    flow_error "[llength $faults] supply pins unconnected:\n[join [lrange $faults 0 19] \n]"
  }
  foreach net $nets {
    if {![check_power_grid -net $net]} {
      flow_error "power grid of $net is not connected"
    }
  }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# orientations: master name to the orientations allowed for it
proc check_macros {orientations} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set grid   [[[ord::get_db] getTech] getManufacturingGrid]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {![dict exists $orientations $master] || [$inst getOrient] ni [dict get $orientations $master]} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    flow_error "illegal macro placement:\n[join $faults \n]"
  }
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

proc stage_setup_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

proc stage_hold_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# Worst setup and hold slack over the corners of the session, in ps
proc report_stage_slack {file_name} {
  set stream [open $file_name w]
  puts $stream [format "%-16s %.1f" setup_wns_ps [stage_setup_slack]]
  puts $stream [format "%-16s %.1f" setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $stream [format "%-16s %.1f" hold_wns_ps  [stage_hold_slack]]
  close $stream
}
