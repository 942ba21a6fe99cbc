# ====================================================================
# trim.tcl: input stage clock trim on the routed top, choice of cells
# ====================================================================

# The track budget counts from the late arrival at the reference
# register, and the input stage captures at its early arrival (clock tree
# stage, input stage clock). A port register that still misses setup on
# the routed database gets its input stage buffer in a slower flavour of
# the same cell. The flavours of a buffer share one footprint and one
# set of pins and differ only in their threshold-voltage layers, so the
# swap moves no cell and no wire. This script reads the repaired
# database, tries the flavours on the extracted routes and writes the
# chosen masters to 6_trim.tcl; trim_apply.tcl puts them into a fresh
# copy of the database, since extraction drops the router's patches.

set design_name svx_top
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] shared.tcl]

set engine_dir   [setting ENGINE_RESULTS_DIR $repo_dir/build/pd/svx_engine_1125]
set engine_views [setting ENGINE_VIEWS_DIR $engine_dir/routed]

# --------------------------------------------------------------------
# Database and corners
# --------------------------------------------------------------------

read_db $results_dir/6_eco.odb

foreach {corner process} {slow SS fast FF} {
  set corner_libs($corner) [corner_liberty $process]
  lappend corner_libs($corner) $engine_views/svx_engine_$corner.lib
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
}

set_parasitic_layers

set ::clock_tree_built 1
foreach mode {func shift bist} {
  read_sdc -mode $mode $repo_dir/constraints/$level_name.$mode.sdc
}
define_scene slow -mode func -liberty $corner_libs(slow)
define_scene fast -mode func -liberty $corner_libs(fast)
foreach mode {shift bist} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
  }
}
set slow_scenes {slow shift_slow bist_slow}
set fast_scenes {fast shift_fast bist_fast}

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# --------------------------------------------------------------------
# Limits of a trim
# --------------------------------------------------------------------

# Flavours from the fastest to the slowest, each the same cell
set flavour_order {SL L R}

# A trim is kept only while the registers behind the buffer keep hold
# to 10 ps at both corners in every mode (the repair stage's margin),
# their own launches keep setup to 15 ps (the repair stage's aim), and
# their clock midpoint stays within 4 ps inside the sign-off's limit of
# 5% of the period from the mean at both corners. The flow's extraction
# has put these midpoints within 1 ps of the project's skew check on the
# same database.
set hold_margin  10.0
set setup_margin 15.0
set skew_limit   [expr {0.05 * 888.888 - 4.0}]

# The trim ends at the first flavour that brings the registers' worst
# setup to this slack.
set setup_target 0.0

# --------------------------------------------------------------------
# Timing of one buffer's registers
# --------------------------------------------------------------------

proc worst {paths} {
  set worst 1e6
  foreach path $paths {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  return $worst
}

proc clock_midpoint {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

# setup and hold into the registers, setup from them, and the largest
# distance of their clock midpoints from the mean at either corner
proc stage_timing {registers} {
  set clocks [lmap name $registers {get_pins $name/CLK}]
  set cells  [lmap name $registers {get_cells $name}]
  set timing [dict create]
  dict set timing setup_in  [worst [find_timing_paths -to $cells -path_delay max \
                                      -scenes $::slow_scenes -group_path_count 1]]
  dict set timing setup_out [worst [find_timing_paths -from $clocks -path_delay max \
                                      -scenes $::slow_scenes -group_path_count 1]]
  set hold 1e6
  foreach scenes [list $::slow_scenes $::fast_scenes] {
    set hold [expr {min($hold, [worst [find_timing_paths -to $cells -path_delay min \
                                          -scenes $scenes -group_path_count 1]])}]
  }
  dict set timing hold_in $hold
  set skew 0.0
  foreach scene {slow fast} {
    set mean [mean_clock_arrival clk $scene]
    foreach pin $clocks {
      set skew [expr {max($skew, abs([clock_midpoint $pin $scene] - $mean))}]
    }
  }
  dict set timing skew $skew
  return $timing
}

proc timing_text {timing} {
  format "setup in %.1f ps, hold in %.1f ps, setup out %.1f ps, %.1f ps from the mean" \
    [dict get $timing setup_in] [dict get $timing hold_in] \
    [dict get $timing setup_out] [dict get $timing skew]
}

proc within_limits {timing} {
  expr {[dict get $timing hold_in] >= $::hold_margin
        && [dict get $timing setup_out] >= $::setup_margin
        && [dict get $timing skew] <= $::skew_limit}
}

# --------------------------------------------------------------------
# Trim
# --------------------------------------------------------------------

set block  [ord::get_db_block]
set db     [ord::get_db]
set chosen {}

puts [format "trim: routed setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set names {}
foreach inst [$block getInsts] {
  if {[string match input_skew* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
foreach name [lsort -dictionary $names] {
  set inst [$block findInst $name]
  set registers {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend registers [[$iterm getInst] getName]
    }
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> cell flavour]} {
    error "trim: $name is $master, which has no flavour suffix"
  }

  set before [stage_timing $registers]
  if {[dict get $before setup_in] >= $setup_target} {
    continue
  }
  puts "trim: $name ($master, [llength $registers] registers), [timing_text $before]"

  set keep $master
  foreach slower [lrange $flavour_order [expr {[lsearch $flavour_order $flavour] + 1}] end] {
    $inst swapMaster [$db findMaster $cell$slower]
    set after [stage_timing $registers]
    puts "trim:   as $cell$slower, [timing_text $after]"
    if {![within_limits $after]} {
      break
    }
    set keep $cell$slower
    if {[dict get $after setup_in] >= $setup_target} {
      break
    }
  }
  $inst swapMaster [$db findMaster $keep]
  if {$keep ne $master} {
    lappend chosen $name $keep
    puts "trim: $name becomes $keep"
  } else {
    puts "trim: $name stays $master"
  }
}

# --------------------------------------------------------------------
# Chosen masters
# --------------------------------------------------------------------

set output [open $results_dir/6_trim.tcl w]
puts $output "# Generated by flow/top/trim.tcl: input stage buffers and their chosen masters"
puts $output [list set trim_masters $chosen]
close $output

report_stage 6_trim
puts [format "trim: %d buffers changed; setup %.1f ps, hold %.1f ps" \
  [expr {[llength $chosen] / 2}] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
