# ====================================================================
# cts.tcl: top clock trees and timing repair at two corners
# ====================================================================

set design_name svx_top
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] shared.tcl]

set engine_dir   [setting ENGINE_RESULTS_DIR $repo_dir/build/pd/svx_engine_1125]
set engine_views [setting ENGINE_VIEWS_DIR $engine_dir/routed]

# --------------------------------------------------------------------
# Database and corners
# --------------------------------------------------------------------

read_db $results_dir/3_place.odb

# Each corner reads the engine's view of that corner, written from the
# routed engine in a session of its own.
foreach {corner process} {slow SS fast FF} {
  set corner_libs($corner) [corner_liberty $process]
  lappend corner_libs($corner) $engine_views/svx_engine_$corner.lib
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
}

set_parasitic_layers
set_dont_use $dont_use_cells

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

set_routing_layers -signal M2-M7 -clock M4-M7

# --------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------

set port_buffer BUFx2_ASAP7_75t_R
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Inputs under case analysis (test_mode, scan_en) are skipped by
# buffer_ports, so they get their buffer here.
set block [ord::get_db_block]
set clock_ports {clk axi_clk tck}

proc unbuffered_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $::clock_ports || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      lappend ports $bterm
    }
  }
  return $ports
}

proc buffer_free_inputs {} {
  foreach bterm [unbuffered_ports] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    # A bus bit's brackets would stand inside the buffer's name, where
    # the sign-off's parasitics no longer find its pins.
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -buffer_cell $::port_buffer -net [get_nets [[$bterm getNet] getName]] \
      -buffer_name port_buffer_$name -net_name ${name}_buffered
  }
}

buffer_free_inputs

set unbuffered [lmap bterm [unbuffered_ports] {$bterm getName}]
if {[llength $unbuffered] > 0} {
  error "[llength $unbuffered] ports without a buffer of their own, such as [lrange $unbuffered 0 4]"
}

adopt_fenced_cells
detailed_placement

# --------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------

# One tree for each root: clk behind its test mux reaches the engines'
# clock pins and the spine's registers, axi_clk behind its own mux the
# AXI slave, and tck the TAP. The engines' pins are balanced by the
# insertion delay of their views, so the top's registers are clocked
# about 190 ps (SS) after the engine pins. Skew is bounded at 25 ps,
# because sign-off holds the port registers within 30 ps of the mean.
clock_tree_synthesis -max_skew 25 -sink_clustering_size 20 -sink_clustering_max_diameter 20

# The tree builder can leave a small gated branch without buffers, so
# the output of the register file's clock gate must reach a tree buffer.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {[$iterm getInst] getName}]
  if {[llength [lsearch -all $loads clkbuf_*]] == 0} {
    error "clock gate [$inst getName] drives its registers without a tree"
  }
}

# --------------------------------------------------------------------
# Test clock into the AXI mux
# --------------------------------------------------------------------

# The tck tree takes the AXI mux as one of its sinks and reaches it
# through a branch of its own, about 180 ps (FF) after the core mux,
# which takes tck at the port. In shift mode hold repair then padded every
# path from the core registers into the AXI slave, and the pads cost
# those paths their setup in functional mode. The AXI mux therefore takes
# tck at the port as well, and the branch that fed it is removed.
set tck_net [[$block findBTerm tck] getNet]
set axi_mux [$block findInst u_axi_clk_mux.u_mux]
set branch_net "NULL"
foreach iterm [$axi_mux getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && [string match clknet_*tck [$net getName]]} {
    set branch_net $net
    $iterm disconnect
    $iterm connect $tck_net
  }
}
if {$branch_net eq "NULL" && [lsearch [lmap iterm [$tck_net getITerms] {$iterm getInst}] $axi_mux] < 0} {
  error "u_axi_clk_mux.u_mux takes tck neither from the port nor from the tck tree"
}

set removed 0
while {$branch_net ne "NULL" && [llength [$branch_net getITerms]] == 1} {
  set driver [[lindex [$branch_net getITerms] 0] getInst]
  set input_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $branch_net
  incr removed
  set branch_net [expr {$input_net eq $tck_net ? "NULL" : $input_net}]
}
puts "tck into the AXI mux: taken at the port, $removed branch buffers removed"

# --------------------------------------------------------------------
# Constraints after the tree
# --------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the
# constraints can only find once the tree exists.
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode $repo_dir/constraints/$level_name.$mode.sdc
}

estimate_parasitics -placement

# --------------------------------------------------------------------
# AXI tree delay
# --------------------------------------------------------------------

# axi_clk is synchronous to clk, but its tree of about 90 registers is
# built about 350 ps shorter than the clk tree, which must wait for the
# engines' insertion delay. A chain of buffers of the tree's flavour
# goes in behind the axi_clk mux until the mean arrivals at SS agree,
# and hold repair takes what is left. The chain is sized from the delay
# of its second buffer, because the first also unloads the mux.
set unit    [$block getDbUnitsPerMicron]
set axi_mux [$block findInst u_axi_clk_mux.u_mux]

proc add_axi_delay {count} {
  lassign [$::axi_mux getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set root_net [[$::axi_mux findITerm Y] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$root_net getName]] \
      -location [list [expr {double($x) / $::unit}] [expr {double($y) / $::unit}]] \
      -buffer_name axi_clock_delay -net_name axi_clock_delay
  }
  estimate_parasitics -placement
}

