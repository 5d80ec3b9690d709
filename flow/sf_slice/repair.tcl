# -----------------------------------------------------------------------------
# repair.tcl : sf_slice reroute of nets left with violations
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/sf_slice/settings.tcl

open_stage route
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjustment

# -----------------------------------------------------------------------------
# Nets at each violation
# -----------------------------------------------------------------------------

# The violations that the router left sat between pins packed at a macro's
# edge. Every net with a pin within reach of one is taken up with the nets
# of the report, so that the router can share the tracks at the pins anew.
set block [ord::get_db_block]
set reach [to_dbu $repair_reach]
set boxes {}
set nets  {}
set stream [open $build_dir/route_drc.rpt r]
while {[gets $stream line] >= 0} {
  if {[regexp {srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend nets $name
      }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> lx ly ux uy]} {
    lappend boxes [list [expr {[to_dbu $lx] - $reach}] [expr {[to_dbu $ly] - $reach}] \
                        [expr {[to_dbu $ux] + $reach}] [expr {[to_dbu $uy] + $reach}]]
  }
}
close $stream

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    foreach box $boxes {
      lassign $box lx ly ux uy
      if {[$pin xMax] >= $lx && [$pin xMin] <= $ux && [$pin yMax] >= $ly && [$pin yMin] <= $uy} {
        lappend nets [$net getName]
      }
    }
  }
}
set nets [lsort -unique $nets]
puts "Rerouted nets: [llength $nets] at [llength $boxes] violations"

# -----------------------------------------------------------------------------
# Reroute
# -----------------------------------------------------------------------------

global_route -start_incremental
foreach name $nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/repair_drc.rpt -verbose 1
connect_supplies
check_supplies {VDD VSS}

save_stage repair
