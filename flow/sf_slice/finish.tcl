# -----------------------------------------------------------------------------
# finish.tcl : sf_slice fill, final checks and hand-off files
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/sf_slice/settings.tcl

open_stage repair

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Plain fillers only: they carry nothing but the rails, so they cannot
# break spacing to the routed wires
filler_placement $filler_cells
connect_supplies
check_placement -verbose
check_supplies {VDD VSS}
check_macros [list $bank_master {R0 MX} $egress_master {R0 MY}]

# -----------------------------------------------------------------------------
# Final checks
# -----------------------------------------------------------------------------

detailed_route -check_only -output_drc $build_dir/final_drc.rpt
if {[file size $build_dir/final_drc.rpt] > 0} {
  flow_error "routing violations, see $build_dir/final_drc.rpt"
}

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $build_dir/final.v

# Written after the database, because extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
