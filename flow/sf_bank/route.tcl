# -----------------------------------------------------------------------------
# route.tcl : sf_bank global and detailed routing
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/sf_bank/settings.tcl

open_stage cts
read_kit_corners $corners
set_kit_rc
set_kit_dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjustment

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $build_dir/route_sdc.log

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Stops on any overflow
global_route -congestion_report_file $build_dir/grt_congestion.rpt
estimate_parasitics -global_routing

global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
# Hold is repaired here alone, where the estimate is near extraction. The
# layout tool's options keep the repair to the ends under the margin: its
# default also pads ends that meet it, with two to five times the cells
# (run 014).
repair_timing -hold -hold_margin $hold_margin {*}$::env(LAYOUT_HOLD_OPTIONS)
detailed_placement
connect_supplies
global_route -end_incremental
estimate_parasitics -global_routing

check_placement -verbose
check_constraints $build_dir/grt_setup.rpt $constraint_allowed
report_stage_slack $build_dir/grt_slack.rpt
if {[stage_setup_slack] < $route_slack_floor} {
  flow_error "setup slack [stage_setup_slack] ps at global route is below $route_slack_floor ps"
}
save_stage grt

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
connect_supplies
check_supplies {VDD VSS}

save_stage route
write_def $build_dir/route.def
