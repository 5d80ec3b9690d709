# -----------------------------------------------------------------------------
# power.tcl : power grid helpers shared by both levels
# -----------------------------------------------------------------------------

# The grid generator sizes a power via's lower pad to the whole crossing of
# the two shapes that it joins. On an SRAM's 0.096 um M4 supply stripe that
# draws an M4 pad four tracks tall, which the SRAM's empty layout does not
# cover in the GDS, so the pad stands alone at an even multiple of the
# minimum width (rule M4.W.3). Each block via whose name matches the pattern
# gets a twin whose pad on the named layer spans only its cuts, one track,
# and every power shape that used the via takes the twin.
proc trim_via_pads {pattern layer_name} {
  set block [ord::get_db_block]
  set twins [dict create]
  foreach via [$block getVias] {
    if {![string match $pattern [$via getName]]} {
      continue
    }
    set cut_boxes {}
    set pad {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "CUT"} {
        lappend cut_boxes $box
      } elseif {[$layer getName] eq $layer_name} {
        set pad $box
      }
    }
    if {$pad eq "" || [llength $cut_boxes] == 0} {
      flow_error "via [$via getName] has no $layer_name pad or no cut"
    }
    set low  [tcl::mathfunc::min {*}[lmap box $cut_boxes {$box yMin}]]
    set high [tcl::mathfunc::max {*}[lmap box $cut_boxes {$box yMax}]]
    set twin [odb::dbVia_create $block "[$via getName]_pad1"]
    foreach box [$via getBoxes] {
      if {$box eq $pad} {
        odb::dbBox_create $twin [$box getTechLayer] [$box xMin] $low [$box xMax] $high
      } else {
        odb::dbBox_create $twin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    dict set twins [$via getName] $twin
  }
  if {[dict size $twins] == 0} {
    flow_error "no block via matches $pattern"
  }
  set moved 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL" || $via eq "" || ![dict exists $twins [$via getName]]} {
          continue
        }
        lassign [$box getViaXY] x y
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire [dict get $twins [$via getName]] $x $y $shape
        incr moved
      }
    }
  }
  puts "trim_via_pads: $moved vias of [dict size $twins] kinds matching $pattern take a one-track $layer_name pad"
}
