# ====================================================================
# metal_eco.tcl: one-via rewiring of release 1.1's routed top
# ====================================================================

set design_name svx_top
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] shared.tcl]

set engine_dir   [setting ENGINE_RESULTS_DIR $repo_dir/build/pd/svx_engine]
set engine_views [setting ENGINE_VIEWS_DIR $engine_dir/routed]
set start_dir    [setting ECO_START_DIR $repo_dir/build/eco/pd/svx_top]

# --------------------------------------------------------------------
# Released database and corners
# --------------------------------------------------------------------

read_db $start_dir/6_final.odb

foreach {corner process} {slow SS fast FF} {
  set corner_libs($corner) [corner_liberty $process]
  lappend corner_libs($corner) $engine_views/svx_engine_$corner.lib
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
}

set_parasitic_layers

set ::clock_tree_built 1
set modes {func shift bist}
foreach mode $modes {
  read_sdc -mode $mode $repo_dir/constraints/$design_name.$mode.sdc
}

define_scene slow -mode func -liberty $corner_libs(slow)
define_scene fast -mode func -liberty $corner_libs(fast)
foreach mode {shift bist} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
  }
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc worst_slack {kind scene} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc report_slacks {label} {
  foreach {scene corner} {slow SS fast FF shift_slow "SS shift" shift_fast "FF shift"
                          bist_slow "SS bist" bist_fast "FF bist"} {
    puts [format "timing %s, %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack max $scene] [worst_slack min $scene]]
  }
}

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_slacks released

# --------------------------------------------------------------------
# Gates of release 1.1
# --------------------------------------------------------------------

# Release 1.1 added a NOR2 that forms the table-window access start from
# the buffered low-active access strobe (pin A) and the buffered QN of
# address bit 15 (pin B). With both pins on the strobe it gives the
# access start alone, which is release 1.2's refusal term.
proc find_cell {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the released database"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "$name is a [[$inst getMaster] getName], not a $master"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

set window_gate   [find_cell eco_window_nor NOR2x1_ASAP7_75t_R]
set start_buffer  [find_cell eco_start_buffer BUFx4_ASAP7_75t_R]
set window_buffer [find_cell eco_window_buffer BUFx4_ASAP7_75t_R]

set start_net  [pin_net $window_gate A]
set window_net [pin_net $window_gate B]
if {[[driver_of $start_net] getInst] ne $start_buffer || [[driver_of $window_net] getInst] ne $window_buffer} {
  error "eco_window_nor's inputs are not driven by the two buffers of release 1.1"
}
set window_source [driver_of [pin_net $window_buffer A]]
if {![regexp {^u_axi_slave\.reg_address\\?\[15\\?\]} [[$window_source getInst] getName]]
    || [[$window_source getMTerm] getName] ne "QN"} {
  error "eco_window_buffer does not take the QN of address bit 15"
}
set loads [lmap iterm [$window_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $loads] != 1} {
  error "[$window_net getName] has [llength $loads] loads, expected eco_window_nor/B alone"
}
puts "rewire: [$window_gate getName]/B from [$window_net getName] to [$start_net getName]"

# --------------------------------------------------------------------
# Wires as paths
# --------------------------------------------------------------------

# The stored wire is read and written again path by path, so that one
# via can be taken out and one put in while every other shape of the
# net keeps its coordinates. Opcodes that the released wires do not use
# stop the stage.
proc wire_paths {net} {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin [$net getWire]
  set paths {}
  set path {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_PATH} {
      if {[llength $path] > 0} {
        lappend paths $path
      }
      if {[$decoder getRule] ne "NULL"} {
        error "[$net getName] has a non-default rule"
      }
      set path [list [list path [[$decoder getLayer] getName] [$decoder getWireType]]]
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      lappend path [list point {*}[$decoder getPoint]]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      lappend path [list via [[$decoder getTechVia] getName]]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lappend path [list rect {*}[$decoder getRect]]
    } elseif {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    } else {
      error "[$net getName]: wire opcode $op is not handled"
    }
  }
  if {[llength $path] > 0} {
    lappend paths $path
  }
  return $paths
}

proc write_paths {net paths} {
  set tech [[ord::get_db] getTech]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [$net getWire]
  foreach path $paths {
    foreach item $path {
      set arguments [lrange $item 1 end]
      switch [lindex $item 0] {
        path  { $encoder newPath [$tech findLayer [lindex $arguments 0]] [lindex $arguments 1] }
        point { $encoder addPoint {*}$arguments }
        via   { $encoder addTechVia [$tech findVia [lindex $arguments 0]] }
        rect  { $encoder addRect {*}$arguments }
      }
    }
  }
  $encoder end
}

# --------------------------------------------------------------------
# Via changes
# --------------------------------------------------------------------

# A via may go where its M1 enclosure lies inside one M1 shape of pin B.
set via_name VIA12
set via_m1   NULL
set via_m2   NULL
foreach box [[$tech findVia $via_name] getBoxes] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] eq "M1"} {
    set via_m1 $box
  } elseif {$layer ne "NULL" && [$layer getName] eq "M2"} {
    set via_m2 $box
  }
}
set pin_rects {}
foreach geometry [[$window_gate findITerm B] getGeometries] {
  lassign $geometry layer rect
  if {[$layer getName] eq "M1"} {
    lappend pin_rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}

proc inside_pin {x y} {
  upvar pin_rects rects via_m1 via
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$x + [$via xMin] >= $x1 && $x + [$via xMax] <= $x2 && $y + [$via yMin] >= $y1 && $y + [$via yMax] <= $y2} {
      return 1
    }
  }
  return 0
}

