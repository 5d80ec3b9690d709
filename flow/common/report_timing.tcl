# -----------------------------------------------------------------------------
# report_timing.tcl : timing and cell report of a saved stage
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/checks.tcl

set stage  $::env(STAGE)
set corner $::env(CORNER)
set prefix $build_dir/${stage}_[string tolower $corner]

open_stage $stage
foreach view [split [string trim $::env(EXTRA_LIB)]] {
  read_liberty $view
}
read_kit_liberty $corner
set_kit_rc

# Ideal clocks before the tree, then estimated wires until the routed
# design is extracted
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC_FILE) ${prefix}_sdc.log
switch $stage {
  place - cts {
    estimate_parasitics -placement
  }
  grt {
    estimate_parasitics -global_routing
  }
  default {
    read_spef $build_dir/$stage.spef
  }
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > ${prefix}_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > ${prefix}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > ${prefix}_limits.rpt

set summary [open ${prefix}_summary.rpt w]
puts $summary [format "%-16s %s" stage  $stage]
puts $summary [format "%-16s %s" corner $corner]
puts $summary [format "%-16s %s" sdc    $::env(SDC_FILE)]
puts $summary [format "%-16s %.1f" setup_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-16s %.1f" setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-16s %.1f" hold_wns_ps  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Earliest and latest clk arrival at a register or macro clock pin, blocks'
# own trees and derates included
if {$stage ne "place"} {
  with_output_to_variable text {report_clock_latency -clock clk -include_internal_latency -digits 1}
  if {![regexp -line {^\s*([0-9.]+)\s+([0-9.]+) latency$} $text -> early late]} {
    flow_error "no clock latency in the report of clk"
  }
  puts $summary [format "%-16s %.1f" clock_early_ps $early]
  puts $summary [format "%-16s %.1f" clock_late_ps  $late]
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

set block    [ord::get_db_block]
set cells    0
set slvt     0
set flops    0
set taps     0
set area     0.0
set macros   0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set size   [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $size}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
      incr flops
    }
  }
}
lassign [core_box] core_lx core_ly core_ux core_uy
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
puts $summary [format "%-16s %d" cells $cells]
puts $summary [format "%-16s %d" flops $flops]
puts $summary [format "%-16s %d" taps $taps]
puts $summary [format "%-16s %d" macros $macros]
puts $summary [format "%-16s %.1f" slvt_percent [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary [format "%-16s %.1f" cell_area_um2 $area]
puts $summary [format "%-16s %.1f" macro_area_um2 $macro_area]
puts $summary [format "%-16s %.1f" core_area_um2 $core_area]
puts $summary [format "%-16s %.1f" utilization_pct [expr {100.0 * ($area + $macro_area) / $core_area}]]
close $summary
