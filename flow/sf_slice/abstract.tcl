# -----------------------------------------------------------------------------
# abstract.tcl : sf_slice abstract and timing view of one corner
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/sf_slice/settings.tcl

set corner $::env(CORNER)
set role   $::env(ROLE)

# One corner a session, the banks timed by their view of the same corner:
# with several corners loaded, the fast view would take the slow
# clock-to-output and hide hold misses at the next level
open_stage final
read_liberty $::env(BANK_LIB)
read_kit_liberty $corner
set_kit_rc

# Func constraints without the input drivers, which the view would add to
# every arc. The port budgets refer to the clock arrival at the registers,
# so the parasitics come before the SDC, and again after it for the loads
# that it sets.
set ::sdc_views        1
set ::clock_tree_built 1
read_spef $build_dir/final.spef
read_constraints $::env(SDC_FILE) $build_dir/abstract_${role}_sdc.log
read_spef $build_dir/final.spef

write_timing_model -library_name ${design_name}_$role $build_dir/${design_name}_$role.lib

# Every layer that the slice uses is closed to the level above
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design_name.lef
}
