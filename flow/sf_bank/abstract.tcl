# -----------------------------------------------------------------------------
# abstract.tcl : sf_bank abstract and timing view for the top
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/sf_bank/settings.tcl

set corner $::env(CORNER)
set role   $::env(ROLE)

open_stage place
read_kit_liberty $corner
set_kit_rc

# Without the input drivers, which the view would add to every arc
set ::sdc_views 1
read_constraints $::env(SDC_FILE) $build_dir/abstract_sdc.log
estimate_parasitics -placement

# Every layer that the bank uses is closed to the top, which routes over it
# on M7 only.
write_abstract_lef -bloat_occupied_layers $build_dir/$design_name.lef

write_timing_model -library_name ${design_name}_$role $build_dir/${design_name}_$role.lib
