# -----------------------------------------------------------------------------
# handoff.tcl : netlist with supplies and physical cells for LVS
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

open_stage final

# Physical cells by kind, for the log
set kinds [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match *DECAP* [[$inst getMaster] getName]]} {
    dict incr kinds "$type [[$inst getMaster] getName]"
  }
}
if {![dict size $kinds]} {
  flow_error "no physical cells in $build_dir/final.odb"
}
dict for {kind count} $kinds {
  puts [format "%-40s %d" $kind $count]
}

write_verilog -include_pwr_gnd $::env(NETLIST_FILE)
