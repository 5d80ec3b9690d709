# -----------------------------------------------------------------------------
# scan.tcl : scan flop swap and stitching by location
# -----------------------------------------------------------------------------

# SDFH and SDFL have only QN, like the DFFHQN and DFFLQN flops that they
# replace, so the functional path keeps its polarity and every chain inverts
# at each flop.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} {
    return SDF${edge}x${drive}_$flavour
  }
  return ""
}

proc is_scan_flop {master_name} {
  return [regexp {^SDF[HL]x} $master_name]
}

# -----------------------------------------------------------------------------
# Clock domains
# -----------------------------------------------------------------------------

# Follows a flop's clock pin back through clock gates, buffers and inverters
# to the port that drives it. Returns {port falling}, or {} when the clock
# comes from anything else.
proc clock_root {inst} {
  set master  [[$inst getMaster] getName]
  set falling [regexp {^(DFFL|SDFL)} $master]
  set iterm   [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$iterm eq "NULL"} {
      return {}
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $falling]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set cell        [$driver getInst]
    set cell_master [[$cell getMaster] getName]
    if {[string match ICG* $cell_master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|HB)} $cell_master]} {
      set iterm [$cell findITerm A]
    } elseif {[regexp {^(INV|CKINV)} $cell_master]} {
      set falling [expr {!$falling}]
      set iterm   [$cell findITerm A]
    } else {
      return {}
    }
  }
  return {}
}

# Flops of the given clock ports that have a scan twin or already are scan
# flops. Flops without a twin, such as those with an asynchronous reset,
# stay out.
proc scan_candidates {domains} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[scan_twin $master] eq "" && ![is_scan_flop $master]} {
      continue
    }
    if {[lindex [clock_root $inst] 0] in $domains} {
      lappend found $inst
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# The scan flop has two more pins than the flop, so swapMaster refuses it:
# the flop is rebuilt under its own name with the same nets.
proc scan_swap {domains scan_enable} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [$block findNet $scan_enable]
  if {$enable eq "NULL"} {
    flow_error "scan enable net $scan_enable not found"
  }
  set swapped 0
  foreach inst [scan_candidates $domains] {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $master]} {
      continue
    }
    set twin [$db findMaster [scan_twin $master]]
    if {$twin eq "NULL"} {
      flow_error "no scan twin [scan_twin $master] for [$inst getName]"
    }
    set name        [$inst getName]
    set nets        {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set location    [$inst getLocation]
    set orientation [$inst getOrient]
    set status      [$inst getPlacementStatus]
    set region      [$inst getRegion]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    if {$region ne "NULL"} {
      $region addInst $inst
    }
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable
    $inst setOrient $orientation
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    incr swapped
  }
  return $swapped
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

# Orders flops along a serpentine of horizontal bands, west to east in even
# bands and back in odd ones, so that consecutive flops lie close together.
proc serpentine_order {flops band_height} {
  set band   [to_dbu $band_height]
  set keyed  {}
  foreach inst $flops {
    set box  [$inst getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2}]
    set row  [expr {$y / $band}]
    set key  [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $inst $row $key]
  }
  set order {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend order [lindex $item 0]
  }
  return $order
}

