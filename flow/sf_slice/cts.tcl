# -----------------------------------------------------------------------------
# cts.tcl : sf_slice clock tree, scan chains and setup repair
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/sf_slice/settings.tcl

open_stage place
read_kit_corners $corners $::env(CORNER_LIB)
set_kit_rc
set_wire_rc -clock -layer $clock_wire_layer
set_kit_dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
read_constraints $::env(SDC_FILE) $build_dir/cts_sdc.log

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The strip regions have held the port registers through placement. They
# would also keep the tree's buffers out of the strips, which leaves a strip
# register's leaf net 140 um long, so they are removed before the tree.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

set detached [detach_clock_pins $macro_clock_pins]

# Strip registers spread along thin rows, so clusters are bounded by span
clock_tree_synthesis \
  -buf_list                     $clock_buffers \
  -root_buf                     $clock_root_buffer \
  -max_skew                     $clock_max_skew \
  -max_slew                     $clock_max_slew \
  -sink_clustering_max_diameter $clock_cluster_span

set joined [attach_clock_pins $detached $macro_clock_buffer]

# Port budgets count from the mean register clock arrival, which only the
# built tree defines, so the constraints are read again with propagated
# clocks.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $build_dir/cts_sdc_tree.log
estimate_parasitics -placement
report_clock_tree $build_dir/cts $joined

# -----------------------------------------------------------------------------
# Scan chains along the tree
# -----------------------------------------------------------------------------

# Stitched by location at placement, a chain crossed leaves at most of its
# links, and the skew between them made most of the hold misses
set chains [scan_restitch $scan_chains $scan_sync_first $scan_band $scan_max_length]
write_scan_chains $build_dir/scan_chains.rpt $chains

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

estimate_parasitics -placement
check_constraints $build_dir/cts_setup.rpt $constraint_allowed
check_supplies {VDD VSS}

save_stage cts
write_def $build_dir/cts.def
