# ====================================================================
# floorplan.tcl: six-engine top outline, engines, fences and grid
# ====================================================================

set design_name svx_top
source [file join [file dirname [info script]] .. common.tcl]

set engine_dir   [setting ENGINE_RESULTS_DIR $repo_dir/build/pd/svx_engine_1125]
set engine_views [setting ENGINE_VIEWS_DIR $engine_dir/routed]
lappend extra_lefs $engine_views/svx_engine.lef
lappend extra_libs $engine_views/svx_engine_slow.lib

# --------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------

read_physical
read_timing
read_verilog [setting SYNTH_NETLIST_FILES $repo_dir/build/synth/$level_name/$design_name.v]
link_design $design_name
load_constraints
set_parasitic_layers
set_dont_use $dont_use_cells

# --------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set unit  [$block getDbUnitsPerMicron]
set engine_master [$db findMaster svx_engine]
set engine_width  [expr {double([$engine_master getWidth]) / $unit}]
set engine_height [expr {double([$engine_master getHeight]) / $unit}]

# Two columns of three engines around the spine. The width is that of
# the eight-engine top, because the spine, the edge margins and the
# last bump column do not depend on the number of rows:
#
#   width   2.916 + 87.264 + 52.650 + 87.264 + 2.916     233.010 um (4,315 sites)
#   height  6.336 + 2 x 89.664 + 78.030 + 6.5            270.270 um (1,001 rows)
#
# The height is rounded up to whole rows. The engine pitch stays on the
# 0.192 um grid of the engine's M4 and M6 pins, with channels of
# 11.634 um.
set engine_rows   3
set edge_margin   2.916
set spine_minimum 48.0
set engine_bottom 6.336
set top_margin    6.5
set pin_grid      0.192
set channel_limit 12.0
set bump_pitch    50.0
set bump_offset   25.0
set pad_half      8.0
set area_limit    62976.0
set engine_pitch  [expr {ceil(($engine_height + 11.5) / $pin_grid) * $pin_grid}]
set channel_width [expr {$engine_pitch - $engine_height}]
set die_height    [expr {ceil(($engine_bottom + ($engine_rows - 1) * $engine_pitch + $engine_height + $top_margin)
                              / $row_height) * $row_height}]

set columns_width [expr {2 * ($edge_margin + $engine_width)}]
set last_bump_x   [expr {$bump_offset + floor(($columns_width + $spine_minimum - $bump_offset) / $bump_pitch) * $bump_pitch}]
set die_width     [expr {ceil(max($columns_width + $spine_minimum, $last_bump_x + $pad_half) / $site_width) * $site_width}]
set spine_width   [expr {$die_width - $columns_width}]
set die_area      [expr {$die_width * $die_height}]
puts [format "die %.3f x %.3f um (%.1f um2), spine %.3f um, channels %.3f um, engine pitch %.3f um" \
  $die_width $die_height $die_area $spine_width $channel_width $engine_pitch]

if {$channel_width > $channel_limit} {
  error [format "channels of %.3f um, more than %.1f um" $channel_width $channel_limit]
}
if {abs($die_width - 233.010) > 1e-6 || abs($die_height - 270.270) > 1e-6 || $die_area > $area_limit} {
  error [format "die %.3f x %.3f um (%.1f um2), expected 233.010 x 270.270 um within %.0f um2" \
    $die_width $die_height $die_area $area_limit]
}
set core_margin   0.540

initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# --------------------------------------------------------------------
# Engines
# --------------------------------------------------------------------

# Engines 0 to 2 feed merger A (request port 0) and fill the west column
# from the south. Engines 3 to 5 feed merger B and fill the east column,
# mirrored so that their port edges face the spine as well.
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "svx_engine"} {
    if {![regexp {g_engine\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "engine [$inst getName] has no index"
    }
    lappend engines [list $index $inst]
  }
}
if {[llength $engines] != 2 * $engine_rows} {
  error "expected [expr {2 * $engine_rows}] engines, found [llength $engines]"
}

set west_x [expr {$edge_margin}]
set east_x [expr {$die_width - $edge_margin - $engine_width}]
foreach entry [lsort -integer -index 0 $engines] {
  lassign $entry index inst
  set row [expr {$index % $engine_rows}]
  set y [expr {$engine_bottom + $row * $engine_pitch}]
  if {$index < $engine_rows} {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation MY -exact
  }
  $inst setPlacementStatus LOCKED
}

# The ports use the lower channels, between the first and second rows.
set spine_left   [expr {$west_x + $engine_width}]
set spine_right  $east_x
set spine_centre [expr {($spine_left + $spine_right) / 2.0}]
set channel_low  [expr {$engine_bottom + $engine_height}]
set channel_high [expr {$engine_bottom + $engine_pitch}]

# --------------------------------------------------------------------
# Rows, halos and taps
# --------------------------------------------------------------------

set halo_x 1.080
set halo_y 0.540
tapcell \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -distance       25 \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y \
  -row_min_width  14

foreach entry $engines {
  set box [[lindex $entry 1] getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo_x * $unit)}] [expr {[$box yMin] - round($halo_y * $unit)}] \
    [expr {[$box xMax] + round($halo_x * $unit)}] [expr {[$box yMax] + round($halo_y * $unit)}]
}

