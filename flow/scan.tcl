# ====================================================================
# scan.tcl: scan flop swap and stitching by location
# ====================================================================

# --------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------

proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin_name"]
    $iterm connect $net
  }
  return $net
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Removes a net that no longer reaches a port or a load, with the tie
# cells and buffers that drove only it.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_net $input
    }
  }
}

# --------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------

# DFFHQNx1 to x3 become SDFHx1 to x3 of the same threshold flavour. The
# pins D, CLK and QN keep their nets, SE goes to the scan enable port and
# SI stays open until stitching. Flops of other kinds are left alone.
proc swap_scan_flops {exclude_patterns} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
      if {[[$inst getMaster] isSequential]} {
        lappend kept [$inst getName]
      }
      continue
    }
    set name [$inst getName]
    if {[matches_any $name $exclude_patterns]} {
      lappend kept $name
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set group [$inst getGroup]
    set connections {}
    foreach pin {D CLK QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable

    # The new instance would otherwise fall out of its floorplan fence.
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $kept] sequential cells kept"
  foreach name [lrange $kept 0 19] {
    puts "scan:   kept $name"
  }
  return $swapped
}

# --------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------

# Chains start and end at the port edge, on scan_in and scan_out bits
# first_port onwards. The flops are cut into bands across that edge, one
# band a chain, and each chain runs out from the edge through one half of
# its band and back through the other, snaking in columns of
# column_width microns.
proc stitch_scan_chains {first_port chain_count port_edge column_width no_end_patterns buffer_master} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # flop positions along and across the port edge
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "[$inst getName] is stitched already"
    }
    lassign [$inst getLocation] x y
    switch $port_edge {
      east   { set depth [expr {[$die xMax] - $x}]; set along $y }
      west   { set depth [expr {$x - [$die xMin]}]; set along $y }
      south  { set depth [expr {$y - [$die yMin]}]; set along $x }
      north  { set depth [expr {[$die yMax] - $y}]; set along $x }
      default { error "unknown port edge $port_edge" }
    }
    lappend flops [list $inst [expr {double($depth) / $unit}] [expr {double($along) / $unit}]]
  }
  set flop_count [llength $flops]
  if {$flop_count < 2 * $chain_count} {
    error "only $flop_count scan flops for $chain_count chains"
  }

  # ports in order along the edge
  set in_ports {}
  for {set chain $first_port} {$chain < $first_port + $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set along 0
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set along [expr {$port_edge in {east west} ? [$box yMin] : [$box xMin]}]
    }
    lappend in_ports [list $chain $along]
  }
  set chain_order [lmap entry [lsort -integer -index 1 $in_ports] {lindex $entry 0}]

  # bands of equal size
  set flops [lsort -real -index 2 $flops]
  set band_size [expr {int(ceil(double($flop_count) / $chain_count))}]
  set lengths {}
  for {set band 0} {$band < $chain_count} {incr band} {
    set members [lrange $flops [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
    set middle [expr {[llength $members] / 2}]
    set outward [lrange $members 0 [expr {$middle - 1}]]
    set inward  [lrange $members $middle end]

    set order {}
    foreach {half direction} [list $outward 1 $inward -1] {
      set columns [dict create]
      foreach flop $half {
        dict lappend columns [expr {int([lindex $flop 1] / $column_width)}] $flop
      }
      set keys [lsort -integer [dict keys $columns]]
      if {$direction < 0} {
        set keys [lreverse $keys]
      }
      set step 0
      foreach key $keys {
        set column [lsort -real -index 2 [dict get $columns $key]]
        if {$step % 2 == 1} {
          set column [lreverse $column]
        }
        lappend order {*}[lmap flop $column {lindex $flop 0}]
        incr step
      }
    }

    # A chain that ends on a synchronizer's first stage would make the
    # scan output a crossing, so such a flop moves to the front.
    while {[matches_any [[lindex $order end] getName] $no_end_patterns]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }

    set chain [lindex $chain_order $band]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }

    # scan output through a buffer, replacing the tie of the netlist
    set port_name "scan_out\[$chain\]"
    set bterm [$block findBTerm $port_name]
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
      $bterm disconnect
      remove_dead_net $old_net
    }
    set out_net [$block findNet $port_name]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block $port_name]
    } else {
      set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
    }
    $bterm connect $out_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $order end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    global_connect

    lappend lengths [llength $order]
  }
  puts "scan: $chain_count chains stitched, lengths $lengths"
  return $lengths
}
