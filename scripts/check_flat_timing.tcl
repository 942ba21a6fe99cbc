# ====================================================================
# check_flat_timing.tcl: setup and hold across both levels, one corner
# ====================================================================

set top_netlist    $::env(CHECK_TOP_NETLIST)
set engine_netlist $::env(CHECK_ENGINE_NETLIST)
set engine_spef    $::env(CHECK_ENGINE_SPEF)
set top_spef       [expr {[info exists ::env(CHECK_TOP_SPEF)] ? $::env(CHECK_TOP_SPEF) : ""}]
set sdc            $::env(CHECK_SDC)
set corner         $::env(CHECK_CORNER)
set engine_count   [expr {[info exists ::env(CHECK_ENGINES)] ? $::env(CHECK_ENGINES) : 8}]
set platform_dir   $::env(FLOW_HOME)/platforms/asap7
set lib_dir        $platform_dir/lib/NLDM

foreach file [concat [list $top_netlist $engine_netlist $engine_spef $sdc] \
                    [expr {$top_spef ne "" ? [list $top_spef] : {}}]] {
  if {![file exists $file]} {
    puts "FAIL: $file not found"
    exit 1
  }
}

set processes {slow SS fast FF}
if {![dict exists $processes $corner]} {
  puts "FAIL: unknown corner $corner"
  exit 1
}
set process [dict get $processes $corner]

# --------------------------------------------------------------------
# Cells and netlists
# --------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_verilog $engine_netlist
read_verilog $top_netlist
link_design svx_top

# --------------------------------------------------------------------
# Constraints and parasitics
# --------------------------------------------------------------------

set engines [get_cells -filter "ref_name == svx_engine" *]
if {[llength $engines] != $engine_count} {
  puts "FAIL: [llength $engines] engine instances in $top_netlist, expected $engine_count"
  exit 1
}
foreach engine $engines {
  read_spef -path [get_full_name $engine] $engine_spef
}

set ::clock_tree_built [expr {$top_spef ne ""}]
read_sdc $sdc

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

# A routed top has its own tree. Before that, the top's clock nets are
# single unbuffered nets, whose slew would swamp every engine tree, so
# all clocks stay ideal and only the data paths are timed.
if {$top_spef ne ""} {
  read_spef $top_spef
  set_propagated_clock [all_clocks]
  set top_clock "top wires extracted, clocks propagated"
} else {
  set top_clock "top wires and all clocks ideal"
}

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

# Paths between registers and macros decide the check. Paths from and to
# ports are reported without a verdict, because their budgets count from
# the mean clock arrival at the registers, and a flat session takes the
# engines' registers into that mean while the top's sign-off does not.
set clock_pins [all_registers -clock_pins]
set data_pins  [all_registers -data_pins]

puts "flat timing at the $corner corner ($process): [llength $engines] engines with parasitics, $top_clock"
puts "register to register"
report_checks -path_delay max -from $clock_pins -to $data_pins -group_path_count 3 -format end
report_checks -path_delay min -from $clock_pins -to $data_pins -group_path_count 3 -format end
report_checks -path_delay max -from $clock_pins -to $data_pins -digits 1
report_checks -path_delay min -from $clock_pins -to $data_pins -digits 1
puts "ports, not judged here"
report_checks -path_delay max -from [all_inputs] -group_path_count 2 -format end
report_checks -path_delay max -to [all_outputs] -group_path_count 2 -format end
report_checks -path_delay min -from [all_inputs] -group_path_count 2 -format end

proc worst_slack {side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -from $::clock_pins -to $::data_pins \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    puts "FAIL: no $side path between registers"
    exit 1
  }
  sta::time_sta_ui $worst
}

set setup [worst_slack max]
set hold  [worst_slack min]
puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
if {$setup < 0 || $hold < 0} {
  puts [format "FAIL: flat timing misses at the %s corner" $corner]
  exit 1
}
puts [format "PASS: flat timing met at the %s corner" $corner]