# The track and request wires turn into the spine at the channel
# mouths, so global placement keeps logic out of a strip of the spine
# beside each mouth. The blockage is soft, because the rows' end caps
# and taps stand in it.
set mouth_depth 4.0
foreach {x_low x_high} [list $spine_left [expr {$spine_left + $mouth_depth}] \
                             [expr {$spine_right - $mouth_depth}] $spine_right] {
  set mouth [odb::dbBlockage_create $block \
    [expr {round($x_low * $unit)}] [expr {round(($channel_low - $mouth_depth) * $unit)}] \
    [expr {round($x_high * $unit)}] [expr {round(($channel_high + $mouth_depth) * $unit)}]]
  $mouth setSoft
}

# --------------------------------------------------------------------
# Fence helpers
# --------------------------------------------------------------------

proc driven_flops {nets} {
  set flops {}
  set frontier $nets
  set visited [dict create]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier net]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $flops]
}

proc flop_outputs {flops} {
  set nets {}
  foreach inst $flops {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# flops whose names start with one of the prefixes
proc named_flops {prefixes} {
  set flops {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string match $prefix* $name]} {
        lappend flops $inst
        break
      }
    }
  }
  return $flops
}

# Cell area after the scan swap, in which every DFFHQN takes the area of
# its SDFH twin
proc scan_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size flavour]} {
      set master [$::db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($::unit * $::unit)}]
  }
  return $area
}

proc add_fence {name insts x_low y_low x_high y_high} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x_low * $::unit)}] [expr {round($y_low * $::unit)}] \
    [expr {round($x_high * $::unit)}] [expr {round($y_high * $::unit)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "fence %s: %d flops in %.2f x %.2f um at (%.2f, %.2f)" \
    $name [llength $insts] [expr {$x_high - $x_low}] [expr {$y_high - $y_low}] $x_low $y_low]
}

# --------------------------------------------------------------------
# Hit bus stages
# --------------------------------------------------------------------

# The stages are found from the ports, since their names depend on
# synthesis. Each stage is fenced into a 40 um stretch of the bundle
# between the spine's inner power columns, at the north end, the middle
# and the south end. The spine's outer strips stay free for the engines'
# pins and the channel traffic.
set hit_nets [lmap bterm [$block getBTerms] {
  expr {[string match "hit_in*" [$bterm getName]] ? [$bterm getNet] : [continue]}
}]
set stage_1 [driven_flops $hit_nets]
set stage_2 [driven_flops [flop_outputs $stage_1]]
set stage_3 [driven_flops [flop_outputs $stage_2]]
puts "hit bus stages: [llength $stage_1] [llength $stage_2] [llength $stage_3] flops"

set fence_height 40.0
set bundle_half  13.0
set bundle_left  [expr {$spine_centre - $bundle_half}]
set bundle_right [expr {$spine_centre + $bundle_half}]
set fence_bottoms [list \
  [expr {$die_height - $core_margin - $fence_height}] \
  [expr {($die_height - $fence_height) / 2.0}] \
  [expr {$core_margin + 8.0}]]
foreach stage [list $stage_1 $stage_2 $stage_3] number {1 2 3} bottom $fence_bottoms {
  add_fence hit_stage_$number $stage $bundle_left $bottom $bundle_right [expr {$bottom + $fence_height}]
}

# --------------------------------------------------------------------
# Input stage and mergers
# --------------------------------------------------------------------

# The ready of stream 1 and the engines' grants read both streams' pins
# in one cycle, so the input registers, the ready and take registers and
# the sector bounds of the compare share one fence in the spine's west
# strip at the mouth of the lower west channel. The mergers share one in
# the east strip at the mouth of the lower east channel. Each fence is as
# tall as its flops need at a fill of fence_fill, centred on the mouth.
set fence_fill 0.5
set input_stage [named_flops {
  u_distributor.word_q u_distributor.ready_q u_distributor.take_q u_distributor.stream_q
  u_distributor.mask_q u_distributor.last_q  u_distributor.bank_q u_distributor.age_q
  u_distributor.older1_q u_distributor.track_taken_q u_distributor.u_sector.
}]
set mergers [named_flops {u_merger_a. u_merger_b.}]

set mouth_centre [expr {($channel_low + $channel_high) / 2.0}]
set strip_width  [expr {$bundle_left - $spine_left - $mouth_depth}]
foreach {name flops x_low} [list \
    input_stage $input_stage [expr {$spine_left + $mouth_depth}] \
    mergers     $mergers     $bundle_right] {
  set height [expr {ceil([scan_area $flops] / $fence_fill / $strip_width / $row_height) * $row_height}]
  set bottom [expr {$mouth_centre - $height / 2.0}]
  if {$bottom + $height > [lindex $fence_bottoms 1]} {
    error [format "fence %s of %.1f um reaches the middle hit stage" $name $height]
  }
  add_fence $name $flops $x_low $bottom [expr {$x_low + $strip_width}] [expr {$bottom + $height}]
}

# --------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------

source $repo_dir/flow/top/grid.tcl

# --------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------

# Every signal pin stands where release 2.0 placed it, so that this
# release fits the derivative's slot. The list holds the rectangles of
# release 2.0's DEF in database units.
source $repo_dir/flow/pins/svx_top6_2_0.tcl
if {$unit != 1000} {
  error "the pins of release 2.0 are in units of 1/1000 um, the database has $unit"
}
set tech [$db getTech]
foreach pin $release_pins {
  lassign $pin name layer_name x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "release 2.0 has a pin $name that the netlist lacks"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
}
set unplaced [lmap bterm [$block getBTerms] {
  expr {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0
        ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] pins have no place in release 2.0, such as [lrange $unplaced 0 4]"
}
puts "pins: [llength $release_pins] placed as in release 2.0"

# --------------------------------------------------------------------
# Results
# --------------------------------------------------------------------

report_design_area
save_stage 1_floorplan