set clk_mean  [mean_clock_arrival clk slow]
add_axi_delay 1
set axi_start [mean_clock_arrival axi_clk slow]
add_axi_delay 1
set axi_mean  [mean_clock_arrival axi_clk slow]
set step      [expr {$axi_mean - $axi_start}]
set remaining [expr {int(floor(($clk_mean - $axi_mean) / $step + 0.5))}]
if {$step <= 0 || $remaining > 40} {
  error [format "axi_clk delay: %.1f ps a buffer for a gap of %.1f ps" $step [expr {$clk_mean - $axi_mean}]]
}
if {$remaining > 0} {
  add_axi_delay $remaining
}
adopt_fenced_cells
detailed_placement
estimate_parasitics -placement
set axi_mean [mean_clock_arrival axi_clk slow]
puts [format "axi_clk delay: %d buffers of %.1f ps, mean arrival %.1f ps against %.1f ps of clk at SS" \
  [expr {$remaining + 2}] $step $axi_mean $clk_mean]

# --------------------------------------------------------------------
# Input stage clock
# --------------------------------------------------------------------

# The track budget counts from the late arrival at the reference register
# and the input stage captures at its early arrival, so the 5% derates on
# about 490 ps of tree cost every track path some 50 ps. Registers that
# the track ports reach with little slack move from their leaf net to a
# buffer behind it, of the slowest flavour that keeps their midpoint
# arrival at SS within skew_limit of the mean. Sign-off holds port
# registers within 30 ps of the mean at every corner.
set skew_cells  {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set skew_limit  25.0
set skew_slack  10.0
set skew_margin 20.0

proc clock_midpoint {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

proc latest_midpoint {pins scene} {
  tcl::mathfunc::max {*}[lmap pin $pins {clock_midpoint $pin $scene}]
}

# worst setup slack from the pins to registers outside the input stage
proc launch_slack {pins} {
  set worst 1e6
  foreach pin $pins {
    foreach path [find_timing_paths -from $pin -path_delay max -scenes slow \
                    -group_path_count 50 -endpoint_path_count 1] {
      set end [$path pin]
      if {![$end is_top_level_port] && [get_full_name [$end instance]] in $::late_registers} {
        continue
      }
      set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
  }
  return $worst
}

set late_registers {}
foreach path [find_timing_paths -from [get_ports trk*] -path_delay max -scenes slow \
                -group_path_count 1000 -endpoint_path_count 1 -slack_max $skew_slack] {
  set end [$path pin]
  if {![$end is_top_level_port] && [regexp {^S?DFF|^SDFH} [get_property [$end instance] ref_name]]} {
    lappend late_registers [get_full_name [$end instance]]
  }
}
set late_registers [lsort -unique $late_registers]

set leaf_groups [dict create]
foreach name $late_registers {
  set pin [get_pins $name/CLK]
  dict lappend leaf_groups [get_full_name [get_nets -of_objects $pin]] $pin
}

set skew_count 0
dict for {leaf pins} $leaf_groups {
  set mean  [mean_clock_arrival clk slow]
  set start [latest_midpoint $pins slow]
  set slack [launch_slack $pins]
  if {$start + 10.0 > $mean + $skew_limit || $slack < $skew_limit + $skew_margin} {
    puts [format "input stage: %s stays on its leaf, %.1f ps past the mean, %.1f ps of launch slack" \
      $leaf [expr {$start - $mean}] $slack]
    continue
  }

  insert_buffer -buffer_cell [lindex $skew_cells 0] -load_pins $pins -buffer_name input_skew -net_name input_skew
  set skew_net [$block findNet [get_full_name [get_nets -of_objects [lindex $pins 0]]]]
  set skew_inst [[$skew_net getFirstOutput] getInst]
  set fitted ""
  foreach cell $skew_cells {
    $skew_inst swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    if {[latest_midpoint $pins slow] <= $mean + $skew_limit} {
      set fitted $cell
      break
    }
  }

  if {$fitted eq ""} {
    set leaf_net [$block findNet $leaf]
    foreach iterm [$skew_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $leaf_net
      }
    }
    odb::dbInst_destroy $skew_inst
    odb::dbNet_destroy $skew_net
    estimate_parasitics -placement
    puts [format "input stage: %s stays on its leaf, no buffer keeps it within %.0f ps" $leaf $skew_limit]
    continue
  }
  incr skew_count
  puts [format "input stage: %d registers of %s behind %s, %.1f ps later, %.1f ps past the mean at SS" \
    [llength $pins] $leaf $fitted [expr {[latest_midpoint $pins slow] - $start}] \
    [expr {[latest_midpoint $pins slow] - $mean}]]
}

adopt_fenced_cells
detailed_placement
estimate_parasitics -placement
foreach scene {slow fast} {
  set mean [mean_clock_arrival clk $scene]
  set offsets [lmap name $late_registers {expr {[clock_midpoint [get_pins $name/CLK] $scene] - $mean}}]
  puts [format "input stage at %s: %d registers, %d buffers, %.1f to %.1f ps from the mean of %.1f ps" \
    $scene [llength $late_registers] $skew_count \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
}

report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_stage 4_cts_before_repair

# --------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------

# All modes and both corners are repaired together, with 5 ps of margin
# for the difference between placement estimates and extracted wires.
repair_timing -setup -setup_margin 5
repair_hold_ends 5

# Setup repair may remove an input's buffer where its net reaches only
# reset pins (axi_rst_n), so such inputs get a new one.
buffer_free_inputs

set unbuffered [lmap bterm [unbuffered_ports] {$bterm getName}]
if {[llength $unbuffered] > 0} {
  error "repair left [llength $unbuffered] ports without a buffer, such as [lrange $unbuffered 0 4]"
}

adopt_fenced_cells
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_checks -path_delay min -scenes shift_fast -group_path_count 3 -format end
report_checks -path_delay max -scenes bist_slow -group_path_count 3 -format end
report_stage 4_cts
save_stage 4_cts
