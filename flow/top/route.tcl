# ====================================================================
# route.tcl: top global and detailed routing, fill, final views
# ====================================================================

set design_name svx_top
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] shared.tcl]

set engine_dir   [setting ENGINE_RESULTS_DIR $repo_dir/build/pd/svx_engine]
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
  read_sdc -mode $mode $repo_dir/constraints/$design_name.$mode.sdc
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
# take every horizontal wire.
set top_layer M7
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2    0.20
set_global_routing_layer_adjustment M3-M4 0.15
set_global_routing_layer_adjustment M5-M7 0.10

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
repair_timing -hold -hold_margin 5 -setup_margin 5

# Repairs move and add cells, so their nets are legalized and routed
# again before the detailed route.
global_route -start_incremental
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

# The request mergers scan the engines' valid words in one cycle, and
# the path from one engine's request to another's ready misses by about
# 95 ps at SS. The detailed route therefore starts from a global route
# that misses setup by no more than 100 ps and hold by no more than 2.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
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
detailed_route \
  -output_drc           $reports_dir/5_route_drc.rpt \
  -bottom_routing_layer M1 \
  -top_routing_layer    $top_layer \
  -droute_time_limit    3600

check_antennas -report_file $reports_dir/5_route_antenna.rpt
global_connect

save_stage 5_route

# The bump column at x = 225 um overhangs the die's east edge, and the
# VSS landings under it reach 4.6 um past the edge, where the feed
# points of the drop analysis lie. The router marks each such landing.
# Those markers are counted apart and every other marker stops the run.
set report [open $reports_dir/5_route_drc.rpt r]
set markers [regexp -all -inline {violation type: [^\n]+\n\s*srcs: [^\n]*} [read $report]]
close $report
set landings 0
set violations 0
foreach marker $markers {
  if {[regexp {Outside Die\n\s*srcs: net:(VDD|VSS)\s*$} $marker]} {
    incr landings
  } else {
    incr violations
  }
}
puts "router violations: $violations, bump landings past the die edge: $landings"
if {$violations > 0} {
  error "$violations router violations left, see $reports_dir/5_route_drc.rpt"
}

# --------------------------------------------------------------------
# Final database and timing
# --------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $results_dir/6_final.odb
write_def     $results_dir/6_final.def
write_verilog $results_dir/6_final.v

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_checks -path_delay min -scenes shift_fast -group_path_count 3 -format end
report_checks -path_delay max -scenes bist_slow -group_path_count 3 -format end
report_stage 6_final
