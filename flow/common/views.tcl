# -----------------------------------------------------------------------------
# views.tcl : hand-off timing view of one corner and mode
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/checks.tcl

set corner  $::env(CORNER)
set library $::env(LIBRARY)

# One corner a session: with several loaded, the fast view would take the
# slow clock-to-output and hide hold misses at the next level
open_stage final
foreach view $::env(BLOCK_LIBS) {
  read_liberty $view
}
read_kit_liberty $corner
set_kit_rc

# The router's own timer settings, so that every cell is timed by its
# Liberty arcs as sign-off times it
source $::env(TIMER_SETTINGS)

# Sign-off's parasitics and mode constraints, without the input drivers,
# which the view would add to every arc. The port budgets refer to the
# clock arrival at the registers, so the parasitics come before the SDC,
# and again after it for the loads that it sets.
set ::sdc_views        1
set ::clock_tree_built 1
read_spef $::env(SPEF_FILE)
read_constraints $::env(SDC_FILE) $::env(VIEW_DIR)/${library}_sdc.log
read_spef $::env(SPEF_FILE)

write_timing_model -library_name $library $::env(VIEW_DIR)/$library.lib
