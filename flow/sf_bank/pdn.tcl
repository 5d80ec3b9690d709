# -----------------------------------------------------------------------------
# pdn.tcl : sf_bank power grid, rails to M6 pins
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/sf_bank/settings.tcl
source $flow_dir/common/power.tcl

open_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# M5 straps run north over the SRAMs and cross their M4 supply stripes. The
# M6 straps on top are the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 4}]
add_pdn_stripe  -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset [expr {$strap_m6_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# Denser M5 over each SRAM so that every macro gets several straps of each
# net on its M4 stripes.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $sram_grid_halo
add_pdn_stripe  -grid sram -layer M5 -width $sram_m5_width -pitch $sram_m5_pitch -offset [expr {$sram_m5_pitch / 4}]
# The kit's single via, three side by side across the strap; its M4 pad is
# cut to one track after the grid is drawn (trim_via_pads)
add_pdn_connect -grid sram -layers {M4 M5} -fixed_vias VIA45
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
trim_via_pads VIA45_* M4

foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    flow_error "power grid of $net is not connected"
  }
}

save_stage pdn