# The released V1 via of the address-bit net onto pin B goes. Its M2 to
# M7 wire stays, unloaded, on the spare buffer's output.
set window_paths [wire_paths $window_net]
set kept {}
set removed {}
foreach path $window_paths {
  if {[llength $path] == 3 && [lindex $path 0 1] eq "M1" && [lindex $path 2] eq [list via $via_name]
      && [inside_pin {*}[lrange [lindex $path 1] 1 2]]} {
    lappend removed $path
  } else {
    lappend kept $path
  }
}
if {[llength $removed] != 1} {
  error "expected one $via_name of [$window_net getName] on pin B, found [llength $removed]"
}
set old_via [lrange [lindex $removed 0 1] 1 2]

# The removed via's M2 enclosure stays on the stub as a patch, so that
# the M2 mask keeps its shapes and only the V1 mask changes.
lappend kept [list [list path M2 ROUTED] [list point {*}$old_via] \
  [list rect [$via_m2 xMin] [$via_m2 yMin] [$via_m2 xMax] [$via_m2 yMax]]]

# The strobe's M2 wire already crosses pin B, so one V1 via at the
# crossing joins them.
set crossings {}
foreach path [wire_paths $start_net] {
  if {[llength $path] != 3 || [lindex $path 0 1] ne "M2" || [lindex $path 2 0] ne "point"} {
    continue
  }
  lassign [lindex $path 1] - x1 y
  lassign [lindex $path 2] - x2
  foreach rect $pin_rects {
    set x [expr {([lindex $rect 0] + [lindex $rect 2]) / 2}]
    if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && [inside_pin $x $y]} {
      lappend crossings [list $x $y]
    }
  }
}
set crossings [lsort -unique $crossings]
if {[llength $crossings] != 1} {
  error "expected one crossing of an M2 wire of [$start_net getName] with pin B, found [llength $crossings]"
}
set new_via [lindex $crossings 0]

set start_paths [wire_paths $start_net]
lappend start_paths [list [list path M1 ROUTED] [list point {*}$new_via] [list via $via_name]]

set gate_pin [$window_gate findITerm B]
$gate_pin disconnect
$gate_pin connect $start_net
write_paths $window_net $kept
write_paths $start_net $start_paths

# Both wires must read back as written.
if {[wire_paths $window_net] ne $kept || [wire_paths $start_net] ne $start_paths} {
  error "a rewritten wire does not read back as written"
}
set micron [$block getDbUnitsPerMicron]
puts [format "via removed: %s of %s at (%.3f, %.3f) um" $via_name [$window_net getName] \
  {*}[lmap value $old_via {expr {double($value) / $micron}}]]
puts [format "via added: %s of %s at (%.3f, %.3f) um" $via_name [$start_net getName] \
  {*}[lmap value $new_via {expr {double($value) / $micron}}]]

# --------------------------------------------------------------------
# Checks of the change
# --------------------------------------------------------------------

# No cell may have changed, and the spare keeps a defined input.
set window_loads [lmap iterm [$window_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $window_loads] != 0 || [pin_net $window_gate A] ne $start_net || [pin_net $window_gate B] ne $start_net} {
  error "the rewiring did not leave both NOR2 inputs on the strobe"
}
set spare_location [lmap value [$window_buffer getLocation] {expr {double($value) / $micron}}]
puts [format "spare: %s %s at (%.3f, %.3f) um, A on %s (QN of %s), Y on %s without a load" \
  [$window_buffer getName] [[$window_buffer getMaster] getName] {*}$spare_location \
  [[pin_net $window_buffer A] getName] [[$window_source getInst] getName] [$window_net getName]]

# The router's own rule check around the change
set margin    [expr {2 * $micron}]
set pin_box   [[$window_gate findITerm B] getBBox]
set check_box [list [expr {[$pin_box xMin] - $margin}] [expr {[$pin_box yMin] - $margin}] \
                    [expr {[$pin_box xMax] + $margin}] [expr {[$pin_box yMax] + $margin}]]
file mkdir $reports_dir
drt::check_drc -output_file $reports_dir/8_metal_eco_drc.rpt -box $check_box
set violations 0
if {[file exists $reports_dir/8_metal_eco_drc.rpt]} {
  set report [open $reports_dir/8_metal_eco_drc.rpt r]
  set violations [regexp -all {violation type:} [read $report]]
  close $report
}
puts "router rule check around the change: $violations violations"
if {$violations > 0} {
  error "$violations violations around the change, see $reports_dir/8_metal_eco_drc.rpt"
}

# --------------------------------------------------------------------
# Changed database and timing
# --------------------------------------------------------------------

write_db      $results_dir/6_final.odb
write_def     $results_dir/6_final.def
write_verilog $results_dir/6_final.v

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_slacks rewired
foreach pin {eco_window_nor/Y eco_refusal_or/Y} {
  report_checks -path_delay max -through [get_pins $pin] -scenes slow -fields {slew cap fanout}
  report_checks -path_delay min -through [get_pins $pin] -scenes fast
}
puts "metal change: 0 cells added, removed, moved or resized, 2 nets rewired, 1 via removed, 1 via added"
