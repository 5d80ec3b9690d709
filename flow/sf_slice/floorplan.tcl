# -----------------------------------------------------------------------------
# floorplan.tcl : sf_slice outline, banks, spine, egress SRAMs and pins
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/sf_slice/settings.tcl

read_kit_lef
foreach file [split [string trim $::env(EXTRA_LEF)]] {
  read_lef $file
}
read_verilog $build_dir/synth.v
link_design $design_name

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Host-port registers
# -----------------------------------------------------------------------------

# Host port of a port name, or -1 for the other ports
proc host_port {name} {
  if {[regexp {^bisnp_data\[([0-9]+)\]$} $name -> bit]} {
    return [expr {$bit / 64}]
  }
  if {[regexp {^birsp_data\[([0-9]+)\]$} $name -> bit]} {
    return [expr {$bit / 24}]
  }
  if {[regexp {^(bisnp_valid|bisnp_credit|birsp_valid|birsp_credit)\[([0-9]+)\]$} $name -> bus port]} {
    return $port
  }
  return -1
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Flops on a port's net, or one logic cell away from it together with that
# cell: the loads behind the cell that an input drives, the drivers ahead
# of the cell that drives an output.
proc port_registers {bterm} {
  set found {}
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend found $inst
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {[$other getSigType] ne "SIGNAL" || $other_net eq "NULL"} {
        continue
      }
      if {$input ? ![$other isOutputSignal] : ![$other isInputSignal]} {
        continue
      }
      foreach far [$other_net getITerms] {
        if {[is_flop [$far getInst]] && ($input ? [$far isInputSignal] : [$far isOutputSignal])} {
          lappend found [$far getInst] $inst
        }
      }
    }
  }

  # The hold multiplexer of an output register reads the port's net and
  # drives the register. It joins the register whatever drives its select,
  # so that the loop never crosses the strip's edge.
  if {!$input} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_flop $inst] || [[$inst getMaster] isBlock] || ![$iterm isInputSignal]} {
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {![$other isOutputSignal] || $other_net eq "NULL"} {
          continue
        }
        foreach far [$other_net getITerms] {
          if {[$far isInputSignal] && [lsearch -exact $found [$far getInst]] >= 0} {
            lappend found $inst
          }
        }
      }
    }
  }
  return $found
}

set strip_cells {north {} south {}}
foreach bterm [$block getBTerms] {
  set port [host_port [$bterm getName]]
  if {$port < 0} {
    continue
  }
  set edge [expr {$port < 8 ? "north" : "south"}]
  foreach inst [port_registers $bterm] {
    dict lappend strip_cells $edge $inst
  }
}

# A cell that serves ports on both edges stays free
set edges {}
foreach edge {north south} {
  foreach inst [lsort -unique [dict get $strip_cells $edge]] {
    dict lappend edges $inst $edge
  }
}
set strip_cells {north {} south {}}
dict for {inst found} $edges {
  if {[llength $found] == 1} {
    dict lappend strip_cells $found $inst
  }
}

