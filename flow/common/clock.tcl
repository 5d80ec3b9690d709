# -----------------------------------------------------------------------------
# clock.tcl : SRAM clock pins around the tree builder
# -----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the registers that read and write them. Their clock pins are
# taken off their nets before the tree is built and joined to the register
# tree afterwards. pins: master name to its clock pin names. Returns a list
# of {iterm net}.
proc detach_clock_pins {pins} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $pins $master]} {
      continue
    }
    foreach pin [dict get $pins $master] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        flow_error "clock pin $pin of [$inst getName] is not connected"
      }
      lappend detached [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  return $detached
}

# Nets below a clock net that drive register clock pins, through the
# buffers and inverters that the tree builder added
proc leaf_nets {net} {
  set leaves  {}
  set pending [list $net]
  set seen    {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set sinks 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Each detached pin gets a clock buffer of its own beside it, fed from the
# net above the leaf buffer that stands nearest. The pin is then clocked
# with the registers around it, and its load and wire stay off their leaf
# net. Returns a list of {pin buffer distance_um}.
proc attach_clock_pins {detached buffer_master} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    flow_error "clock buffer $buffer_master not found"
  }
  set joined {}
  set index  0
  foreach item $detached {
    lassign $item iterm net
    set leaves [leaf_nets $net]
    if {[llength $leaves] == 0} {
      flow_error "no register tree below [$net getName] for [[$iterm getInst] getName]"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest  "NULL"
    set distance ""
    foreach leaf $leaves {
      set driver [net_driver $leaf]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance eq "" || $length < $distance} {
        set distance $length
        set nearest  $driver
      }
    }

    # A leaf buffer is stepped over; any other leaf driver feeds the pin's
    # buffer directly
    set leaf_cell [$nearest getInst]
    if {[string match BUF* [[$leaf_cell getMaster] getName]]} {
      set feed [[$leaf_cell findITerm A] getNet]
    } else {
      set feed [$nearest getNet]
    }

    set name   "clkbuf_macro_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "clknet_macro_$index"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr index
    lappend joined [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$leaf_cell getName] [to_um $distance]]
  }
  return $joined
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

proc report_clock_tree {prefix joined} {
  set stream [open ${prefix}_macro_clocks.rpt w]
  foreach item $joined {
    lassign $item pin net distance
    puts $stream [format "%-48s %-40s %7.2f um" $pin $net $distance]
  }
  close $stream
  report_cts -out_file ${prefix}_cts.rpt
  set skew    [open ${prefix}_skew.rpt w]
  set latency [open ${prefix}_latency.rpt w]
  foreach corner $::corners {
    puts $skew    "Corner $corner"
    with_output_to_variable text {report_clock_skew -corner $corner -digits 1}
    puts $skew    $text
    with_output_to_variable text {report_clock_skew -hold -corner $corner -digits 1}
    puts $skew    $text
    with_output_to_variable text {report_clock_latency -include_internal_latency -corner $corner -digits 1}
    puts $latency "Corner $corner"
    puts $latency $text
  }
  close $skew
  close $latency
}
