# -----------------------------------------------------------------------------
# place.tcl : sf_slice placement, scan stitching and checks
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/sf_slice/settings.tcl

open_stage scan
foreach view [split [string trim $::env(EXTRA_LIB)]] {
  read_liberty $view
}
read_kit_liberty $timing_corner
set_kit_rc
set_kit_dont_use
set_routing_layers -signal $routing_layers -clock $routing_layers

# -----------------------------------------------------------------------------
# Checks before placement
# -----------------------------------------------------------------------------

read_constraints $::env(SDC_FILE) $build_dir/place_sdc.log
check_supplies {VDD VSS}
check_macros [list $bank_master {R0 MX} $egress_master {R0 MY}]

# Scan inputs stay open until the chains are stitched
check_constraints $build_dir/place_setup_before.rpt [concat $constraint_allowed {*unconstrained* */SI}]

# -----------------------------------------------------------------------------
# Placement and stitching
# -----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

set chains [scan_stitch $scan_chains $scan_sync_first $scan_band $scan_max_length]
set stream [open $build_dir/scan_chains.rpt w]
foreach chain $chains {
  lassign $chain index domain length
  puts $stream [format "chain %2d  clock %-5s  flops %4d" $index $domain $length]
}
close $stream

global_placement -timing_driven -incremental -density $place_density

# Every port that switches meets a buffer before any logic
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
join_regions
detailed_placement

# Legalizing moves cells off their repaired loads, so repair once more.
# Setup repair also downsizes cells on paths that meet, which can break a
# slew limit, so the electrical repair runs again after it.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_design
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Checks after placement
# -----------------------------------------------------------------------------

check_constraints $build_dir/place_setup.rpt $constraint_allowed
check_supplies {VDD VSS}

save_stage place
write_def $build_dir/place.def

# Netlist for the equivalence check, without the taps
write_verilog -remove_cells [list $tap_master] $build_dir/place.v
