# ====================================================================
# trim_apply.tcl: input stage clock trim on the routed top, final views
# ====================================================================

# Puts the masters that trim.tcl chose into a fresh copy of the repaired
# database and writes the final database, DEF and netlist. A swap
# between flavours of one cell keeps its footprint and pins, so no cell
# moves and no wire changes.

set design_name svx_top
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] shared.tcl]

set engine_dir   [setting ENGINE_RESULTS_DIR $repo_dir/build/pd/svx_engine_1125]
set engine_views [setting ENGINE_VIEWS_DIR $engine_dir/routed]

read_db $results_dir/6_eco.odb
source $results_dir/6_trim.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
foreach {name master} $trim_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "trim: no instance $name in the repaired database"
  }
  set old [$inst getMaster]
  set new [$db findMaster $master]
  if {$new eq "NULL"} {
    error "trim: no master $master"
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "trim: $master does not share the footprint of [$old getName]"
  }
  $inst swapMaster $new
  puts "trim: $name [$old getName] to $master"
}
puts "trim: [expr {[llength $trim_masters] / 2}] buffers changed"

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $results_dir/6_final.odb
write_def     $results_dir/6_final.def
write_verilog $results_dir/6_final.v

# --------------------------------------------------------------------
# Final timing
# --------------------------------------------------------------------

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

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_checks -path_delay min -scenes shift_slow -group_path_count 3 -format end
report_checks -path_delay max -scenes bist_slow -group_path_count 3 -format end
report_stage 6_final
puts [format "final: setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
