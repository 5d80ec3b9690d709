# -----------------------------------------------------------------------------
# abstract.tcl : sf_slice abstract for the hand-off
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/sf_slice/settings.tcl

open_stage final

# Every layer that the slice uses is closed to the level above
write_abstract_lef -bloat_occupied_layers $build_dir/$design_name.lef
