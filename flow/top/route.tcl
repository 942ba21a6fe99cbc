# ====================================================================
# route.tcl: top global and detailed routing, fill, final views
# ====================================================================

set design_name svx_top
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] shared.tcl]

set engine_dir   [setting ENGINE_RESULTS_DIR $repo_dir/build/pd/svx_engine_1125]
set engine_views [setting ENGINE_VIEWS_DIR $engine_dir/routed]

# --------------------------------------------------------------------
# Database and corners
# --------------------------------------------------------------------

read_db $results_dir/4_cts.odb

foreach {corner process} {slow SS fast FF} {
  set corner_libs($corner) [corner_liberty $process]
  lappend corner_libs($corner) $engine_views/svx_engine_$corner.lib
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
}

set_parasitic_layers
set_dont_use $dont_use_cells

set ::clock_tree_built 1
set modes {func shift bist}
foreach mode $modes {
  read_sdc -mode $mode $repo_dir/constraints/$level_name.$mode.sdc
}

define_scene slow -mode func -liberty $corner_libs(slow)
define_scene fast -mode func -liberty $corner_libs(fast)
foreach mode {shift bist} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
  }
}

# --------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------

# Signals and clocks stop at M7, and M8 and M9 carry only the supply.
# Over the engines the top has M7 alone, so the spine and the channels
# take every horizontal wire. M3 keeps more of its tracks than M4,
# because its vertical wires turn at the engine corners beside the
# middle west channel, where the only edges over capacity were found
# (at 0.10, one edge at the north-east corner of engine 1 with the ten
# M7 column pairs an engine). At 1.125 GHz repair packs the distributor
# closer to that mouth, and one vertical edge there ended one track over
# at 0.10 on M5 to M7, with free tracks, after 100 iterations as after
# the default; 0.08 clears it. In the six-engine top, wires turn at the
# south-east corner of engine 1, at the mouth of the lower west channel,
# and one vertical edge there ended one track over (capacity 25, usage
# 26) at 0.05 on M3, with free tracks, and again with M5 to M7 at 0.06.
# The derivative's flow gives M3 all of its tracks (ROUTE_M3_ADJUSTMENT
# 0.00), which clears it.
set top_layer M7
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2    0.20
set_global_routing_layer_adjustment M3    [setting ROUTE_M3_ADJUSTMENT 0.05]
set_global_routing_layer_adjustment M4    0.15
set_global_routing_layer_adjustment M5-M7 0.08

# The database keeps the congestion markers of the placement's trial
# route, so they are cleared first. The router accepts edges over the
# adjusted capacity while real tracks remain, so its markers are counted
# here instead.
set block [ord::get_db_block]
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}

global_route -congestion_report_file $reports_dir/5_global_route_congestion.rpt -verbose

set overflow 0
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  set overflow [$category getMarkerCount]
}
puts "global route overflow: $overflow edges"
if {$overflow > 0} {
  error "$overflow gcell edges over capacity, see $reports_dir/5_global_route_congestion.rpt"
}

estimate_parasitics -global_routing
report_stage 5_global_route_before_repair

# No repair_design here. On the global routes it put about 9,400
# buffers on nets over the engines for sharper edges, which no limit
# asks for, and left setup 40 ps and hold 26 ps worse.
repair_timing -setup -setup_margin 5
repair_hold_ends 5

# Repairs move and add cells, so their nets are legalized and routed
# again before the detailed route.
global_route -start_incremental

# --------------------------------------------------------------------
# Repeaters into the engines
# --------------------------------------------------------------------

# scan_en and test_mode are constant in every mode, so timing sees no
# slew on their nets and no repair buffers them, and the scan_en branch
# to the north engines ran 316 um from one BUFx3. Every net into an
# engine that reaches further than repeater_reach from its driver gets a
# chain of repeaters, one for each repeater_reach, placed on the line
# from the driver to the middle of its loads.
set repeater_cell  BUFx4f_ASAP7_75t_R
set repeater_reach 100.0
set unit [$block getDbUnitsPerMicron]

proc add_repeaters {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set load_x 0.0
  set load_y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set load_x [expr {$load_x + double($x) / [llength $loads]}]
    set load_y [expr {$load_y + double($y) / [llength $loads]}]
  }
  set reach [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / $::unit}]
  set count [expr {int(ceil($reach / $::repeater_reach)) - 1}]
  set pins [lmap iterm $loads {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
  for {set index $count} {$index > 0} {incr index -1} {
    set share [expr {double($index) / ($count + 1)}]
    set x [expr {($driver_x + $share * ($load_x - $driver_x)) / $::unit}]
    set y [expr {($driver_y + $share * ($load_y - $driver_y)) / $::unit}]
    insert_buffer -buffer_cell $::repeater_cell -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name engine_repeater -net_name engine_repeater
    set repeater [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
    set pins [list [$repeater getName]/A]
  }
  return [expr {max($count, 0)}]
}

set engine_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "svx_engine"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"
        && ![string match clknet_* [$net getName]]} {
      lappend engine_nets [$net getName]
    }
  }
}
set repeaters 0
set repeated_nets 0
foreach name [lsort -unique $engine_nets] {
  set added [add_repeaters [$block findNet $name]]
  if {$added > 0} {
    incr repeaters $added
    incr repeated_nets
  }
}
puts "repeaters into the engines: $repeaters on $repeated_nets nets"

adopt_fenced_cells
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_stage 5_global_route
save_stage 5_global_route

# The detailed route starts only from a global route that misses setup
# by no more than 100 ps and hold by no more than 2.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack < -100.0 || $hold_slack < -2.0} {
  error [format "global route ends at %.1f ps setup and %.1f ps hold, too far for the detailed route" \
    $setup_slack $hold_slack]
}

# --------------------------------------------------------------------
# Fill cells
# --------------------------------------------------------------------

# Fill and decap cells go in before the detailed route, so that the
# router sees their M1 shapes. Each threshold flavour needs its own, to
# continue the implant of its neighbours.
set fill_masters {}
foreach flavour {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${size}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# --------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------

file delete $reports_dir/5_route_drc.rpt
# Signal wires start at M2, as in the platform's own flow. Routed from M1,
# the router ran a short M1 jog across the horizontal arm of a cell's pin,
# right over the cell's V0, so the M1 there grew taller than the V0
# (V0.M1.AUX.3, one marker a level in runs 016 and 017).
detailed_route \
  -output_drc           $reports_dir/5_route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer    $top_layer \
  -droute_time_limit    3600

check_antennas -report_file $reports_dir/5_route_antenna.rpt
global_connect

save_stage 5_route

set violations 0
if {[file exists $reports_dir/5_route_drc.rpt]} {
  set report [open $reports_dir/5_route_drc.rpt r]
  set violations [regexp -all {violation type:} [read $report]]
  close $report
}
puts "router violations: $violations"
if {$violations > 0} {
  error "$violations router violations left, see $reports_dir/5_route_drc.rpt"
}

# --------------------------------------------------------------------
# Timing on the routes
# --------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_stage 5_route
