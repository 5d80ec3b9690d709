# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Options
# -----------------------------------------------------------------------------

set options [dict create -threads 4 -blackbox {} -lib {} -parameter {} -reset {} -stages 1]
while {[llength $argv]} {
  set argv [lassign $argv key]
  if {$key eq "--"} {
    break
  }
  set argv [lassign $argv value]
  if {$key in {-blackbox -lib -parameter -reset}} {
    dict lappend options $key $value
  } else {
    dict set options $key $value
  }
}
set rtl_files $argv
set top       [dict get $options -top]
set out       [dict get $options -out]
file mkdir $out

# -----------------------------------------------------------------------------
# Libraries and wires
# -----------------------------------------------------------------------------

# Liberty in the order given by tools.mk: the first sets the units
foreach view [dict get $options -lib] {
  read_liberty $view
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

# DFFHQx4 and DFFLQx4 have no scan twin, scan flops come with the swap in
# layout, and no latch is wanted. The x1p and xp sizes are barred as in the
# platform's own flow. Clock gating stays off, so the only clock gates are
# those that the RTL places.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*
  DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# Registers keep their RTL names and polarity, so that sign-off's RTL check
# and the equivalence proof pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set_thread_count [dict get $options -threads]
if {[llength [dict get $options -reset]]} {
  set_reset_inputs [dict get $options -reset]
}

set read_options [list -top $top]
foreach module [dict get $options -blackbox] {
  lappend read_options -blackbox $module
}
foreach parameter [dict get $options -parameter] {
  lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$rtl_files

read_sdc -read_dir /opt/signoff [dict get $options -sdc]

if {[dict get $options -stages]} {
  synthesize -stages $out/stages
} else {
  synthesize
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_netlist $out/synth.v
report_results                > $out/synth_results.txt
report_cell_usage             > $out/synth_cell_usage.txt
report_checks -path_count 5   > $out/synth_paths.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_check_types -violators > $out/synth_checks.txt

# Cell classes; the SLVT share counts standard cells only
set counts [dict create cells 0 flops 0 clock_gates 0 ties 0 buffers 0 slvt 0 macros 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  if {[string match {DFF*} $name] || [string match {SDF*} $name]} {
    dict incr counts flops
  }
  if {[string match {ICG*} $name]} {
    dict incr counts clock_gates
  }
  if {[string match {TIE*} $name]} {
    dict incr counts ties
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict incr counts buffers
  }
  if {[string match {*_ASAP7_75t_SL} $name]} {
    dict incr counts slvt
  }
}
set cells [dict get $counts cells]
set share [expr {$cells ? 100.0 * [dict get $counts slvt] / $cells : 0.0}]

set report [open $out/synth_cells.txt w]
puts $report [format "%-14s %s" level $top]
dict for {key value} $counts {
  puts $report [format "%-14s %d" $key $value]
}
puts $report [format "%-14s %.1f" slvt_percent $share]
puts $report [format "%-14s %.1f" worst_slack_ps [worst_slack -max]]
puts $report [format "%-14s %.1f" total_slack_ps [total_negative_slack -max]]
close $report