proc port_center {port_name} {
  set box [[[ord::get_db_block] findBTerm $port_name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The port paths of a chain have only the port budget, while a shift path
# between two flops has the whole cycle. A run is therefore closed into a
# loop and opened again where the scan input and output are nearest, so
# that the long hop lies between flops.
proc chain_rotate {run in_port out_port} {
  lassign [port_center $in_port] in_x in_y
  lassign [port_center $out_port] out_x out_y
  set count [llength $run]
  set best  0
  set cost  ""
  for {set index 0} {$index < $count} {incr index} {
    lassign [inst_center [lindex $run $index]] first_x first_y
    lassign [inst_center [lindex $run [expr {($index + $count - 1) % $count}]]] last_x last_y
    set length [expr {abs($first_x - $in_x) + abs($first_y - $in_y) + abs($last_x - $out_x) + abs($last_y - $out_y)}]
    if {$cost eq "" || $length < $cost} {
      set cost $length
      set best $index
    }
  }
  return [concat [lrange $run $best end] [lrange $run 0 [expr {$best - 1}]]]
}

# A falling-edge flop must shift ahead of the rising-edge ones, and the last
# flop must not be the first stage of a synchronizer.
proc chain_fixup {chain sync_first} {
  set falling {}
  set rising  {}
  foreach inst $chain {
    if {[lindex [clock_root $inst] 1]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set chain [concat $falling $rising]
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    set synchronizer 0
    foreach pattern $sync_first {
      if {[string match $pattern [$inst getName]]} {
        set synchronizer 1
      }
    }
    if {!$synchronizer} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  flow_error "every flop of a chain is a synchronizer's first stage"
}

proc output_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin_name"]
    $iterm connect $net
  }
  return $net
}

# The scan output port is tied low in the netlist: the tie cell goes and the
# port joins the last flop's output net.
proc drive_port {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    flow_error "scan port $port_name not found"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    $bterm disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# The chains are given as clock port, then scan port indexes. The flops of
# each clock are cut into equal runs of one serpentine.
proc scan_stitch {chains sync_first band_height max_length} {
  set block   [ord::get_db_block]
  set summary {}
  foreach {domain indexes} $chains {
    set flops {}
    foreach inst [scan_candidates [list $domain]] {
      if {[is_scan_flop [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    set order [serpentine_order $flops $band_height]
    set count [llength $indexes]
    set total [llength $order]
    if {$total < $count} {
      flow_error "clock $domain has $total scan flops for $count chains"
    }
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$total * $chain / $count}]
      set last  [expr {$total * ($chain + 1) / $count - 1}]
      set index [lindex $indexes $chain]
      set run   [chain_rotate [lrange $order $first $last] "scan_in\[$index\]" "scan_out\[$index\]"]
      set run   [chain_fixup $run $sync_first]
      if {[llength $run] > $max_length} {
        flow_error "chain $index has [llength $run] flops, more than $max_length"
      }
      set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
      if {$in_net eq "NULL"} {
        flow_error "scan_in\[$index\] has no net"
      }
      set previous $in_net
      foreach inst $run {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst QN]
      }
      drive_port "scan_out\[$index\]" $previous
      lappend summary [list $index $domain [llength $run]]
    }
  }
  return $summary
}

# -----------------------------------------------------------------------------
# Stitch again along the clock tree
# -----------------------------------------------------------------------------

# Repair can put buffers or pairs of inverters on scan links
proc is_buffer_cell {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Net at the first scan input of a chain, behind the port's buffers and
# inverter pairs
proc chain_head_net {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    flow_error "scan port $port_name has no net"
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set loads [load_iterms $net]
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [[[$iterm getInst] getMaster] getName]]} {
        return $net
      }
    }
    if {[llength $loads] != 1 || ![is_buffer_cell [[lindex $loads 0] getInst]]} {
      break
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  flow_error "$port_name reaches no scan input through buffers"
}

# Pin that the last flop of a chain drives: the port, or the input of the
# first buffer or inverter on the way to it. Repair can share a buffer
# between the scan output and functional loads, so the walk ends at a net
# with other loads: only what serves the port alone moves to the new last
# flop.
proc chain_tail {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    flow_error "scan port $port_name has no net"
  }
  set tail $bterm
  set net  [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[is_scan_flop [[$inst getMaster] getName]]} {
      return $tail
    }
    if {![is_buffer_cell $inst]} {
      break
    }
    if {[llength [load_iterms $net]] + [llength [$net getBTerms]] > 1} {
      return $tail
    }
    set tail [$inst findITerm A]
    set net  [$tail getNet]
  }
  flow_error "$port_name is driven by no scan flop through buffers"
}

# Leaf nets of a clock in the order of a walk down its tree. At each level
# the walk takes next the branch whose driver stands nearest to where the
# last leaf ended, so that leaves in turn share a parent and lie close.
proc tree_leaf_order {net cursor_name} {
  upvar 1 $cursor_name cursor
  set order    {}
  set children {}
  set sinks    {}
  foreach iterm [load_iterms $net] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend children [$output getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $inst
    }
  }
  if {[llength $sinks] > 0} {
    lappend order $net
  }
  while {[llength $children] > 0} {
    set best     0
    set distance ""
    for {set index 0} {$index < [llength $children]} {incr index} {
      lassign [[net_driver [lindex $children $index]] getAvgXY] found x y
      set length [expr {abs($x - [lindex $cursor 0]) + abs($y - [lindex $cursor 1])}]
      if {$distance eq "" || $length < $distance} {
        set distance $length
        set best     $index
      }
    }
    set child    [lindex $children $best]
    set children [lreplace $children $best $best]
    set order    [concat $order [tree_leaf_order $child cursor]]
    lassign [[net_driver $child] getAvgXY] found x y
    set cursor [list $x $y]
  }
  return $order
}

