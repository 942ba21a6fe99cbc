# ====================================================================
# functional_eco.tcl: BIST start refusal patch on the routed top
# ====================================================================

set design_name svx_top
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] shared.tcl]

set engine_dir   [setting ENGINE_RESULTS_DIR $repo_dir/build/pd/svx_engine]
set engine_views [setting ENGINE_VIEWS_DIR $engine_dir/routed]
set start_dir    [setting ECO_START_DIR $repo_dir/build/pd/svx_top]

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

set top_layer M7
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2    0.20
set_global_routing_layer_adjustment M3    0.05
set_global_routing_layer_adjustment M4    0.15
set_global_routing_layer_adjustment M5-M7 0.10

set block [ord::get_db_block]

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "released: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# --------------------------------------------------------------------
# Netlist queries
# --------------------------------------------------------------------

# Register names keep the RTL's, with brackets escaped in the database
proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one register matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Registers and ports that a net depends on
proc net_support {net} {
  set support [dict create]
  set visited [dict create]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    if {[llength [$net getBTerms]] > 0} {
      dict set support [[lindex [$net getBTerms] 0] getName] 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      dict set support [$inst getName] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return [dict keys $support]
}

# Register names without the synthesis suffix and escapes
proc register_key {inst} {
  regsub {\$.*$} [$inst getName] {} key
  string map {\\ {}} $key
}

# Logic value of a net for given register outputs (Q) and input ports
proc net_value {net values} {
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    return [dict get $values [[lindex $bterms 0] getName]]
  }
  set driver [net_driver $net]
  set inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  if {[[$inst getMaster] isSequential]} {
    set q [dict get $values [register_key $inst]]
    return [expr {$pin eq "QN" ? !$q : $q}]
  }
  set function [[[sta::find_liberty_cell [[$inst getMaster] getName]] find_liberty_port $pin] function]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName] [net_value [$iterm getNet] $values]
    }
  }
  set text [string map {* && + ||} $function]
  foreach {name value} [lsort -stride 2 -decreasing -command {apply {{a b} {
      expr {[string length $a] - [string length $b]}}}} $inputs] {
    regsub -all "\\m$name\\M" $text $value text
  }
  expr $text
}

proc support_keys {net} {
  set keys {}
  foreach name [net_support $net] {
    regsub {\$.*$} $name {} key
    lappend keys [string map {\\ {}} $key]
  }
  lsort -unique $keys
}

# Whether a net equals a Tcl expression of its support, in every case
proc net_is {net expression} {
  set keys [support_keys $net]
  set names [lsort -unique [regexp -all -inline {\$\{[^\}]+\}} $expression]]
  if {[lmap name $names {string range $name 2 end-1}] ne $keys} {
    return 0
  }
  set count [llength $keys]
  for {set case 0} {$case < (1 << $count)} {incr case} {
    set values [dict create]
    for {set bit 0} {$bit < $count} {incr bit} {
      dict set values [lindex $keys $bit] [expr {($case >> $bit) & 1}]
    }
    set wanted [expr [string map [list {*}[concat {*}[lmap key $keys {
      list "\$\{$key\}" [dict get $values $key]}]]] $expression]]
    if {[net_value $net $values] != $wanted} {
      return 0
    }
  }
  return 1
}

# Nets that feed a pin, nearest first
proc fanin_nets {net depth} {
  set found {}
  set level [list $net]
  for {set step 0} {$step < $depth && [llength $level] > 0} {incr step} {
    set next {}
    foreach net $level {
      if {[lsearch -exact $found $net] >= 0} {
        continue
      }
      lappend found $net
      set driver [net_driver $net]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set level $next
  }
  return $found
}

proc find_net {start depth expression what} {
  foreach net [fanin_nets $start $depth] {
    if {[net_is $net $expression]} {
      puts "$what: [$net getName], from [support_keys $net]"
      return $net
    }
  }
  error "no net for $what within $depth levels of [$start getName]"
}

# --------------------------------------------------------------------
# Patch points
# --------------------------------------------------------------------

# The sequencer refuses a start while BIST runs, while run is set, while
# the block is not idle or while a table access is in progress. That
# term lies ahead of the rejected flag.
set rejected [find_register {^u_bist_sequencer\.rejected\$}]
set refused_expression {${u_bist_sequencer.busy} || ${u_register_file.run} || !${u_distributor.idle_q}
  || ${u_register_file.table_wait} || ${u_register_file.table_ready}}
set refused_net [find_net [pin_net $rejected D] 8 $refused_expression "refusal term"]

# The register file takes an access on the edge where its start strobe
# is high. The strobe's complement lies ahead of every table request.
set table_request_flop [find_register {^u_register_file\.table_wait\$}]
set start_low_net [find_net [pin_net $table_request_flop D] 8 {
  !((${u_reset_control.axi_toggle} == ${u_reset_control.toggle_sample})
    && ${u_axi_slave.request} && (${u_reset_control.axi_view_n} || ${test_mode})
    && !${u_register_file.reg_response} && !${u_register_file.table_wait}
    && !${u_register_file.table_ready})
} "access start, low"]

# Address bit 15 selects the table window.
set window_flop [find_register {^u_axi_slave\.reg_address\\?\[15\\?\]}]
set window_low_net [pin_net $window_flop QN]

# --------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

proc add_cell {name master_name inputs output} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect $output
  return $inst
}

