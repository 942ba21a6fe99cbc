# ====================================================================
# cts.tcl: top clock trees and timing repair at two corners
# ====================================================================

set design_name svx_top
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] shared.tcl]

set engine_dir   [setting ENGINE_RESULTS_DIR $repo_dir/build/pd/svx_engine]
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
  read_sdc -mode $mode $repo_dir/constraints/$design_name.$mode.sdc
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

foreach bterm [unbuffered_ports] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set name [$bterm getName]
  insert_buffer -buffer_cell $port_buffer -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name port_buffer_$name -net_name ${name}_buffered
}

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
# Constraints after the tree
# --------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the
# constraints can only find once the tree exists.
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode $repo_dir/constraints/$design_name.$mode.sdc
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

report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_stage 4_cts_before_repair

# --------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------

# All modes and both corners are repaired together, with 5 ps of margin
# for the difference between placement estimates and extracted wires.
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5 -setup_margin 5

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
