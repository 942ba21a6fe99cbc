# ====================================================================
# place.tcl: six-engine top placement, scan stitching and first timing
# ====================================================================

set design_name svx_top
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. top shared.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

set engine_dir   [setting ENGINE_RESULTS_DIR $repo_dir/build/pd/svx_engine_1125]
set engine_views [setting ENGINE_VIEWS_DIR $engine_dir/routed]
lappend extra_libs $engine_views/svx_engine_slow.lib

load_stage 2_scan
load_constraints

# M8 and M9 carry power only, and M7 shares its tracks with the power
# columns.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set place_density 0.60

# --------------------------------------------------------------------
# First placement and stitching
# --------------------------------------------------------------------

global_placement -skip_io -density $place_density

# The engines' chains take scan bits 0 to 23 in the netlist, so the
# top's own four chains take bits 24 to 27, starting and ending at the
# south edge. No chain may end on a synchronizer's first stage, since
# the scan output would then carry a crossing.
set engine_chains [expr {4 * [llength [get_cells -quiet -filter "ref_name == svx_engine" *]]}]
set top_chains    4
set chain_lengths [stitch_scan_chains $engine_chains $top_chains south 6.0 {*first_stage*} $hold_buffer]
if {$engine_chains != 24 || [llength $chain_lengths] != $top_chains} {
  error "top chains on scan bits $engine_chains onwards, expected 4 chains from bit 24"
}

# --------------------------------------------------------------------
# Placement with the chains
# --------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# --------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------

estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design

repair_timing -setup

adopt_fenced_cells

detailed_placement

# Legalization moves cells off the places that repair timed, so repair
# runs once more on the legal placement.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

optimize_mirroring
check_placement -verbose

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

estimate_parasitics -placement
report_stage 3_place

# track inputs to the ready, take and word registers
report_checks -from [get_ports {trk0_* trk1_*}] -path_delay max -group_path_count 3 -format full \
  -fields {cap fanout} -digits 1 > $reports_dir/3_place_tracks.rpt

# ready path, hit bus and channel mouths
set port_paths [list \
  ready      [list -from [get_ports {trk0_* trk1_*}] -to [get_pins -of_objects [get_cells u_distributor.ready_q*] -filter "direction == input"]] \
  take       [list -from [get_ports {trk0_* trk1_*}] -to [get_pins -of_objects [get_cells u_distributor.take_q*] -filter "direction == input"]] \
  hit_in     [list -from [get_ports hit_in*]] \
  hit_pipe   [list -from [get_pins -of_objects [get_cells u_hit_pipe.*] -filter "direction == input"] \
                   -to [get_pins -of_objects [get_cells u_hit_pipe.*] -filter "direction == input"]] \
  hit_out    [list -to [get_ports hit_out*]] \
  requests   [list -to [get_ports {req0_* req1_*}]] \
  req_ready  [list -from [get_ports {req0_ready req1_ready}]] \
  engine_req [list -from [get_pins -of_objects [get_cells -filter "ref_name == svx_engine" *] -filter "direction == output"] \
                   -to [get_pins -of_objects [get_cells {u_merger_a.* u_merger_b.*}] -filter "direction == input"]]]
set file [open $reports_dir/3_place_ports.rpt w]
foreach {name arguments} $port_paths {
  set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $file "$name: no path"
    continue
  }
  set path [lindex $paths 0]
  set line [format "%-10s %8.1f ps  %s to %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $file $line
  puts $line
}
close $file
foreach {name arguments} $port_paths {
  report_checks {*}$arguments -path_delay max -format full -fields {cap fanout} -digits 1 \
    >> $reports_dir/3_place_ports.rpt
}

global_route -allow_congestion -congestion_report_file $reports_dir/3_place_congestion.rpt
report_design_area

save_stage 3_place
