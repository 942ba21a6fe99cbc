# ====================================================================
# eco.tcl: top timing and slew repair on the routed database
# ====================================================================

set design_name svx_top
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] shared.tcl]

set engine_dir   [setting ENGINE_RESULTS_DIR $repo_dir/build/pd/svx_engine_1125]
set engine_views [setting ENGINE_VIEWS_DIR $engine_dir/routed]

# --------------------------------------------------------------------
# Database and corners
# --------------------------------------------------------------------

read_db $results_dir/5_route.odb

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

set top_layer M7
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2    0.20
set_global_routing_layer_adjustment M3    0.05
set_global_routing_layer_adjustment M4    0.15
set_global_routing_layer_adjustment M5-M7 0.10

set block [ord::get_db_block]

# --------------------------------------------------------------------
# Misses on the extracted routes
# --------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 6_eco_before

proc slew_misses {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  regexp -all -line {\(VIOLATED\)$} $text
}

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_before  [slew_misses]
puts [format "routed: setup %.1f ps, hold %.1f ps, %d slew or load misses" \
  $setup_before $hold_before $slew_before]

# --------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------

# Cells keep their places unless a repair touches them, and only new or
# resized cells are legalized. The nets of every cell that moves or is
# new lose their wires and are routed again.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# Hold is repaired to 10 ps here. With 5 ps a clk to axi_clk path read
# -0.8 ps at SS in an early flat check, whose extraction had lost the
# via resistance (run 021); the margin was kept.
set hold_margin 10.0

# The repair reads the changed nets on incremental global routes, which
# read setup about 11 ps better than their extracted detailed routes
# (u_merger_a.head_q[52]: +1.8 ps repaired, -9.8 ps routed), so it aims
# at a setup margin of 15 ps. A second round would need an extraction
# ahead of the database's writing, which drops the router's patches.
set setup_margin 15.0

set changed 0
if {$setup_before < 0 || $hold_before < $hold_margin || $slew_before > 0} {
  set before [cell_places]
  remove_fillers
  global_route -start_incremental

  repair_design
  repair_hold_ends $hold_margin
  repair_timing -setup -setup_margin $setup_margin

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  adopt_fenced_cells
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set changed [dict size $touched]
  puts "eco: $changed nets routed again"
  global_route -end_incremental

  # ----------------------------------------------------------------
  # Fill and detailed route
  # ----------------------------------------------------------------

  set fill_masters {}
  foreach flavour {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_masters ${size}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_masters
  global_connect
  check_placement -verbose

  # The router's closing check over the whole block can find M1 spacing
  # at pins beside the rerouted nets after its own rounds have reached
  # none, and it may then stop. A second call starts from those.
  for {set call 1} {$call <= 3} {incr call} {
    file delete $reports_dir/6_eco_drc.rpt
    detailed_route \
      -output_drc           $reports_dir/6_eco_drc.rpt \
      -bottom_routing_layer M2 \
      -top_routing_layer    $top_layer \
      -droute_time_limit    3600
    global_connect

    set violations 0
    if {[file exists $reports_dir/6_eco_drc.rpt]} {
      set report [open $reports_dir/6_eco_drc.rpt r]
      set violations [regexp -all {violation type:} [read $report]]
      close $report
    }
    puts "router violations after the repair, call $call: $violations"
    if {$violations == 0} {
      break
    }
  }
  if {$violations > 0} {
    error "$violations router violations left, see $reports_dir/6_eco_drc.rpt"
  }
}

# --------------------------------------------------------------------
# Repaired database and timing
# --------------------------------------------------------------------

# The database is written ahead of extraction, which drops the router's
# patches. The input stage trim (trim.tcl, trim_apply.tcl) reads it and
# writes the final database.
write_db $results_dir/6_eco.odb

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_checks -path_delay min -scenes shift_slow -group_path_count 3 -format end
report_checks -path_delay max -scenes bist_slow -group_path_count 3 -format end
report_stage 6_eco
puts [format "eco: setup %.1f to %.1f ps, hold %.1f to %.1f ps, slew or load misses %d to %d" \
  $setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  $hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  $slew_before [slew_misses]]