# An access to the table window taken on this edge joins the refusal
# term. Its loads move to the new OR, which the old term drives. The
# start strobe and address bit 15 both lie on the table decode's
# critical paths, so each reaches the new AND through a buffer beside
# its driver, and the AND sits beside the sequencer.
set refusal_net [odb::dbNet_create $block eco_bist_refused]
foreach iterm [$refused_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $refusal_net
  }
}
set start_tap    [odb::dbNet_create $block eco_access_start_low]
set window_tap   [odb::dbNet_create $block eco_window_low]
set window_taken [odb::dbNet_create $block eco_window_taken]
set added {}
set anchors [dict create]
lappend added [add_cell eco_start_buffer BUFx4_ASAP7_75t_R [list A $start_low_net] $start_tap]
dict set anchors eco_start_buffer $start_low_net
lappend added [add_cell eco_window_buffer BUFx4_ASAP7_75t_R [list A $window_low_net] $window_tap]
dict set anchors eco_window_buffer $window_low_net
lappend added [add_cell eco_window_nor NOR2x1_ASAP7_75t_R [list A $start_tap B $window_tap] $window_taken]
dict set anchors eco_window_nor $refused_net
lappend added [add_cell eco_refusal_or OR2x2_ASAP7_75t_R [list A $refused_net B $window_taken] $refusal_net]
dict set anchors eco_refusal_or $refused_net

# The new term must be the access start with address bit 15, and the
# sequencer must now read it beside the old refusal term.
set window_start {((${u_reset_control.axi_toggle} == ${u_reset_control.toggle_sample})
  && ${u_axi_slave.request} && (${u_reset_control.axi_view_n} || ${test_mode})
  && !${u_register_file.reg_response} && !${u_register_file.table_wait}
  && !${u_register_file.table_ready} && ${u_axi_slave.reg_address[15]})}
if {![net_is $window_taken $window_start]} {
  error "the new term is not the access start with address bit 15"
}
if {![net_is $refusal_net "${refused_expression} || $window_start"]} {
  error "the new refusal term is not the old one with the window access"
}
puts "patch: new terms match the patched RTL's table_busy"
global_connect

# --------------------------------------------------------------------
# Placement beside the drivers
# --------------------------------------------------------------------