set strip_area {north 0.0 south 0.0}
foreach edge {north south} {
  foreach inst [dict get $strip_cells $edge] {
    set master [$inst getMaster]
    set twin   [$db findMaster [scan_twin [$master getName]]]
    if {$twin ne "NULL"} {
      set master $twin
    }
    dict set strip_area $edge [expr {[dict get $strip_area $edge] + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set bank        [$db findMaster $bank_master]
set bank_w      [to_um [$bank getWidth]]
set bank_h      [to_um [$bank getHeight]]
set core_w      [expr {2 * $bank_w + $bank_channel}]
set spine_h     [snap_up $spine_height $grid_y]
set strip_h     $strip_min_height
foreach edge {north south} {
  set needed [expr {[dict get $strip_area $edge] / ($core_w * $strip_density) + 2 * $macro_halo}]
  set strip_h [expr {max($strip_h, [snap_up $needed $grid_y])}]
}
set core_h      [expr {2 * $strip_h + 2 * $bank_h + $spine_h}]

set margin_x    $core_margin
set margin_y    [snap_up $core_margin $grid_y]
set die_w       [expr {$core_w + 2 * $margin_x}]
set die_h       [expr {$core_h + 2 * $margin_y}]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
source $platform/openRoad/make_tracks.tcl

lassign [core_box] core_lx core_ly core_ux core_uy
set spine_ly [expr {$core_ly + $strip_h + $bank_h}]
set spine_uy [expr {$spine_ly + $spine_h}]

puts [format "Outline: die %.3f x %.3f um, spine %.3f um, strips %.3f um" $die_w $die_h $spine_h $strip_h]
puts [format "Port registers and their logic: north %d (%.1f um2), south %d (%.1f um2)" \
  [llength [dict get $strip_cells north]] [dict get $strip_area north] \
  [llength [dict get $strip_cells south]] [dict get $strip_area south]]

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------

set bank_row_y [list [expr {$core_ly + $strip_h}] $spine_uy]
set bank_col_x [list $core_lx [expr {$core_lx + $bank_w + $bank_channel}]]
foreach {name row column orientation} $bank_slots {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $bank_master} {
    flow_error "bank $name not found"
  }
  place_macro -macro_name $name \
    -location    [list [lindex $bank_col_x $column] [lindex $bank_row_y $row]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Egress SRAMs
# -----------------------------------------------------------------------------

set egress   [$db findMaster $egress_master]
set egress_w [to_um [$egress getWidth]]
set egress_h [to_um [$egress getHeight]]
set egress_y [expr {$spine_ly + [snap_down [expr {($spine_h - $egress_h) / 2}] $grid_y]}]
set step     [snap_up [expr {$egress_w + $egress_channel}] $grid_x]

# The SRAM's M4 pins are small squares in one column, 0.144 um apart. Where
# an M5 track crosses that column, the router drops vias onto the pins and
# the column shorts. A macro therefore moves east by less than a pitch until
# its pin column stands midway between two M5 tracks, and the pins are
# reached on M4 from the side, as in the bank.
set m5_grid   [$block findTrackGrid [[$db getTech] findLayer M5]]
set m5_origin [to_um [lindex [$m5_grid getGridX] 0]]
set m5_pitch  [to_um [expr {[lindex [$m5_grid getGridX] 1] - [lindex [$m5_grid getGridX] 0]}]]
set pin_box   [lindex [[lindex [[$egress findMTerm rclk] getMPins] 0] getGeometry] 0]
set pin_left  [to_um [$pin_box xMin]]
set pin_width [to_um [expr {[$pin_box xMax] - [$pin_box xMin]}]]

# Eastward shift, under one pitch, that centers a pin column between tracks
proc between_tracks {pin_x pin_width origin pitch} {
  set center [expr {$pin_x + $pin_width / 2}]
  set target [expr {$origin + $pitch / 2}]
  set shift  [expr {fmod($target - $center, $pitch)}]
  if {$shift < 0} {
    set shift [expr {$shift + $pitch}]
  }
  return [expr {round($shift * 1000) / 1000.0}]
}

# MY with pins east at the west end, R0 with pins west at the east end.
# Position 0 stands at the spine's end.
foreach inst [instances_of $egress_master] {
  if {![regexp {g_egress\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    flow_error "no egress number in [$inst getName]"
  }
  lassign [dict get $egress_slots $index] side position
  if {$side eq "west"} {
    set offset [expr {[snap_up $router_width $grid_x] + $position * $step}]
    set orientation MY
  } else {
    set offset [snap_down [expr {$core_w - $control_width - $egress_w - $position * $step}] $grid_x]
    set orientation R0
  }
  set x [expr {$core_lx + $offset}]
  set pin_x [expr {$orientation eq "R0" ? $x + $pin_left : $x + $egress_w - $pin_left - $pin_width}]
  set x [expr {$x + [between_tracks $pin_x $pin_width $m5_origin $m5_pitch]}]
  place_macro -macro_name [$inst getName] -location [list $x $egress_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set host_names {}
set request    {}
set control    {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set port [host_port $name]
  if {$port >= 0} {
    dict lappend host_names $port $name
    continue
  }
  set placed 0
  foreach pattern $request_pins {
    if {[string match $pattern $name]} {
      lappend request $name
      set placed 1
    }
  }
  foreach pattern $control_pins {
    if {!$placed && [string match $pattern $name]} {
      lappend control $name
      set placed 1
    }
  }
  if {!$placed} {
    flow_error "port $name is in no pin group"
  }
}

# Each host port takes a quarter of its bank's width
set port_span [expr {$bank_w / 4}]
foreach port [lsort -integer [dict keys $host_names]] {
  set edge   [expr {$port < 8 ? "top" : "bottom"}]
  set column [expr {($port % 8) / 4}]
  set start  [expr {[lindex $bank_col_x $column] + ($port % 4) * $port_span}]
  set_io_pin_constraint -pin_names [dict get $host_names $port] \
    -region [format "%s:%.3f-%.3f" $edge $start [expr {$start + $port_span}]]
}
set_io_pin_constraint -pin_names $request -region [format "left:%.3f-%.3f" $spine_ly $spine_uy]
set_io_pin_constraint -pin_names $control -region [format "right:%.3f-%.3f" $spine_ly $spine_uy]
place_pins -hor_layers $side_pin_layers -ver_layers $host_pin_layers

# -----------------------------------------------------------------------------
# Strips
# -----------------------------------------------------------------------------

# The host-port registers are held in their strips, so that the boundary
# paths stay short and the wires to the spine cross the banks on M7.
set strip_box [dict create \
  north [list $core_lx [expr {$core_uy - $strip_h}] $core_ux $core_uy] \
  south [list $core_lx $core_ly $core_ux [expr {$core_ly + $strip_h}]]]
foreach edge {north south} {
  lassign [dict get $strip_box $edge] lx ly ux uy
  set region [odb::dbRegion_create $block ${edge}_strip]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [to_dbu $lx] [to_dbu $ly] [to_dbu $ux] [to_dbu $uy]
  foreach inst [dict get $strip_cells $edge] {
    $region addInst $inst
  }
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

tapcell \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -distance       $tap_distance \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

save_stage floorplan
