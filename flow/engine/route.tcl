# ====================================================================
# route.tcl: engine global and detailed routing, fill, final views
# ====================================================================

set design_name svx_engine
source [file join [file dirname [info script]] .. common.tcl]

# --------------------------------------------------------------------
# Database and corners
# --------------------------------------------------------------------

read_db $results_dir/4_cts.odb

set corner_libs(slow) {}
set corner_libs(fast) {}
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach name [list \
        AO_${vt}_${process}_nldm_211120.lib.gz \
        INVBUF_${vt}_${process}_nldm_220122.lib.gz \
        OA_${vt}_${process}_nldm_211120.lib.gz \
        SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
        SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$name
      lappend corner_libs($corner) $lib_dir/asap7sc7p5t_$name
    }
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
  lappend corner_libs(slow) $lib_dir/$master.lib
  lappend corner_libs(fast) $lib_dir/$master.lib
}

set_parasitic_layers
set_dont_use $dont_use_cells

set ::clock_tree_built 1
set modes {func shift bist}
foreach mode $modes {
  read_sdc -mode $mode $repo_dir/constraints/$level_name.$mode.sdc
}

# The functional scenes take the plain corner names.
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

# The die uses about a quarter of its tracks. Overflow at 0.2 to 0.3
# stood only beside the merge banks, where the port wires pass over them
# on M5 and M6 and the bank pins draw M3 wires to their corners, so those
# layers keep less in reserve than M2.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2    0.20
set_global_routing_layer_adjustment M3-M4 0.15
set_global_routing_layer_adjustment M5-M6 0.10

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

repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5 -setup_margin 5

# Repairs move and add cells, so their nets are legalized and routed
# again before the detailed route.
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_stage 5_global_route
save_stage 5_global_route

# Repair after the detailed route costs another route, so it starts
# only from a global route that nearly meets setup and hold.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack < -10.0 || $hold_slack < -2.0} {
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

# The merge banks' signal pins are 24 nm squares on M4 at their west
# edge, with the banks' own M4 supply bars 24 nm beyond. A via from M5
# onto such a pin needs M4 enclosure that reaches the bars, which left
# about 300 spacing and short markers. M5 is therefore blocked over the
# first 120 nm of each bank, so that the pins are entered on M4 from the
# west.
set unit  [$block getDbUnitsPerMicron]
set m5    [[[ord::get_db] getTech] findLayer M5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] \
    [expr {[$box xMin] + round(0.120 * $unit)}] [$box yMax]
}

# The router gives up by itself once its marker count stops falling.
# The time limit bounds a run whose count keeps falling slowly.
file delete $reports_dir/5_route_drc.rpt
# Signal wires start at M2, as in the platform's own flow. Routed from M1,
# the router ran a short M1 jog across the horizontal arm of a cell's pin,
# right over the cell's V0, so the M1 there grew taller than the V0
# (V0.M1.AUX.3, one marker a level in runs 016 and 017).
detailed_route \
  -output_drc           $reports_dir/5_route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer    M6 \
  -droute_time_limit    3600

check_antennas -report_file $reports_dir/5_route_antenna.rpt
global_connect
check_wiring

save_stage 5_route

set report [open $reports_dir/5_route_drc.rpt r]
set violations [regexp -all {violation type:} [read $report]]
close $report
puts "router violations: $violations"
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
