# -----------------------------------------------------------------------------
# pdn.tcl : sf_slice power grid, bumps to rails and bank pins
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/sf_slice/settings.tcl
source $flow_dir/common/power.tcl

open_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Bumps
# -----------------------------------------------------------------------------

# VDD bumps on a square grid of bump_pitch, VSS bumps on the same grid moved
# by half a pitch in x and y. Each column of bumps has its M9 straps, so the
# straps alternate VDD and VSS at half a pitch. The first column stands at
# bump_first_x, the rows are centered on the die.
set die        [[ord::get_db_block] getDieArea]
set die_w      [to_um [$die xMax]]
set die_h      [to_um [$die yMax]]
set half       [expr {$bump_pitch / 2}]
set first_x    $bump_first_x
if {$first_x < $bump_pad / 2} {
  flow_error "the first bump column at $first_x um leaves its pad off the die"
}
set columns    [expr {int(floor(($die_w - $bump_pad / 2 - $first_x) / $half)) + 1}]
set rows       [expr {int(floor(($die_h - $bump_pad) / $half)) + 1}]
set first_y    [expr {($die_h - ($rows - 1) * $half) / 2}]

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# Rails and M5 and M6 straps feed the top's own cells in the strips, the
# spine and the channels. M7 drops onto the banks' M6 pins, and M8 and M9
# carry the current from the bumps.
lassign [core_box] core_lx core_ly core_ux core_uy
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe  -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 4}]
add_pdn_stripe  -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset [expr {$strap_m6_pitch / 4}]
add_pdn_stripe  -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset [expr {$strap_m7_pitch / 4}]
add_pdn_stripe  -grid core -layer M8 -width $strap_m8_width -pitch $strap_m8_pitch -offset [expr {$strap_m8_pitch / 4}]
# Each column of bumps has strap_m9_count straps side by side, all under the
# pad, since the kit's M9 is at most 2 um wide
set m9_step [expr {$strap_m9_width + $strap_m9_space}]
for {set strap 0} {$strap < $strap_m9_count} {incr strap} {
  set shift [expr {($strap - ($strap_m9_count - 1) / 2.0) * $m9_step}]
  add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -pitch $bump_pitch -starts_with POWER \
    -offset [expr {$first_x - $core_lx + $shift}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches keep the V6, V7 and V8 arrays at the deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Banks and egress SRAMs
# -----------------------------------------------------------------------------

define_pdn_grid -name bank -macro -cells $bank_master -voltage_domains CORE -halo $macro_grid_halo
# Over a bank, each VDD M7 strap has its VSS strap beside it, and one such
# pair stands over the bank's middle, where sign-off's drop analysis feeds
# the bank's current into each M6 pin strap
set bank_w [to_um [[[ord::get_db] findMaster $bank_master] getWidth]]
set pair_w [expr {2 * $strap_m7_width + $bank_m7_gap}]
set bank_m7_offset [expr {fmod($bank_w / 2 - $pair_w / 2, $strap_m7_pitch)}]
add_pdn_stripe  -grid bank -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -spacing $bank_m7_gap \
  -offset $bank_m7_offset
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid bank -layers {M7 M8} -cut_pitch 0.08

define_pdn_grid -name egress -macro -cells $egress_master -voltage_domains CORE -halo $macro_grid_halo
add_pdn_stripe  -grid egress -layer M5 -width $egress_m5_width -pitch $egress_m5_pitch -offset [expr {$egress_m5_pitch / 4}]
# As in the bank: the kit's single via, three side by side across the
# strap, its M4 pad cut to one track after the grid is drawn
add_pdn_connect -grid egress -layers {M4 M5} -fixed_vias VIA45
add_pdn_connect -grid egress -layers {M5 M6}
add_pdn_stripe  -grid egress -layer M7 -width $egress_m7_width -pitch $egress_m7_pitch -offset [expr {$egress_m7_pitch / 4}]
add_pdn_connect -grid egress -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid egress -layers {M7 M8} -cut_pitch 0.08

pdngen
trim_via_pads VIA45_* M4

foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    flow_error "power grid of $net is not connected"
  }
}

# -----------------------------------------------------------------------------
# Feed points
# -----------------------------------------------------------------------------

# Each bump feeds each of its M9 straps at points spread over the pad's full
# width
set stream [open $build_dir/bump_sources.txt w]
puts $stream "# net layer x_um y_um"
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    if {($column + $row) % 2 != 0} {
      continue
    }
    set net [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
    set x   [expr {$first_x + $column * $half}]
    set y   [expr {$first_y + $row * $half}]
    for {set strap 0} {$strap < $strap_m9_count} {incr strap} {
      set strap_x [expr {$x + ($strap - ($strap_m9_count - 1) / 2.0) * $m9_step}]
      for {set point 0} {$point < $bump_points} {incr point} {
        set offset [expr {-$bump_pad / 2 + $point * $bump_pad / ($bump_points - 1)}]
        puts $stream [format "%s M9 %.3f %.3f" $net $strap_x [expr {$y + $offset}]]
      }
    }
  }
}
close $stream

save_stage pdn