# Takes out buffers and inverters that lost every load, and their nets
proc remove_unloaded {nets} {
  set removed 0
  set gone    {}
  set nets    [lsort -unique $nets]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $gone $net]} {
      continue
    }
    if {[llength [load_iterms $net]] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && [is_buffer_cell [$driver getInst]]} {
      set inst  [$driver getInst]
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      dict set gone $net 1
      incr removed
      if {$input ne "NULL"} {
        lappend nets $input
      }
    }
  }
  return $removed
}

# The chains are built again once the tree stands: flops that share a leaf
# net follow one another, and leaves follow the walk down the tree, so that
# most links see no skew and the rest see that of neighbouring leaves. Each
# chain keeps its ports, its clock and its share of the flops.
proc scan_restitch {chains sync_first band_height max_length} {
  set block   [ord::get_db_block]
  set summary {}
  foreach {domain indexes} $chains {
    set flops {}
    foreach inst [scan_candidates [list $domain]] {
      if {[is_scan_flop [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    set groups {}
    foreach inst $flops {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set root   [[$block findBTerm $domain] getNet]
    set cursor [port_center $domain]
    set order  {}
    foreach leaf [tree_leaf_order $root cursor] {
      if {[dict exists $groups [$leaf getName]]} {
        set order [concat $order [serpentine_order [dict get $groups [$leaf getName]] $band_height]]
        dict unset groups [$leaf getName]
      }
    }
    dict for {name rest} $groups {
      set order [concat $order [serpentine_order $rest $band_height]]
    }

    set count [llength $indexes]
    set total [llength $order]
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$total * $chain / $count}]
      set last  [expr {$total * ($chain + 1) / $count - 1}]
      set index [lindex $indexes $chain]
      set head  [chain_head_net "scan_in\[$index\]"]
      set tail  [chain_tail "scan_out\[$index\]"]
      set run   [chain_rotate [lrange $order $first $last] "scan_in\[$index\]" "scan_out\[$index\]"]
      set run   [chain_fixup $run $sync_first]
      if {[llength $run] > $max_length} {
        flow_error "chain $index has [llength $run] flops, more than $max_length"
      }
      lappend summary [list $index $domain [llength $run] $head $tail $run]
    }
  }

  # Rewired once every chain's ends are known
  set result {}
  set old    {}
  foreach item $summary {
    lassign $item index domain length head tail run
    set previous $head
    foreach inst $run {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        lappend old [$si getNet]
      }
      $si disconnect
      $si connect $previous
      set previous [output_net $inst QN]
    }
    set net [$tail getNet]
    $tail disconnect
    $tail connect $previous
    if {$net ne "NULL"} {
      lappend old $net
    }
    lappend result [list $index $domain $length]
  }
  set removed [remove_unloaded $old]
  puts "Scan: chains stitched again along the clock tree, $removed unloaded buffers removed"
  return $result
}

proc write_scan_chains {path chains} {
  set stream [open $path w]
  foreach chain $chains {
    lassign $chain index domain length
    puts $stream [format "chain %2d  clock %-5s  flops %4d" $index $domain $length]
  }
  close $stream
}
