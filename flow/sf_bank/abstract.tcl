# -----------------------------------------------------------------------------
# abstract.tcl : sf_bank abstract and timing view of one corner
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/sf_bank/settings.tcl

set corner $::env(CORNER)
set role   $::env(ROLE)

# One corner a session: with several loaded, every view would take the
# slow corner's clock-to-output and hide hold misses at the top
open_stage final
read_kit_liberty $corner
set_kit_rc

# Without the input drivers, which the view would add to every arc, and
# with the clock tree's own latency in every arc
set ::sdc_views        1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $build_dir/abstract_${role}_sdc.log
read_spef $build_dir/final.spef

write_timing_model -library_name ${design_name}_$role $build_dir/${design_name}_$role.lib

# Every layer that the bank uses is closed to the top, which routes over it
# on M7 only
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design_name.lef
}