# Each new cell takes the nearest run of fill cells, in the rows around
# the driver of its anchor net, that is wide enough for it. Only those
# fill cells go, no other cell moves, and the rest of the run is filled
# again.
set fill_pattern {^(FILLER|DECAP)}
set fill_at [dict create]
foreach inst [$block getInsts] {
  if {[regexp $fill_pattern [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict set fill_at "[$box xMin],[$box yMin]" $inst
  }
}

proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  error "no row at y $y"
}

set row_height_dbu [expr {round($row_height * [$block getDbUnitsPerMicron])}]
set cleared 0
foreach inst $added {
  set driver [net_driver [dict get $anchors [$inst getName]]]
  set origin [[$driver getInst] getBBox]
  set x [expr {([$origin xMin] + [$origin xMax]) / 2}]
  set y [$origin yMin]
  set width [[$inst getMaster] getWidth]

  set candidates {}
  dict for {key fill} $fill_at {
    set box [$fill getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {abs([$box yMin] - $y) <= 2 * $row_height_dbu} {
      lappend candidates [list $distance $key]
    }
  }

  set placed 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    set key [lindex $candidate 1]
    if {![dict exists $fill_at $key]} {
      continue
    }
    set first [dict get $fill_at $key]
    set box [$first getBBox]
    set run_y [$box yMin]
    set run_x [$box xMin]
    set run_end [$box xMax]
    set run [list $key]
    while {$run_end - $run_x < $width && [dict exists $fill_at "$run_end,$run_y"]} {
      lappend run "$run_end,$run_y"
      set run_end [[[dict get $fill_at "$run_end,$run_y"] getBBox] xMax]
    }
    if {$run_end - $run_x < $width} {
      continue
    }
    foreach key $run {
      odb::dbInst_destroy [dict get $fill_at $key]
      dict unset fill_at $key
      incr cleared
    }
    $inst setOrient [row_orient $run_y]
    $inst setLocation $run_x $run_y
    $inst setPlacementStatus PLACED
    set placed 1
    break
  }
  if {!$placed} {
    error "no free run for [$inst getName] near [$driver getInst] [$origin xMin] [$origin yMin]"
  }
}
puts "placement: $cleared fill cells cleared for [llength $added] new cells"

set fill_masters {}
foreach flavour {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${size}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix ECO_FILLER_ $fill_masters
global_connect
check_placement -verbose

# No cell of the released layout may have moved or changed.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    puts "moved: $name"
    incr moved
  }
}
if {$moved > 0} {
  error "$moved cells of the released layout moved"
}
foreach inst $added {
  puts "added: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# --------------------------------------------------------------------
# Routing of the changed nets
# --------------------------------------------------------------------

# Nets whose pins changed lose their wires and are routed again. Every
# other wire of the released layout stays.
set changed_nets [list $refused_net $refusal_net $start_low_net $start_tap $window_low_net $window_tap \
  $window_taken]
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Paths through the new cells must keep the margins of the released
# repair stage, 15 ps of setup and 10 ps of hold, on the global routes.
# Timing is repaired only on those paths, and only where they miss.
estimate_parasitics -global_routing
proc added_slack {added corner kind} {
  set worst 1e9
  foreach inst $added {
    set paths [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay $kind -scenes $corner]
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set setup_added [added_slack $added slow max]
set hold_added  [added_slack $added fast min]
puts [format "new paths at global route: setup %.1f ps, hold %.1f ps" $setup_added $hold_added]
if {$setup_added < 15.0 || $hold_added < 10.0} {
  error "the new paths miss the repair margins, and no repair is scripted for them"
}
puts "new paths meet the repair margins, so no repair is made"

# --------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------

# The router's closing check over the whole block can find spacing at
# pins beside the rerouted nets after its own rounds have reached none.
# A second call starts from those.
for {set call 1} {$call <= 3} {incr call} {
  file delete $reports_dir/7_eco_drc.rpt
  detailed_route \
    -output_drc           $reports_dir/7_eco_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    $top_layer \
    -droute_time_limit    3600
  global_connect

  set violations 0
  if {[file exists $reports_dir/7_eco_drc.rpt]} {
    set report [open $reports_dir/7_eco_drc.rpt r]
    set violations [regexp -all {violation type:} [read $report]]
    close $report
  }
  puts "router violations after the patch, call $call: $violations"
  if {$violations == 0} {
    break
  }
}
if {$violations > 0} {
  error "$violations router violations left, see $reports_dir/7_eco_drc.rpt"
}

# --------------------------------------------------------------------
# Patched database and timing
# --------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $results_dir/6_final.odb
write_def     $results_dir/6_final.def
write_verilog $results_dir/6_final.v

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
foreach inst $added {
  report_checks -path_delay max -through [get_pins [$inst getName]/Y] -scenes slow -fields {slew cap fanout}
  report_checks -path_delay min -through [get_pins [$inst getName]/Y] -scenes fast
}
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_checks -path_delay min -scenes shift_slow -group_path_count 3 -format end
report_checks -path_delay max -scenes bist_slow -group_path_count 3 -format end
report_stage 7_eco
puts [format "patch: %d cells added, %d fill cells cleared, %d nets routed again" \
  [llength $added] $cleared [llength $changed_nets]]
puts [format "patch: setup %.1f to %.1f ps, hold %.1f to %.1f ps, new paths setup %.1f ps, hold %.1f ps" \
  $setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  $hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [added_slack $added slow max] [added_slack $added fast min]]
