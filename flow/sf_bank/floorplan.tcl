# -----------------------------------------------------------------------------
# floorplan.tcl : sf_bank outline, SRAM block, pins and taps
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/sf_bank/settings.tcl

read_kit_lef
read_verilog $build_dir/synth.v
link_design $design_name

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Outline from the area after scan
# -----------------------------------------------------------------------------

set scan_domains {}
foreach {domain indexes} $scan_chains {
  lappend scan_domains $domain
}
set scan_flops [scan_candidates $scan_domains]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set db         [ord::get_db]
set scan_extra 0.0
foreach inst $scan_flops {
  set master [$inst getMaster]
  set twin   [$db findMaster [scan_twin [$master getName]]]
  if {$twin ne "NULL"} {
    set scan_extra [expr {$scan_extra + [to_um [$twin getWidth]] * [to_um [$twin getHeight]] \
                                      - [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
}
set cell_area [expr {$cell_area + $scan_extra}]

set sram        [$db findMaster $sram_master]
set sram_width  [to_um [$sram getWidth]]
set sram_height [to_um [$sram getHeight]]

# Columns: MY, channel, R0, back to back with the next MY, channel, R0
set column_x {0.0}
lappend column_x [snap_up [expr {$sram_width + $sram_channel}] $grid_x]
lappend column_x [snap_up [expr {[lindex $column_x 1] + $sram_width}] $grid_x]
lappend column_x [snap_up [expr {[lindex $column_x 2] + $sram_width + $sram_channel}] $grid_x]
set block_width  [expr {[lindex $column_x 3] + $sram_width}]
set block_height [expr {2 * [snap_up $sram_height $grid_y]}]

# Near square at the target utilization, but never lower than the SRAM
# block above the tracker band.
set core_area  [expr {($cell_area + $macro_area) / $utilization}]
set core_h     [snap_up [expr {max(sqrt($core_area), $block_height + $tracker_band)}] $grid_y]
set core_w     [snap_up [expr {$core_area / $core_h}] $grid_x]
if {$core_w < $block_width} {
  flow_error "core width $core_w um is narrower than the SRAM block ($block_width um)"
}

set margin_x   $core_margin
set margin_y   [snap_up $core_margin $grid_y]
set die_w      [expr {$core_w + 2 * $margin_x}]
set die_h      [expr {$core_h + 2 * $margin_y}]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
source $platform/openRoad/make_tracks.tcl

puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_w $die_h $core_w $core_h]
puts [format "Area: cells after scan %.1f um2 (scan %.1f), macros %.1f um2, utilization %.1f %%" \
  $cell_area $scan_extra $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

# -----------------------------------------------------------------------------
# SRAM block
# -----------------------------------------------------------------------------

lassign [core_box] core_lx core_ly core_ux core_uy
set block_x [expr {$core_lx + [snap_down [expr {($core_w - $block_width) / 2}] $grid_x]}]
set row_y   [list \
  [expr {$core_ly + [snap_down [expr {$core_h - $sram_height}] $grid_y]}] \
  [expr {$core_ly + [snap_down [expr {$core_h - $sram_height - [snap_up $sram_height $grid_y]}] $grid_y]}]]

set srams [instances_of $sram_master]
if {[llength $srams] != 8} {
  flow_error "expected 8 instances of $sram_master, found [llength $srams]"
}
foreach inst $srams {
  if {![regexp {g_way\\?\[([0-9]+)\\?\]} [$inst getName] -> way]} {
    flow_error "no way number in [$inst getName]"
  }
  lassign [dict get $way_slots $way] row column
  set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] \
    -location    [list [expr {$block_x + [lindex $column_x $column]}] [lindex $row_y $row]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name  [$bterm getName]
  set found ""
  foreach {group start end patterns} $pin_groups {
    foreach pattern $patterns {
      if {$found eq "" && [string match $pattern $name]} {
        set found $group
      }
    }
  }
  if {$found eq ""} {
    flow_error "port $name is in no pin group"
  }
  dict lappend groups $found $name
}
foreach {group start end patterns} $pin_groups {
  if {![dict exists $groups $group]} {
    flow_error "pin group $group matches no port"
  }
  set_io_pin_constraint -pin_names [dict get $groups $group] \
    -region [format "bottom:%.3f-%.3f" [expr {$start * $die_w}] [expr {$end * $die_w}]]
}
place_pins -hor_layers M4 -ver_layers $pin_layer

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

# The tap serves as end cap too, so every row piece beside a macro has a tap
# at each end however short it is.
tapcell \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -distance       $tap_distance \
  -halo_width_x   $sram_halo \
  -halo_width_y   $sram_halo

save_stage floorplan
