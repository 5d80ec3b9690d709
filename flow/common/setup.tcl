# -----------------------------------------------------------------------------
# setup.tcl : kit views, threads and common procs
# -----------------------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set flow_dir  [file normalize [file dirname [info script]]/..]

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------

set kit_lef [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeregfile_128x64.lef]

# Cell groups and flavours read for timing
set kit_groups   {AO INVBUF OA SEQ SIMPLE}
set kit_flavours {LVT SLVT}
set kit_macros   {fakeram_256x64 fakeregfile_128x64}

proc read_kit_lef {} {
  foreach file $::kit_lef {
    read_lef $file
  }
}

# The SRAM views are typical only, so every corner reads them.
proc kit_liberty_files {corner} {
  set found {}
  foreach group $::kit_groups {
    foreach flavour $::kit_flavours {
      set files [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
      lappend found [lindex [lsort $files] 0]
    }
  }
  foreach macro $::kit_macros {
    lappend found $::platform/lib/NLDM/$macro.lib
  }
  return $found
}

proc read_kit_liberty {corner} {
  foreach file [kit_liberty_files $corner] {
    read_liberty $file
  }
}

# Setup is repaired at the slow corner and hold at both, in one session.
# views: corner to the block views of that corner, read ahead of the kit.
proc read_kit_corners {corners {views {}}} {
  define_corners {*}$corners
  foreach corner $corners {
    if {[dict exists $views $corner]} {
      foreach file [dict get $views $corner] {
        read_liberty -corner $corner $file
      }
    }
    foreach file [kit_liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc set_kit_rc {} {
  source $::platform/setRC.tcl
}

# DFFHQx4 and DFFLQx4 have no scan twin
proc set_kit_dont_use {} {
  set_dont_use {DFFHQx4_* DFFLQx4_*}
}

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

proc flow_error {message} {
  puts stderr "ERROR: $message"
  exit 1
}

proc open_stage {name} {
  read_db $::build_dir/$name.odb
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}

# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]]
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Cells that repair and the tree builder add get their supplies
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Buffers that repair puts into a region belong to none, and legalizing
# would push them out of it, away from their loads: they join the region
# that they stand in before each legalization.
proc join_regions {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
          $region addInst $inst
        }
      }
    }
  }
}
